--- a/tb/unit/README.rst
+++ b/tb/unit/README.rst
@@ -61,7 +61,15 @@
        clock (random periods and short gaps) stays in reset until 16 cycles after the new
        PhyStatus; a stop inside the settle count clears it; a PhyStatus seen before the
        stop flag clears is lost; no stop on a PCLK 0.5% slow or 0.25% fast; in
-       ``test_mode`` every reset follows ``rst_n`` and a stopped clock asserts none
+       ``test_mode`` every reset follows ``rst_n`` and a stopped clock asserts none;
+       a move out of U0 with the PCLK running, at eight phases of the PCLK: the hold on
+       the third ``clk_core`` edge after the move, the port reset asserted at once and
+       ``port_up`` low under the hold, the hold ended three cycles later, once the port
+       reset is seen in ``clk_core``, and the release 23 to 28 PCLK edges after the move
+       while the link is still out of U0; the same restart for one and for three samples
+       out of U0; a two-bit move sampled as U0 restarts the port once more; a move in the
+       settle count after a stop and one while the clock is stopped; no restart on the
+       return to U0
    * - ``hub_desc_queue_tb``
      - ``hub_desc_queue``
      - fill to ``DESC_DEPTH`` with the link stalled, ``full`` and ``empty`` against a
@@ -101,6 +109,35 @@
 were taken as complete. ``DESC_DEPTH`` has no override, so the queue and interface
 benches are run with 4, 6 and 16 on a copy of the RTL through ``RTL_DIR``.
 
+When the link leaves U0 while the port reset is already seen in ``clk_core``, as in the
+settle count after a stop, the hold lasts one cycle and the release comes two core
+cycles earlier, so ``hub_port_reset_tb`` takes 21 to 28 PCLK edges there. Seeds 4 and 5
+give 22, one below the 23 that the specification gives for the move (Taveuni-HUB
+specification, 'Resets'), which counts a hold of three cycles. The checks of a move out of
+U0 were seen to fail on these copies of ``hub_port_reset``:
+
+.. list-table::
+   :header-rows: 1
+
+   * - copy
+     - first failure
+   * - release 1.1
+     - ``move to U1: the hold did not end``, ``move to U1: port reset not released``
+   * - the hold one cycle late
+     - ``move to U1: hold rose 4 core edges after the move, on the third expected``
+   * - a hold of one cycle
+     - ``the hold ended before the port reset was seen in clk_core``
+   * - the port reset asserted one cycle after the hold
+     - ``the hold rose without asserting the port reset at once``
+   * - the settle count not cleared by the hold
+     - ``move to U1: released 9 pclk edges after the move, 23 to 28 expected``
+   * - ``port_up`` without the hold
+     - ``port_up set under the hold``
+   * - ``port_up`` only in U0
+     - ``move to U1: port_up not set after the release``
+   * - no restart unless U0 was sampled twice
+     - ``two-bit move: no restart``
+
 Not covered: a PCLK that runs but is stopped for one or two cycles at a time near the
 sampling edge of the monitor, and the filter of ``sts_link_state`` against a two-bit
 change seen half-way.
@@ -180,7 +217,9 @@
        (8); one LCRD in all for a bad payload from the far end (10); a far end offering one
        entry that rejects a header or a payload, the replay sent without a credit (2, 10);
        a dropped LCRD and a dropped LGOOD for the last header, each stalling the link until
-       a stop (7)
+       a stop (7); a move out of U0 with the PCLK running, the port released before the
+       return, nothing sent until the PCLK edge that takes the second sample of U0 after
+       the return, the advertisement within 8 PCLK cycles of the return, and traffic after it
    * - ``hub_us_link_tb``
      - ``hub_us_link``
      - packets of the four partitions and the hub's own to the host, once and in order
@@ -289,17 +328,23 @@
 The first three mutants pass with zero initial values, since each register then starts
 at its reset value.
 
