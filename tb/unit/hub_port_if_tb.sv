`timescale 1ns / 1ps

// hub_port_if with hub_desc_queue; the testbench plays the top on down_ and up_
// and the partition link on the descriptor, buffer and received packet ports
module hub_port_if_tb;
  import hub_pkg::*;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;

  logic        down_valid = 1'b0;
  logic        down_ready;
  logic [31:0] down_data = '0;
  logic [1:0]  down_kind = '0;
  logic        down_credit_hdr;
  logic        down_credit_buf;
  logic        up_valid;
  logic        up_ready = 1'b0;
  logic [31:0] up_data;
  logic [1:0]  up_kind;
  logic        up_credit = 1'b0;
  logic        up_rewind = 1'b0;
  logic        sts_port_up;
  logic [1:0]  sts_link_state;
  logic        sts_hdr_error;
  logic        sts_payload_error;
  logic        sts_retry;
  logic [1:0]  link_state = LINK_U0;
  logic        link_exit_req;
  logic        cfg_enable = 1'b1;
  logic        port_up = 1'b1;
  logic        link_held = 1'b0;
  logic        link_hdr_error = 1'b0;
  logic        link_payload_error = 1'b0;
  logic        link_retry = 1'b0;
  logic        desc_push;
  logic [95:0] desc_header;
  logic        desc_payload;
  logic        desc_buffer;
  logic        desc_send_enable;
  logic        desc_entry_freed;
  logic        desc_empty;
  logic        desc_full;
  logic        txbuf_wr_en;
  logic        txbuf_wr_buffer;
  logic [7:0]  txbuf_wr_addr;
  logic [31:0] txbuf_wr_data;
  logic        tx_buffer_free = 1'b0;
  logic        tx_buffer_free_index = 1'b0;
  logic        rx_pkt_valid = 1'b0;
  logic        rx_pkt_ready;
  logic [95:0] rx_pkt_header = '0;
  logic        rx_pkt_payload = 1'b0;
  logic        rx_pkt_buffer = 1'b0;
  logic [8:0]  rx_pkt_words = '0;
  logic        rxbuf_rd_en;
  logic        rxbuf_rd_buffer;
  logic [7:0]  rxbuf_rd_addr;
  logic [31:0] rxbuf_rd_data = '0;
  logic [31:0] rxbuf_read = '0;
  logic        rx_release;
  logic        rx_rewind;
  logic        rx_restart;
  logic        tx_desc_valid;
  logic        tx_desc_ready = 1'b0;
  logic [95:0] tx_desc_header;
  logic        tx_desc_payload;
  logic        tx_desc_buffer;

  hub_port_if u_dut (.*);

  hub_desc_queue u_queue (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .push(desc_push),
    .push_header(desc_header),
    .push_payload(desc_payload),
    .push_buffer(desc_buffer),
    .send_enable(desc_send_enable),
    .tx_desc_valid(tx_desc_valid),
    .tx_desc_ready(tx_desc_ready),
    .tx_desc_header(tx_desc_header),
    .tx_desc_payload(tx_desc_payload),
    .tx_desc_buffer(tx_desc_buffer),
    .entry_freed(desc_entry_freed),
    .empty(desc_empty),
    .full(desc_full)
  );

  always #4.0 clk_core = ~clk_core;

  int errors = 0;
  int cycle = 0;
  int reset_cycle = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 30) begin
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // knobs, changed between phases
  int  down_percent = 80;
  int  abort_percent = 15;
  int  data_percent = 60;
  int  link_take_percent = 60;
  bit  link_stall = 1'b0;
  int  free_delay_max = 40;
  int  up_ready_percent = 70;
  int  rx_new_percent = 10;
  int  rewind_percent = 0;
  int  restart_permille = 0;
  bit  only_short = 1'b0;
  bit  send_enable_down = 1'b1;
  int  packet_budget = -1;
  bit  header_hold = 1'b0;

  // statistics
  int  down_good = 0;
  int  down_aborted = 0;
  int  link_taken = 0;
  int  up_words = 0;
  int  up_packets = 0;
  int  rewinds = 0;
  int  restarts = 0;
  int  rx_restarts = 0;
  int  restarts_after_credit = 0;
  int  skid_max = 0;
  bit  full_rate = 1'b0;
  int  bubbles = 0;

  // top, down direction
  int          hdr_credits = DESC_DEPTH;
  int          buf_credits = 2;
  logic [33:0] down_words [$];
  logic [31:0] expect_words [$];
  int          expect_sizes [$];
  bit          expect_data [$];
  int          abort_credit_due = -1;

  task automatic make_down_packet();
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [31:0] dw2;
    bit          data;
    int          length;
    int          words;
    int          cut;
    bit          abort;
    data = ($urandom % 100) < data_percent && buf_credits > 0;
    dw0 = $urandom;
    dw0[4:0] = data ? TYPE_DP : TYPE_TP;
    length = ($urandom % 5 == 0) ? 1024 : $urandom % 1025;
    if (only_short) begin
      length = $urandom % 40;
    end
    if (!data) begin
      length = 0;
    end
    dw1 = $urandom;
    dw1[31:16] = 16'(length);
    dw2 = $urandom;
    words = (length + 3) / 4;
    abort = data && ($urandom % 100) < abort_percent;
    cut = abort ? $urandom % (words + 1) : words;
    down_words.push_back({KIND_HEADER, dw0});
    down_words.push_back({KIND_HEADER, dw1});
    down_words.push_back({KIND_HEADER, dw2});
    if (!abort) begin
      expect_words.push_back(dw0);
      expect_words.push_back(dw1);
      expect_words.push_back(dw2);
      expect_sizes.push_back(words);
      expect_data.push_back(data);
    end
    for (int i = 0; i < cut; i++) begin
      logic [31:0] word;
      word = $urandom;
      down_words.push_back({KIND_PAYLOAD, word});
      if (!abort) begin
        expect_words.push_back(word);
      end
    end
    if (data) begin
      down_words.push_back({abort ? KIND_END_ABORT : KIND_END_GOOD, 32'd0});
    end
    hdr_credits--;
    if (data) begin
      buf_credits--;
    end
    if (abort) begin
      down_aborted++;
    end else begin
      down_good++;
    end
  endtask

  // link, transmit side
  logic [31:0] txbuf [2][256];
  int          link_headers = 0;
  int          header_release [$];
  int          free_time [$];
  bit          free_index [$];
  bit          link_owns [2];

  // link, receive side
  logic [31:0] rxbuf [2][256];
  logic [95:0] rx_headers [$];
  bit          rx_payloads [$];
  bit          rx_buffers [$];
  int          rx_sizes [$];
  int          rx_offered = 0;
  bit          rx_buffer_used [2];
  int          rx_generated = 0;
  bit          read_last = 1'b0;


  // top, up direction: the stream expected from the oldest uncredited packet
  int up_packet = 0;
  int up_word = 0;
  int up_delivered = 0;
  int up_credited = 0;
  int credit_time [$];
  bit restart_first = 1'b0;
  bit [2:0] code_last = 3'b000;

  function automatic logic [33:0] up_expected(input int packet, input int word);
    int words;
    words = rx_payloads[packet] ? rx_sizes[packet] : 0;
    if (word < 3) begin
      return {KIND_HEADER, rx_headers[packet][word*32 +: 32]};
    end else if (word < 3 + words) begin
      return {KIND_PAYLOAD, rxbuf[rx_buffers[packet]][word - 3]};
    end else begin
      return {KIND_END_GOOD, 32'd0};
    end
  endfunction

  function automatic int up_length(input int packet);
    return rx_payloads[packet] ? 4 + rx_sizes[packet] : 3;
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    if (!rst_n) begin
      code_last = 3'b000;
      reset_cycle = cycle;
      // the first edge clears a random start, so the reset values hold from the next one
      if (cycle > 1 && (down_ready || up_valid)) begin
        fail("down_ready or up_valid in reset");
      end
    end else begin
      // release, rewind and restart pulses follow the top's codes by one cycle
      if ({rx_release, rx_rewind, rx_restart} != code_last) begin
        fail($sformatf("link pulses release %0d rewind %0d restart %0d, want %0d %0d %0d", rx_release, rx_rewind,
                       rx_restart, code_last[2], code_last[1], code_last[0]));
      end
      code_last = {up_credit && !up_rewind, up_rewind && !up_credit, up_credit && up_rewind};

      // ---- top sends on down_ with credits
      if (down_valid && down_ready) begin
        void'(down_words.pop_front());
      end
      if (down_credit_hdr) begin
        hdr_credits++;
      end
      if (down_credit_buf) begin
        buf_credits++;
      end
      if (abort_credit_due >= 0 && down_credit_buf) begin
        abort_credit_due = -1;
      end
      if (hdr_credits > DESC_DEPTH || buf_credits > 2) begin
        fail($sformatf("credits above their reset values: %0d header, %0d buffer", hdr_credits, buf_credits));
      end
      if (!down_ready && cycle > reset_cycle + 1) begin
        fail("down_ready low out of reset");
      end
      if (down_words.size() == 0 && hdr_credits > 0 && send_enable_down && packet_budget != 0
          && ($urandom % 100) < down_percent) begin
        make_down_packet();
        if (packet_budget > 0) begin
          packet_budget--;
        end
      end
      if (down_words.size() != 0 && ($urandom % 100) < down_percent) begin
        down_valid <= 1'b1;
        {down_kind, down_data} <= down_words[0];
      end else begin
        down_valid <= 1'b0;
      end

      // ---- link, transmit side
      if (txbuf_wr_en) begin
        if (!link_owns[txbuf_wr_buffer]) begin
          txbuf[txbuf_wr_buffer][txbuf_wr_addr] = txbuf_wr_data;
        end else begin
          fail("write into a buffer that the link still sends from");
        end
      end
      if (tx_desc_valid && !desc_send_enable) begin
        fail("descriptor offered while the link is not ready");
      end
      if (tx_desc_valid && tx_desc_ready) begin
        link_taken++;
        link_headers++;
        header_release.push_back(cycle + 2 + $urandom % 20);
        if (expect_sizes.size() == 0) begin
          fail("descriptor without a packet sent on down_");
        end else begin
          int words;
          bit data;
          words = expect_sizes.pop_front();
          data = expect_data.pop_front();
          for (int i = 0; i < 3; i++) begin
            if (tx_desc_header[i*32 +: 32] != expect_words.pop_front()) begin
              fail("descriptor header differs from the packet sent");
            end
          end
          if (tx_desc_payload != data) begin
            fail("descriptor payload flag");
          end
          if (data) begin
            if (link_owns[tx_desc_buffer]) begin
              fail("descriptor names a buffer already in use");
            end
            link_owns[tx_desc_buffer] = 1'b1;
            for (int i = 0; i < words; i++) begin
              if (txbuf[tx_desc_buffer][i] != expect_words.pop_front()) begin
                fail($sformatf("payload word %0d differs in transmit buffer %0d", i, tx_desc_buffer));
              end
            end
            free_time.push_back(cycle + 3 + $urandom % free_delay_max);
            free_index.push_back(tx_desc_buffer);
          end
        end
      end
      if (!header_hold && header_release.size() != 0 && header_release[0] <= cycle) begin
        void'(header_release.pop_front());
        link_headers--;
      end
      tx_buffer_free <= 1'b0;
      if (free_time.size() != 0 && free_time[0] <= cycle) begin
        void'(free_time.pop_front());
        tx_buffer_free <= 1'b1;
        tx_buffer_free_index <= free_index[0];
        link_owns[free_index.pop_front()] = 1'b0;
      end
      link_held <= link_headers != 0;
      tx_desc_ready <= !link_stall && link_headers < HDR_ENTRIES && ($urandom % 100) < link_take_percent;

      // ---- link, receive side
      if (rx_release) begin
        if (rx_headers.size() == 0 || rx_offered == 0) begin
          fail("release of a packet never offered");
        end else begin
          if (rx_payloads[0]) begin
            rx_buffer_used[rx_buffers[0]] = 1'b0;
          end
          void'(rx_headers.pop_front());
          void'(rx_payloads.pop_front());
          void'(rx_buffers.pop_front());
          void'(rx_sizes.pop_front());
          rx_offered--;
          up_packet--;
          up_delivered--;
          up_credited--;
        end
      end
      if (rx_rewind) begin
        rx_offered = 0;
      end
      // a restart takes the offer back to the last packet taken, which the top was reading
      if (rx_restart) begin
        rx_restarts++;
        if (rx_offered == 0 || rx_offered - 1 != up_packet) begin
          fail($sformatf("restart with %0d packets offered while the top reads packet %0d", rx_offered, up_packet));
        end
        if (rx_offered > 0) begin
          rx_offered--;
        end
      end
      if (rx_pkt_valid && rx_pkt_ready) begin
        rx_offered++;
      end
      // read data two cycles after the enable, and noise in every other cycle
      if (rxbuf_rd_en) begin
        rxbuf_read <= rxbuf[rxbuf_rd_buffer][rxbuf_rd_addr];
      end else begin
        rxbuf_read <= $urandom;
      end
      rxbuf_rd_data <= rxbuf_read;
      if (rx_headers.size() < 4 && ($urandom % 100) < rx_new_percent) begin
        bit payload;
        int buffer;
        payload = $urandom % 2;
        buffer = rx_buffer_used[0] ? 1 : 0;
        if (payload && rx_buffer_used[buffer]) begin
          payload = 1'b0;
        end
        rx_headers.push_back({$urandom, $urandom, $urandom});
        rx_payloads.push_back(payload);
        rx_buffers.push_back(1'(buffer));
        if (payload) begin
          int words;
          words = ($urandom % 4 == 0) ? 256 : $urandom % 257;
          if (only_short) begin
            words = $urandom % 10;
          end
          rx_sizes.push_back(words);
          rx_buffer_used[buffer] = 1'b1;
          for (int i = 0; i < words; i++) begin
            rxbuf[buffer][i] = $urandom;
          end
        end else begin
          rx_sizes.push_back(0);
        end
        rx_generated++;
      end

      // the link's offer follows its state after this edge
      rx_pkt_valid <= rx_offered < rx_headers.size();
      if (rx_offered < rx_headers.size()) begin
        rx_pkt_header <= rx_headers[rx_offered];
        rx_pkt_payload <= rx_payloads[rx_offered];
        rx_pkt_buffer <= rx_buffers[rx_offered];
        rx_pkt_words <= 9'(rx_sizes[rx_offered]);
      end

      // ---- top takes up_ words, credits delivered packets, rewinds at random
      if (up_valid && up_ready) begin
        logic [33:0] expected;
        if (up_packet >= rx_headers.size()) begin
          fail("word offered with no packet unreleased");
        end else begin
          expected = up_expected(up_packet, up_word);
          if (restart_first && (up_word != 0 || {up_kind, up_data} != expected)) begin
            fail($sformatf("first word after the restart of packet %0d: kind %0d data %h, want its first header word",
                           up_packet, up_kind, up_data));
          end
          restart_first = 1'b0;
          if ({up_kind, up_data} != expected) begin
            fail($sformatf("up word %0d of packet %0d: kind %0d data %h, expected kind %0d data %h",
                           up_word, up_packet, up_kind, up_data, expected[33:32], expected[31:0]));
          end
          up_words++;
          up_word++;
          if (up_word == up_length(up_packet)) begin
            up_word = 0;
            up_packet++;
            up_delivered++;
            up_packets++;
            credit_time.push_back(cycle + 1 + $urandom % 30);
          end
        end
      end
      up_credit <= 1'b0;
      up_rewind <= 1'b0;
      if (up_credit && up_rewind) begin
        // restart: the packet in progress again from its first header word, and nothing released
        up_word = 0;
        restart_first = 1'b1;
        restarts++;
      end else if (up_rewind) begin
        // packets not credited are offered again from the oldest
        up_packet = up_credited;
        up_delivered = up_credited;
        up_word = 0;
        restart_first = 1'b0;
        credit_time.delete();
        rewinds++;
      end else if (credit_time.size() != 0 && credit_time[0] <= cycle && !up_credit) begin
        void'(credit_time.pop_front());
        up_credit <= 1'b1;
        up_credited++;
      end else if (!up_credit && up_packet > up_credited && ($urandom % 1000) < rewind_percent) begin
        up_rewind <= 1'b1;
      end else if (up_packet < rx_headers.size() && rx_payloads[up_packet] && up_word >= 3
                   && up_length(up_packet) - up_word > 10 && restart_permille != 0
                   && ($urandom % 1000) < (up_credit ? 200 : restart_permille)) begin
        // only inside a payload with more words left than the partition reads ahead, and often
        // in the cycle after a credit, as the top sends a restart that meets one
        up_credit <= 1'b1;
        up_rewind <= 1'b1;
        restarts_after_credit += int'(up_credit);
      end
      if (full_rate && up_ready && up_word != 0 && !up_valid) begin
        bubbles++;
      end
      up_ready <= ($urandom % 100) < up_ready_percent;
      if (u_dut.skid_count > skid_max) begin
        skid_max = u_dut.skid_count;
      end
    end
  end

  // status follows its events by one cycle
  logic [2:0] events_last;
  always @(posedge clk_core) begin
    if (rst_n && {sts_hdr_error, sts_payload_error, sts_retry} != events_last) begin
      fail("status pulse does not follow its event");
    end
    events_last <= {link_hdr_error, link_payload_error, link_retry};
  end

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_drained(input int limit, input string where);
    int waited;
    waited = 0;
    while ((down_words.size() != 0 || expect_sizes.size() != 0 || free_time.size() != 0
            || hdr_credits != DESC_DEPTH || buf_credits != 2) && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: not drained, %0d header and %0d buffer credits, %0d packets queued",
                     where, hdr_credits, buf_credits, expect_sizes.size()));
    end
  endtask


  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("hub_port_if_tb.vcd");
      $dumpvars(0, hub_port_if_tb);
    end

    // reset
    send_enable_down = 1'b0;
    rx_new_percent = 0;
    wait_cycles(5);
    rst_n = 1'b1;
    wait_cycles(5);

    // With +restart_idle, a restart while no packet is in progress, which the partition's own
    // assertion must stop. The run is expected to end there.
    if ($test$plusargs("restart_idle")) begin
      up_credit = 1'b1;
      up_rewind = 1'b1;
      wait_cycles(20);
      $display("FAIL hub_port_if_tb: a restart with no data packet in progress passed the partition's check");
      $finish;
    end

    // queue full: the link stalls and the top spends every header credit
    link_stall = 1'b1;
    data_percent = 0;
    send_enable_down = 1'b1;
    down_percent = 100;
    wait_cycles(120);
    if (!desc_full || hdr_credits != 0) begin
      fail($sformatf("queue not full with the link stalled: full %0d, %0d header credits", desc_full, hdr_credits));
    end
    send_enable_down = 1'b0;
    link_stall = 1'b0;
    link_take_percent = 100;
    wait_drained(200, "after the full queue");
    if (!desc_empty) begin
      fail("queue not empty after draining");
    end

    // abort frees the buffer at once and returns both credits
    data_percent = 100;
    abort_percent = 100;
    only_short = 1'b1;
    link_stall = 1'b1;
    packet_budget = 1;
    send_enable_down = 1'b1;
    wait_cycles(60);
    if (down_aborted != 1 || hdr_credits != DESC_DEPTH || buf_credits != 2) begin
      fail("aborted packet did not return its credits with the link stalled");
    end
    if (u_dut.buffer_busy != 2'b00) begin
      fail("aborted packet still holds its buffer");
    end

    // one buffer queued, one aborted: the next packet takes the aborted one
    abort_percent = 0;
    packet_budget = 1;
    wait_cycles(60);
    abort_percent = 100;
    packet_budget = 1;
    wait_cycles(60);
    abort_percent = 0;
    packet_budget = 1;
    wait_cycles(60);
    if (buf_credits != 0 || down_aborted != 2) begin
      fail("buffers not both granted around the abort");
    end
    link_stall = 1'b0;
    wait_drained(2000, "after the abort between two packets");
    packet_budget = -1;
    send_enable_down = 1'b0;

    // link not in U0: descriptors wait and an exit is requested
    link_state = LINK_U2;
    abort_percent = 0;
    data_percent = 50;
    wait_cycles(8);
    send_enable_down = 1'b1;
    wait_cycles(100);
    send_enable_down = 1'b0;
    if (desc_empty || !link_exit_req || tx_desc_valid) begin
      fail("U2: packet not held, or no exit request");
    end
    link_state = LINK_U0;
    wait_drained(3000, "after U2");
    wait_cycles(4);
    if (link_exit_req) begin
      fail("exit request stays with nothing held");
    end

    // port down: the same
    port_up = 1'b0;
    wait_cycles(4);
    send_enable_down = 1'b1;
    wait_cycles(30);
    send_enable_down = 1'b0;
    wait_cycles(10);
    if (!link_exit_req || tx_desc_valid || sts_port_up) begin
      fail("port down: no exit request, or descriptors offered");
    end
    port_up = 1'b1;
    wait_drained(3000, "after port down");

    // exit request for queued headers alone
    link_state = LINK_U1;
    data_percent = 0;
    packet_budget = 2;
    send_enable_down = 1'b1;
    wait_cycles(40);
    if (!link_exit_req || desc_empty || u_dut.buffer_busy != 2'b00) begin
      fail("U1: no exit request for queued headers");
    end

    // a disabled port raises no exit request while it holds the headers
    @(negedge clk_core) cfg_enable = 1'b0;
    wait_cycles(2);
    repeat (20) begin
      @(negedge clk_core);
      if (link_exit_req || desc_empty) begin
        fail("exit request from a disabled port, or headers lost");
      end
    end
    @(negedge clk_core) cfg_enable = 1'b1;
    wait_cycles(2);
    if (!link_exit_req) begin
      fail("no exit request once the port is enabled again");
    end
    link_state = LINK_U0;
    wait_drained(3000, "after U1");
    packet_budget = -1;
    send_enable_down = 1'b0;

    // exit request for headers that the link still holds
    header_hold = 1'b1;
    packet_budget = 2;
    send_enable_down = 1'b1;
    wait_cycles(40);
    link_state = LINK_U1;
    wait_cycles(10);
    if (!link_exit_req || !desc_empty || link_headers == 0) begin
      fail("U1: no exit request for headers held by the link");
    end
    header_hold = 1'b0;
    link_state = LINK_U0;
    wait_drained(3000, "after link-held headers");
    wait_cycles(30);
    if (link_exit_req) begin
      fail("exit request stays once the link holds nothing");
    end
    packet_budget = -1;
    send_enable_down = 1'b0;

    // link events, one at a time
    @(negedge clk_core) link_hdr_error = 1'b1;
    @(negedge clk_core) link_hdr_error = 1'b0;
    wait_cycles(2);
    link_payload_error = 1'b1;
    @(negedge clk_core) link_payload_error = 1'b0;
    wait_cycles(2);
    link_retry = 1'b1;
    @(negedge clk_core) link_retry = 1'b0;
    wait_cycles(3);

    // link state into sts_link_state
    link_state = LINK_U3;
    wait_cycles(6);
    if (sts_link_state != LINK_U3) begin
      fail("sts_link_state does not follow link_state");
    end
    link_state = LINK_U0;
    wait_cycles(6);

    // random traffic in both directions, rewinds included
    only_short = 1'b0;
    abort_percent = 15;
    data_percent = 60;
    link_take_percent = 60;
    rx_new_percent = 5;
    up_ready_percent = 70;
    rewind_percent = 2;
    restart_permille = 10;
    send_enable_down = 1'b1;
    wait_cycles(30000);
    up_ready_percent = 100;
    rewind_percent = 0;
    restart_permille = 0;
    wait_cycles(100);
    full_rate = 1'b1;
    wait_cycles(10000);
    full_rate = 1'b0;
    if (bubbles != 0) begin
      fail($sformatf("%0d idle cycles inside packets with up_ready high", bubbles));
    end
    up_ready_percent = 20;
    rewind_percent = 10;
    only_short = 1'b1;
    wait_cycles(20000);
    up_ready_percent = 90;
    rewind_percent = 3;
    restart_permille = 20;
    only_short = 1'b0;
    wait_cycles(20000);
    restart_permille = 0;

    // drain, every credit back
    send_enable_down = 1'b0;
    rx_new_percent = 0;
    rewind_percent = 0;
    up_ready_percent = 100;
    wait_drained(5000, "at the end");
    for (int i = 0; i < 5000 && (rx_headers.size() != 0 || credit_time.size() != 0); i++) begin
      wait_cycles(1);
    end
    if (up_packet != rx_headers.size() || credit_time.size() != 0) begin
      fail($sformatf("received packets not all delivered: at %0d of %0d, %0d credits waiting", up_packet, rx_headers.size(), credit_time.size()));
    end

    $display("down: %0d good, %0d aborted, %0d descriptors taken; up: %0d packets, %0d words, %0d rewinds, skid %0d",
             down_good, down_aborted, link_taken, up_packets, up_words, rewinds, skid_max);
    $display("restarts: %0d sent, %0d of them after a credit, %0d seen by the link", restarts, restarts_after_credit,
             rx_restarts);
    if (rx_restarts != restarts) begin
      fail($sformatf("%0d restarts sent and %0d seen by the link", restarts, rx_restarts));
    end
    if (down_good < 100 || up_packets < 100 || rewinds < 10 || down_aborted < 10 || restarts < 10
        || restarts_after_credit == 0) begin
      fail("too little traffic");
    end
    if (errors == 0) begin
      $display("PASS hub_port_if_tb");
    end else begin
      $display("FAIL hub_port_if_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL hub_port_if_tb: watchdog");
    $finish;
  end

endmodule
