module port109_miter
  import hub_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 port_up,
  input  logic                 port_stop,

  input  logic                 tx_hdr_valid,
  input  logic                 tx_hdr_bit,
  input  logic [0:0]           tx_hdr_tag,
  input  logic                 tx_hdr_payload,
  input  logic                 rx_hdr_ready,
  input  logic                 rx_release,
  input  logic                 rx_rewind,

  input  logic                 loaded,
  input  logic [2:0]           rx_acc_gray,
  input  logic [2:0]           rx_end_gray,
  input  logic [1:0]           acc_header_bit,
  input  logic [1:0]           acc_payload,
  input  logic [1:0]           end_good,
  input  logic [1:0][8:0]      end_words,
  input  logic [1:0]           end_buffer,
  input  logic [1:0]           end_payload,
  input  logic [2:0]           tx_done_gray,
  input  logic [2:0]           tx_sent,
  input  logic [2:0]           tx_seq_done,
  input  logic [2:0]           tx_seq_next,
  input  logic [2:0]           tx_ack_limit,
  input  logic                 replay_toggle,
  input  logic                 hdr_error_toggle,
  input  logic                 retry_toggle,
  input  logic                 link_error_toggle,
  input  logic                 go_take
);

  // Header data reach no control logic of the module, so one free bit of each word stands in for
  // all 96 and keeps the stores small.
  logic [95:0]      tx_hdr;
  logic [1:0][95:0] acc_header;

  assign tx_hdr = {95'd0, tx_hdr_bit};
  assign acc_header = {{95'd0, acc_header_bit[1]}, {95'd0, acc_header_bit[0]}};

  // ties of hub_link_group
  logic tx_hdr_keep;
  logic tx_hdr_hold;
  logic tx_hold_release;
  logic replay_go;
  logic replay_void;

  assign tx_hdr_keep = 1'b1;
  assign tx_hdr_hold = 1'b0;
  assign tx_hold_release = 1'b0;
  assign replay_void = 1'b0;

  // reference outputs
  logic                 link_live;
  logic                 link_fold;
  logic                 tx_hdr_ready;
  logic                 tx_free_valid;
  logic                 tx_free_buffer;
  logic [0:0]           tx_free_tag;
  logic                 tx_held;
  logic                 replay_pending;
  logic                 replay_first_valid;
  logic [0:0]           replay_first_tag;
  logic                 void_valid;
  logic [0:0]           void_tag;
  logic                 void_done;
  logic                 rx_hdr_valid;
  logic [95:0]          rx_hdr_data;
  logic                 rx_hdr_payload;
  logic                 rx_hdr_buffer;
  logic [8:0]           rx_hdr_words;
  logic                 rx_end_valid;
  logic                 rx_end_good;
  logic                 rx_end_cut;
  logic [8:0]           rx_end_words;
  logic                 sts_hdr_error;
  logic                 sts_payload_error;
  logic                 sts_retry;
  logic                 sts_link_error;
  logic [2:0]           load_rx_seq;
  logic                 load_rx_buffer;
  logic [2:0]           load_tx_sent;
  logic [2:0]           load_seq_done;
  logic [2:0]           load_seq_next;
  logic [2:0]           load_ack_limit;
  logic [1:0]           tx_base;
  logic [3:0][95:0]     entry_header;
  logic [3:0][0:0]      entry_tag;
  logic [3:0]           entry_void;
  logic [2:0]           push_gray;
  logic [2:0]           grant_gray;
  logic                 go_toggle;

  assign replay_go = replay_pending;

  hub_link_core #(
    .TAG_WIDTH(1),
    .RX_ROOMS(2),
    .RX_CUT_THROUGH(1'b0)
  ) reference (.*);

  // mutant outputs
  logic                 m_link_live;
  logic                 m_link_fold;
  logic                 m_tx_hdr_ready;
  logic                 m_tx_free_valid;
  logic                 m_tx_free_buffer;
  logic [0:0]           m_tx_free_tag;
  logic                 m_tx_held;
  logic                 m_replay_pending;
  logic                 m_replay_first_valid;
  logic [0:0]           m_replay_first_tag;
  logic                 m_void_valid;
  logic [0:0]           m_void_tag;
  logic                 m_void_done;
  logic                 m_rx_hdr_valid;
  logic [95:0]          m_rx_hdr_data;
  logic                 m_rx_hdr_payload;
  logic                 m_rx_hdr_buffer;
  logic [8:0]           m_rx_hdr_words;
  logic                 m_rx_end_valid;
  logic                 m_rx_end_good;
  logic                 m_rx_end_cut;
  logic [8:0]           m_rx_end_words;
  logic                 m_sts_hdr_error;
  logic                 m_sts_payload_error;
  logic                 m_sts_retry;
  logic                 m_sts_link_error;
  logic [2:0]           m_load_rx_seq;
  logic                 m_load_rx_buffer;
  logic [2:0]           m_load_tx_sent;
  logic [2:0]           m_load_seq_done;
  logic [2:0]           m_load_seq_next;
  logic [2:0]           m_load_ack_limit;
  logic [1:0]           m_tx_base;
  logic [3:0][95:0]     m_entry_header;
  logic [3:0][0:0]      m_entry_tag;
  logic [3:0]           m_entry_void;
  logic [2:0]           m_push_gray;
  logic [2:0]           m_grant_gray;
  logic                 m_go_toggle;

  // replay_go comes from the reference, the mutant is given its own
  hub_link_core_mutant #(
    .TAG_WIDTH(1),
    .RX_ROOMS(2),
    .RX_CUT_THROUGH(1'b0)
  ) mutant (
    .*,
    .replay_go(m_replay_pending),
    .link_live(m_link_live),
    .link_fold(m_link_fold),
    .tx_hdr_ready(m_tx_hdr_ready),
    .tx_free_valid(m_tx_free_valid),
    .tx_free_buffer(m_tx_free_buffer),
    .tx_free_tag(m_tx_free_tag),
    .tx_held(m_tx_held),
    .replay_pending(m_replay_pending),
    .replay_first_valid(m_replay_first_valid),
    .replay_first_tag(m_replay_first_tag),
    .void_valid(m_void_valid),
    .void_tag(m_void_tag),
    .void_done(m_void_done),
    .rx_hdr_valid(m_rx_hdr_valid),
    .rx_hdr_data(m_rx_hdr_data),
    .rx_hdr_payload(m_rx_hdr_payload),
    .rx_hdr_buffer(m_rx_hdr_buffer),
    .rx_hdr_words(m_rx_hdr_words),
    .rx_end_valid(m_rx_end_valid),
    .rx_end_good(m_rx_end_good),
    .rx_end_cut(m_rx_end_cut),
    .rx_end_words(m_rx_end_words),
    .sts_hdr_error(m_sts_hdr_error),
    .sts_payload_error(m_sts_payload_error),
    .sts_retry(m_sts_retry),
    .sts_link_error(m_sts_link_error),
    .load_rx_seq(m_load_rx_seq),
    .load_rx_buffer(m_load_rx_buffer),
    .load_tx_sent(m_load_tx_sent),
    .load_seq_done(m_load_seq_done),
    .load_seq_next(m_load_seq_next),
    .load_ack_limit(m_load_ack_limit),
    .tx_base(m_tx_base),
    .entry_header(m_entry_header),
    .entry_tag(m_entry_tag),
    .entry_void(m_entry_void),
    .push_gray(m_push_gray),
    .grant_gray(m_grant_gray),
    .go_toggle(m_go_toggle)
  );

  // start from reset, with the unreset stores alike in both copies
  logic first = 1'b1;

  always_ff @(posedge clk_core) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (reference.hdr_q == mutant.hdr_q);
      assume (reference.tag_q == mutant.tag_q);
      assume (reference.payload_q == mutant.payload_q);
      assume (reference.keep_q == mutant.keep_q);
      assume (reference.rx_hdr_q == mutant.rx_hdr_q);
      assume (reference.rx_payload_q == mutant.rx_payload_q);
      assume (reference.rx_buffer_q == mutant.rx_buffer_q);
      assume (reference.rx_words_q == mutant.rx_words_q);
    end
  end

  // the stop flag of hub_port drops port_up too
  always_comb begin
    if (port_stop) begin
      assume (!port_up);
    end
  end

  // PCLK side, go_seen of hub_link_pclk as a model that the port reset clears. A new replay
  // request leaves T_SETTLE, which needs go_seen equal to the last toggle, and a go is taken in
  // T_WAIT only, within the same clk_core cycle if PCLK is fast.
`ifndef FREE_REPLAY
  logic replay_last = 1'b0;
  logic go_seen = 1'b0;
  logic go_seen_now;

  assign go_seen_now = go_take ? !go_seen : go_seen;

  always_ff @(posedge clk_core) begin
    replay_last <= replay_toggle;
    if (!rst_n || !port_up || !loaded) begin
      go_seen <= 1'b0;
    end else begin
      go_seen <= go_seen_now;
    end
  end

  always_comb begin
    if (!first && rst_n && port_up && loaded) begin
      if (go_take) begin
        assume (replay_last != go_seen && go_toggle != go_seen);
      end
      if (replay_toggle != replay_last) begin
        assume (replay_last == go_seen_now);
      end
    end
  end
`endif

  // every output alike
  always_comb begin
    if (!first) begin
      assert ({link_live, link_fold, tx_hdr_ready, tx_free_valid, tx_free_buffer, tx_free_tag, tx_held,
               replay_pending, replay_first_valid, replay_first_tag, void_valid, void_tag, void_done,
               rx_hdr_valid, rx_hdr_data, rx_hdr_payload, rx_hdr_buffer, rx_hdr_words,
               rx_end_valid, rx_end_good, rx_end_cut, rx_end_words,
               sts_hdr_error, sts_payload_error, sts_retry, sts_link_error,
               load_rx_seq, load_rx_buffer, load_tx_sent, load_seq_done, load_seq_next, load_ack_limit,
               tx_base, entry_header, entry_tag, entry_void, push_gray, grant_gray, go_toggle}
           == {m_link_live, m_link_fold, m_tx_hdr_ready, m_tx_free_valid, m_tx_free_buffer, m_tx_free_tag, m_tx_held,
               m_replay_pending, m_replay_first_valid, m_replay_first_tag, m_void_valid, m_void_tag, m_void_done,
               m_rx_hdr_valid, m_rx_hdr_data, m_rx_hdr_payload, m_rx_hdr_buffer, m_rx_hdr_words,
               m_rx_end_valid, m_rx_end_good, m_rx_end_cut, m_rx_end_words,
               m_sts_hdr_error, m_sts_payload_error, m_sts_retry, m_sts_link_error,
               m_load_rx_seq, m_load_rx_buffer, m_load_tx_sent, m_load_seq_done, m_load_seq_next, m_load_ack_limit,
               m_tx_base, m_entry_header, m_entry_tag, m_entry_void, m_push_gray, m_grant_gray, m_go_toggle});
    end
  end

endmodule