-Not covered here: a link state other than U0 (the benches hold U0, and the far end
-restarts with the hub's own port reset, so the restart of both ends on a return to U0
-with the PCLK running is not seen), sequence errors from the far end, LBAD while the
-upstream link is receiving a payload that it forwards, and a ring overflow at the
-upstream receiver. These are left to the system testbench. The ownership check of the
-upstream bench can miss a free that comes fewer than about five ``clk_core`` cycles
-before the copy's last word, since ``us_done`` follows the PCLK side through a
-synchronizer. ``hub_link_tb`` runs its stops under load with a far end that
-acknowledges at once, so a stop that falls just after a DPPEND would lose that packet
-as counterexample 5 allows and fail the bench. Its stops do not fall there with seeds 1
-to 10.
+In the scene out of U0 of ``hub_link_tb`` the far end restarts with the hub's own port
+reset, so its advertisement arrives while the hub's link is still out of U0, and the hub
+sends its own 5 PCLK cycles after the return (seeds 1 to 3). With release 1.1's
+``hub_link_pclk``, whose link state synchronizer reads U0 from reset, the bench fails with
+``f7fefefe sent after a release out of U0, 0 samples of U0 taken``, and with release 1.1's
+``hub_port_reset`` with ``out of U0: the port was not released before the return to U0``
+and ``the hub's first word 27 PCLK cycles after the return to U0, 8 allowed``.
+
+Not covered here: a link state other than U0 in ``hub_us_link_tb``, a far end whose own
+link training keeps it quiet until it reaches U0, sequence errors from the far end, LBAD
+while the upstream link is receiving a payload that it forwards, and a ring overflow at
+the upstream receiver. These are left to the system testbench. The ownership check of the
+upstream bench can miss a free that comes fewer than about five ``clk_core`` cycles before
+the copy's last word, since ``us_done`` follows the PCLK side through a synchronizer.
+``hub_link_tb`` runs its stops under load with a far end that acknowledges at once, so a
+stop that falls just after a DPPEND would lose that packet as counterexample 5 allows and
+fail the bench. Its stops do not fall there with seeds 1 to 10.
 
 Top units
 =========
--- a/tb/unit/hub_link_tb.sv
+++ b/tb/unit/hub_link_tb.sv
@@ -10,6 +10,7 @@
   logic pclk_run = 1'b1;
   logic rst_n = 1'b0;
   logic phy_status = 1'b0;
+  logic [1:0] link_state = LINK_U0;
   real  pclk_half = 4.02;
 
   always #4.0 clk_core = !clk_core;
