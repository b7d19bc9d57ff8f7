`timescale 1ns / 1ps

// one partition with a device and its PHY on the PIPE side; the testbench plays the top
// on down_ and up_ and keeps the packet table of the system testbench
module hub_port_tb;
  import hub_tb_pkg::*;

  localparam int DEVICE = 0;
  localparam int DESC_DEPTH = hub_pkg::DESC_DEPTH;
  localparam logic [1:0] KIND_HEADER = hub_pkg::KIND_HEADER;
  localparam logic [1:0] KIND_PAYLOAD = hub_pkg::KIND_PAYLOAD;
  localparam logic [1:0] KIND_END_GOOD = hub_pkg::KIND_END_GOOD;
  localparam logic [1:0] KIND_END_ABORT = hub_pkg::KIND_END_ABORT;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic        pclk_dn;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [4:0]  scan_in = '0;
  logic [4:0]  scan_out;
  logic [31:0] pipe_tx_data;
  logic [3:0]  pipe_tx_datak;
  logic [31:0] pipe_rx_data;
  logic [3:0]  pipe_rx_datak;
  logic        pipe_rx_valid;
  logic [2:0]  pipe_rx_status;
  logic        pipe_phy_status;
  logic [1:0]  link_state;
  logic        link_exit_req;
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
  logic        cfg_enable = 1'b1;
  logic        sts_port_up;
  logic [1:0]  sts_link_state;
  logic        sts_hdr_error;
  logic        sts_payload_error;
  logic        sts_retry;

  logic        phy_up;
  logic        phy_u0;
  int          phy_epoch;
  int          phy_reset_epoch;

  hub_port u_dut (
    .clk_core(clk_core),
    .pclk_dn(pclk_dn),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pipe_tx_data(pipe_tx_data),
    .pipe_tx_datak(pipe_tx_datak),
    .pipe_rx_data(pipe_rx_data),
    .pipe_rx_datak(pipe_rx_datak),
    .pipe_rx_valid(pipe_rx_valid),
    .pipe_rx_status(pipe_rx_status),
    .pipe_phy_status(pipe_phy_status),
    .link_state(link_state),
    .link_exit_req(link_exit_req),
    .down_valid(down_valid),
    .down_ready(down_ready),
    .down_data(down_data),
    .down_kind(down_kind),
    .down_credit_hdr(down_credit_hdr),
    .down_credit_buf(down_credit_buf),
    .up_valid(up_valid),
    .up_ready(up_ready),
    .up_data(up_data),
    .up_kind(up_kind),
    .up_credit(up_credit),
    .up_rewind(up_rewind),
    .cfg_enable(cfg_enable),
    .sts_port_up(sts_port_up),
    .sts_link_state(sts_link_state),
    .sts_hdr_error(sts_hdr_error),
    .sts_payload_error(sts_payload_error),
    .sts_retry(sts_retry)
  );

  hub_tb_phy #(.SIDE(DEVICE)) u_phy (
    .rst_n(rst_n),
    .exit_req(link_exit_req),
    .pclk(pclk_dn),
    .phy_status(pipe_phy_status),
    .link_state(link_state),
    .up(phy_up),
    .in_u0(phy_u0),
    .epoch(phy_epoch),
    .reset_epoch(phy_reset_epoch)
  );

  hub_tb_link #(.SIDE(DEVICE)) u_device (
    .pclk(pclk_dn),
    .up(phy_up),
    .in_u0(phy_u0),
    .epoch(phy_epoch),
    .reset_epoch(phy_reset_epoch),
    .rx_data(pipe_rx_data),
    .rx_datak(pipe_rx_datak),
    .rx_valid(pipe_rx_valid),
    .rx_status(pipe_rx_status),
    .tx_data(pipe_tx_data),
    .tx_datak(pipe_tx_datak)
  );

  initial begin
    reset_scoreboard();
  end

  always #4.0 clk_core = ~clk_core;

  // knobs
  bit down_enable = 1'b0;
  int down_percent = 70;
  int abort_percent = 10;
  int long_percent = 30;
  int up_ready_percent = 80;
  int rewind_permille = 0;
  int restart_permille = 0;
  int device_percent = 0;

  // statistics
  int down_sent = 0;
  int down_aborted = 0;
  int up_received = 0;
  int up_repeated = 0;
  int rewinds = 0;
  int restarts = 0;
  int port_downs = 0;
  int exit_cycles = 0;
  int exits_taken = 0;

  // top, down direction
  int          header_credits = DESC_DEPTH;
  int          buffer_credits = 2;
  logic [33:0] down_words [$];
  int          down_serials [$];
  int          down_starts [$];

  task automatic make_down_packet();
    int          serial;
    int          length;
    bit          data;
    bit          abort;
    int          words;
    int          cut;
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [31:0] seed;
    data = buffer_credits > 0 && $urandom_range(99) < 70;
    length = ($urandom_range(99) < long_percent) ? 1024 : $urandom_range(64);
    if (!data) begin
      length = 0;
    end
    serial = new_serial();
    seed = $urandom;
    dw0 = {7'd1, 16'd0, 4'd1, data ? TYPE_DP : TYPE_TP};
    dw1 = data ? {16'(length), 3'd0, 1'b0, 4'd1, 3'd0, 5'(serial)} : {16'd0, 3'd0, 1'b0, 4'd1, 4'd0, SUB_ACK};
    abort = data && $urandom_range(99) < abort_percent;
    words = payload_words(length);
    cut = abort ? $urandom_range(words) : words;
    if (!abort) begin
      void'(add_packet(serial, HOST, DEVICE, OUT_DELIVER, dw0, dw1, length, seed, 0));
      down_serials.push_back(serial);
    end
    down_words.push_back({KIND_HEADER, dw0});
    down_starts.push_back(abort ? 0 : serial);
    down_words.push_back({KIND_HEADER, dw1});
    down_words.push_back({KIND_HEADER, tag_of(serial)});
    for (int i = 0; i < cut; i++) begin
      down_words.push_back({KIND_PAYLOAD, payload_word(seed, i, length)});
    end
    if (data) begin
      down_words.push_back({abort ? KIND_END_ABORT : KIND_END_GOOD, 32'd0});
    end
    while (down_starts.size() < down_words.size()) begin
      down_starts.push_back(0);
    end
    header_credits--;
    if (data) begin
      buffer_credits--;
    end
    if (abort) begin
      down_aborted++;
    end else begin
      down_sent++;
    end
  endtask

  // device packets for the host
  int up_serials [$];

  task automatic make_up_packet();
    int          serial;
    int          length;
    bit          data;
    logic [31:0] dw0;
    logic [31:0] dw1;
    data = $urandom_range(99) < 70;
    length = ($urandom_range(99) < long_percent) ? 1024 : $urandom_range(64);
    serial = new_serial();
    dw0 = {7'd1, 20'd0, data ? TYPE_DP : TYPE_TP};
    dw1 = data ? {16'(length), 3'd0, 1'b1, 4'd2, 3'd0, 5'(serial)} : {16'd0, 3'd0, 1'b1, 4'd2, 4'd0, SUB_ACK};
    void'(add_packet(serial, DEVICE, HOST, OUT_DELIVER, dw0, dw1, data ? length : 0, $urandom, 0));
    list_push(tx_list(DEVICE), serial);
    up_serials.push_back(serial);
  endtask

  // top, up direction: packets received and not yet credited, oldest first
  int          unreleased [$];
  int          credit_time [$];
  int          next_index = 0;
  int          word_index = 0;
  int          current = -1;
  int          restarted = -1;
  longint      cycle = 0;
  logic [33:0] head_words [2];
  int          up_next = 0;
  int          current_position = 0;
  int          lost_at_stop = 0;
  int          payload_errors = 0;

  function automatic logic [33:0] up_expected(input int serial, input int index);
    int words;
    words = payload_words(pkt_length[serial]);
    if (index == 0) begin
      return {KIND_HEADER, pkt_dw0[serial]};
    end else if (index == 1) begin
      return {KIND_HEADER, pkt_dw1[serial]};
    end else if (index == 2) begin
      return {KIND_HEADER, tag_of(serial)};
    end else if (index < 3 + words) begin
      return {KIND_PAYLOAD, payload_word(pkt_seed[serial], index - 3, pkt_length[serial])};
    end
    return {KIND_END_GOOD, 32'd0};
  endfunction

  function automatic int pick_up_packet(input logic [31:0] dw2);
    int serial;
    serial = serial_of(dw2);
    if (next_index < unreleased.size()) begin
      if (serial != unreleased[next_index]) begin
        fail($sformatf("up_ offers packet %0d where %0d, the oldest unreleased, was due", serial, unreleased[next_index]));
      end
      return unreleased[next_index];
    end
    for (int i = up_next; i < up_serials.size(); i++) begin
      if (up_serials[i] == serial) begin
        current_position = i;
        return serial;
      end
    end
    fail($sformatf("up_ offers packet %h that the device never sent", dw2));
    return -1;
  endfunction

  function automatic void check_up_word(input int serial, input int index, input logic [33:0] word);
    logic [33:0] expected;
    expected = up_expected(serial, index);
    if (word !== expected) begin
      fail($sformatf("up_ packet %0d word %0d: kind %0d data %h, expected kind %0d data %h", serial, index,
                     word[33:32], word[31:0], expected[33:32], expected[31:0]));
    end
  endfunction

  // A packet is restarted early in its payload once, while a packet before it waits for its
  // credit, so that a partition offering that one again in its place shows.
  bit restarted_once [int];

  function automatic bit restart_early(input int serial);
    return restart_permille != 0 && unreleased.size() != 0 && word_index < 8 && !restarted_once.exists(serial);
  endfunction

  function automatic int up_length(input int serial);
    return is_data(pkt_dw0[serial]) ? 4 + payload_words(pkt_length[serial]) : 3;
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    if (rst_n) begin
      // down_ with credits
      if (down_valid && down_ready) begin
        if (down_starts[0] > 0) begin
          first_send(down_starts[0]);
        end
        void'(down_starts.pop_front());
        void'(down_words.pop_front());
      end
      if (down_credit_hdr) begin
        header_credits++;
      end
      if (down_credit_buf) begin
        buffer_credits++;
      end
      if (header_credits > DESC_DEPTH || buffer_credits > 2) begin
        fail($sformatf("partition returned more credits than it took: %0d header, %0d buffer", header_credits,
                       buffer_credits));
      end
      if (down_words.size() == 0 && down_enable && header_credits > 0 && $urandom_range(99) < down_percent) begin
        make_down_packet();
      end
      if (down_words.size() != 0 && $urandom_range(99) < down_percent) begin
        down_valid <= 1'b1;
        {down_kind, down_data} <= down_words[0];
      end else begin
        down_valid <= 1'b0;
      end

      // device traffic
      if (device_percent > 0 && list_size(tx_list(DEVICE)) < 4 && $urandom_range(999) < device_percent) begin
        make_up_packet();
      end

      // up_ words against the packet table; a packet is known by its DW2
      if (up_valid && up_ready) begin
        if (word_index < 2) begin
          head_words[word_index] = {up_kind, up_data};
        end else begin
          if (word_index == 2) begin
            current = pick_up_packet(up_data);
            if (restarted > 0 && serial_of(up_data) != restarted) begin
              fail($sformatf("up_ offers packet %0d after the restart of packet %0d", serial_of(up_data), restarted));
            end
            restarted = -1;
            if (current > 0) begin
              for (int i = 0; i < 2; i++) begin
                check_up_word(current, i, head_words[i]);
              end
            end
          end
          if (current > 0) begin
            check_up_word(current, word_index, {up_kind, up_data});
          end
        end
        word_index++;
        if (current > 0 && word_index == up_length(current)) begin
          word_index = 0;
          if (next_index < unreleased.size()) begin
            up_repeated++;
          end else begin
            for (int i = up_next; i < current_position; i++) begin
              // a payload cut by a stop is dropped and counted, and the host recovers it by
              // its own timeout, so a lost packet is taken only against a payload error
              lost_at_stop++;
              pkt_state[up_serials[i]] = ST_LOST;
              if (lost_at_stop > payload_errors) begin
                fail($sformatf("device packet %0d never reached up_, and no payload error was reported",
                               up_serials[i]));
              end
            end
            up_next = current_position + 1;
            deliver(HOST, current);
            unreleased.push_back(current);
            up_received++;
          end
          next_index++;
          credit_time.push_back(int'(cycle) + 2 + $urandom_range(40));
          current = -1;
        end
      end
      up_credit <= 1'b0;
      up_rewind <= 1'b0;
      if (up_credit && up_rewind) begin
        // restart: the packet in progress again, and the packets before it not
        restarted = current;
        current = -1;
        word_index = 0;
        restarts++;
      end else if (up_rewind) begin
        next_index = 0;
        word_index = 0;
        restarted = -1;
        credit_time.delete();
        rewinds++;
      end else if (credit_time.size() != 0 && credit_time[0] <= cycle && !up_credit) begin
        void'(credit_time.pop_front());
        void'(unreleased.pop_front());
        next_index--;
        up_credit <= 1'b1;
      end else if (!up_credit && next_index > 0 && $urandom_range(999) < rewind_permille) begin
        up_rewind <= 1'b1;
      end else if (current > 0 && is_data(pkt_dw0[current]) && word_index >= 3
                   && up_length(current) - word_index > 10
                   && $urandom_range(999) < (restart_early(current) ? 200 : restart_permille)) begin
        // only inside a payload with more words left than the partition reads ahead
        up_credit <= 1'b1;
        up_rewind <= 1'b1;
        restarted_once[current] = 1'b1;
      end
      up_ready <= $urandom_range(99) < up_ready_percent;

      // the partition holds each packet until its release, so the device's check of the
      // credits after a restart counts from the last release
      if (unreleased.size() != 0 || up_credit) begin
        last_resolved[DEVICE] = $realtime;
      end

      if (link_exit_req) begin
        exit_cycles++;
      end
    end
  end

  // returns to U0 while the partition asks for one
  logic [1:0] link_state_last = 2'd0;
  always @(posedge clk_core) begin
    if (link_state_last != 2'd0 && link_state == 2'd0 && link_exit_req) begin
      exits_taken++;
    end
    link_state_last <= link_state;
  end

  // port status
  logic port_up_last = 1'b0;
  always @(posedge clk_core) begin
    if (port_up_last && !sts_port_up) begin
      port_downs++;
    end
    if (sts_payload_error) begin
      payload_errors++;
    end
    port_up_last <= sts_port_up;
    if (rst_n && !test_mode && scan_out !== 5'd0) begin
      fail("scan_out not low");
    end
  end

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_up(input int limit, input string where);
    int waited;
    waited = 0;
    while (sts_port_up !== 1'b1 && waited < limit) begin
      core_wait(1);
      waited++;
    end
    if (sts_port_up !== 1'b1) begin
      fail({where, ": port not up"});
    end
  endtask

  function automatic bit all_delivered();
    foreach (down_serials[i]) begin
      if (pkt_state[down_serials[i]] != ST_DELIVERED) begin
        return 1'b0;
      end
    end
    return up_received + lost_at_stop == up_next && up_next == up_serials.size();
  endfunction

  task automatic wait_quiet(input int limit, input string where);
    int waited;
    waited = 0;
    while ((down_words.size() != 0 || header_credits != DESC_DEPTH || buffer_credits != 2 || list_size(tx_list(DEVICE)) != 0
            || unreleased.size() != 0 || next_index != 0 || partner_busy[DEVICE] || !all_delivered())
           && waited < limit) begin
      core_wait(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: traffic not drained: %0d words to send, %0d header and %0d buffer credits, %0d device packets, %0d unreleased",
                     where, down_words.size(), header_credits, buffer_credits, list_size(tx_list(DEVICE)),
                     unreleased.size()));
    end
  endtask

  task automatic check_delivered(input string where);
    int missing;
    missing = 0;
    foreach (down_serials[i]) begin
      if (pkt_state[down_serials[i]] != ST_DELIVERED) begin
        missing++;
        if (missing < 5) begin
          $display("  down packet %0d in state %0d, sent %0d", down_serials[i], pkt_state[down_serials[i]],
                   pkt_sent[down_serials[i]]);
        end
      end
    end
    foreach (up_serials[i]) begin
      if (pkt_state[up_serials[i]] != ST_DELIVERED && pkt_state[up_serials[i]] != ST_LOST) begin
        missing++;
        if (missing < 5) begin
          $display("  up packet %0d in state %0d, sent %0d", up_serials[i], pkt_state[up_serials[i]],
                   pkt_sent[up_serials[i]]);
        end
      end
    end
    if (missing != 0) begin
      fail($sformatf("%s: %0d packets not delivered", where, missing));
    end
  endtask

  task automatic check_test_resets(input string where);
    logic [7:0] resets;
    resets = {u_dut.core_rst_sync_n, u_dut.core_rst_n, u_dut.link_core_rst_n, u_dut.monitor_core_rst_n,
              u_dut.pclk_rst_n, u_dut.u_port_reset.control_rst_n, u_dut.u_port_reset.start_rst_n};
    if (resets !== {8{rst_n}}) begin
      fail($sformatf("%s: resets %b differ from rst_n %b", where, resets, rst_n));
    end
  endtask

  // an aborted packet leaves the partition with nothing held and no exit request, so
  // traffic runs until one packet that is not aborted has been made
  task automatic send_held_packet(input string where);
    int sent_before;
    int waited;
    sent_before = down_sent;
    down_enable = 1'b1;
    core_wait(10);
    waited = 10;
    while (down_sent == sent_before && waited < 2000) begin
      core_wait(1);
      waited++;
    end
    down_enable = 1'b0;
    if (down_sent == sent_before) begin
      fail({where, ": no packet made"});
    end
  endtask

  int downs_before;
  int exits_before;

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("hub_port_tb.vcd");
      $dumpvars(0, hub_port_tb);
    end

    // reset falls before the first edge of either clock, so that the asynchronous resets
    // act at once from a random start
    #0.005;
    rst_n = 1'b0;
    #200;

    // the device model ignores the hub's PIPE output until the package's reset_done is set
    rst_n = 1'b1;
    reset_done = 1;
    wait_up(400, "first start");

    // traffic both ways
    down_enable = 1'b1;
    device_percent = 20;
    rewind_permille = 3;
    restart_permille = 1;
    core_wait(20000);
    down_enable = 1'b0;
    device_percent = 0;
    wait_quiet(20000, "first traffic");
    check_delivered("first traffic");

    // a short gap is no stop
    downs_before = port_downs;
    down_enable = 1'b1;
    device_percent = 20;
    stop_request[DEVICE] = 80.0;
    core_wait(3000);
    if (port_downs != downs_before) begin
      fail("a short pclk gap took the port down");
    end

    // stops under traffic, the restart on an unsettled clock
    for (int i = 0; i < 6; i++) begin
      downs_before = port_downs;
      stop_request[DEVICE] = 400.0 + $urandom_range(800);
      unstable_request[DEVICE] = (i % 2 == 0) ? 60 : 0;
      core_wait(200);
      if (port_downs == downs_before) begin
        fail("stop not seen");
      end
      wait_up(4000, "restart after a stop");
      core_wait(2000 + $urandom_range(2000));
    end
    down_enable = 1'b0;
    device_percent = 0;
    wait_quiet(40000, "after stops");
    check_delivered("after stops");

    // U1 and U3: packets wait and the partition asks for an exit
    exits_before = exits_taken;
    lp_request[DEVICE] = 1;
    core_wait(100);
    send_held_packet("U1");
    wait_quiet(20000, "U1 exit");
    lp_request[DEVICE] = 3;
    core_wait(300);
    if (sts_port_up) begin
      fail("port up in U3 with its clock stopped");
    end
    send_held_packet("U3");
    wait_quiet(40000, "U3 exit");
    if (exits_taken < exits_before + 2) begin
      fail("exit requests not seen by link training");
    end
    check_delivered("after U1 and U3");

    // long run with rewinds and a slow top
    down_enable = 1'b1;
    device_percent = 30;
    rewind_permille = 10;
    restart_permille = 1;
    up_ready_percent = 40;
    core_wait(30000);
    stop_request[DEVICE] = 500.0;
    core_wait(20000);
    down_enable = 1'b0;
    device_percent = 0;
    rewind_permille = 0;
    restart_permille = 0;
    up_ready_percent = 100;
    wait_quiet(60000, "end");
    check_delivered("end");
    if (link_exit_req) begin
      fail("exit request with nothing held");
    end

    // test mode: rst_n drives every reset of the partition, and a stopped clock asserts none
    test_mode = 1'b1;
    core_wait(4);
    check_test_resets("test mode");
    stop_request[DEVICE] = 600.0;
    core_wait(60);
    if (u_dut.pclk_stopped !== 1'b0) begin
      fail("test mode: the monitor flags a stop");
    end
    check_test_resets("test mode, pclk stopped");
    core_wait(40);
    rst_n = 1'b0;
    reset_done = 0;
    #1;
    check_test_resets("test mode, rst_n low");
    #100;
    rst_n = 1'b1;
    reset_done = 1;
    #1;
    check_test_resets("test mode, rst_n high again");

    $display("down: %0d packets, %0d aborted; up: %0d packets, %0d sent again after %0d rewinds, %0d restarts, %0d cut by a stop (%0d payload errors); %0d port downs, %0d exit cycles",
             down_sent, down_aborted, up_received, up_repeated, rewinds, restarts, lost_at_stop, payload_errors,
             port_downs, exit_cycles);
    if (down_sent < 200 || up_received < 200 || down_aborted < 10 || rewinds < 10 || up_repeated < 10
        || restarts < 10) begin
      fail("too little traffic");
    end
    if (errors == 0) begin
      $display("PASS hub_port_tb");
    end else begin
      $display("FAIL hub_port_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL hub_port_tb: watchdog");
    $finish;
  end

endmodule
