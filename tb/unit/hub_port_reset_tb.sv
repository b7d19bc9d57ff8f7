`timescale 1ns / 1ps

module hub_port_reset_tb;

  logic       clk_core = 1'b0;
  logic       pclk = 1'b0;
  logic       rst_n = 1'b0;
  logic       core_rst_n;
  logic       test_mode = 1'b0;
  logic       phy_status = 1'b0;
  logic [1:0] link_state = 2'd0;
  logic       toggle;
  logic       stopped;
  logic       pause_mark;
  logic [1:0] port_rst_n;
  logic       port_up;

  int errors = 0;
  bit verbose = 0;

  // core reset as the partition builds it
  hub_reset_sync u_core_sync (
    .clk(clk_core),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  hub_pclk_monitor u_monitor (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .toggle(toggle),
    .stopped(stopped),
    .pause_mark(pause_mark)
  );

  hub_port_reset #(
    .GROUPS(2)
  ) u_dut (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .pclk(pclk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .phy_status(phy_status),
    .link_state(link_state),
    .stopped(stopped),
    .pause_mark(pause_mark),
    .toggle(toggle),
    .port_rst_n(port_rst_n),
    .port_up(port_up)
  );

  always #4.0 clk_core = ~clk_core;

  // pclk generator: run, stop, or jitter with short gaps. A low phase longer by low_extra, set in
  // the high phase before it, places a pause or moves the phase
  typedef enum int {PCLK_STOP, PCLK_RUN, PCLK_UNSTABLE} pclk_mode_t;
  pclk_mode_t pclk_mode = PCLK_RUN;
  real        pclk_half = 4.0;
  real        low_extra = 0.0;

  initial begin
    forever begin
      if (pclk_mode == PCLK_RUN) begin
        #(pclk_half) pclk = 1'b1;
        #(pclk_half) pclk = 1'b0;
        if (low_extra > 0.0) begin
          #(low_extra);
          low_extra = 0.0;
        end
      end else if (pclk_mode == PCLK_UNSTABLE) begin
        #(2.5 + ($urandom % 40) / 10.0) pclk = 1'b1;
        #(2.5 + ($urandom % 40) / 10.0) pclk = 1'b0;
        if ($urandom % 16 == 0) begin
          #(20.0 + ($urandom % 40));
        end
      end else begin
        #1.0;
      end
    end
  end

  int pclk_edges = 0;
  always @(posedge pclk) pclk_edges++;

  int core_cycles = 0;
  always @(posedge clk_core) core_cycles++;

  // pclk edge of the last release of port reset copy 0
  int release_edge = -1;
  always @(posedge port_rst_n[0]) release_edge = pclk_edges;

  task automatic fail(input string what);
    errors++;
    $display("FAIL %0t: %s", $time, what);
  endtask

  // invariants in functional mode
  always @(negedge clk_core) begin
    if (!test_mode) begin
      if (port_up && (port_rst_n != 2'b11)) begin
        fail("port_up while the port reset is asserted");
      end
      if (port_up && stopped) begin
        fail("port_up while stopped");
      end
      if (port_rst_n[0] != port_rst_n[1]) begin
        fail("repeater copies differ");
      end
      if (stopped && port_rst_n != 2'b00) begin
        fail("stop flag does not hold the port reset");
      end
    end
  end

  // invariants in test mode, checked on every change
  always @(rst_n or port_rst_n or stopped or test_mode) begin
    #0.01;
    if (test_mode) begin
      if (port_rst_n != {rst_n, rst_n}) begin
        fail("test mode: port reset differs from rst_n");
      end
      if (u_dut.control_rst_n != rst_n || u_dut.start_rst_n != rst_n || core_rst_n != rst_n) begin
        fail("test mode: a synchronized reset differs from rst_n");
      end
      if (stopped) begin
        fail("test mode: stop flag asserted");
      end
    end
  end

  // one phystatus pulse, returns the pclk edge that captures it
  task automatic pulse_phy(input int cycles, output int capture_edge);
    @(negedge pclk);
    phy_status = 1'b1;
    capture_edge = pclk_edges + 1;
    repeat (cycles) @(negedge pclk);
    phy_status = 1'b0;
  endtask

  // one-cycle phystatus sampled by the given pclk edge after a restart at edge count base
  task automatic pulse_on_edge(input int base, input int edge_number, output int capture_edge);
    while (pclk_edges < base + edge_number - 1) begin
      @(negedge pclk);
    end
    phy_status = 1'b1;
    capture_edge = base + edge_number;
    @(negedge pclk);
    phy_status = 1'b0;
  endtask

  // expects the port reset released exactly 17 pclk edges after the capture edge
  task automatic expect_release(input int capture_edge, input string where);
    int start;
    start = core_cycles;
    while (port_rst_n != 2'b11 && core_cycles - start < 200) begin
      @(posedge pclk or posedge clk_core);
    end
    if (port_rst_n != 2'b11) begin
      fail({where, ": port reset not released"});
    end else if (release_edge - capture_edge < 16 || release_edge - capture_edge > 17) begin
      fail($sformatf("%s: released %0d pclk edges after phystatus", where, release_edge - capture_edge));
    end
    start = core_cycles;
    while (!port_up && core_cycles - start < 6) begin
      @(posedge clk_core);
    end
    #1;
    if (!port_up) begin
      fail({where, ": port_up not set"});
    end
  endtask

  // no release for a while
  task automatic expect_held(input int cycles, input string where);
    repeat (cycles) begin
      @(posedge clk_core);
      if (port_rst_n != 2'b00 || port_up) begin
        fail({where, ": port reset released without a new phystatus"});
        break;
      end
    end
  endtask

  // stops pclk after the given edge of a restart at edge count base, in the high phase so that
  // the generator takes the stop at its next falling edge
  task automatic stop_after_edge(input int base, input int edge_number);
    while (pclk_edges < base + edge_number) begin
      @(posedge pclk);
      #0.5;
    end
    pclk_mode = PCLK_STOP;
  endtask

  // the first release edge while a new phystatus is awaited
  bit status_awaited = 0;
  int early_release = -1;
  always @(posedge port_rst_n[0] or posedge port_up) begin
    if (status_awaited && early_release < 0) begin
      early_release = pclk_edges;
    end
  end

  // hold edges in core cycles, with the synchronized port reset as it was before each edge
  int hold_rise = -1;
  int hold_fall = -1;
  bit hold_released = 0;

  always @(posedge clk_core) begin
    logic hold_before;
    logic released_before;
    hold_before = u_dut.hold_q;
    released_before = u_dut.release_sync;
    #0.1;
    if (!test_mode && core_rst_n === 1'b1) begin
      if (u_dut.hold_q && !hold_before) begin
        hold_rise = core_cycles;
        hold_released = released_before;
        if (port_rst_n != 2'b00) begin
          fail("the hold rose without asserting the port reset at once");
        end
      end
      if (!u_dut.hold_q && hold_before) begin
        hold_fall = core_cycles;
        if (released_before) begin
          fail("the hold ended before the port reset was seen in clk_core");
        end
      end
      if (u_dut.hold_q && port_up) begin
        fail("port_up set under the hold");
      end
    end
  end

  // moves the link out of U0 (back after a number of core cycles unless 0) and checks the
  // restart: the hold on the eighth core edge and the release 28 to 33 pclk edges after the move,
  // or with the port reset seen already, on the third edge and 21 to 28 edges after
  task automatic restart_out_of_u0(input string where, input logic [1:0] state, input int excursion);
    int move_cycle;
    int move_edge;
    int hold_length;
    int earliest;
    int latest;
    hold_rise = -1;
    hold_fall = -1;
    @(negedge clk_core);
    #1;
    link_state = state;
    move_cycle = core_cycles;
    move_edge = pclk_edges;
    if (excursion > 0) begin
      fork
        begin
          repeat (excursion) @(negedge clk_core);
          #1;
          link_state = 2'd0;
        end
      join_none
    end
    while (release_edge <= move_edge && pclk_edges - move_edge < 80) begin
      @(posedge pclk or posedge clk_core);
    end
    // three cycles until the port reset is seen in clk_core, one if it is seen already
    hold_length = hold_released ? 3 : 1;
    earliest = hold_released ? 28 : 21;
    latest = hold_released ? 33 : 28;
    if (hold_rise < 0) begin
      fail({where, ": no hold"});
    end else if (hold_rise != move_cycle + (hold_released ? 8 : 3)) begin
      fail($sformatf("%s: hold rose %0d core edges after the move, on the %s expected", where,
                     hold_rise - move_cycle, hold_released ? "eighth" : "third"));
    end else if (hold_fall < hold_rise) begin
      fail({where, ": the hold did not end"});
    end else if (hold_fall - hold_rise != hold_length) begin
      fail($sformatf("%s: hold lasted %0d core cycles, %0d expected", where, hold_fall - hold_rise, hold_length));
    end
    if (release_edge <= move_edge) begin
      fail({where, ": port reset not released"});
      return;
    end
    if (verbose) begin
      $display("%s: hold %0d to %0d, released %0d pclk edges after the move", where, hold_rise - move_cycle,
               hold_fall - move_cycle, release_edge - move_edge);
    end
    // a hold of one cycle brings the release two core cycles earlier
    if (release_edge - move_edge < earliest || release_edge - move_edge > latest) begin
      fail($sformatf("%s: released %0d pclk edges after the move, %0d to %0d expected", where,
                     release_edge - move_edge, earliest, latest));
    end
    repeat (4) @(posedge clk_core);
    #0.1;
    if (!port_up) begin
      fail({where, ": port_up not set after the release"});
    end
  endtask

  // no restart and no change of port_up for a number of core cycles
  task automatic hold_still(input int cycles, input string where);
    repeat (cycles) begin
      @(posedge clk_core);
      #0.1;
      if (u_dut.hold_q || port_rst_n != 2'b11 || !port_up) begin
        fail({where, ": the port restarted"});
        break;
      end
    end
  endtask

  // a return to U0 restarts nothing
  task automatic back_to_u0(input string where);
    @(negedge clk_core);
    #1;
    link_state = 2'd0;
    hold_still(40, where);
  endtask

  // U1 to U2 with both bits moving, sampled as U0 by one core edge on the way
  task automatic glitch_to_u2();
    @(negedge clk_core);
    #3;
    link_state = 2'd0;
    #2;
    link_state = 2'd2;
    restart_seen(60, "two-bit move");
  endtask

  task automatic restart_seen(input int cycles, input string where);
    int move_edge;
    move_edge = pclk_edges;
    hold_rise = -1;
    repeat (cycles) @(posedge clk_core);
    if (hold_rise < 0 || release_edge <= move_edge) begin
      fail({where, ": no restart"});
    end
  endtask

  // pause trials
  int stops_seen = 0;
  int trial_resets = 0;
  int hold_release_edge = -1;
  int pause_trials = 0;
  int pause_stops = 0;
  int pause_misses = 0;

  always @(posedge stopped) stops_seen++;
  always @(negedge port_rst_n[0]) trial_resets++;
  always @(posedge u_dut.hold_rst_n) hold_release_edge = pclk_edges;

  // Puts the next rising pclk edge at a phase after a clk_core rising edge, then pauses the clock
  // for a number of ns from that edge to the next; returns the edge count at the pause
  task automatic pause_pclk(input real phase, input int gap, output int last_edge, output realtime last_time);
    real offset;
    @(posedge pclk);
    offset = phase - ($realtime - 4.0);
    offset = offset - 8.0 * $floor(offset / 8.0);
    if (offset < 1.0) begin
      offset += 8.0;
    end
    #0.5;
    low_extra = offset;
    @(posedge pclk);
    last_time = $realtime;
    #0.5;
    last_edge = pclk_edges;
    low_extra = real'(gap) - 2.0 * pclk_half;
  endtask

  // One pause with PhyStatus on an edge of the return, the link in U0 or moved out of U0 as the
  // clock stops. Where a stop was taken the release comes 16 to 17 edges after the capture, or
  // after the hold's end in the PCLK domain if that is later. Without a stop the port keeps
  // running in U0 and is released 16 to 17 edges after the hold's end out of U0.
  task automatic pause_trial(input bit moved, input real phase, input int gap, input int edge_number,
                             input int second_gap = 0, input int second_after = 2);
    int      stops_before;
    int      resets_before;
    int      last_edge;
    int      capture_edge;
    int      reference;
    int      flag_delay;
    bit      stop_taken;
    realtime last_time;
    string   where;
    where = $sformatf("pause of %0d ns at phase %0.1f ns, phystatus on edge %0d", gap, phase, edge_number);
    if (second_gap > 0) begin
      where = {where, $sformatf(", a pause of %0d ns %0d edges after the capture", second_gap, second_after)};
    end
    if (moved) begin
      where = {where, ", out of U0"};
    end
    stops_before = stops_seen;
    resets_before = trial_resets;
    hold_release_edge = -1;
    pause_pclk(phase, gap, last_edge, last_time);
    if (moved) begin
      link_state = 2'd3;
    end
    pulse_on_edge(last_edge, edge_number, capture_edge);

    // a second pause, too short for a stop, a number of edges after the capture
    if (second_gap > 0) begin
      repeat (second_after) @(posedge pclk);
      #0.5;
      low_extra = real'(second_gap) - 2.0 * pclk_half;
    end

    // a stop flag rises within 21 core cycles of the last edge
    while ($realtime < last_time + 168.0 + real'(second_gap)) begin
      @(posedge clk_core);
    end
    stop_taken = stops_seen != stops_before;
    pause_trials++;
    pause_stops += stop_taken;
    reference = stop_taken ? capture_edge : -1;
    if (moved && hold_release_edge > reference) begin
      reference = hold_release_edge;
    end

    if (reference < 0) begin
      repeat (40) @(posedge pclk);
      if (trial_resets != resets_before || port_rst_n != 2'b11 || !port_up || stops_seen != stops_before) begin
        fail({where, ": port reset or a late stop flag after a pause taken as no stop"});
      end
    end else begin
      while (port_rst_n != 2'b11 && pclk_edges - capture_edge < 40) begin
        @(posedge pclk);
      end
      #0.1;
      if (port_rst_n != 2'b11) begin
        pause_misses++;
        fail($sformatf("%s: port reset not released %0d pclk edges after the phystatus capture%s", where,
                       pclk_edges - capture_edge, stop_taken ? " of a stop" : ""));
      end else if (release_edge - reference < 16 || release_edge - reference > 17) begin
        fail($sformatf("%s: released %0d pclk edges after the %s, 16 to 17 expected", where,
                       release_edge - reference, reference == capture_edge ? "phystatus capture" : "hold"));
      end
    end

    // a port left in reset starts again from a stop, so that the next trial is its own
    if (port_rst_n != 2'b11) begin
      stop_pclk(30, flag_delay);
      pclk_mode = PCLK_RUN;
      repeat (4) @(posedge pclk);
      pulse_phy(1, capture_edge);
      repeat (30) @(posedge pclk);
    end
    if (moved) begin
      back_to_u0({where, ": return to U0"});
    end else begin
      repeat (8) @(posedge clk_core);
    end
  endtask

  // chip reset with the clock stopped, the clock starting a number of ns after rst_n rises and a
  // one-cycle phystatus on one of its first edges
  task automatic start_after_reset(input int start_ns, input int edge_number);
    int start_edge;
    int capture_edge;
    @(negedge pclk);
    pclk_mode = PCLK_STOP;
    #10;
    rst_n = 1'b0;
    #120;
    rst_n = 1'b1;
    #(start_ns);
    start_edge = pclk_edges;
    pclk_mode = PCLK_RUN;
    pulse_on_edge(start_edge, edge_number, capture_edge);
    expect_release(capture_edge, $sformatf("phystatus on edge %0d of a clock starting %0d ns after rst_n", edge_number,
                                           start_ns));
  endtask

  // stops pclk for a number of core cycles and reports when the flag rose
  task automatic stop_pclk(input int cycles, output int flag_delay);
    int last_edge_cycle;
    @(negedge pclk);
    pclk_mode = PCLK_STOP;
    last_edge_cycle = core_cycles;
    flag_delay = -1;
    repeat (cycles) begin
      @(posedge clk_core);
      #0.5;
      if (stopped && flag_delay < 0) begin
        flag_delay = core_cycles - last_edge_cycle;
      end
    end
  endtask

  int capture;
  int delay;
  int restart_edge;
  int start_delay[2] = '{400, 40};
  int toggles_in_reset;
  logic toggle_seen;

  initial begin
    verbose = $test$plusargs("verbose");
    if ($test$plusargs("trace")) begin
      $dumpfile("hub_port_reset_tb.vcd");
      $dumpvars(0, hub_port_reset_tb);
    end

    // cold start, a phystatus inside rst_n is ignored
    #30;
    phy_status = 1'b1;
    #40;
    phy_status = 1'b0;
    #40;
    rst_n = 1'b1;
    expect_held(60, "cold start");
    pulse_phy(1, capture);
    expect_release(capture, "cold start");

    // a gap shorter than the stop time is not a stop
    stop_pclk(12, delay);
    pclk_mode = PCLK_RUN;
    if (delay >= 0 || port_rst_n != 2'b11) begin
      fail("a 12-cycle gap was taken as a stop");
    end
    repeat (40) @(posedge clk_core);
    if (!port_up) begin
      fail("port down after a short gap");
    end

    // stop, then a restart on an unsettled clock
    stop_pclk(40, delay);
    if (delay < 17 || delay > 21) begin
      fail($sformatf("stop flag %0d core cycles after the last pclk edge", delay));
    end
    if (port_rst_n != 2'b00 || port_up) begin
      fail("port reset not asserted by the stop");
    end
    pclk_mode = PCLK_UNSTABLE;
    toggles_in_reset = 0;
    toggle_seen = toggle;
    repeat (300) begin
      @(posedge pclk);
      #0.1;
      if (toggle != toggle_seen && port_rst_n == 2'b00) begin
        toggles_in_reset++;
      end
      toggle_seen = toggle;
      if (port_rst_n != 2'b00) begin
        fail("port reset released on an unsettled clock");
        break;
      end
    end
    if (toggles_in_reset < 250) begin
      fail("toggle does not run under the port reset");
    end
    if (stopped) begin
      fail("stop flag not cleared after the restart");
    end
    pclk_mode = PCLK_RUN;
    repeat (20) @(posedge pclk);
    pulse_phy(3, capture);
    expect_release(capture, "restart after an unsettled clock");

    // stop during the settle count clears the count
    stop_pclk(30, delay);
    pclk_mode = PCLK_RUN;
    repeat (40) @(posedge pclk);
    pulse_phy(1, capture);
    repeat (8) @(posedge pclk);
    stop_pclk(30, delay);
    if (delay < 0) begin
      fail("second stop not seen");
    end
    pclk_mode = PCLK_RUN;
    expect_held(100, "restart after a stop inside the settle count");
    pulse_phy(1, capture);
    expect_release(capture, "restart after a stop inside the settle count");

    // phystatus seen while the stop flag still holds the start reset is kept
    stop_pclk(30, delay);
    pclk_mode = PCLK_RUN;
    pulse_phy(1, capture);
    expect_release(capture, "phystatus before the stop flag cleared");

    // a one-cycle phystatus on each of the first edges after a 400 ns stop, with the link in U0
    // and with the link moved out of U0 while the clock is stopped
    for (int moved = 0; moved < 2; moved++) begin
      for (int edge_number = 2; edge_number <= 5; edge_number++) begin
        stop_pclk(50, delay);
        if (moved) begin
          @(negedge clk_core);
          #1;
          link_state = 2'd3;
          repeat (5) @(posedge clk_core);
        end
        restart_edge = pclk_edges;
        pclk_mode = PCLK_RUN;
        pulse_on_edge(restart_edge, edge_number, capture);
        expect_release(capture, $sformatf("phystatus on edge %0d after a stop%s", edge_number,
                                          moved ? " out of U0" : ""));
        if (moved) begin
          back_to_u0($sformatf("return to U0 after edge %0d", edge_number));
        end
      end
    end

    // pauses of 129 to 148 ns, at 1 ns steps and four phases, that the monitor may or may not
    // take as a stop, with a one-cycle phystatus on the second to fifth edge of the return
    for (int moved = 0; moved < 2; moved++) begin
      for (int phase = 0; phase < 4; phase++) begin
        for (int gap = 129; gap <= 148; gap++) begin
          for (int edge_number = 2; edge_number <= 5; edge_number++) begin
            pause_trial(moved, 0.5 + 2.0 * phase, gap, edge_number);
          end
        end
      end
    end
    $display("pauses of 129 to 148 ns: %0d trials, %0d taken as a stop, %0d left in reset", pause_trials, pause_stops,
             pause_misses);

    // the same pauses with phystatus on the second or third edge, followed two or three edges
    // after the capture by a pause of 72 to 120 ns, which raises the pause mark but no stop
    pause_trials = 0;
    pause_stops = 0;
    pause_misses = 0;
    for (int phase = 0; phase < 4; phase++) begin
      for (int gap = 136; gap <= 148; gap += 2) begin
        for (int edge_number = 2; edge_number <= 3; edge_number++) begin
          for (int second_gap = 72; second_gap <= 120; second_gap += 24) begin
            for (int second_after = 2; second_after <= 3; second_after++) begin
              pause_trial(0, 0.5 + 2.0 * phase, gap, edge_number, second_gap, second_after);
            end
          end
        end
      end
    end
    $display("pauses followed by a second pause: %0d trials, %0d taken as a stop, %0d left in reset", pause_trials,
             pause_stops, pause_misses);

    // a restart cut short at or after phystatus on its second edge, then a stop of 200 to 400 ns
    // and phystatus 120 to 200 cycles into the next restart, at the corners and twice at random
    for (int last_edge = 2; last_edge <= 7; last_edge++) begin
      for (int trial = 0; trial < 6; trial++) begin
        int    stop_ns;
        int    status_edge;
        string where;
        stop_ns = trial < 4 ? 200 + 200 * (trial % 2) : 200 + int'($urandom % 201);
        status_edge = trial < 4 ? 120 + 80 * (trial / 2) : 120 + int'($urandom % 81);
        where = $sformatf("restart cut after edge %0d, stop of %0d ns, phystatus on edge %0d", last_edge,
                          stop_ns, status_edge);
        stop_pclk(50, delay);
        restart_edge = pclk_edges;
        pclk_mode = PCLK_RUN;
        while (pclk_edges < restart_edge + 1) begin
          @(negedge pclk);
        end
        phy_status = 1'b1;
        @(posedge pclk);
        #0.5;
        phy_status = 1'b0;
        stop_after_edge(restart_edge, last_edge);
        early_release = -1;
        status_awaited = 1;
        #(stop_ns);
        if (pclk_edges != restart_edge + last_edge) begin
          fail($sformatf("%s: the clock stopped after edge %0d", where, pclk_edges - restart_edge));
        end
        if (!stopped || port_rst_n != 2'b00) begin
          fail({where, ": the second stop did not assert the port reset"});
        end
        restart_edge = pclk_edges;
        pclk_mode = PCLK_RUN;
        pulse_on_edge(restart_edge, status_edge, capture);
        status_awaited = 0;
        if (early_release >= 0) begin
          fail($sformatf("%s: released %0d pclk edges before the phystatus capture", where,
                         capture - early_release));
        end
        expect_release(capture, where);
      end
    end

    // a phystatus on the last edge before a stop does not count for the restart
    repeat (20) @(posedge clk_core);
    @(negedge pclk);
    phy_status = 1'b1;
    pclk_mode = PCLK_STOP;
    #10;
    phy_status = 1'b0;
    repeat (50) @(posedge clk_core);
    if (!stopped) begin
      fail("stop after a phystatus not seen");
    end
    pclk_mode = PCLK_RUN;
    expect_held(80, "phystatus on the last edge before a stop");
    pulse_phy(1, capture);
    expect_release(capture, "restart after a phystatus before the stop");

    // a move out of U0 with the clock running restarts the port without PhyStatus, and the port
    // is released while the link is still out of U0
    repeat (10) @(posedge clk_core);
    restart_out_of_u0("move to U1", 2'd1, 0);
    hold_still(100, "link in U1 after the restart");
    back_to_u0("return to U0 from U1");

    // the same at eight phases of the pclk against clk_core, 1 ns apart
    for (int phase = 0; phase < 8; phase++) begin
      pclk_half = 4.25;
      repeat (2) @(posedge pclk);
      pclk_half = 4.0;
      restart_out_of_u0($sformatf("move to U1 at phase %0d", phase), 2'd1, 0);
      back_to_u0($sformatf("return to U0 at phase %0d", phase));
    end

    // the hold keeps its length when the link is out of U0 for one sample or for the hold alone
    restart_out_of_u0("one sample out of U0", 2'd2, 1);
    hold_still(60, "after one sample out of U0");
    restart_out_of_u0("out of U0 for the hold", 2'd3, 3);
    hold_still(60, "after three samples out of U0");

    // a two-bit move sampled as U0 on the way restarts the port once more, again out of U0
    restart_out_of_u0("move to U1 before a two-bit move", 2'd1, 0);
    hold_still(20, "link in U1 before a two-bit move");
    glitch_to_u2();
    hold_still(40, "link in U2 after the two-bit move");
    back_to_u0("return to U0 from U2");

    // a move out of U0 during the settle count after a stop clears the count, and the release
    // keeps its time from the move
    stop_pclk(30, delay);
    pclk_mode = PCLK_RUN;
    repeat (20) @(posedge pclk);
    pulse_phy(1, capture);
    repeat (8) @(posedge pclk);
    restart_out_of_u0("move to U1 in the settle count", 2'd1, 0);
    back_to_u0("return to U0 after the settle count");

    // a move out of U0 while the clock is stopped: PhyStatus alone sets the release
    stop_pclk(30, delay);
    @(negedge clk_core);
    #1;
    link_state = 2'd1;
    pclk_mode = PCLK_RUN;
    expect_held(80, "moved out of U0 while stopped");
    pulse_phy(1, capture);
    expect_release(capture, "moved out of U0 while stopped");
    hold_still(40, "link in U1 after a stop");
    back_to_u0("return to U0 after a stop");

    // chip reset while running
    repeat (10) @(posedge clk_core);
    #1;
    rst_n = 1'b0;
    #0.1;
    if (port_rst_n != 2'b00 || port_up) begin
      fail("rst_n does not assert the port reset at once");
    end
    #120;
    rst_n = 1'b1;
    expect_held(60, "after rst_n");
    pulse_phy(2, capture);
    expect_release(capture, "after rst_n");

    // the phy clock starting 400 ns or 40 ns after rst_n, with a one-cycle phystatus on one of
    // its first edges
    foreach (start_delay[i]) begin
      for (int edge_number = 2; edge_number <= 7; edge_number++) begin
        start_after_reset(start_delay[i], edge_number);
      end
    end

    // a clock starting 80 to 200 ns after rst_n, where the stop flag from the quiet time after
    // rst_n can rise on its first edges
    for (int start_ns = 80; start_ns <= 200; start_ns += 2) begin
      for (int edge_number = 2; edge_number <= 3; edge_number++) begin
        start_after_reset(start_ns, edge_number);
      end
    end

    // slow and fast pclk within spread spectrum, no stop over a long run
    pclk_half = 4.02;
    repeat (3000) begin
      @(posedge clk_core);
      if (stopped) begin
        fail("stop seen on a slow pclk");
        break;
      end
    end
    pclk_half = 3.99;
    repeat (3000) begin
      @(posedge clk_core);
      if (stopped) begin
        fail("stop seen on a fast pclk");
        break;
      end
    end
    pclk_half = 4.0;

    // test mode: rst_n alone, no stop
    rst_n = 1'b0;
    test_mode = 1'b1;
    #100;
    rst_n = 1'b1;
    repeat (5) @(posedge clk_core);
    stop_pclk(60, delay);
    if (delay >= 0) begin
      fail("test mode: stop flag asserted");
    end
    if (port_rst_n != 2'b11) begin
      fail("test mode: port reset asserted without rst_n");
    end
    pclk_half = 20.0;
    pclk_mode = PCLK_RUN;
    repeat (20) @(posedge pclk);
    rst_n = 1'b0;
    repeat (3) @(posedge clk_core);
    rst_n = 1'b1;
    repeat (3) @(posedge pclk);
    if (port_rst_n != 2'b11) begin
      fail("test mode: port reset not released with rst_n");
    end

    if (errors == 0) begin
      $display("PASS hub_port_reset_tb");
    end else begin
      $display("FAIL hub_port_reset_tb: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #4ms;
    $display("FAIL hub_port_reset_tb: watchdog");
    $finish;
  end

endmodule