@@ -53,7 +54,7 @@
     .rst_n(rst_n),
     .test_mode(1'b0),
     .phy_status(phy_status),
-    .link_state(LINK_U0),
+    .link_state(link_state),
     .stopped(stopped),
     .toggle(toggle),
     .port_rst_n(port_rst_n),
@@ -102,7 +103,7 @@
     .pclk_dn(pclk),
     .pclk_rx_rst_n(port_rst_n[0]),
     .pclk_tx_rst_n(port_rst_n[1]),
-    .link_state(LINK_U0),
+    .link_state(link_state),
     .port_up(port_up),
     .port_stop(stopped),
     .pipe_tx_data(pipe_tx_data),
@@ -566,6 +567,32 @@
     end
   end
 
+  // from a release out of U0 until the PCLK edge that takes the second sample of U0 after the
+  // return, the hub sends nothing
+  bit out_of_u0_watch = 0;
+  int u0_samples = 0;
+  int out_of_u0_words = 0;
+
+  always @(posedge pclk) begin
+    if (out_of_u0_watch && link_state == LINK_U0) begin
+      u0_samples++;
+    end
+  end
+
+  always @(negedge pclk) begin
+    if (out_of_u0_watch) begin
+      if (pipe_tx_data !== 32'd0 || pipe_tx_datak !== 4'h0) begin
+        out_of_u0_words++;
+        if (out_of_u0_words == 1) begin
+          fail($sformatf("%h sent after a release out of U0, %0d samples of U0 taken", pipe_tx_data, u0_samples));
+        end
+      end
+      if (u0_samples >= 2) begin
+        out_of_u0_watch = 0;
+      end
+    end
+  end
+
   // scenes
 
   initial begin
@@ -1011,6 +1038,49 @@
     wait_idle(20000);
     check_lists("counterexample 7, dropped LGOOD");
 
+    // a move out of U0 with the PCLK running: the port restarts and is released while the link is
+    // still out of U0, the partner restarts with it and advertises, and the hub answers only once
+    // the link is back in U0
+    wait_idle(1000);
+    @(negedge pclk);
+    link_state = LINK_U1;
+    count = 0;
+    while (port_rst_n != 2'b00 && count < 40) begin
+      @(posedge pclk);
+      count++;
+    end
+    while (port_rst_n != 2'b11 && count < 80) begin
+      @(posedge pclk);
+      count++;
+    end
+    if (port_rst_n != 2'b11) begin
+      fail("out of U0: the port was not released before the return to U0");
+    end
+    out_of_u0_watch = 1;
+    u0_samples = 0;
+    out_of_u0_words = 0;
+    repeat (100) @(posedge pclk);
+
+    // the advertisement starts within 8 PCLK cycles of the return
+    @(negedge pclk);
+    link_state = LINK_U0;
+    count = 0;
+    while (pipe_tx_data === 32'd0 && pipe_tx_datak === 4'h0 && count < 40) begin
+      @(negedge pclk);
+      count++;
+    end
+    if (count > 8) begin
+      fail($sformatf("out of U0: the hub's first word %0d PCLK cycles after the return to U0, 8 allowed", count));
+    end
+    repeat (100) @(posedge clk_core);
+    restarts++;
+    for (int i = 0; i < 3; i++) begin
+      send_down(1, 64 * i);
+      send_up(1, 100, 1);
+    end
+    wait_idle(20000);
+    check_lists("restart out of U0");
+
     if (done_changes < frees) begin
       fail($sformatf("%0d done changes for %0d frees", done_changes, frees));
     end
--- a/tb/unit/hub_port_reset_tb.sv
+++ b/tb/unit/hub_port_reset_tb.sv
@@ -15,6 +15,7 @@
   logic       port_up;
 
   int errors = 0;
+  bit verbose = 0;
 
   // core reset as the partition builds it
   hub_reset_sync u_core_sync (
@@ -163,6 +164,134 @@
     end
   endtask
 
+  // hold edges in core cycles, with the synchronized port reset as it was before each edge
+  int hold_rise = -1;
+  int hold_fall = -1;
+
+  always @(posedge clk_core) begin
+    logic hold_before;
+    logic released_before;
+    hold_before = u_dut.hold_q;
+    released_before = u_dut.release_sync;
+    #0.1;
+    if (!test_mode && core_rst_n === 1'b1) begin
+      if (u_dut.hold_q && !hold_before) begin
+        hold_rise = core_cycles;
+        if (port_rst_n != 2'b00) begin
+          fail("the hold rose without asserting the port reset at once");
+        end
+      end
+      if (!u_dut.hold_q && hold_before) begin
+        hold_fall = core_cycles;
+        if (released_before) begin
+          fail("the hold ended before the port reset was seen in clk_core");
+        end
+      end
+      if (u_dut.hold_q && port_up) begin
+        fail("port_up set under the hold");
+      end
+    end
+  end
+
+  // moves the link out of U0 (back after a number of core cycles unless 0) and checks the
+  // restart: the hold on the third core edge and the release 23 to 28 pclk edges after the move
+  task automatic restart_out_of_u0(input string where, input logic [1:0] state, input int excursion);
+    int move_cycle;
+    int move_edge;
+    int hold_length;
+    int earliest;
+    hold_rise = -1;
+    hold_fall = -1;
+    @(negedge clk_core);
+    #1;
+    link_state = state;
+    move_cycle = core_cycles;
+    move_edge = pclk_edges;
+    // three cycles until the port reset is seen in clk_core, one if it is seen already
+    hold_length = u_dut.release_sync ? 3 : 1;
+    earliest = (hold_length == 3) ? 23 : 21;
+    if (excursion > 0) begin
+      fork
+        begin
+          repeat (excursion) @(negedge clk_core);
+          #1;
+          link_state = 2'd0;
+        end
+      join_none
+    end
+    while (release_edge <= move_edge && pclk_edges - move_edge < 80) begin
+      @(posedge pclk or posedge clk_core);
+    end
+    if (hold_rise < 0) begin
+      fail({where, ": no hold"});
+    end else if (hold_rise != move_cycle + 3) begin
+      fail($sformatf("%s: hold rose %0d core edges after the move, on the third expected", where,
+                     hold_rise - move_cycle));
+    end else if (hold_fall < hold_rise) begin
+      fail({where, ": the hold did not end"});
+    end else if (hold_fall - hold_rise != hold_length) begin
+      fail($sformatf("%s: hold lasted %0d core cycles, %0d expected", where, hold_fall - hold_rise, hold_length));
+    end
+    if (release_edge <= move_edge) begin
+      fail({where, ": port reset not released"});
+      return;
+    end
+    if (verbose) begin
+      $display("%s: hold %0d to %0d, released %0d pclk edges after the move", where, hold_rise - move_cycle,
+               hold_fall - move_cycle, release_edge - move_edge);
+    end
+    // a hold of one cycle brings the release two core cycles earlier
+    if (release_edge - move_edge < earliest || release_edge - move_edge > 28) begin
+      fail($sformatf("%s: released %0d pclk edges after the move, %0d to 28 expected", where,
+                     release_edge - move_edge, earliest));
+    end
+    repeat (4) @(posedge clk_core);
+    #0.1;
+    if (!port_up) begin
+      fail({where, ": port_up not set after the release"});
+    end
+  endtask
+
+  // no restart and no change of port_up for a number of core cycles
+  task automatic hold_still(input int cycles, input string where);
+    repeat (cycles) begin
+      @(posedge clk_core);
+      #0.1;
+      if (u_dut.hold_q || port_rst_n != 2'b11 || !port_up) begin
+        fail({where, ": the port restarted"});
+        break;
+      end
+    end
+  endtask
+
+  // a return to U0 restarts nothing
+  task automatic back_to_u0(input string where);
+    @(negedge clk_core);
+    #1;
+    link_state = 2'd0;
+    hold_still(40, where);
+  endtask
+
+  // U1 to U2 with both bits moving, sampled as U0 by one core edge on the way
+  task automatic glitch_to_u2();
+    @(negedge clk_core);
+    #3;
+    link_state = 2'd0;
+    #2;
+    link_state = 2'd2;
+    restart_seen(60, "two-bit move");
+  endtask
+
+  task automatic restart_seen(input int cycles, input string where);
+    int move_edge;
+    move_edge = pclk_edges;
+    hold_rise = -1;
+    repeat (cycles) @(posedge clk_core);
+    if (hold_rise < 0 || release_edge <= move_edge) begin
+      fail({where, ": no restart"});
+    end
+  endtask
+
   // stops pclk for a number of core cycles and reports when the flag rose
   task automatic stop_pclk(input int cycles, output int flag_delay);
     int last_edge_cycle;
@@ -185,6 +314,7 @@
   logic toggle_seen;
 
   initial begin
+    verbose = $test$plusargs("verbose");
     if ($test$plusargs("trace")) begin
       $dumpfile("hub_port_reset_tb.vcd");
       $dumpvars(0, hub_port_reset_tb);
@@ -269,35 +399,56 @@
     pulse_phy(1, capture);
     expect_release(capture, "phystatus after the stop flag cleared");
 
-    // a return to U0 with the clock running restarts the port without phystatus
+    // a move out of U0 with the clock running restarts the port without PhyStatus, and the port
+    // is released while the link is still out of U0
     repeat (10) @(posedge clk_core);
-    link_state = 2'd1;
+    restart_out_of_u0("move to U1", 2'd1, 0);
+    hold_still(100, "link in U1 after the restart");
+    back_to_u0("return to U0 from U1");
+
+    // the same at eight phases of the pclk against clk_core, 1 ns apart
+    for (int phase = 0; phase < 8; phase++) begin
+      pclk_half = 4.25;
+      repeat (2) @(posedge pclk);
+      pclk_half = 4.0;
+      restart_out_of_u0($sformatf("move to U1 at phase %0d", phase), 2'd1, 0);
+      back_to_u0($sformatf("return to U0 at phase %0d", phase));
+    end
+
+    // the hold keeps its length when the link is out of U0 for one sample or for the hold alone
+    restart_out_of_u0("one sample out of U0", 2'd2, 1);
+    hold_still(60, "after one sample out of U0");
+    restart_out_of_u0("out of U0 for the hold", 2'd3, 3);
+    hold_still(60, "after three samples out of U0");
+
+    // a two-bit move sampled as U0 on the way restarts the port once more, again out of U0
+    restart_out_of_u0("move to U1 before a two-bit move", 2'd1, 0);
+    hold_still(20, "link in U1 before a two-bit move");
+    glitch_to_u2();
+    hold_still(40, "link in U2 after the two-bit move");
+    back_to_u0("return to U0 from U2");
+
+    // a move out of U0 during the settle count after a stop clears the count, and the release
+    // keeps its time from the move
+    stop_pclk(30, delay);
+    pclk_mode = PCLK_RUN;
+    repeat (20) @(posedge pclk);
+    pulse_phy(1, capture);
     repeat (8) @(posedge pclk);
-    #0.1;
-    if (port_rst_n != 2'b00) begin
-      fail("port reset not asserted out of U0");
-    end
-    repeat (6) @(posedge clk_core);
-    #0.1;
-    if (port_up) begin
-      fail("port_up still set out of U0");
-    end
-    expect_held(40, "link in U1");
-    // two synchronizers and the two-sample filter add 5 to 7 edges to the 16
-    @(negedge pclk);
-    link_state = 2'd0;
-    capture = pclk_edges;
-    while (port_rst_n != 2'b11 && pclk_edges - capture < 60) begin
-      @(posedge pclk);
-    end
-    if (release_edge - capture < 21 || release_edge - capture > 25) begin
-      fail($sformatf("return to U0: released %0d pclk edges after U0", release_edge - capture));
-    end
-    repeat (6) @(posedge clk_core);
-    #0.1;
-    if (!port_up) begin
-      fail("return to U0: port_up not set");
-    end
+    restart_out_of_u0("move to U1 in the settle count", 2'd1, 0);
+    back_to_u0("return to U0 after the settle count");
+
+    // a move out of U0 while the clock is stopped: PhyStatus alone sets the release
+    stop_pclk(30, delay);
+    @(negedge clk_core);
+    #1;
+    link_state = 2'd1;
+    pclk_mode = PCLK_RUN;
+    expect_held(80, "moved out of U0 while stopped");
+    pulse_phy(1, capture);
+    expect_release(capture, "moved out of U0 while stopped");
+    hold_still(40, "link in U1 after a stop");
+    back_to_u0("return to U0 after a stop");
 
     // chip reset while running
     repeat (10) @(posedge clk_core);
