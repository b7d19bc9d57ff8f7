--- a/tb/hub_tb.sv
+++ b/tb/hub_tb.sv
@@ -1426,6 +1426,175 @@
     end
   endtask
 
+  // covers of the directed scenes, judged at the end of a run built with the probes; one left at
+  // zero fails it
+  int cover_count [string];
+
+  // the upstream header store as the decode sees it: an entry per accepted header, in order,
+  // with its payload end once known (1 good, 2 bad or cut)
+  int store_end [int];
+  int store_accepted = 0;
+  int store_ended = 0;
+  int store_released = 0;
+  int store_bad_most = 0;
+
+  function automatic int store_bad_held();
+    int count;
+    count = 0;
+    for (int n = store_released; n < store_accepted; n++) begin
+      if (store_end.exists(n) && store_end[n] == 2) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  always @(posedge clk_core) begin
+    if (rst_n !== 1'b1) begin
+      store_end.delete();
+      store_accepted = 0;
+      store_ended = 0;
+      store_released = 0;
+    end else if (reset_acted) begin
+      if (us_core_link_fold) begin
+        while (store_ended < store_accepted) begin
+          store_end[store_ended] = 2;
+          store_ended++;
+        end
+      end else if (us_core_end_now) begin
+        store_end[store_ended] = us_core_end_good[us_core_end_slot] ? 1 : 2;
+        store_ended++;
+      end
+      if (us_core_acc_now) begin
+        store_accepted++;
+      end
+      if (us_core_rx_release) begin
+        store_end.delete(store_released);
+        store_released++;
+      end
+
+      // bad copies held while the decode waits for an NRDY slot, seven being the store's bound
+      if (sched_route_valid && !sched_route_ready && sched_nrdy_count == 3'd4) begin
+        if (store_bad_held() > store_bad_most) begin
+          store_bad_most = store_bad_held();
+        end
+        if (cover_count.exists("seven_bad_copies_decode_waits") && store_bad_held() >= 7) begin
+          cover_count["seven_bad_copies_decode_waits"]++;
+        end
+      end
+    end
+  end
+
+  // replay decisions that void an entry whose first copy the host accepted without its LGOOD,
+  // counted when partitions are rewound together
+  bit void_accepted = 0;
+
+  always @(posedge clk_core) begin
+    int serial;
+    if (reset_acted && rst_n === 1'b1) begin
+      // state 4 is R_VOID, which walks the held entries
+      if (us_core_replay_state == 3'd4 && us_core_walk != us_core_wr && !us_core_keep_q[us_core_walk[1:0]] &&
+          !us_core_void_q[us_core_walk[1:0]]) begin
+        serial = serial_of(us_core_hdr_q[us_core_walk[1:0]][95:64]);
+        if (serial > 0 && serial == lgood_lost_serial[HOST]) begin
+          void_accepted = 1;
+        end
+      end
+      if (us_link_rewind != 4'd0) begin
+        if (void_accepted && cover_count.exists("void_accepted_two_partitions") && $countones(us_link_rewind) >= 2) begin
+          cover_count["void_accepted_two_partitions"]++;
+        end
+        void_accepted = 0;
+      end
+    end
+  end
+
+  function automatic int scene_packet(input int source, input int target, input logic [4:0] kind, input int length,
+                                      input int endpoint, input int inject);
+    int serial;
+    int port;
+    logic [31:0] dw0;
+    logic [31:0] dw1;
+    serial = new_serial();
+    port = (source == HOST) ? target : source;
+    dw0 = {7'(8 * port + 1 + endpoint % 7), 20'd0, kind};
+    if (source == HOST) begin
+      dw0[5 + 4 * cfg_depth +: 4] = 4'(target + 1);
+    end
+    if (kind == TYPE_DP) begin
+      dw1 = {16'(length), 3'd0, 1'(source != HOST), 4'(endpoint), 3'd0, 5'(serial)};
+    end else begin
+      dw1 = {6'd0, 5'd1, 5'(serial), 3'd0, 1'(source != HOST), 4'(endpoint), 4'd0, 4'd4};
+    end
+    void'(add_packet(serial, source, target, (source == HOST && kind == TYPE_DP) ? OUT_MAY_NRDY : OUT_DELIVER, dw0,
+                     dw1, length, $urandom, inject));
+    list_push(tx_list(source), serial);
+    return serial;
+  endfunction
+
+  // The host accepts a full packet of port 1 and its LGOOD is lost, and it rejects the header
+  // of port 0 behind it. A short packet of port 1, taken after that header, overwrites the first
+  // payload in the transmit ring, so the replay voids all three and rewinds both partitions, and
+  // the first header offered again goes out under the number that the host has accepted.
+  task automatic scene_void_accepted();
+    int first;
+    int rejected;
+    longint start;
+    quiet(40000);
+    cover_count["void_accepted_two_partitions"] = 0;
+    first = scene_packet(1, HOST, TYPE_DP, 1024, 3, 0);
+    request_lose_lgood[HOST] = first;
+    start = core_cycles;
+    while (!pkt_started[first] && core_cycles - start < 4000) begin
+      @(posedge clk_core);
+    end
+    rejected = scene_packet(0, HOST, TYPE_TP, 0, 5, INJ_FAR_CRC);
+    while (!(us_link_hdr_take && serial_of(us_link_hdr[95:64]) == rejected) && core_cycles - start < 4000) begin
+      @(posedge clk_core);
+    end
+    void'(scene_packet(1, HOST, TYPE_DP, 64, 4, 0));
+    quiet(20000);
+  endtask
+
+  // Port 2 gives no credits and the host holds its LGOODs, so the upstream header buffer fills
+  // with NRDYs. A packet for port 2 then comes seven times with a bad payload, each copy on the
+  // one credit of the first, and takes every NRDY slot while the decode waits with the later
+  // copies in the upstream header store. The host sends three more packets on its other credits.
+  task automatic scene_bad_copies();
+    longint start;
+    quiet(40000);
+    cover_count["seven_bad_copies_decode_waits"] = 0;
+    cfg_hold_credits[2] = 1;
+    stop_request[2] = 160.0;
+    core_wait(400);
+    cfg_hold_lgood[HOST] = 1;
+    void'(scene_packet(HOST, 2, TYPE_DP, 64, 1, 0));
+    void'(scene_packet(HOST, 2, TYPE_DP, 64, 2, 0));
+    core_wait(300);
+    for (int endpoint = 3; endpoint < 7; endpoint++) begin
+      void'(scene_packet(HOST, 2, TYPE_DP, 64, endpoint, 0));
+    end
+    start = core_cycles;
+    while (us_core_used != 3'd4 && core_cycles - start < 4000) begin
+      @(posedge clk_core);
+    end
+    request_bad_copies[HOST] = 6;
+    void'(scene_packet(HOST, 2, TYPE_DP, 64, 7, INJ_PAYLOAD_CRC));
+    for (int endpoint = 8; endpoint < 11; endpoint++) begin
+      void'(scene_packet(HOST, 2, TYPE_DP, 64, endpoint, 0));
+    end
+    start = core_cycles;
+    while (request_bad_copies[HOST] != 0 && core_cycles - start < 8000) begin
+      @(posedge clk_core);
+    end
+    core_wait(1000);
+    $display("bad copies scene: most bad copies held while the decode waited %0d, header store entries %0d",
+             store_bad_most, store_accepted - store_released);
+    cfg_hold_lgood[HOST] = 0;
+    cfg_hold_credits[2] = 0;
+    quiet(40000);
+  endtask
+
   // a second request while a response waits is not taken
   task automatic outstanding(input logic [11:0] address, input logic [31:0] data);
     logic [31:0] value;
@@ -1736,6 +1905,16 @@
     if (lost_count != 0) begin
       $display("%0d packets lost to chip resets", lost_count);
     end
+    if (!us_view && cover_count.num() != 0) begin
+      $display("covers of the directed scenes left out: no probe is bound into the upstream link");
+    end else begin
+      foreach (cover_count[name]) begin
+        $display("COVER %s %0d", name, cover_count[name]);
+        if (cover_count[name] == 0) begin
+          fail($sformatf("cover %s never reached", name));
+        end
+      end
+    end
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -1845,6 +2024,13 @@
         break;
       end
     end
+    // directed scenes after the case file
+    if (test == "errors" && errors < 40) begin
+      scene_void_accepted();
+    end
+    if (test == "review" && errors < 40) begin
+      scene_bad_copies();
+    end
     finish_run();
   end
 
--- a/tb/hub_tb_link.sv
+++ b/tb/hub_tb_link.sv
@@ -602,7 +602,7 @@
     if (cfg_hold_lgood[SIDE] || (cfg_lgood_delay[SIDE] > 0 && is_data(dw0))) begin
       lgood_wait_seq.push_back(rx_seq);
       lgood_wait_cycle.push_back((is_data(dw0) && ended == 0) ? -1 : cycle + cfg_lgood_delay[SIDE]);
-    end else begin
+    end else if (!lose_lgood()) begin
       queue_command(LC_LGOOD, rx_seq);
     end
     end_time[rx_seq] = ended;
@@ -1336,6 +1336,26 @@
     end
   endfunction
 
+  // the LGOOD for a chosen packet never reaches the hub, though the packet was accepted
+  function automatic bit lose_lgood();
+    if (rx_serial <= 0 || rx_serial != request_lose_lgood[SIDE]) begin
+      return 0;
+    end
+    request_lose_lgood[SIDE] = -1;
+    lgood_lost_serial[SIDE] = rx_serial;
+    note($sformatf("side %0d loses the LGOOD %0d of packet %0d", SIDE, rx_seq, rx_serial));
+    return 1;
+  endfunction
+
+  // a copy sent again keeps the bad payload of the first while more bad copies are asked for
+  function automatic int copy_injection(input int serial);
+    if (request_bad_copies[SIDE] > 0 && (pkt_inject[serial] & INJ_PAYLOAD_CRC) != 0) begin
+      request_bad_copies[SIDE]--;
+      return INJ_PAYLOAD_CRC;
+    end
+    return 0;
+  endfunction
+
   // a dropped LCRD is counted as given, and the index moves on past it
   function automatic void send_credit();
     if (request_drop_credit[SIDE] > 0) begin
@@ -1472,7 +1492,7 @@
             credits--;
             held_charged[slot] = 1;
           end
-          start_packet(serial, held_seq[slot], 0, slot);
+          start_packet(serial, held_seq[slot], copy_injection(serial), slot);
           copy_kind = resend_kind;
         end
       end else if (request_bad_credit[SIDE] > 0) begin
--- a/tb/hub_tb_pkg.sv
+++ b/tb/hub_tb_pkg.sv
@@ -321,6 +321,36 @@
   int request_bad_credit [SIDES];
   int request_drop_credit [SIDES];
 
+  // far end faults of the directed scenes: the LGOOD for one packet lost on the wire, and more
+  // copies of a packet sent again with its bad payload
+  int request_lose_lgood [SIDES] = '{default: -1};
+  int lgood_lost_serial [SIDES] = '{default: -1};
+  int request_bad_copies [SIDES] = '{default: 0};
+
+  // the upstream link and the scheduler for the directed scenes, published by the probes bound
+  // into them; us_view stays clear in a build without the probes, and the scenes' waits for the
+  // design then run to their limits
+  bit us_view = 0;
+  logic us_core_link_fold = 0;
+  logic us_core_end_now = 0;
+  logic [1:0] us_core_end_good = '0;
+  logic us_core_end_slot = 0;
+  logic us_core_acc_now = 0;
+  logic us_core_rx_release = 0;
+  logic [2:0] us_core_replay_state = '0;
+  logic [2:0] us_core_walk = '0;
+  logic [2:0] us_core_wr = '0;
+  logic [3:0] us_core_keep_q = '0;
+  logic [3:0] us_core_void_q = '0;
+  logic [3:0][95:0] us_core_hdr_q = '0;
+  logic [2:0] us_core_used = '0;
+  logic us_link_hdr_take = 0;
+  logic [95:0] us_link_hdr = '0;
+  logic [3:0] us_link_rewind = '0;
+  logic sched_route_valid = 0;
+  logic sched_route_ready = 0;
+  logic [2:0] sched_nrdy_count = '0;
+
   // PHY and link training control, side 4 is the upstream PHY
   real phy_period [SIDES];
   bit phy_spread [SIDES];
--- a/tb/hub_tb_probe.sv
+++ b/tb/hub_tb_probe.sv
@@ -36,3 +36,113 @@
   .port_rst_n(port_rst_n),
   .settle_count(settle_count)
 );
+
+// header store and replay of the upstream link
+module hub_tb_link_probe
+  import hub_tb_pkg::*;
+(
+  input logic             link_fold,
+  input logic             end_now,
+  input logic [1:0]       end_good,
+  input logic             end_slot,
+  input logic             acc_now,
+  input logic             rx_release,
+  input logic [2:0]       replay_state,
+  input logic [2:0]       walk,
+  input logic [2:0]       wr,
+  input logic [3:0]       keep_q,
+  input logic [3:0]       void_q,
+  input logic [3:0][95:0] hdr_q,
+  input logic [2:0]       used
+);
+
+  bit host = 0;
+
+  initial begin
+    host = probe_side($sformatf("%m")) == HOST;
+    if (host) begin
+      us_view = 1;
+    end
+  end
+
+  always @* begin
+    if (host) begin
+      us_core_link_fold = link_fold;
+      us_core_end_now = end_now;
+      us_core_end_good = end_good;
+      us_core_end_slot = end_slot;
+      us_core_acc_now = acc_now;
+      us_core_rx_release = rx_release;
+      us_core_replay_state = replay_state;
+      us_core_walk = walk;
+      us_core_wr = wr;
+      us_core_keep_q = keep_q;
+      us_core_void_q = void_q;
+      us_core_hdr_q = hdr_q;
+      us_core_used = used;
+    end
+  end
+
+endmodule
+
+bind hub_link_core hub_tb_link_probe u_link_probe (
+  .link_fold(link_fold),
+  .end_now(end_now),
+  .end_good(end_good),
+  .end_slot(end_slot),
+  .acc_now(acc_now),
+  .rx_release(rx_release),
+  .replay_state(replay_state),
+  .walk(walk),
+  .wr(wr),
+  .keep_q(keep_q),
+  .void_q(void_q),
+  .hdr_q(hdr_q),
+  .used(used)
+);
+
+// headers from the top to the upstream link, and its rewinds of the partitions
+module hub_tb_upstream_probe
+  import hub_tb_pkg::*;
+(
+  input logic        hdr_take,
+  input logic [95:0] us_hdr,
+  input logic [3:0]  us_rewind
+);
+
+  always @* begin
+    us_link_hdr_take = hdr_take;
+    us_link_hdr = us_hdr;
+    us_link_rewind = us_rewind;
+  end
+
+endmodule
+
+bind hub_us_link hub_tb_upstream_probe u_upstream_probe (
+  .hdr_take(hdr_take),
+  .us_hdr(us_hdr),
+  .us_rewind(us_rewind)
+);
+
+// route decode against the scheduler's NRDY slots
+module hub_tb_sched_probe
+  import hub_tb_pkg::*;
+(
+  input logic       route_valid,
+  input logic       route_ready,
+  input logic [2:0] nrdy_count
+);
+
+  always @* begin
+    sched_route_valid = route_valid;
+    sched_route_ready = route_ready;
+    sched_nrdy_count = nrdy_count;
+  end
+
+endmodule
+
+bind hub_sched hub_tb_sched_probe u_sched_probe (
+  .route_valid(route_valid),
+  .route_ready(route_ready),
+  .nrdy_count(nrdy_count)
+);
