module link_pclk_miter
  import hub_pkg::*;
(
  input  logic                 pclk,
  input  logic                 rst_n,
  input  logic [1:0]           link_state,

  input  logic [2:0]           load_rx_seq,
  input  logic                 load_rx_buffer,
  input  logic [2:0]           load_tx_sent,
  input  logic [2:0]           load_seq_done,
  input  logic [2:0]           load_seq_next,
  input  logic [2:0]           load_ack_limit,
  input  logic [1:0]           tx_base,
  input  logic [3:0]           entry_header_bit,
  input  logic [3:0][0:0]      entry_tag,
  input  logic [3:0]           entry_void,
  input  logic [2:0]           push_gray,
  input  logic [2:0]           grant_gray,
  input  logic                 go_toggle,

  input  logic                 rx_lc_valid,
  input  logic [3:0]           rx_lc_type,
  input  logic [2:0]           rx_lc_arg,
  input  logic                 rx_hp_valid,
  input  logic                 rx_hp_good,
  input  logic                 rx_hp_header_bit,
  input  logic [2:0]           rx_hp_seq,
  input  logic                 rx_hp_data,
  input  logic                 rx_pay_valid,
  input  logic                 rx_pay_data_bit,
  input  logic                 rx_pay_end,
  input  logic                 rx_pay_good,
  input  logic                 tx_lc_taken,
  input  logic                 tx_hp_taken,
  input  logic                 tx_pkt_end,
  input  logic                 rx_wr_full
);

  // Header and payload data reach no control logic of the module, so one free bit of each word
  // stands in for the whole word.
  logic [3:0][95:0] entry_header;
  logic [95:0]      rx_hp_header;
  logic [31:0]      rx_pay_data;

  for (genvar index = 0; index < 4; index++) begin : g_entry
    assign entry_header[index] = {95'd0, entry_header_bit[index]};
  end
  assign rx_hp_header = {95'd0, rx_hp_header_bit};
  assign rx_pay_data = {31'd0, rx_pay_data_bit};

  // reference outputs
  logic                 loaded;
  logic [2:0]           rx_acc_gray;
  logic [2:0]           rx_end_gray;
  logic [1:0][95:0]     acc_header;
  logic [1:0]           acc_payload;
  logic [1:0]           end_good;
  logic [1:0][8:0]      end_words;
  logic [1:0]           end_buffer;
  logic [1:0]           end_payload;
  logic [2:0]           tx_done_gray;
  logic [2:0]           tx_sent;
  logic [2:0]           tx_seq_done;
  logic [2:0]           tx_seq_next;
  logic [2:0]           tx_ack_limit;
  logic                 replay_toggle;
  logic                 hdr_error_toggle;
  logic                 retry_toggle;
  logic                 link_error_toggle;
  logic                 tx_lc_valid;
  logic [15:0]          tx_lc_word;
  logic                 tx_hp_valid;
  logic [95:0]          tx_hp_header;
  logic [2:0]           tx_hp_seq;
  logic [0:0]           tx_tag;
  logic                 rx_wr_en;
  logic                 rx_wr_buffer;
  logic [7:0]           rx_wr_addr;
  logic [31:0]          rx_wr_data;

  hub_link_pclk #(
    .TAG_WIDTH(1),
    .REPLAY_VOID(1'b0)
  ) reference (.*);

  // mutant outputs
  logic                 m_loaded;
  logic [2:0]           m_rx_acc_gray;
  logic [2:0]           m_rx_end_gray;
  logic [1:0][95:0]     m_acc_header;
  logic [1:0]           m_acc_payload;
  logic [1:0]           m_end_good;
  logic [1:0][8:0]      m_end_words;
  logic [1:0]           m_end_buffer;
  logic [1:0]           m_end_payload;
  logic [2:0]           m_tx_done_gray;
  logic [2:0]           m_tx_sent;
  logic [2:0]           m_tx_seq_done;
  logic [2:0]           m_tx_seq_next;
  logic [2:0]           m_tx_ack_limit;
  logic                 m_replay_toggle;
  logic                 m_hdr_error_toggle;
  logic                 m_retry_toggle;
  logic                 m_link_error_toggle;
  logic                 m_tx_lc_valid;
  logic [15:0]          m_tx_lc_word;
  logic                 m_tx_hp_valid;
  logic [95:0]          m_tx_hp_header;
  logic [2:0]           m_tx_hp_seq;
  logic [0:0]           m_tx_tag;
  logic                 m_rx_wr_en;
  logic                 m_rx_wr_buffer;
  logic [7:0]           m_rx_wr_addr;
  logic [31:0]          m_rx_wr_data;

  hub_link_pclk_mutant #(
    .TAG_WIDTH(1),
    .REPLAY_VOID(1'b0)
  ) mutant (
    .*,
    .loaded(m_loaded),
    .rx_acc_gray(m_rx_acc_gray),
    .rx_end_gray(m_rx_end_gray),
    .acc_header(m_acc_header),
    .acc_payload(m_acc_payload),
    .end_good(m_end_good),
    .end_words(m_end_words),
    .end_buffer(m_end_buffer),
    .end_payload(m_end_payload),
    .tx_done_gray(m_tx_done_gray),
    .tx_sent(m_tx_sent),
    .tx_seq_done(m_tx_seq_done),
    .tx_seq_next(m_tx_seq_next),
    .tx_ack_limit(m_tx_ack_limit),
    .replay_toggle(m_replay_toggle),
    .hdr_error_toggle(m_hdr_error_toggle),
    .retry_toggle(m_retry_toggle),
    .link_error_toggle(m_link_error_toggle),
    .tx_lc_valid(m_tx_lc_valid),
    .tx_lc_word(m_tx_lc_word),
    .tx_hp_valid(m_tx_hp_valid),
    .tx_hp_header(m_tx_hp_header),
    .tx_hp_seq(m_tx_hp_seq),
    .tx_tag(m_tx_tag),
    .rx_wr_en(m_rx_wr_en),
    .rx_wr_buffer(m_rx_wr_buffer),
    .rx_wr_addr(m_rx_wr_addr),
    .rx_wr_data(m_rx_wr_data)
  );

  // start from reset
  logic first = 1'b1;

  always_ff @(posedge pclk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // transmit handshake of hub_pipe_tx, a packet ends only after its header was taken
  always_comb begin
    if (tx_lc_taken) begin
      assume (tx_lc_valid);
    end
    if (tx_hp_taken) begin
      assume (tx_hp_valid && !tx_lc_valid);
    end
    if (tx_pkt_end) begin
      assume (reference.in_packet && !tx_hp_taken);
    end
  end

  // far end: no LGOOD between its LBAD or advertisement and the next header sent, and an
  // advertisement within the numbers sent
`ifndef FREE_FAR_END
  // tx_state_t of hub_link_pclk
  localparam logic [2:0] ADVERT = 3'd0;
  localparam logic [2:0] DRAIN = 3'd2;
  localparam logic [2:0] SETTLE = 3'd3;
  localparam logic [2:0] WAIT = 3'd4;

  logic [2:0] advert_offset;

  assign advert_offset = rx_lc_arg + 3'd1 - reference.ack_limit;

  always_comb begin
    if (rx_lc_valid && rx_lc_type == LC_LGOOD) begin
      assume (reference.tx_state != DRAIN && reference.tx_state != SETTLE && reference.tx_state != WAIT);
      if (reference.tx_state == ADVERT) begin
        assume (advert_offset <= reference.seq_next - reference.ack_limit);
      end
    end
  end
`endif

  // every output alike
  always_comb begin
    if (!first) begin
      assert ({loaded, rx_acc_gray, rx_end_gray, acc_header, acc_payload, end_good, end_words, end_buffer,
               end_payload, tx_done_gray, tx_sent, tx_seq_done, tx_seq_next, tx_ack_limit, replay_toggle,
               hdr_error_toggle, retry_toggle, link_error_toggle, tx_lc_valid, tx_lc_word, tx_hp_valid,
               tx_hp_header, tx_hp_seq, tx_tag, rx_wr_en, rx_wr_buffer, rx_wr_addr, rx_wr_data}
           == {m_loaded, m_rx_acc_gray, m_rx_end_gray, m_acc_header, m_acc_payload, m_end_good, m_end_words,
               m_end_buffer, m_end_payload, m_tx_done_gray, m_tx_sent, m_tx_seq_done, m_tx_seq_next,
               m_tx_ack_limit, m_replay_toggle, m_hdr_error_toggle, m_retry_toggle, m_link_error_toggle,
               m_tx_lc_valid, m_tx_lc_word, m_tx_hp_valid, m_tx_hp_header, m_tx_hp_seq, m_tx_tag, m_rx_wr_en,
               m_rx_wr_buffer, m_rx_wr_addr, m_rx_wr_data});
    end
  end

endmodule
