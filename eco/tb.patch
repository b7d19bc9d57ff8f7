--- a/tb/hub_cdc_check.sv
+++ b/tb/hub_cdc_check.sv
@@ -195,6 +195,50 @@
 
 endmodule
 
+// The hold rises on one sample out of U0 that follows a sample of U0. Its rise is seen one edge
+// after the decision, which used the source as sampled three and four edges earlier.
+module hub_cdc_hold_check (
+  input logic       clk,
+  input logic       rst_n,
+  input logic [1:0] source,
+  input logic       hold
+);
+
+  // checks start once the reset has acted, since a run may start from random state
+  bit armed = 1'b0;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (rst_n === 1'b0) begin
+      armed <= 1'b1;
+    end
+  end
+
+  logic [1:0] value_history [4];
+  logic       hold_q = 1'b1;
+
+  always @(posedge clk) begin
+    value_history[0] <= source;
+    for (int k = 1; k < 4; k++) begin
+      value_history[k] <= value_history[k-1];
+    end
+  end
+
+  // the reset sets the hold, and that is no rise
+  always @(posedge clk or negedge rst_n) begin
+    if (rst_n === 1'b0) begin
+      hold_q <= 1'b1;
+    end else begin
+      hold_q <= hold;
+    end
+  end
+
+  state_settled: assert property (@(posedge clk) disable iff (!armed || rst_n !== 1'b1)
+    hold && !hold_q |-> value_history[2] != 2'd0 && value_history[3] == 2'd0)
+    else $error("cdc %m: hold rose on link state %0d after %0d, a state out of U0 after U0 expected",
+                value_history[2], value_history[3]);
+
+endmodule
+
 // records qualified by a Gray count, read by the other clock
 module hub_cdc_record_check #(
   parameter int WIDTH = 8,
@@ -414,14 +458,12 @@
   .rd_index(u_link_group.u_link.u_pclk.rd_index)
 );
 
-// the hold ends on two samples of U0
-bind hub_port hub_cdc_state_check #(
-  .LEVEL(1'b1)
-) u_hold_cdc_check (
+// the hold rises on a sample out of U0 after a sample of U0
+bind hub_port hub_cdc_hold_check u_hold_cdc_check (
   .clk(clk_core),
   .rst_n(monitor_core_rst_n),
   .source(link_state),
-  .value({1'b0, !u_port_reset.hold_q})
+  .hold(u_port_reset.hold_q)
 );
 
 // the status register takes a state on two equal samples
@@ -477,13 +519,11 @@
   .rd_index(u_us_link.u_link.u_pclk.rd_index)
 );
 
-bind hub_top hub_cdc_state_check #(
-  .LEVEL(1'b1)
-) u_hold_cdc_check (
+bind hub_top hub_cdc_hold_check u_hold_cdc_check (
   .clk(clk_core),
   .rst_n(u_us_link.core_rst_n),
   .source(link_us_state),
-  .value({1'b0, !u_us_link.u_port_reset.hold_q})
+  .hold(u_us_link.u_port_reset.hold_q)
 );
 
 // ring bases, loaded at the end of a session like the link's
--- a/tb/hub_tb.f
+++ b/tb/hub_tb.f
@@ -31,3 +31,4 @@
 tb/hub_tb_link.sv
 tb/hub_tb.sv
 tb/hub_cdc_check.sv
+tb/hub_tb_probe.sv
--- a/tb/hub_tb.sv
+++ b/tb/hub_tb.sv
@@ -220,9 +220,11 @@
 
   initial begin
     void'($value$plusargs("period_ns=%f", period_ns));
+    core_period = period_ns;
     forever begin
       #(period_ns / 2.0);
       clk_core = 1'b1;
+      core_rise = $realtime;
       aclk = ~aclk;
       core_cycles++;
       #(period_ns / 2.0);
@@ -1518,9 +1520,219 @@
     end
   endtask
 
+  // Directed restarts: link training at its shortest time out of U0, and the far end's
+  // advertisement aimed one cycle before, at and one cycle after the release of each port reset
+  // repeater. A release before the far end's first U0 cycle leaves that cycle as the earliest
+  // legal one, and the advertisement goes there.
+  localparam int AIM_U1 = 0;
+  localparam int AIM_U2 = 1;
+  localparam int AIM_STOP = 2;
+
+  int aim_cover [3][2][2][3];
+  int aim_first_u0 = 0;
+  int aim_release = 0;
+  int aim_cases = 0;
+  int aim_status_misses = 0;
+  bit aim_ran = 0;
+
+  function automatic string aim_name(input int kind, input int who, input int repeater, input int offset);
+    string side_name [2] = '{"host", "device"};
+    string kind_name [3] = '{"u1", "u2", "stop"};
+    string offset_name [3] = '{"before", "at", "after"};
+    return $sformatf("advert_%s_%s_repeat%0d_%s", side_name[who], kind_name[kind], repeater, offset_name[offset + 1]);
+  endfunction
+
+  // a header the hub can send to the far end only after taking its advertisement
+  function automatic int aim_packet(input int side);
+    int serial;
+    int port;
+    logic [31:0] dw0;
+    logic [31:0] dw1;
+    logic [19:0] route;
+    serial = new_serial();
+    if (side == HOST) begin
+      port = $urandom_range(3);
+      dw0 = {7'(8 * port + 1 + $urandom_range(6)), 20'd0, TYPE_TP};
+      dw1 = {6'd0, 5'd1, 5'($urandom), 3'd0, 1'b1, 4'($urandom_range(15)), 4'd0, 4'd4};
+      void'(add_packet(serial, port, HOST, OUT_DELIVER, dw0, dw1, 0, $urandom, 0));
+      list_push(tx_list(port), serial);
+    end else begin
+      route = 20'($urandom);
+      route[4 * cfg_depth +: 4] = 4'(side + 1);
+      dw0 = {7'(8 * side + 1 + $urandom_range(6)), route, TYPE_TP};
+      dw1 = {6'd0, 5'd1, 5'($urandom), 3'd0, 1'b0, 4'($urandom_range(15)), 4'd0, 4'd7};
+      void'(add_packet(serial, HOST, side, OUT_DELIVER, dw0, dw1, 0, $urandom, 0));
+      list_push(tx_list(HOST), serial);
+    end
+    return serial;
+  endfunction
+
+  task automatic wait_delivered(input int serial, input int limit);
+    longint start;
+    start = core_cycles;
+    while (pkt_state[serial] == ST_QUEUED && core_cycles - start < limit) begin
+      @(posedge clk_core);
+    end
+  endtask
+
+  task automatic directed_restart(input int kind, input int who, input int side, input int repeater,
+                                  input int offset);
+    string name;
+    int serial;
+    int restarts_before;
+    int first_u0;
+    int release_cycle;
+    int advert;
+    int target;
+    longint start;
+    logic [31:0] status;
+    logic [3:0] field;
+    logic [1:0] response;
+    name = aim_name(kind, who, repeater, offset);
+    quiet(20000);
+
+    // out of U0, back at the shortest time, with the advertisement armed for the return
+    train_shortest[side] = 1;
+    auto_exit[side] = 0;
+    aim_repeater[side] = repeater;
+    aim_offset[side] = offset;
+    aim_armed[side] = 1;
+    restarts_before = restart_serial[side];
+    if (kind == AIM_STOP) begin
+      stop_request[side] = 160.0 + $urandom_range(200);
+    end else begin
+      lp_clock_stop[side] = 0;
+      lp_request[side] = (kind == AIM_U1) ? 1 : 2;
+      start = core_cycles;
+      while (restart_serial[side] == restarts_before && core_cycles - start < 200) begin
+        @(posedge clk_core);
+      end
+      lp_request[side] = 0;
+    end
+    serial = aim_packet(side);
+
+    // restarted as it left U0, the port reads up while the link is still in U1 or U2
+    if (kind != AIM_STOP) begin
+      core_wait(60);
+      axi_read(12'h008, status, response);
+      field = (side == HOST) ? status[31:28] : status[8 * side +: 4];
+      if (response !== 2'b00 || field[2:0] !== {2'(kind + 1), 1'b1}) begin
+        aim_status_misses++;
+        if (aim_status_misses == 1) begin
+          fail($sformatf("%s: PORT_STATUS %h (response %b) in U%0d, the port up expected", name, status, response,
+                         kind + 1));
+        end
+      end
+    end
+
+    // the advertisement and the aimed repeater's release, in the far end's cycles
+    start = core_cycles;
+    while (!(restart_serial[side] != restarts_before && restart_advert[side] >= 0 && restart_release[side][repeater] >= 0) &&
+           core_cycles - start < 4000) begin
+      @(posedge clk_core);
+    end
+    train_shortest[side] = 0;
+    auto_exit[side] = 1;
+    aim_armed[side] = 0;
+    first_u0 = restart_u0[side];
+    release_cycle = restart_release[side][repeater];
+    advert = restart_advert[side];
+    if (restart_serial[side] == restarts_before || advert < 0 || release_cycle < 0) begin
+      fail($sformatf("%s: no restart with an advertisement and a release (first U0 cycle %0d, release %0d, advertisement %0d)",
+                     name, first_u0, release_cycle, advert));
+      return;
+    end
+    target = release_cycle + offset;
+    if (target < first_u0) begin
+      target = first_u0;
+      aim_first_u0++;
+      if (release_cycle >= first_u0) begin
+        fail($sformatf("%s: repeater %0d released in cycle %0d, not before the far end's first U0 cycle %0d", name,
+                       repeater, release_cycle, first_u0));
+      end
+    end else begin
+      aim_release++;
+    end
+    note($sformatf("%s: first U0 cycle %0d, release %0d, advertisement %0d, aimed at %0d", name, first_u0,
+                   release_cycle, advert, target));
+    if (advert == target) begin
+      aim_cover[kind][who][repeater][offset + 1]++;
+    end
+
+    // the hub sends the held header only once it has taken the advertisement
+    wait_delivered(serial, 2000);
+    if (pkt_state[serial] == ST_QUEUED) begin
+      fail($sformatf("%s: advertisement in cycle %0d (release %0d, first U0 cycle %0d) not taken, packet %0d still held",
+                     name, advert, release_cycle, first_u0, serial));
+
+      // a restart with the advertisement after the release frees the link for the next case
+      aim_repeater[side] = 1;
+      aim_offset[side] = 1;
+      aim_armed[side] = 1;
+      stop_request[side] = 200.0;
+      wait_delivered(serial, 4000);
+      aim_armed[side] = 0;
+    end
+  endtask
+
+  task automatic directed_restarts();
+    int side;
+    aim_ran = 1;
+    foreach (aim_cover[kind, who, repeater, offset]) begin
+      aim_cover[kind][who][repeater][offset] = 0;
+    end
+    for (int kind = 0; kind < 3; kind++) begin
+      for (int who = 0; who < 2; who++) begin
+        for (int repeater = 0; repeater < 2; repeater++) begin
+          for (int offset = -1; offset <= 1; offset++) begin
+            side = (who == 0) ? HOST : aim_cases % 4;
+            aim_cases++;
+            for (int attempt = 0; attempt < 3 && aim_cover[kind][who][repeater][offset + 1] == 0 && errors < 40;
+                 attempt++) begin
+              directed_restart(kind, who, side, repeater, offset);
+            end
+          end
+        end
+      end
+    end
+  endtask
+
+  // covers of the directed restarts, and the release figures of the run
+  function automatic void aim_report();
+    for (int kind = 0; kind < 3; kind++) begin
+      for (int who = 0; who < 2; who++) begin
+        for (int repeater = 0; repeater < 2; repeater++) begin
+          for (int offset = -1; offset <= 1; offset++) begin
+            $display("COVER %s %0d", aim_name(kind, who, repeater, offset), aim_cover[kind][who][repeater][offset + 1]);
+            if (aim_cover[kind][who][repeater][offset + 1] == 0) begin
+              fail($sformatf("cover %s never reached", aim_name(kind, who, repeater, offset)));
+            end
+          end
+        end
+      end
+    end
+    $display("directed restarts: %0d aimed at the first U0 cycle after the release, %0d at the release", aim_first_u0,
+             aim_release);
+    $display("release %0d to %0d cycles after a move out of U0", leave_release_min, leave_release_max);
+    if (aim_status_misses > 1) begin
+      $display("%0d directed restarts with the port down in U1 or U2", aim_status_misses);
+    end
+    $display("FIGURE release_margin_cycles %0d", release_margin_min);
+    $display("FIGURE leave_to_release_cycles %0d", leave_release_max);
+  endfunction
+
   // verdict
   task automatic finish_run();
     final_check();
+    if (aim_ran) begin
+      aim_report();
+    end
+    for (int s = 0; s < SIDES; s++) begin
+      if (late_release_count[s] + status_release_count[s] + leave_release_count[s] > 1) begin
+        $display("side %0d: %0d returns to U0 with the port still in reset, %0d releases off their time after PhyStatus, %0d late after a move out of U0",
+                 s, late_release_count[s], status_release_count[s], leave_release_count[s]);
+      end
+    end
     if (lost_count != 0) begin
       $display("%0d packets lost to chip resets", lost_count);
     end
@@ -1596,6 +1808,17 @@
     reset_done = 1;
     rst_n = 1'b1;
 
+    // The deferral run starts with the directed restarts, once every link is in U0. They are aimed
+    // at the port resets' releases, so a build without the probes leaves them out.
+    if (test == "deferral" && reset_view_all()) begin
+      for (int s = 0; s < SIDES; s++) begin
+        wait (phy_u0[s] === 1'b1);
+      end
+      directed_restarts();
+    end else if (test == "deferral") begin
+      $display("directed restarts left out: no probe is bound into the port resets");
+    end
+
     forever begin
       op = int'(word(0)[31:24]);
       if (word(1) != 0) begin
--- a/tb/hub_tb_link.sv
+++ b/tb/hub_tb_link.sv
@@ -19,9 +19,25 @@
   input  logic [3:0]  tx_datak
 );
 
-  // PCLK cycles after PhyStatus or a return to U0 by which the hub's LGOOD has come
-  localparam int ADVERT_LIMIT = 36;
-  localparam int RELEASE_TO_WORD = 4;
+  // PCLK cycles from the later of the hub's release and the return to U0 to its first word
+  localparam int ADVERT_LIMIT = 8;
+
+  // release of the port reset: at most this many cycles after a move out of U0 with the PCLK
+  // running, and after a stop at the edge after the 16 cycles counted from the PhyStatus capture
+  localparam int LEAVE_TO_RELEASE = 28;
+  localparam int STATUS_TO_RELEASE = 17;
+
+  // shortest time out of U0, from the move out of U0 or from the PhyStatus capture
+  localparam int TRAIN_CYCLES = 100;
+
+  // the hub's port reset, where a probe is bound into the design
+  logic [1:0] repeat_in;
+  logic [1:0] repeat_out;
+  logic [4:0] settle_count;
+
+  assign repeat_in = reset_repeat_in[SIDE];
+  assign repeat_out = reset_repeat_out[SIDE];
+  assign settle_count = reset_settle_count[SIDE];
 
   localparam int KIND_NONE = 0;
   localparam int KIND_PACKET = 1;
@@ -110,10 +126,8 @@
   int my_epoch = 0;
   bit advertised = 0;
   bit far_advert_seen = 0;
-  int advert_wait = 0;
   int since_phy = 1000;
   bit first_word_seen = 1;
-  bit restart_resumed = 0;
   int cycle = 0;
   int since_left = 1000;
   bit up_last = 0;
@@ -129,6 +143,22 @@
   bit restart_quiet = 0;
   int advert_deadline = -1;
 
+  // restart in this end's cycles: first edge after the move out of U0, PhyStatus capture, each
+  // repeater's release (seen, or due at the next edges) and the first U0 cycle
+  int leave_cycle = 0;
+  int status_cycle = 0;
+  bit restart_stopped = 0;
+  int released [2] = '{-1, -1};
+  int release_due [2] = '{-1, -1};
+  bit reset_seen [2] = '{0, 0};
+  bit u0_seen = 0;
+  int u0_cycle = -1;
+  int advert_target = -1;
+  bit advert_marked = 0;
+  bit aim_set = 0;
+  int aim_g = 0;
+  int aim_o = 0;
+
   // campaign views, with resend kinds 1 after LBAD and 2 after a restart
   int resend_kind = 0;
   int copy_kind = 0;
@@ -354,6 +384,21 @@
     advertised = 0;
     far_advert_seen = 0;
     counting_advert = 0;
+    leave_cycle = cycle;
+    restart_stopped = !up;
+    u0_seen = 0;
+    u0_cycle = -1;
+    advert_target = -1;
+    advert_marked = 0;
+    aim_set = 0;
+    first_word_seen = 0;
+    for (int g = 0; g < 2; g++) begin
+      reset_seen[g] = 0;
+      restart_release[SIDE][g] = -1;
+    end
+    restart_serial[SIDE]++;
+    restart_u0[SIDE] = -1;
+    restart_advert[SIDE] = -1;
     restart_quiet = !full && sent_unresolved() == 0 && $realtime - last_resolved[SIDE] > 800.0;
     advert_deadline = -1;
     repeat_seq = -1;
@@ -771,7 +816,6 @@
   always @(negedge pclk) begin
     logic [31:0] data;
     logic [3:0] k;
-    logic [2:0] status;
     bit idle;
     rx_data = next_data;
     rx_datak = next_datak;
@@ -780,6 +824,7 @@
     data = tx_data;
     k = tx_datak;
     idle = lc_free(data, k);
+    watch_release();
     if (my_epoch == epoch && reset_done) begin
       if (k !== 4'h0 && k !== 4'hF) begin
         fail($sformatf("side %0d: hub transmitted a word with K flags %b", SIDE, k));
@@ -787,43 +832,169 @@
         fail($sformatf("side %0d: hub transmitted an unknown word", SIDE));
       end
       if (!idle && (!up || since_phy <= 16) && since_down > 2) begin
-        fail($sformatf("side %0d: hub transmitted %h in port reset or within 16 cycles of PhyStatus (%0d)", SIDE,
-                       data, since_phy));
+        fail($sformatf("side %0d: hub transmitted %h before PhyStatus or within 16 cycles of it (%0d)", SIDE, data,
+                       since_phy));
+      end
+      if (!idle && reset_view[SIDE] && repeat_out[1] !== 1'b1) begin
+        fail($sformatf("side %0d: hub transmitted %h within its port reset", SIDE, data));
       end
       if (!idle && !in_u0 && since_left > 12) begin
         fail($sformatf("side %0d: hub transmitted %h while the link is not in U0", SIDE, data));
       end
-      // the first word after a restart, counted from the edge at which the PHY is up: a port reset
-      // released 16 cycles after PhyStatus, or 21 to 25 after a return to U0 (two cycles before
-      // that edge), plus the hub's own cycles from the release to its PIPE output register
-      if (!idle && up && !first_word_seen) begin
+      if (!idle && in_u0 && !first_word_seen) begin
         first_word_seen = 1;
-        if (!restart_resumed && since_phy != 16 + RELEASE_TO_WORD) begin
-          fail($sformatf("side %0d: first word %0d cycles after PhyStatus, %0d expected", SIDE, since_phy,
-                         16 + RELEASE_TO_WORD));
-        end
-        if (restart_resumed && (since_phy < 19 + RELEASE_TO_WORD || since_phy > 23 + RELEASE_TO_WORD)) begin
-          fail($sformatf("side %0d: first word %0d cycles after the PHY came up in U0, %0d to %0d expected", SIDE,
-                         since_phy, 19 + RELEASE_TO_WORD, 23 + RELEASE_TO_WORD));
-        end
+        note($sformatf("side %0d: first word from the hub %0d cycles after its release and the return to U0", SIDE,
+                       cycle - advert_reference()));
       end
-      if (up && since_phy > 16) begin
+      if (in_u0) begin
         receive_word(data, k, idle);
       end
 
       publish_view();
+    end
+  end
 
-      // with no wait, answer the hub's first word in the very next cycle
-      if (cfg_advert_wait[SIDE] == 0 && !advertised && !idle && up && in_u0 && my_epoch == epoch) begin
-        advertise();
-        next_word(data, k, status);
-        rx_data = data;
-        rx_datak = k;
-        rx_valid = 1'b1;
-        rx_status = status;
+  // the port reset repeaters as the hub's receiver sees them; a release two edges ahead is known
+  // from the settle count, so that a directed advertisement can be aimed before it
+  function automatic void watch_release();
+    if (!reset_view[SIDE]) begin
+      return;
+    end
+    for (int g = 0; g < 2; g++) begin
+      if (repeat_out[g] !== 1'b1) begin
+        released[g] = -1;
+        reset_seen[g] = 1;
+        if (repeat_in[g] === 1'b1) begin
+          release_due[g] = cycle + 1;
+        end else if (settle_count === 5'd15) begin
+          release_due[g] = cycle + 2;
+        end else begin
+          release_due[g] = -1;
+        end
+      end else if (released[g] < 0) begin
+        released[g] = cycle;
+        release_due[g] = cycle;
+        if (reset_seen[g] && reset_done) begin
+          restart_release[SIDE][g] = cycle;
+          release_timing(g);
+          if (u0_seen && u0_cycle - cycle < release_margin_min) begin
+            release_margin_min = u0_cycle - cycle;
+          end
+        end
       end
     end
-  end
+  endfunction
+
+  // each release against the event that restarted the port
+  function automatic void release_timing(input int g);
+    int count;
+    if (restart_stopped) begin
+      count = cycle - status_cycle;
+      if (count != STATUS_TO_RELEASE) begin
+        status_release_count[SIDE]++;
+        if (status_release_count[SIDE] == 1) begin
+          fail($sformatf("side %0d: repeater %0d released %0d cycles after the PhyStatus capture, %0d expected", SIDE,
+                         g, count, STATUS_TO_RELEASE));
+        end
+      end
+    end else begin
+      count = cycle - leave_cycle + 1;
+      if (count < leave_release_min) begin
+        leave_release_min = count;
+      end
+      if (count > leave_release_max) begin
+        leave_release_max = count;
+      end
+      if (count > LEAVE_TO_RELEASE) begin
+        leave_release_count[SIDE]++;
+        if (leave_release_count[SIDE] == 1) begin
+          fail($sformatf("side %0d: repeater %0d released %0d cycles after the link left U0, at most %0d expected",
+                         SIDE, g, count, LEAVE_TO_RELEASE));
+        end
+      end
+    end
+  endfunction
+
+  // the later of the hub's release and the return to U0, -1 while the release is still to come
+  function automatic int advert_reference();
+    int reference;
+    reference = u0_cycle;
+    if (reset_view[SIDE]) begin
+      for (int g = 0; g < 2; g++) begin
+        if (released[g] < 0) begin
+          return -1;
+        end
+        if (released[g] > reference) begin
+          reference = released[g];
+        end
+      end
+    end
+    return reference;
+  endfunction
+
+  // first U0 cycle of a restart: the port must have been restarted and released by now
+  function automatic void entered_u0();
+    int last;
+    u0_seen = 1;
+    u0_cycle = cycle;
+    restart_u0[SIDE] = cycle;
+    if (aim_armed[SIDE]) begin
+      aim_armed[SIDE] = 0;
+      aim_set = 1;
+      aim_g = aim_repeater[SIDE];
+      aim_o = aim_offset[SIDE];
+    end
+    if (!reset_done) begin
+      return;
+    end
+    if (restart_stopped ? cycle - status_cycle < TRAIN_CYCLES : cycle - leave_cycle < TRAIN_CYCLES) begin
+      fail($sformatf("side %0d: link training back in U0 %0d cycles after %s, %0d at least", SIDE,
+                     restart_stopped ? cycle - status_cycle : cycle - leave_cycle,
+                     restart_stopped ? "the PhyStatus capture" : "the move out of U0", TRAIN_CYCLES));
+    end
+    if (!reset_view[SIDE]) begin
+      return;
+    end
+    last = -1;
+    for (int g = 0; g < 2; g++) begin
+      if (!reset_seen[g]) begin
+        fail($sformatf("side %0d: link back in U0, but repeater %0d held no port reset since it left U0", SIDE, g));
+      end else if (released[g] < 0) begin
+        late_release_count[SIDE]++;
+        if (late_release_count[SIDE] == 1) begin
+          fail($sformatf("side %0d: repeater %0d still in its port reset as the link returns to U0", SIDE, g));
+        end
+      end else if (released[g] > last) begin
+        last = released[g];
+      end
+    end
+    if (last >= 0 && cycle - last < release_margin_min) begin
+      release_margin_min = cycle - last;
+    end
+  endfunction
+
+  // Once after each return to U0, from this end's first U0 cycle to a few cycles past the hub's
+  // release. Each cycle may carry it until the release is seen. A directed advertisement goes at
+  // its offset from one repeater's release, or at the first U0 cycle if that comes later.
+  function automatic bit advert_due();
+    int limit;
+    if (aim_set) begin
+      return release_due[aim_g] >= 0 && cycle >= release_due[aim_g] + aim_o;
+    end
+    if (advert_target < 0) begin
+      limit = u0_cycle;
+      if (reset_view[SIDE]) begin
+        if (released[0] < 0 || released[1] < 0) begin
+          return $urandom_range(cfg_advert_wait[SIDE] + 1) == 0;
+        end
+        limit = (released[0] > limit) ? released[0] : limit;
+        limit = (released[1] > limit) ? released[1] : limit;
+      end
+      limit += cfg_advert_wait[SIDE];
+      advert_target = cycle + ((limit > cycle) ? $urandom_range(limit - cycle) : 0);
+    end
+    return cycle >= advert_target;
+  endfunction
 
   function automatic void receive_word(input logic [31:0] data, input logic [3:0] k, input bit idle);
     logic [31:0] expected;
@@ -1014,11 +1185,15 @@
     if (up && !up_last) begin
       // the PHY raises up at the edge where the hub captures PhyStatus
       since_phy = 0;
-      first_word_seen = 0;
-      restart_resumed = phy_resumed[SIDE];
-      advert_wait = (cfg_advert_wait[SIDE] > 0) ? $urandom_range(cfg_advert_wait[SIDE]) : 0;
+      status_cycle = cycle;
+    end
+    if (!up) begin
+      restart_stopped = 1;
     end
     up_last = up;
+    if (in_u0 && !u0_seen && my_epoch == epoch) begin
+      entered_u0();
+    end
     if (in_u0) begin
       since_left = 0;
     end else if (since_left < 1000) begin
@@ -1031,8 +1206,10 @@
     confirm();
     drop_settled();
     timers();
-    if (up && in_u0 && since_phy == ADVERT_LIMIT && !far_advert_seen && my_epoch == epoch && reset_done) begin
-      fail($sformatf("side %0d: no advertisement from the hub %0d cycles after PhyStatus or the return to U0", SIDE,
+    if (in_u0 && !first_word_seen && reset_done && advert_reference() >= 0 &&
+        cycle > advert_reference() + ADVERT_LIMIT) begin
+      first_word_seen = 1;
+      fail($sformatf("side %0d: no advertisement from the hub %0d cycles after its release and the return to U0", SIDE,
                      ADVERT_LIMIT));
     end
     if (advert_deadline >= 0 && cycle >= advert_deadline) begin
@@ -1053,12 +1230,11 @@
     k = 4'h0;
     status = 3'd0;
     valid = 0;
-    if (up && in_u0 && since_phy >= 16) begin
+    if (in_u0) begin
       valid = 1;
-      if (!advertised && ((far_advert_seen && advert_wait == 0) || since_phy > 48)) begin
+      if (!advertised && advert_due()) begin
         advertise();
-      end else if (!advertised && far_advert_seen && advert_wait > 0) begin
-        advert_wait--;
+        advert_marked = 1;
       end
       if (cfg_invalid_rate[SIDE] > 0 && $urandom_range(999) < cfg_invalid_rate[SIDE]) begin
         valid = 0;
@@ -1066,6 +1242,10 @@
         k = 4'($urandom);
       end else begin
         next_word(data, k, status);
+        if (advert_marked && driven_kind == KIND_COMMAND && driven_position == 0) begin
+          advert_marked = 0;
+          restart_advert[SIDE] = cycle;
+        end
       end
     end
     next_data = data;
--- a/tb/hub_tb_phy.sv
+++ b/tb/hub_tb_phy.sv
@@ -21,6 +21,10 @@
   // the 16 quiet core cycles of a stop
   localparam real STOP_GAP = 160.0;
 
+  // shortest Recovery or Polling: 8 TS1, 16 TS2 and 16 Idle Symbols, four symbols a cycle
+  localparam int TRAIN_CYCLES = 100;
+  localparam int TRAIN_EXTRA = 8;
+
   real ideal = 0;
   real last_rise = 0;
   real spread_phase = 0;
@@ -29,7 +33,11 @@
   bit need_status = 1;
   bit hold = 0;
   bit up_next = 0;
-  bit resume = 0;
+
+  // rising edges of this PCLK, and the first edge that may sample U0 on the way back
+  int edges = 0;
+  bit returning = 0;
+  int earliest_u0 = 0;
 
   function automatic real period_now();
     real position;
@@ -58,6 +66,10 @@
     ideal = $realtime;
   endtask
 
+  function automatic int train_time();
+    return TRAIN_CYCLES + (train_shortest[SIDE] ? 0 : $urandom_range(TRAIN_EXTRA));
+  endfunction
+
   function automatic void go_down();
     up = 0;
     up_next = 0;
@@ -67,19 +79,39 @@
     phy_status = 1'b0;
   endfunction
 
+  // A move of link_state at a clk_core edge would race with the synchronizer in the simulator,
+  // and the crossing checks could take another sample than the design. Such a move waits 20 ps.
+  task automatic move_link(input logic [1:0] state);
+    real phase;
+    if (core_period > 0) begin
+      phase = $realtime - core_rise;
+      phase = phase - core_period * $floor(phase / core_period);
+      if (phase < 0.01 || phase > core_period - 0.01) begin
+        #0.02;
+      end
+    end
+    link_state = state;
+  endtask
+
+  // A stop takes link training through Recovery or Polling. The link leaves U0 at a random point
+  // of the stop, so that either the hold or the stop flag ends the session, and it returns only
+  // after the new PhyStatus.
+  task automatic train_again();
+    in_u0 = 0;
+    if (link_state == 2'd0) begin
+      returning = 1;
+      move_link(2'd3);
+    end
+  endtask
+
   // one cycle: rising edge, PhyStatus, falling edge
   task automatic cycle(input real length);
-    if (resume) begin
-      resume = 0;
-      up_next = 1;
-      phy_resumed[SIDE] = 1;
-    end else if (up_next) begin
+    int train;
+    if (up_next) begin
       up_next = 0;
       up = 1;
-      if (link_state == 2'd0) begin
-        in_u0 = 1;
-      end
     end
+    edges++;
     last_rise = $realtime;
     pclk = 1'b1;
     half(length / 2.0);
@@ -99,9 +131,19 @@
         pulse = 1 + $urandom_range(phy_pulse_max - 1);
         phy_status = 1'b1;
         up_next = 1;
-        phy_resumed[SIDE] = 0;
+        train = edges + 1 + train_time();
+        if (train > earliest_u0) begin
+          earliest_u0 = train;
+        end
       end
     end
+
+    // back in U0 from the next edge on, for the hub and for the far end alike
+    if (returning && up && edges + 1 >= earliest_u0) begin
+      returning = 0;
+      move_link(2'd0);
+      in_u0 = 1;
+    end
     half(length / 2.0);
   endtask
 
@@ -110,9 +152,10 @@
     int unstable;
     pclk = 1'b0;
     phy_status = 1'b0;
-    link_state = 2'd0;
+    link_state = 2'd3;
+    returning = 1;
     up = 1'b0;
-    in_u0 = 1'b1;
+    in_u0 = 1'b0;
     epoch = 0;
     reset_epoch = 0;
     #(0.01 + $urandom_range(8000) / 1000.0);
@@ -129,6 +172,8 @@
         if (gap >= STOP_GAP) begin
           go_down();
           settle = settle_min + $urandom_range(settle_max - settle_min);
+          stopped_until($realtime + (last_rise + gap - $realtime) * $urandom_range(1000) / 1000.0);
+          train_again();
         end
         stopped_until(last_rise + gap);
         stop_ended(SIDE);
@@ -139,6 +184,7 @@
         go_down();
         wait (!phy_freeze);
         ideal = $realtime;
+        train_again();
       end else if (hold) begin
         go_down();
         phy_held[SIDE] = 1;
@@ -151,23 +197,39 @@
     end
   end
 
-  // a chip reset restarts the link and asks for a new PhyStatus
+  // a chip reset restarts link training, whatever its state, and asks for a new PhyStatus
   always @(negedge rst_n) begin
     go_down();
     reset_epoch = epoch;
     settle = settle_min + $urandom_range(settle_max - settle_min);
+    train_again();
+    returning = 1;
   end
 
-  // every return to U0 restarts the link; after a stopped clock in_u0 follows with PhyStatus
-  task automatic leave_low_power();
-    link_state = 2'd0;
-    if (hold) begin
-      hold = 0;
-    end else begin
-      resume = 1;
+  // U1, U2 or U3 from U0 restarts the link at once
+  task automatic enter_low_power(input logic [1:0] state);
+    bit leaving;
+    leaving = link_state == 2'd0;
+    returning = 0;
+    if (leaving) begin
+      in_u0 = 0;
+      epoch++;
+    end
+    move_link(state);
+    if (leaving) begin
+      earliest_u0 = edges + 1 + train_time();
     end
   endtask
 
+  // the exit: the clock restarts if it was held, and Recovery ends no sooner than its shortest
+  // time after the move out of U0 and after the new PhyStatus
+  function automatic void leave_low_power();
+    hold = 0;
+    if (link_state != 2'd0) begin
+      returning = 1;
+    end
+  endfunction
+
   // link training: low-power states on request, exit on the hub's request or the partner's
   initial begin
     int target;
@@ -180,17 +242,14 @@
         if (target == 0) begin
           leave_low_power();
         end else begin
-          link_state = 2'(target);
-          in_u0 = 0;
-          up = 0;
-          up_next = 0;
-          epoch++;
+          enter_low_power(2'(target));
           if (target == 3 || (target == 2 && lp_clock_stop[SIDE])) begin
             #64;
             hold = 1;
           end
         end
-      end else if (link_state != 2'd0 && auto_exit[SIDE] && (exit_req === 1'b1 || list_size(tx_list(SIDE)) > 0)) begin
+      end else if (link_state != 2'd0 && !returning && auto_exit[SIDE] &&
+                   (exit_req === 1'b1 || list_size(tx_list(SIDE)) > 0)) begin
         delay = exit_delay[SIDE];
         #(8.0 * delay);
         leave_low_power();
--- a/tb/hub_tb_pkg.sv
+++ b/tb/hub_tb_pkg.sv
@@ -332,7 +332,6 @@
   int exit_delay [SIDES];
   bit phy_held [SIDES];
   bit phy_freeze;
-  bit phy_resumed [SIDES];
   int settle_min;
   int settle_max;
   int phy_pulse_max;
@@ -349,6 +348,61 @@
   bit measure_starts;
   bit reset_done = 0;
 
+  // clk_core rising edges, which no move of link_state may meet
+  realtime core_rise = 0;
+  real core_period = 0;
+
+  // directed restarts: link training at its shortest, and the advertisement aimed at a cycle
+  // relative to the release of one port reset repeater
+  bit train_shortest [SIDES];
+  bit aim_armed [SIDES];
+  int aim_repeater [SIDES];
+  int aim_offset [SIDES];
+
+  // each far end's last restart in its own PCLK cycles: first U0 cycle, release of each repeater
+  // and the advertisement's first word
+  int restart_serial [SIDES];
+  int restart_u0 [SIDES];
+  int restart_release [SIDES][2];
+  int restart_advert [SIDES];
+
+  // release timing over the run
+  int late_release_count [SIDES];
+  int status_release_count [SIDES];
+  int leave_release_count [SIDES];
+  int release_margin_min;
+  int leave_release_min;
+  int leave_release_max;
+
+  // port reset of each link, published by the probe bound into it; reset_view stays clear in a
+  // build without the probes (the sign-off bench, netlists), and the far ends then go by the link
+  // alone
+  bit reset_view [SIDES] = '{default: 0};
+  logic [1:0] reset_repeat_in [SIDES];
+  logic [1:0] reset_repeat_out [SIDES];
+  logic [4:0] reset_settle_count [SIDES];
+
+  function automatic bit reset_view_all();
+    foreach (reset_view[s]) begin
+      if (!reset_view[s]) begin
+        return 0;
+      end
+    end
+    return 1;
+  endfunction
+
+  // side of a bound probe, from its instance path: the partition u_port0 to u_port3, else the host
+  function automatic int probe_side(input string path);
+    byte digit;
+    for (int k = 0; k + 6 < path.len(); k++) begin
+      digit = path.getc(k + 6);
+      if (path.substr(k, k + 5) == "u_port" && digit >= "0" && digit <= "3") begin
+        return digit - "0";
+      end
+    end
+    return HOST;
+  endfunction
+
   // stop and restart campaign, phases where a stop lands
   localparam int PH_HEADER = 0;
   localparam int PH_PAYLOAD = 1;
@@ -437,7 +491,18 @@
       auto_exit[s] = 1;
       exit_delay[s] = 40;
       phy_held[s] = 0;
-      phy_resumed[s] = 0;
+      train_shortest[s] = 0;
+      aim_armed[s] = 0;
+      aim_repeater[s] = 0;
+      aim_offset[s] = 0;
+      restart_serial[s] = 0;
+      restart_u0[s] = -1;
+      restart_release[s][0] = -1;
+      restart_release[s][1] = -1;
+      restart_advert[s] = -1;
+      late_release_count[s] = 0;
+      status_release_count[s] = 0;
+      leave_release_count[s] = 0;
       completions[s] = 0;
       receptions[s] = 0;
       last_resolved[s] = 0;
@@ -466,6 +531,9 @@
     host_data_starts.delete();
     host_send_starts.delete();
     measure_starts = 0;
+    release_margin_min = 1000000;
+    leave_release_min = 1000000;
+    leave_release_max = 0;
     phy_period[HOST] = 8.0 / 1.0002;
     phy_freeze = 0;
     settle_min = 12;
--- a/tb/hub_tb_probe.sv
+++ b/tb/hub_tb_probe.sv
@@ -0,0 +1,38 @@
+`timescale 1ns/1ps
+
+// Probes publish the design's own signals to hub_tb_pkg. They are bound in like the crossing
+// checks, so that the sign-off bench and netlist runs, which leave this file out, build the
+// bench without them.
+
+// port reset of one link
+module hub_tb_reset_probe
+  import hub_tb_pkg::*;
+(
+  input logic       release_n,
+  input logic [1:0] port_rst_n,
+  input logic [4:0] settle_count
+);
+
+  int side = -1;
+
+  initial begin
+    side = probe_side($sformatf("%m"));
+    reset_view[side] = 1;
+  end
+
+  // each repeater takes release_n as its input
+  always @* begin
+    if (side >= 0) begin
+      reset_repeat_in[side] = {release_n, release_n};
+      reset_repeat_out[side] = port_rst_n;
+      reset_settle_count[side] = settle_count;
+    end
+  end
+
+endmodule
+
+bind hub_port_reset hub_tb_reset_probe u_reset_probe (
+  .release_n(release_n),
+  .port_rst_n(port_rst_n),
+  .settle_count(settle_count)
+);
--- a/tests/cases/deferral.hex
+++ b/tests/cases/deferral.hex
@@ -15,15 +15,15 @@
 01040300 00000000 38bb6088 02000906 00000009 00000200 ef901b93 00000000
 01030400 00000000 34000008 02001801 0000000a 00000200 10acff00 00000000
 09090000 00000000 00000001 00000001 00000190 00000000 00000000 00000000
-05000000 00000000 00000008 00000a00 00000f00 00000000 00000000 00000000
+05000000 00000000 00000008 00000b00 00000f00 00000000 00000000 00000000
 03000000 00000000 00009c40 00000000 00000000 00000000 00000000 00000000
 07000100 00000000 00000028 00000000 00000000 00000000 00000000 00000000
 090a0000 00000000 00000000 00000000 0000012c 00000000 00000000 00000000
-05000000 00000000 00000008 00000002 0000000f 00000000 00000000 00000000
+05000000 00000000 00000008 00000003 0000000f 00000000 00000000 00000000
 01040000 00000000 07254024 00360907 0000000b 00000000 d18a669a 00000000
 09090000 00000000 00000000 00000001 00000190 00000000 00000000 00000000
 090a0000 00000000 00000000 00000001 000000c8 00000000 00000000 00000000
-05000000 00000000 00000008 0000000a 0000000f 00000000 00000000 00000000
+05000000 00000000 00000008 0000000b 0000000f 00000000 00000000 00000000
 07000000 00000000 00000028 00000001 00000000 00000000 00000000 00000000
 03000000 00000000 00009c40 00000000 00000000 00000000 00000000 00000000
 07020201 00000000 0000003c 00000000 00000000 00000000 00000000 00000000
--- a/tests/cases/regs.hex
+++ b/tests/cases/regs.hex
@@ -5,7 +5,7 @@
 0b000000 00000000 000186a0 00000000 00000000 00000000 00000000 00000000
 05000000 00000000 00000000 54485542 ffffffff 00000000 00000000 00000000
 05000000 00000000 00000004 0000000f ffffffff 00000000 00000000 00000000
-05000000 00000000 00000008 00000000 ffffffff 00000000 00000000 00000000
+05000000 00000000 00000008 66060606 ffffffff 00000000 00000000 00000000
 05000000 00000000 0000000c 00000000 ffffffff 00000000 00000000 00000000
 05000000 00000000 00000010 00000000 ffffffff 00000000 00000000 00000000
 05000000 00000000 00000014 00000000 ffffffff 00000000 00000000 00000000
