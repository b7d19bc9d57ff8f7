`timescale 1ns/1ps

// partition link group against a link partner: traffic both ways, LBAD and LRTY,
// credits, and PCLK stops in both directions
module hub_link_tb;
  import hub_pkg::*;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic pclk_run = 1'b1;
  logic rst_n = 1'b0;
  logic phy_status = 1'b0;
  logic [1:0] link_state = LINK_U0;
  real  pclk_half = 4.02;

  always #4.0 clk_core = !clk_core;

  // the partner's stop point holds the clock from the next edge on
  always begin
    #(pclk_half);
    if (pclk_run && !u_partner.cut_hit) begin
      pclk = !pclk;
    end
  end

  // resets and port reset
  logic core_rst_n;
  logic toggle;
  logic stopped;
  logic pause_mark;
  logic [1:0] port_rst_n;
  logic port_up;

  hub_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_n),
    .test_mode(1'b0),
    .rst_out_n(core_rst_n)
  );

  hub_pclk_monitor u_monitor (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .test_mode(1'b0),
    .toggle(toggle),
    .stopped(stopped),
    .pause_mark(pause_mark)
  );

  hub_port_reset #(
    .GROUPS(2)
  ) u_port_reset (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .pclk(pclk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .phy_status(phy_status),
    .link_state(link_state),
    .stopped(stopped),
    .pause_mark(pause_mark),
    .toggle(toggle),
    .port_rst_n(port_rst_n),
    .port_up(port_up)
  );

  // device under test
  logic [31:0] pipe_tx_data;
  logic [3:0]  pipe_tx_datak;
  logic [31:0] pipe_rx_data;
  logic [3:0]  pipe_rx_datak;
  logic        pipe_rx_valid;
  logic [2:0]  pipe_rx_status;
  logic        tx_desc_valid = 1'b0;
  logic        tx_desc_ready;
  logic [95:0] tx_desc_header = '0;
  logic        tx_desc_payload = 1'b0;
  logic        tx_desc_buffer = 1'b0;
  logic        txbuf_wr_en = 1'b0;
  logic        txbuf_wr_buffer = 1'b0;
  logic [7:0]  txbuf_wr_addr = '0;
  logic [31:0] txbuf_wr_data = '0;
  logic        tx_buffer_free;
  logic        tx_buffer_free_index;
  logic        rx_pkt_valid;
  logic        rx_pkt_ready = 1'b0;
  logic [95:0] rx_pkt_header;
  logic        rx_pkt_payload;
  logic        rx_pkt_buffer;
  logic [8:0]  rx_pkt_words;
  logic        rxbuf_rd_en = 1'b0;
  logic        rxbuf_rd_buffer = 1'b0;
  logic [7:0]  rxbuf_rd_addr = '0;
  logic [31:0] rxbuf_rd_data;
  logic        rx_release = 1'b0;
  logic        rx_rewind = 1'b0;
  logic        link_held;
  logic        sts_hdr_error;
  logic        sts_payload_error;
  logic        sts_retry;
  logic        sts_link_error;

  hub_link_group u_dut (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .pclk_dn(pclk),
    .pclk_rx_rst_n(port_rst_n[0]),
    .pclk_tx_rst_n(port_rst_n[1]),
    .link_state(link_state),
    .port_up(port_up),
    .port_stop(stopped),
    .pipe_tx_data(pipe_tx_data),
    .pipe_tx_datak(pipe_tx_datak),
    .pipe_rx_data(pipe_rx_data),
    .pipe_rx_datak(pipe_rx_datak),
    .pipe_rx_valid(pipe_rx_valid),
    .pipe_rx_status(pipe_rx_status),
    .tx_desc_valid(tx_desc_valid),
    .tx_desc_ready(tx_desc_ready),
    .tx_desc_header(tx_desc_header),
    .tx_desc_payload(tx_desc_payload),
    .tx_desc_buffer(tx_desc_buffer),
    .txbuf_wr_en(txbuf_wr_en),
    .txbuf_wr_buffer(txbuf_wr_buffer),
    .txbuf_wr_addr(txbuf_wr_addr),
    .txbuf_wr_data(txbuf_wr_data),
    .tx_buffer_free(tx_buffer_free),
    .tx_buffer_free_index(tx_buffer_free_index),
    .rx_pkt_valid(rx_pkt_valid),
    .rx_pkt_ready(rx_pkt_ready),
    .rx_pkt_header(rx_pkt_header),
    .rx_pkt_payload(rx_pkt_payload),
    .rx_pkt_buffer(rx_pkt_buffer),
    .rx_pkt_words(rx_pkt_words),
    .rxbuf_rd_en(rxbuf_rd_en),
    .rxbuf_rd_buffer(rxbuf_rd_buffer),
    .rxbuf_rd_addr(rxbuf_rd_addr),
    .rxbuf_rd_data(rxbuf_rd_data),
    .rx_release(rx_release),
    .rx_rewind(rx_rewind),
    .link_held(link_held),
    .sts_hdr_error(sts_hdr_error),
    .sts_payload_error(sts_payload_error),
    .sts_retry(sts_retry),
    .sts_link_error(sts_link_error)
  );

  hub_link_partner #(
    .CREDIT_LIMIT(2),
    .ENTRIES(4)
  ) u_partner (
    .pclk(pclk),
    .port_rst_n(port_rst_n[0]),
    .in_data(pipe_tx_data),
    .in_k(pipe_tx_datak),
    .out_data(pipe_rx_data),
    .out_k(pipe_rx_datak),
    .out_valid(pipe_rx_valid),
    .out_status(pipe_rx_status)
  );

  // crossing checks of the link, as bound into the partition
  hub_link_cdc_check #(
    .TAG_WIDTH(1)
  ) u_link_cdc_check (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .pclk(pclk),
    .pclk_rst_n(port_rst_n[1]),
    .link_state(link_state),
    .sent(u_dut.u_link.u_pclk.sent),
    .seq_done(u_dut.u_link.u_pclk.seq_done),
    .seq_next(u_dut.u_link.u_pclk.seq_next),
    .ack_limit(u_dut.u_link.u_pclk.ack_limit),
    .snap_sent(u_dut.u_link.u_core.snap_sent),
    .snap_seq_done(u_dut.u_link.u_core.snap_seq_done),
    .snap_seq_next(u_dut.u_link.u_core.snap_seq_next),
    .snap_ack_limit(u_dut.u_link.u_core.snap_ack_limit),
    .link_live(u_dut.u_link.u_core.link_live),
    .loaded_sync(u_dut.u_link.u_core.loaded_sync),
    .link_fold(u_dut.u_link.u_core.link_fold),
    .loaded(u_dut.u_link.u_pclk.loaded),
    .base(u_dut.u_link.u_core.base),
    .load_rx_seq(u_dut.u_link.u_core.load_rx_seq),
    .load_rx_buffer(u_dut.u_link.u_core.load_rx_buffer),
    .load_tx_sent(u_dut.u_link.u_core.load_tx_sent),
    .load_seq_done(u_dut.u_link.u_core.load_seq_done),
    .load_seq_next(u_dut.u_link.u_core.load_seq_next),
    .load_ack_limit(u_dut.u_link.u_core.load_ack_limit),
    .tx_on(u_dut.u_link.u_pclk.tx_on),
    .acc_header(u_dut.u_link.u_pclk.acc_header),
    .acc_payload(u_dut.u_link.u_pclk.acc_payload),
    .end_good(u_dut.u_link.u_pclk.end_good),
    .end_words(u_dut.u_link.u_pclk.end_words),
    .end_buffer(u_dut.u_link.u_pclk.end_buffer),
    .end_payload(u_dut.u_link.u_pclk.end_payload),
    .acc_now(u_dut.u_link.u_core.acc_now),
    .acc_slot(u_dut.u_link.u_core.acc_slot),
    .end_now(u_dut.u_link.u_core.end_now),
    .end_slot(u_dut.u_link.u_core.end_slot),
    .hdr_q(u_dut.u_link.u_core.hdr_q),
    .tag_q(u_dut.u_link.u_core.tag_q),
    .void_q(u_dut.u_link.u_core.void_q),
    .tx_hp_taken(u_dut.u_link.u_pclk.tx_hp_taken),
    .rd_index(u_dut.u_link.u_pclk.rd_index)
  );

  hub_cdc_hold_check u_hold_cdc_check (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .source(link_state),
    .released(u_port_reset.release_sync),
    .hold(u_port_reset.hold_q)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("%0t ERROR: %s", $realtime, message);
  endfunction

  // From a random start, a flop with an asynchronous reset is cleared only by the first edge
  // that finds its reset low, because the reset never falls. The bench reads the outputs of a
  // domain, checks included, from the edge after the one at which it sees that reset low.
  bit core_reset_done = 0;
  bit pclk_reset_done = 0;

  always @(posedge clk_core) begin
    if (core_rst_n === 1'b0) begin
      core_reset_done <= 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (port_rst_n === 2'b00) begin
      pclk_reset_done <= 1'b1;
    end
  end

  // downstream

  int  down_q [$];
  int  down_sent [$];
  bit  down_busy = 0;
  bit  buffer_busy [2];
  int  frees = 0;
  int  data_down = 0;
  int  hdr_errors = 0;
  int  pay_errors = 0;
  int  retries = 0;
  int  link_errors = 0;
  int  link_errors_expected = 0;
  int  buffer_id [2];
  realtime last_done_change = 0;

  always @(posedge clk_core) begin
    if (core_reset_done && tx_buffer_free) begin
      if (!buffer_busy[tx_buffer_free_index]) begin
        fail($sformatf("buffer %0d freed while not in use", tx_buffer_free_index));
      end
      buffer_busy[tx_buffer_free_index] = 0;
      frees++;
      if (u_partner.rx_state >= 3 && u_partner.rx_header_id == buffer_id[tx_buffer_free_index]) begin
        fail($sformatf("buffer %0d of packet %0d freed while its payload is being sent", tx_buffer_free_index,
                       buffer_id[tx_buffer_free_index]));
      end
      if ($realtime - last_done_change > 32.0) begin
        fail($sformatf("buffer free %0t ns after the freeing edge", $realtime - last_done_change));
      end
    end
    if (core_reset_done) begin
      if (sts_hdr_error) hdr_errors++;
      if (sts_payload_error) pay_errors++;
      if (sts_retry) retries++;
      if (sts_link_error) link_errors++;
    end
  end

  initial begin : down_driver
    int id;
    int length;
    int slot;
    bit data;
    forever begin
      @(posedge clk_core);
      if (down_q.size() > 0) begin
        down_busy = 1;
        id = down_q[0];
        data = u_partner.is_data(u_partner.pkt_dw0[id]);
        length = u_partner.length_of(id);
        slot = 0;
        if (data) begin
          while (buffer_busy[0] && buffer_busy[1]) begin
            @(posedge clk_core);
          end
          slot = buffer_busy[0] ? 1 : 0;
          buffer_busy[slot] = 1;
          buffer_id[slot] = id;
          data_down++;
          for (int i = 0; i < u_partner.words_of(length); i++) begin
            txbuf_wr_en <= 1'b1;
            txbuf_wr_buffer <= 1'(slot);
            txbuf_wr_addr <= 8'(i);
            txbuf_wr_data <= u_partner.payload_word(id, i, length);
            @(posedge clk_core);
          end
          txbuf_wr_en <= 1'b0;
        end
        void'(down_q.pop_front());
        tx_desc_valid <= 1'b1;
        tx_desc_header <= u_partner.header_of(id);
        tx_desc_payload <= data;
        tx_desc_buffer <= 1'(slot);
        @(posedge clk_core);
        while (!tx_desc_ready) begin
          @(posedge clk_core);
        end
        tx_desc_valid <= 1'b0;
        down_sent.push_back(id);
        down_busy = 0;
      end
    end
  end

  // upstream

  int  up_expect [$];
  int  up_got [$];
  bit  hold_release = 0;
  int  release_wait = 3;
  int  rewind_after = -1;

  initial begin : up_consumer
    int id;
    int words;
    bit payload;
    bit buffer;
    logic [95:0] header;
    wait (core_reset_done);
    forever begin
      @(posedge clk_core);
      if (rx_pkt_valid) begin
        rx_pkt_ready <= 1'b1;
        header = rx_pkt_header;
        payload = rx_pkt_payload;
        buffer = rx_pkt_buffer;
        words = int'(rx_pkt_words);
        @(posedge clk_core);
        rx_pkt_ready <= 1'b0;
        id = int'(header[79:64]);
        if (header !== u_partner.header_of(id)) begin
          fail($sformatf("upstream header %h does not match packet %0d", header, id));
        end
        if (payload != u_partner.is_data(header[31:0])) begin
          fail($sformatf("upstream packet %0d payload flag %0d", id, payload));
        end
        if (payload && words != u_partner.words_of(u_partner.length_of(id))) begin
          fail($sformatf("upstream packet %0d has %0d words", id, words));
        end
        // read data is checked half a cycle after the second edge that follows the enable
        if (payload) begin
          @(negedge clk_core);
          for (int i = 0; i <= words + 1; i++) begin
            if (i > 1 && rxbuf_rd_data !== u_partner.payload_word(id, i - 2, u_partner.length_of(id))) begin
              fail($sformatf("upstream packet %0d word %0d is %h", id, i - 2, rxbuf_rd_data));
            end
            rxbuf_rd_en = i < words;
            rxbuf_rd_buffer = (i < words) ? buffer : !buffer;
            rxbuf_rd_addr = 8'(i);
            @(negedge clk_core);
          end
          rxbuf_rd_en = 1'b0;
          @(posedge clk_core);
        end
        up_got.push_back(id);
        if (rewind_after == id) begin
          rewind_after = -1;
          rx_rewind <= 1'b1;
          @(posedge clk_core);
          rx_rewind <= 1'b0;
        end else begin
          while (hold_release) begin
            @(posedge clk_core);
          end
          repeat (release_wait) @(posedge clk_core);
          rx_release <= 1'b1;
          @(posedge clk_core);
          rx_release <= 1'b0;
        end
      end
    end
  end

  // freeing edge on the PCLK side

  bit lgood_edge;
  bit end_edge;
  bit step_edge;
  logic [2:0] done_last = '0;
  int done_changes = 0;

  always @(posedge pclk) begin
    lgood_edge = u_dut.u_pipe_rx.lc_valid && u_dut.u_pipe_rx.lc_type == LC_LGOOD;
    end_edge = u_dut.u_pipe_tx.pkt_end;
  end

  always @(negedge pclk) begin
    if (pclk_reset_done) begin
      if (u_dut.u_link.u_pclk.tx_done_gray != done_last) begin
        done_changes++;
        last_done_change = $realtime;
        if (!lgood_edge && !end_edge && !step_edge && u_dut.u_link.u_pclk.tx_state == 3'd1) begin
          fail("done moved on an edge that neither loaded a packet end nor followed an LGOOD");
        end
        step_edge = 1;
      end else begin
        step_edge = 0;
      end
      done_last = u_dut.u_link.u_pclk.tx_done_gray;
    end
  end

  // link commands taken by the hub while one of its payloads is on the wire
  int lgood_inside [$];
  int lbad_inside [$];

  always @(posedge pclk) begin
    if (pclk_reset_done && u_dut.u_pipe_rx.lc_valid && u_partner.rx_state >= 3) begin
      if (u_dut.u_pipe_rx.lc_type == LC_LGOOD) begin
        lgood_inside.push_back(u_partner.rx_header_id);
      end else if (u_dut.u_pipe_rx.lc_type == LC_LBAD) begin
        lbad_inside.push_back(u_partner.rx_header_id);
      end
    end
  end

  // tasks

  // idle must hold for a hundred cycles in a row
  task automatic wait_idle(input int limit);
    int count;
    int quiet;
    count = 0;
    quiet = 0;
    while (quiet < 100 && count < limit) begin
      @(negedge clk_core);
      count++;
      if (down_q.size() > 0 || down_busy || tx_desc_valid || link_held || u_partner.new_q.size() > 0 ||
          u_partner.held_id.size() > 0 || up_got.size() < up_expect.size()) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    if (count >= limit) begin
      fail("traffic did not finish");
    end
  endtask

  task automatic phy_start();
    repeat (20) @(posedge pclk);
    phy_status <= 1'b1;
    @(posedge pclk);
    phy_status <= 1'b0;
  endtask

  int restarts = 0;

  task automatic stop_clock(input int core_cycles);
    int adverts;
    adverts = u_partner.adverts_seen;
    pclk_run = 1'b0;
    repeat (core_cycles) @(posedge clk_core);
    if (port_up) begin
      fail("port still up with its clock stopped");
    end
    pclk_run = 1'b1;
    phy_start();
    repeat (100) @(posedge clk_core);
    if (u_partner.adverts_seen != adverts + 1 || !port_up) begin
      fail("no advertisement after the restart");
    end
    restarts++;
  endtask

  task automatic check_lists(input string name);
    int down_got;
    down_got = u_partner.got_q.size();
    if (down_got != down_sent.size()) begin
      fail($sformatf("%s: %0d packets reached the partner, %0d sent", name, down_got, down_sent.size()));
    end
    for (int i = 0; i < down_got && i < down_sent.size(); i++) begin
      if (u_partner.got_q[i] != down_sent[i]) begin
        fail($sformatf("%s: partner packet %0d is %0d, %0d sent", name, i, u_partner.got_q[i], down_sent[i]));
      end
    end
    if (up_got.size() != up_expect.size()) begin
      fail($sformatf("%s: %0d packets up, %0d expected", name, up_got.size(), up_expect.size()));
    end
    for (int i = 0; i < up_got.size() && i < up_expect.size(); i++) begin
      if (up_got[i] != up_expect[i]) begin
        fail($sformatf("%s: upstream packet %0d is %0d, %0d expected", name, i, up_got[i], up_expect[i]));
      end
    end
    if (frees != data_down) begin
      fail($sformatf("%s: %0d buffers freed for %0d data packets", name, frees, data_down));
    end
    $display("%0t %s: %0d down, %0d up, %0d frees, errors so far %0d", $realtime, name, down_sent.size(),
             up_got.size(), frees, errors + u_partner.errors);
  endtask

  // The link leaves U0 at once, with the PCLK running on or stopping there, and
  // returns 1.5 us later. The partner falls quiet with it and restarts with the hub's port reset.
  task automatic leave_u0(input bit stop, input string name);
    int adverts;
    int count;
    realtime left;
    adverts = u_partner.adverts_seen;
    left = $realtime;
    link_state = LINK_U1;
    u_partner.quiet = 1;
    if (stop) begin
      pclk_run = 1'b0;
    end
    count = 0;
    while (port_rst_n[0] !== 1'b0 && count < 40) begin
      @(posedge clk_core);
      count++;
    end
    if (port_rst_n[0] !== 1'b0) begin
      fail({name, ": no port reset after the move out of U0"});
    end
    u_partner.quiet = 0;
    if (stop) begin
      repeat (60) @(posedge clk_core);
      pclk_run = 1'b1;
      phy_start();
    end
    while ($realtime - left < 1500.0) begin
      @(posedge clk_core);
    end
    @(negedge pclk);
    link_state = LINK_U0;
    repeat (100) @(posedge clk_core);
    if (u_partner.adverts_seen != adverts + 1 || !port_up) begin
      fail({name, ": no advertisement after the return to U0"});
    end
    restarts++;
  endtask

  // the partner's stop point is reached; the clock stays stopped until stop_clock restarts it
  task automatic wait_cut();
    int count;
    count = 0;
    while (!u_partner.cut_hit && count < 20000) begin
      @(posedge clk_core);
      count++;
    end
    if (!u_partner.cut_hit) begin
      fail("the stop point was never reached");
    end
    pclk_run = 1'b0;
    u_partner.cut_hit = 0;
  endtask

  // after the partner's LBAD the hub sends the header again without an LCRD in between
  task automatic replay_without_credit(input string name, input int lbad_before);
    int count;
    int lcrds_before;
    int seen_before;
    count = 0;
    while (u_partner.lbad_sent == lbad_before && count < 5000) begin
      @(posedge pclk);
      count++;
    end
    lcrds_before = u_partner.lcrds_sent;
    seen_before = u_partner.headers_seen;
    count = 0;
    while (u_partner.headers_seen == seen_before && count < 3000) begin
      @(posedge pclk);
      count++;
    end
    if (u_partner.lbad_sent == lbad_before) begin
      fail($sformatf("%s: no LBAD from the partner", name));
    end else if (u_partner.headers_seen == seen_before) begin
      fail($sformatf("%s: the header was not sent again without a credit", name));
    end else if (u_partner.lcrds_sent != lcrds_before) begin
      fail($sformatf("%s: the partner sent an LCRD before the replay", name));
    end
  endtask

  function automatic int count_of(input int values [$], input int from, input int value);
    int count;
    count = 0;
    for (int i = from; i < values.size(); i++) begin
      if (values[i] == value) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int last_seq_of(input int id);
    for (int i = u_partner.sent_id_q.size() - 1; i >= 0; i--) begin
      if (u_partner.sent_id_q[i] == id) begin
        return u_partner.sent_seq_q[i];
      end
    end
    return -1;
  endfunction

  int next_id = 1;

  function automatic int new_packet(input bit data, input int length);
    int id;
    id = next_id;
    next_id++;
    u_partner.define(id, data, length);
    return id;
  endfunction

  // a data packet from the partner, with the fault given by its injection code (0 for none),
  // which the hub must deliver
  function automatic int offer_up(input int length, input int inject);
    int id;
    id = new_packet(1, length);
    if (inject != 0) begin
      u_partner.pkt_inject[id] = inject;
    end
    u_partner.new_q.push_back(id);
    up_expect.push_back(id);
    return id;
  endfunction

  task automatic send_down(input bit data, input int length);
    down_q.push_back(new_packet(data, length));
  endtask

  task automatic send_up(input bit data, input int length, input bit expected);
    int id;
    id = new_packet(data, length);
    u_partner.new_q.push_back(id);
    if (expected) begin
      up_expect.push_back(id);
    end
  endtask

  // watch the hub's output for the start of a packet
  int tx_hpstarts = 0;

  always @(negedge pclk) begin
    if (pclk_reset_done && pipe_tx_datak == 4'hF && pipe_tx_data == W_HPSTART) begin
      tx_hpstarts++;
    end
  end

  int partner_hpstarts = 0;

  always @(negedge pclk) begin
    if (pipe_rx_datak == 4'hF && pipe_rx_data == W_HPSTART && pipe_rx_valid) begin
      partner_hpstarts++;
    end
  end

  // from a release out of U0 until the PCLK edge that takes the second sample of U0 after the
  // return, the hub sends nothing
  bit out_of_u0_watch = 0;
  int u0_samples = 0;
  int out_of_u0_words = 0;

  always @(posedge pclk) begin
    if (out_of_u0_watch && link_state == LINK_U0) begin
      u0_samples++;
    end
  end

  always @(negedge pclk) begin
    if (out_of_u0_watch) begin
      if (pipe_tx_data !== 32'd0 || pipe_tx_datak !== 4'h0) begin
        out_of_u0_words++;
        if (out_of_u0_words == 1) begin
          fail($sformatf("%h sent after a release out of U0, %0d samples of U0 taken", pipe_tx_data, u0_samples));
        end
      end
      if (u0_samples >= 2) begin
        out_of_u0_watch = 0;
      end
    end
  end

  // scenes

  initial begin
    int id;
    int start;
    int seq_before;
    int got_before;
    int hdr_before;
    int second;
    int number;
    int lbad_before;
    int lgoods_before;
    int lcrds_before;
    int pay_before;
    int link_before;
    int turn_before;
    int adverts_before;
    int lrty_before;
    int frees_before;
    int seen_before;
    int count;

    void'($value$plusargs("pclk_half=%f", pclk_half));
    repeat (5) @(posedge clk_core);
    rst_n = 1'b1;
    phy_start();
    repeat (100) @(posedge clk_core);
    if (!port_up) begin
      fail("port not up after reset");
    end
    if (u_partner.adverts_seen != 1 || u_partner.last_advert != 7) begin
      fail($sformatf("advertisement after chip reset: %0d seen, number %0d", u_partner.adverts_seen,
                     u_partner.last_advert));
    end

    // traffic both ways
    send_down(1, 1024);
    send_down(0, 0);
    send_down(1, 5);
    send_down(1, 0);
    send_down(1, 333);
    send_down(0, 0);
    send_up(1, 1024, 1);
    send_up(0, 0, 1);
    send_up(1, 7, 1);
    send_up(1, 0, 1);
    send_up(0, 0, 1);
    send_up(1, 64, 1);
    wait_idle(20000);
    check_lists("basic");

    // many packets both ways, SKP words from the partner
    u_partner.skip_rate = 10;
    for (int i = 0; i < 24; i++) begin
      send_down(($urandom_range(3) != 0), $urandom_range(1024));
      send_up(($urandom_range(3) != 0), $urandom_range(1024), 1);
    end
    wait_idle(100000);
    u_partner.skip_rate = 0;
    check_lists("mixed");

    // the partner answers a header with LBAD: LRTY and replay
    u_partner.corrupt_next = 1;
    for (int i = 0; i < 6; i++) begin
      send_down(i % 2, 40 * i);
    end
    wait_idle(20000);
    if (u_partner.lbad_sent != 1 || u_partner.lrty_seen != 1 || retries != 1) begin
      fail($sformatf("LBAD: %0d sent, %0d LRTY seen, %0d retry events", u_partner.lbad_sent, u_partner.lrty_seen,
                     retries));
    end
    check_lists("lbad");

    // the hub receives a bad header: LBAD, then the partner's LRTY and replay
    id = offer_up(100, 1);
    send_up(0, 0, 1);
    send_up(1, 12, 1);
    wait_idle(20000);
    if (u_partner.lbad_seen != 1 || hdr_errors != 1) begin
      fail($sformatf("bad header: %0d LBAD at the partner, %0d header errors", u_partner.lbad_seen, hdr_errors));
    end
    check_lists("lrty");

    // a bad CRC-32 and a DPPABORT: counted, answered with LBAD, and received whole on the replay
    id = offer_up(200, 2);
    wait_idle(20000);
    id = offer_up(20, 4);
    send_up(1, 16, 1);
    wait_idle(20000);
    if (pay_errors != 2 || u_partner.lbad_seen != 3) begin
      fail($sformatf("payload errors: %0d counted, %0d LBAD at the partner", pay_errors, u_partner.lbad_seen));
    end
    check_lists("payload errors");

    // credits: the receive side holds two payloads at most
    hold_release = 1;
    for (int i = 0; i < 5; i++) begin
      send_up(1, 256, 1);
    end
    repeat (3000) @(posedge clk_core);
    if (up_got.size() > up_expect.size() - 3) begin
      fail($sformatf("credits: %0d packets taken while releases were held", up_got.size()));
    end
    hold_release = 0;
    wait_idle(20000);
    check_lists("credits");

    // rewind: the oldest unreleased packet is offered again
    send_up(1, 24, 1);
    send_up(0, 0, 1);
    rewind_after = next_id - 2;
    void'(up_expect.pop_back());
    up_expect.push_back(next_id - 2);
    up_expect.push_back(next_id - 1);
    wait_idle(20000);
    check_lists("rewind");

    // freeing edge order: LGOOD long after DPPEND
    u_partner.lgood_delay = 400;
    send_down(1, 1024);
    send_down(1, 8);
    wait_idle(20000);
    u_partner.lgood_delay = 0;
    check_lists("late lgood");

    // PCLK stop in the payload: the partner holds the cut header, the packet goes again under the next number
    wait_idle(1000);
    start = tx_hpstarts;
    seq_before = u_partner.got_seq_q.size();
    got_before = u_partner.got_q.size();
    send_down(1, 1024);
    while (tx_hpstarts == start) @(negedge pclk);
    repeat (60) @(negedge pclk);
    u_partner.hold_credits = 1;
    stop_clock(60);
    repeat (300) @(posedge clk_core);
    if (u_partner.got_seq_q.size() != seq_before + 1) begin
      fail("cut payload: sent again before the partner gave a credit");
    end
    u_partner.hold_credits = 0;
    wait_idle(20000);
    if (u_partner.got_seq_q.size() != seq_before + 2) begin
      fail($sformatf("cut payload: %0d headers accepted, 2 expected", u_partner.got_seq_q.size() - seq_before));
    end else if (u_partner.got_seq_q[seq_before + 1] != (u_partner.got_seq_q[seq_before] + 1) % 8) begin
      fail("cut payload: not sent again under the next number");
    end
    check_lists("stop in payload");

    // a restart that acknowledges sent packets: what follows still waits for a credit
    u_partner.lgood_delay = 600;
    seq_before = u_partner.got_seq_q.size();
    send_down(0, 0);
    send_down(1, 4);
    while (u_partner.got_seq_q.size() < seq_before + 2) @(posedge clk_core);
    repeat (20) @(posedge clk_core);
    u_partner.hold_credits = 1;
    u_partner.lgood_delay = 0;
    pclk_run = 1'b0;
    send_down(0, 0);
    stop_clock(60);
    repeat (300) @(posedge clk_core);
    if (u_partner.got_seq_q.size() != seq_before + 2) begin
      fail("restart: a header went out before the partner gave a credit");
    end
    u_partner.hold_credits = 0;
    wait_idle(20000);
    check_lists("restart with acknowledged packets");

    // PCLK stop in the header: the header never reached the partner, it goes again under its own number
    start = tx_hpstarts;
    seq_before = u_partner.got_seq_q.size();
    hdr_before = u_partner.rx_expected;
    send_down(1, 512);
    while (tx_hpstarts == start) @(negedge pclk);
    repeat (1) @(negedge pclk);
    stop_clock(60);
    wait_idle(20000);
    if (u_partner.got_seq_q.size() != seq_before + 1) begin
      fail($sformatf("cut header: %0d headers accepted, 1 expected", u_partner.got_seq_q.size() - seq_before));
    end else if (u_partner.got_seq_q[seq_before] != hdr_before) begin
      fail("cut header: not sent under the number the partner expects");
    end
    check_lists("stop in header");

    // PCLK stop while the partner sends a payload: the hub drops the cut copy
    start = partner_hpstarts;
    send_up(1, 1024, 1);
    send_up(0, 0, 1);
    while (partner_hpstarts == start) @(negedge pclk);
    repeat (100) @(negedge pclk);
    stop_clock(80);
    wait_idle(20000);
    check_lists("stop in upstream payload");

    // stop with traffic in both directions
    for (int i = 0; i < 10; i++) begin
      send_down(1, 1024);
      send_up(1, 1024, 1);
    end
    repeat (700) @(posedge clk_core);
    stop_clock(50);
    repeat (1500) @(posedge clk_core);
    stop_clock(70);
    wait_idle(100000);
    check_lists("stops under load");

    // counterexamples 3 and 4: LBAD for a data header arrives inside its payload, the replay acknowledged at once
    u_partner.ack_whole = 0;
    lgood_inside.delete();
    lbad_inside.delete();
    lbad_before = u_partner.lbad_sent;
    id = new_packet(1, 1024);
    u_partner.bad_header_id = id;
    down_q.push_back(id);
    send_down(0, 0);
    wait_idle(20000);
    if (u_partner.lbad_sent != lbad_before + 1 || count_of(lbad_inside, 0, id) != 1) begin
      fail("counterexample 4: LBAD did not reach the hub inside the payload");
    end
    if (count_of(lgood_inside, 0, id) != 1) begin
      fail("counterexample 3: the replayed header was not acknowledged inside its payload");
    end
    check_lists("counterexamples 3 and 4");

    // counterexample 3, hub receiver at the far end: LGOOD lost, next header rejected, repeat acknowledged at once
    u_partner.ack_whole = 1;
    lgood_inside.delete();
    count = u_partner.repeats_seen;
    id = new_packet(1, 1024);
    u_partner.drop_lgood = 1;
    down_q.push_back(id);
    second = new_packet(0, 0);
    u_partner.bad_header_id = second;
    down_q.push_back(second);
    wait_idle(20000);
    if (u_partner.drop_lgood != 0 || u_partner.repeats_seen != count + 1 || count_of(lgood_inside, 0, id) != 1) begin
      fail("counterexample 3: the repeat was not acknowledged inside its payload");
    end
    check_lists("counterexample 3, repeat");

    // counterexample 6: as above with a stop in the repeat's payload, sent again under the next number
    u_partner.ack_whole = 1;
    got_before = u_partner.got_q.size();
    seq_before = u_partner.got_seq_q.size();
    id = new_packet(1, 1024);
    u_partner.drop_lgood = 1;
    down_q.push_back(id);
    second = new_packet(0, 0);
    u_partner.bad_header_id = second;
    down_q.push_back(second);
    u_partner.cut_rx_id = id;
    u_partner.cut_rx_copy = 2;
    u_partner.cut_rx_word = 100;
    wait_cut();
    stop_clock(60);
    wait_idle(20000);
    number = u_partner.got_seq_q[seq_before];
    if (u_partner.own_advert != number) begin
      fail($sformatf("counterexample 6: partner advertisement %0d, %0d expected", u_partner.own_advert, number));
    end
    if (u_partner.got_seq_q.size() != seq_before + 3 || u_partner.got_seq_q[seq_before + 1] != (number + 1) % 8 ||
        u_partner.got_seq_q[seq_before + 2] != (number + 2) % 8) begin
      fail("counterexample 6: the packet was not sent again under the next number");
    end
    if (u_partner.got_q.size() != got_before + 3 || count_of(u_partner.got_q, got_before, id) != 2) begin
      fail($sformatf("counterexample 6: packet received %0d times, twice expected",
                     count_of(u_partner.got_q, got_before, id)));
    end
    // the far end's protocol layer drops the second copy by its data sequence number
    for (int i = u_partner.got_q.size() - 1; i > got_before; i--) begin
      if (u_partner.got_q[i] == id) begin
        u_partner.got_q.delete(i);
        break;
      end
    end
    check_lists("counterexample 6");

    // counterexample 9, hub sending: the partner advertises the last header acknowledged
    u_partner.ack_whole = 1;
    seq_before = u_partner.got_seq_q.size();
    number = u_partner.rx_expected;
    id = new_packet(1, 1024);
    down_q.push_back(id);
    u_partner.cut_rx_id = id;
    u_partner.cut_rx_copy = 1;
    u_partner.cut_rx_word = 100;
    wait_cut();
    stop_clock(60);
    if (u_partner.own_advert != (number + 7) % 8) begin
      fail($sformatf("counterexample 9: partner advertisement %0d, %0d expected", u_partner.own_advert,
                     (number + 7) % 8));
    end
    wait_idle(20000);
    if (u_partner.got_seq_q.size() != seq_before + 1 || u_partner.got_seq_q[seq_before] != number) begin
      fail($sformatf("counterexample 9: the packet was not accepted under number %0d", number));
    end
    check_lists("counterexample 9, hub sending");

    // counterexample 9, hub receiving: the advertisement carries the number of the last header acknowledged
    u_partner.ack_whole = 0;
    number = u_partner.tx_seq;
    link_before = link_errors;
    pay_before = pay_errors;
    send_up(0, 0, 1);
    id = offer_up(1024, 0);
    u_partner.cut_tx_id = id;
    u_partner.cut_tx_pos = 106;
    wait_cut();
    stop_clock(60);
    if (u_partner.last_advert != number) begin
      fail($sformatf("counterexample 9: advertisement %0d, %0d expected", u_partner.last_advert, number));
    end
    wait_idle(20000);
    if (last_seq_of(id) != (number + 1) % 8 || link_errors != link_before || pay_errors != pay_before + 1) begin
      fail($sformatf("counterexample 9: sent again as %0d, %0d link errors, %0d payload errors", last_seq_of(id),
                     link_errors - link_before, pay_errors - pay_before));
    end
    check_lists("counterexample 9, hub receiving");

    // counterexample 5: the clock stops with the whole payload sent and DPPEND not yet taken by the hub
    number = u_partner.tx_seq;
    lgoods_before = u_partner.hub_lgoods[number];
    pay_before = pay_errors;
    id = offer_up(1024, 0);
    u_partner.cut_tx_id = id;
    u_partner.cut_tx_pos = u_partner.last_position(id, 0);
    wait_cut();
    if (u_partner.hub_lgoods[number] != lgoods_before) begin
      fail("counterexample 5: LGOOD for a header whose payload the hub has not taken whole");
    end
    stop_clock(60);
    if (u_partner.last_advert != (number + 7) % 8) begin
      fail($sformatf("counterexample 5: advertisement %0d covers the cut packet, %0d expected", u_partner.last_advert,
                     (number + 7) % 8));
    end
    wait_idle(20000);
    if (count_of(u_partner.sent_id_q, 0, id) != 2 || last_seq_of(id) != number || pay_errors != pay_before + 1) begin
      fail($sformatf("counterexample 5: sent %0d times, last as %0d, %0d payload errors",
                     count_of(u_partner.sent_id_q, 0, id), last_seq_of(id), pay_errors - pay_before));
    end
    check_lists("counterexample 5");

    // counterexample 8: a bad CRC-32 and a header behind it, one LGOOD for the data packet after its second copy
    number = u_partner.tx_seq;
    lgoods_before = u_partner.hub_lgoods[number];
    pay_before = pay_errors;
    id = offer_up(300, 2);
    send_up(0, 0, 1);
    wait_idle(20000);
    if (u_partner.hub_lgoods[number] != lgoods_before + 1 || pay_errors != pay_before + 1) begin
      fail($sformatf("counterexample 8: %0d LGOODs for the data packet, %0d payload errors",
                     u_partner.hub_lgoods[number] - lgoods_before, pay_errors - pay_before));
    end
    check_lists("counterexample 8");

    // counterexample 10, hub receiving: a bad payload keeps its credit given, one LCRD in all
    lcrds_before = u_partner.lcrds_seen;
    id = offer_up(200, 2);
    wait_idle(20000);
    if (u_partner.lcrds_seen != lcrds_before + 1) begin
      fail($sformatf("counterexample 10: %0d LCRDs from the hub for one credit used",
                     u_partner.lcrds_seen - lcrds_before));
    end
    check_lists("counterexample 10, hub receiving");

    // counterexample 2: one entry offered after a restart, the first header rejected, the replay sent without a credit
    u_partner.ack_whole = 1;
    u_partner.entry_limit = 1;
    stop_clock(60);
    lbad_before = u_partner.lbad_sent;
    id = new_packet(1, 256);
    u_partner.bad_header_id = id;
    down_q.push_back(id);
    send_down(0, 0);
    replay_without_credit("counterexample 2", lbad_before);
    wait_idle(20000);
    check_lists("counterexample 2");

    // counterexample 10, hub sending: a rejected payload keeps its credit given, the replay sent without one
    lbad_before = u_partner.lbad_sent;
    id = new_packet(1, 256);
    u_partner.bad_payload_id = id;
    down_q.push_back(id);
    send_down(0, 0);
    replay_without_credit("counterexample 10", lbad_before);
    wait_idle(20000);
    check_lists("counterexample 10, hub sending");
    u_partner.entry_limit = 4;

    // counterexample 7: a dropped LCRD puts every later one out of turn, the link stalls until a stop
    u_partner.ack_whole = 0;
    wait_idle(1000);
    got_before = u_partner.got_q.size();
    turn_before = u_partner.lcrds_out_of_turn;
    link_before = link_errors;
    adverts_before = u_partner.adverts_seen;
    lrty_before = u_partner.lrty_seen;
    u_partner.drop_lcrd = 1;
    for (int i = 0; i < 6; i++) begin
      send_down(0, 0);
    end
    repeat (1500) @(posedge clk_core);
    if (u_partner.got_q.size() != got_before + 4) begin
      fail($sformatf("counterexample 7: %0d packets before the restart, 4 expected",
                     u_partner.got_q.size() - got_before));
    end
    if (u_partner.lcrds_out_of_turn == turn_before ||
        link_errors - link_before != u_partner.lcrds_out_of_turn - turn_before) begin
      fail($sformatf("counterexample 7: %0d LCRDs out of turn, %0d link errors",
                     u_partner.lcrds_out_of_turn - turn_before, link_errors - link_before));
    end
    if (u_partner.adverts_seen != adverts_before || u_partner.lrty_seen != lrty_before) begin
      fail("counterexample 7: the stalled link went on without a restart");
    end
    link_errors_expected += link_errors - link_before;
    stop_clock(60);
    wait_idle(20000);
    check_lists("counterexample 7, dropped LCRD");

    // counterexample 7: a dropped LGOOD for the last header stalls the link until a stop, nothing sent again
    got_before = u_partner.got_q.size();
    frees_before = frees;
    u_partner.drop_lgood = 1;
    send_down(1, 64);
    count = 0;
    while (u_partner.got_q.size() == got_before && count < 5000) begin
      @(posedge clk_core);
      count++;
    end
    seen_before = u_partner.headers_seen;
    lrty_before = u_partner.lrty_seen;
    repeat (1500) @(posedge clk_core);
    if (u_partner.got_q.size() != got_before + 1 || frees != frees_before || u_partner.headers_seen != seen_before ||
        u_partner.lrty_seen != lrty_before) begin
      fail("counterexample 7: the hub went on after the lost LGOOD without a restart");
    end
    stop_clock(60);
    repeat (500) @(posedge clk_core);
    if (frees != frees_before + 1 || u_partner.headers_seen != seen_before) begin
      fail($sformatf("counterexample 7: %0d frees and %0d headers after the restart, 1 and 0 expected",
                     frees - frees_before, u_partner.headers_seen - seen_before));
    end
    wait_idle(20000);
    check_lists("counterexample 7, dropped LGOOD");

    // a move out of U0 with the PCLK running: the port restarts and is released while the link is
    // still out of U0, the partner restarts with it and advertises, and the hub answers only once
    // the link is back in U0
    wait_idle(1000);
    @(negedge pclk);
    link_state = LINK_U1;
    count = 0;
    while (port_rst_n != 2'b00 && count < 40) begin
      @(posedge pclk);
      count++;
    end
    while (port_rst_n != 2'b11 && count < 80) begin
      @(posedge pclk);
      count++;
    end
    if (port_rst_n != 2'b11) begin
      fail("out of U0: the port was not released before the return to U0");
    end
    out_of_u0_watch = 1;
    u0_samples = 0;
    out_of_u0_words = 0;
    repeat (100) @(posedge pclk);

    // the advertisement starts within 8 PCLK cycles of the return
    @(negedge pclk);
    link_state = LINK_U0;
    count = 0;
    while (pipe_tx_data === 32'd0 && pipe_tx_datak === 4'h0 && count < 40) begin
      @(negedge pclk);
      count++;
    end
    if (count > 8) begin
      fail($sformatf("out of U0: the hub's first word %0d PCLK cycles after the return to U0, 8 allowed", count));
    end
    repeat (100) @(posedge clk_core);
    restarts++;
    for (int i = 0; i < 3; i++) begin
      send_down(1, 64 * i);
      send_up(1, 100, 1);
    end
    wait_idle(20000);
    check_lists("restart out of U0");

    // A header without a payload from the partner, and the link out of U0 0 to 12 PCLK cycles
    // after the hub's PIPE input register took its last word. The header is delivered once, and
    // the advertisement names it unless the partner sends it again.
    u_partner.ack_whole = 1;
    for (int stop = 0; stop < 2; stop++) begin
      for (int cycles = 0; cycles <= 12; cycles++) begin
        wait_idle(2000);
        got_before = up_got.size();
        number = u_partner.tx_seq;
        id = new_packet(0, 0);
        u_partner.mark_id = id;
        u_partner.mark_cycle = -1;
        u_partner.new_q.push_back(id);
        up_expect.push_back(id);
        count = 0;
        while ((u_partner.mark_cycle < 0 || u_partner.cycle < u_partner.mark_cycle + 1 + cycles) && count < 5000) begin
          @(negedge pclk);
          count++;
        end
        leave_u0(stop, "header end");
        wait_idle(20000);
        second = count_of(u_partner.sent_id_q, 0, id);
        if (count_of(up_got, got_before, id) != 1 || second > 2 ||
            u_partner.last_advert != (second == 1 ? number : (number + 7) % 8)) begin
          fail($sformatf("header end %0d cycles before the move, %s: delivered %0d times, sent %0d times, advertisement %0d for number %0d",
                         cycles, stop ? "stopped" : "running", count_of(up_got, got_before, id), second,
                         u_partner.last_advert, number));
        end
      end
    end
    check_lists("header end before a move out of U0");

    // The partner's LGOOD for a hub data packet taken by the hub's PIPE input register 0 to 3
    // PCLK cycles before the link leaves U0. The buffer is freed once.
    for (int stop = 0; stop < 2; stop++) begin
      for (int cycles = 0; cycles <= 3; cycles++) begin
        wait_idle(2000);
        frees_before = frees;
        u_partner.lgood_cycle = -1;
        send_down(1, 8);
        count = 0;
        while ((u_partner.lgood_cycle < 0 || u_partner.cycle < u_partner.lgood_cycle + 1 + cycles) && count < 5000) begin
          @(negedge pclk);
          count++;
        end
        leave_u0(stop, "lgood");
        wait_idle(20000);
        if (frees != frees_before + 1) begin
          fail($sformatf("LGOOD %0d cycles before the move, %s: %0d frees for one packet", cycles,
                         stop ? "stopped" : "running", frees - frees_before));
        end
      end
    end
    check_lists("LGOOD before a move out of U0");

    // Moves out of U0 at spread points of mixed traffic, the PCLK running on in seven of eight.
    // Only the crossing checks see a copy of the transmit positions taken while they move.
    for (int i = 0; i < 400; i++) begin
      if (down_q.size() < 2) begin
        send_down(($urandom_range(3) != 0), $urandom_range(1024));
      end
      if (u_partner.new_q.size() < 2) begin
        send_up(($urandom_range(3) != 0), $urandom_range(1024), 1);
      end
      repeat ($urandom_range(20, 700)) @(posedge clk_core);
      @(negedge pclk);
      leave_u0(i % 8 == 7, "traffic");
    end
    wait_idle(100000);
    check_lists("moves out of U0 under traffic");

    if (done_changes < frees) begin
      fail($sformatf("%0d done changes for %0d frees", done_changes, frees));
    end
    if (link_errors != link_errors_expected) begin
      fail($sformatf("%0d link errors, %0d expected", link_errors, link_errors_expected));
    end
    errors += u_partner.errors;
    $display("restarts %0d, done changes %0d, frees %0d, LBAD sent %0d, LBAD seen %0d, repeats %0d, most credits %0d",
             restarts, done_changes, frees, u_partner.lbad_sent, u_partner.lbad_seen, u_partner.repeats_seen,
             u_partner.max_credits);
    if (errors == 0) begin
      $display("PASS hub_link_tb");
    end else begin
      $display("FAIL hub_link_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL hub_link_tb: watchdog");
    $finish;
  end

endmodule
