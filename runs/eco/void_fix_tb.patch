--- a/tb/hub_tb.sv
+++ b/tb/hub_tb.sv
@@ -1509,6 +1509,46 @@
     end
   end
 
+  // Walks of void decisions in the scenes below: voided entries whose first copies the host holds
+  // without their LGOODs, the partitions they came from, and the hub's own entries behind the
+  // first of them. The scenes name the packets whose LGOODs they have the host lose.
+  int held_serials [$];
+  int void_held = 0;
+  bit [3:0] void_held_sources = '0;
+  bit void_hub_behind = 0;
+
+  always @(posedge clk_core) begin
+    int serial;
+    logic [1:0] entry;
+    if (reset_acted && rst_n === 1'b1) begin
+      if (us_core_replay_state == 3'd4 && us_core_walk != us_core_wr) begin
+        entry = us_core_walk[1:0];
+        if (us_core_keep_q[entry]) begin
+          void_hub_behind = void_hub_behind || void_held > 0;
+        end else if (!us_core_void_q[entry]) begin
+          serial = serial_of(us_core_hdr_q[entry][95:64]);
+          foreach (held_serials[i]) begin
+            if (serial > 0 && serial == held_serials[i]) begin
+              void_held++;
+              void_held_sources[pkt_source[serial]] = 1'b1;
+            end
+          end
+        end
+      end
+      if (us_link_rewind != 4'd0) begin
+        if (void_held >= 2 && $countones(void_held_sources) >= 2 && cover_count.exists("void_two_accepted_two_partitions")) begin
+          cover_count["void_two_accepted_two_partitions"]++;
+        end
+        if (void_hub_behind && cover_count.exists("void_accepted_hub_entry_behind")) begin
+          cover_count["void_accepted_hub_entry_behind"]++;
+        end
+        void_held = 0;
+        void_held_sources = '0;
+        void_hub_behind = 0;
+      end
+    end
+  end
+
   function automatic int scene_packet(input int source, input int target, input logic [4:0] kind, input int length,
                                       input int endpoint, input int inject);
     int serial;
@@ -1556,6 +1596,80 @@
     quiet(20000);
   endtask
 
+  // The host accepts full packets of ports 1 and 0 and loses both LGOODs, and it rejects the
+  // header of port 2 behind them. The second payload overwrites the first in the transmit ring,
+  // so the replay voids all three and rewinds three partitions, and both accepted packets must go
+  // out again under their own numbers.
+  task automatic scene_void_two_accepted();
+    int first;
+    int second;
+    longint start;
+    quiet(40000);
+    cover_count["void_two_accepted_two_partitions"] = 0;
+    first = scene_packet(1, HOST, TYPE_DP, 1024, 3, 0);
+    request_lose_lgood[HOST] = first;
+    start = core_cycles;
+    while (!pkt_started[first] && core_cycles - start < 4000) begin
+      @(posedge clk_core);
+    end
+    second = scene_packet(0, HOST, TYPE_DP, 1024, 4, 0);
+    held_serials = '{first, second};
+    while (lgood_lost_serial[HOST] != first && core_cycles - start < 8000) begin
+      @(posedge clk_core);
+    end
+    request_lose_lgood[HOST] = second;
+    while (!pkt_started[second] && core_cycles - start < 8000) begin
+      @(posedge clk_core);
+    end
+    void'(scene_packet(2, HOST, TYPE_TP, 0, 5, INJ_FAR_CRC));
+    quiet(20000);
+    request_lose_lgood[HOST] = -1;
+    held_serials.delete();
+  endtask
+
+  // Port 2 takes no packets, so a host packet for it is answered with NRDY. The host accepts a
+  // full packet of port 1 and the NRDY behind it and loses both LGOODs, and it rejects a header
+  // of port 0 behind them. A short packet of port 1 then overwrites the first payload in the
+  // transmit ring, so the replay voids the partitions' packets and keeps the NRDY, which must go
+  // out again under its own number, after the first packet.
+  task automatic scene_void_hub_behind();
+    int first;
+    int rejected;
+    longint start;
+    quiet(40000);
+    cover_count["void_accepted_hub_entry_behind"] = 0;
+    cfg_hold_credits[2] = 1;
+    stop_request[2] = 160.0;
+    core_wait(400);
+    void'(scene_packet(HOST, 2, TYPE_DP, 64, 1, 0));
+    void'(scene_packet(HOST, 2, TYPE_DP, 64, 2, 0));
+    core_wait(300);
+    first = scene_packet(1, HOST, TYPE_DP, 1024, 3, 0);
+    held_serials = '{first};
+    request_lose_lgood[HOST] = first;
+    start = core_cycles;
+    while (!pkt_started[first] && core_cycles - start < 4000) begin
+      @(posedge clk_core);
+    end
+    request_lose_hub_lgood[HOST] = 1;
+    void'(scene_packet(HOST, 2, TYPE_DP, 64, 3, 0));
+    while (!(us_link_hdr_take && us_link_hdr[4:0] == TYPE_TP && us_link_hdr[35:32] == SUB_NRDY) &&
+           core_cycles - start < 4000) begin
+      @(posedge clk_core);
+    end
+    rejected = scene_packet(0, HOST, TYPE_TP, 0, 5, INJ_FAR_CRC);
+    while (!(us_link_hdr_take && serial_of(us_link_hdr[95:64]) == rejected) && core_cycles - start < 4000) begin
+      @(posedge clk_core);
+    end
+    void'(scene_packet(1, HOST, TYPE_DP, 64, 4, 0));
+    core_wait(2000);
+    request_lose_hub_lgood[HOST] = 0;
+    cfg_hold_credits[2] = 0;
+    quiet(40000);
+    request_lose_lgood[HOST] = -1;
+    held_serials.delete();
+  endtask
+
   // Port 2 gives no credits and the host holds its LGOODs, so the upstream header buffer fills
   // with NRDYs. A packet for port 2 then comes seven times with a bad payload, each copy on the
   // one credit of the first, and takes every NRDY slot while the decode waits with the later
@@ -2032,6 +2146,8 @@
     // directed scenes after the case file
     if (test == "errors" && errors < 40) begin
       scene_void_accepted();
+      scene_void_two_accepted();
+      scene_void_hub_behind();
     end
     if (test == "review" && errors < 40) begin
       scene_bad_copies();
--- a/tb/hub_tb_link.sv
+++ b/tb/hub_tb_link.sv
@@ -100,6 +100,9 @@
   int rx_position = 0;
   logic [31:0] rx_header [4];
   int rx_expected = 0;
+  // the header accepted under each number, which a copy sent again under it must repeat
+  logic [95:0] accepted_header [8];
+  bit accepted_valid [8];
   int rx_last_accepted = 7;
   bit rx_wait_lrty = 0;
   int rx_serial = -1;
@@ -424,6 +427,9 @@
       acked_seq = 7;
       rx_expected = 0;
       rx_last_accepted = 7;
+      for (int i = 0; i < 8; i++) begin
+        accepted_valid[i] = 0;
+      end
       recent_acked.delete();
       entries_busy = 0;
       release_cycle.delete();
@@ -550,6 +556,10 @@
     end
     if (older) begin
       note($sformatf("side %0d: repeated header %0d of packet %0d", SIDE, seq, serial));
+      if (accepted_valid[seq] && accepted_header[seq] !== {dw2, dw1, dw0}) begin
+        fail($sformatf("side %0d: header %0d sent again is %h %h %h, not the header accepted under it, %h", SIDE, seq,
+                       dw0, dw1, dw2, accepted_header[seq]));
+      end
       queue_command(LC_LGOOD, seq);
       return;
     end
@@ -600,6 +610,8 @@
     seen_count--;
     hub_replay_until = -1;
     rx_last_accepted = rx_seq;
+    accepted_header[rx_seq] = {rx_header[2], rx_header[1], dw0};
+    accepted_valid[rx_seq] = 1;
     note($sformatf("side %0d accepts header %0d of packet %0d", SIDE, rx_seq, rx_serial));
     if (SIDE == HOST) begin
       unacked_serial.push_back(rx_serial);
@@ -1348,6 +1360,11 @@
 
   // the LGOOD for a chosen packet never reaches the hub, though the packet was accepted
   function automatic bit lose_lgood();
+    if (rx_serial < 0 && request_lose_hub_lgood[SIDE] > 0) begin
+      request_lose_hub_lgood[SIDE]--;
+      note($sformatf("side %0d loses the LGOOD %0d of a header of the hub", SIDE, rx_seq));
+      return 1;
+    end
     if (rx_serial <= 0 || rx_serial != request_lose_lgood[SIDE]) begin
       return 0;
     end
--- a/tb/hub_tb_pkg.sv
+++ b/tb/hub_tb_pkg.sv
@@ -339,6 +339,7 @@
   // far end faults of the directed scenes: the LGOOD for one packet lost on the wire, and more
   // copies of a packet sent again with its bad payload
   int request_lose_lgood [SIDES] = '{default: -1};
+  int request_lose_hub_lgood [SIDES] = '{default: 0};
   int lgood_lost_serial [SIDES] = '{default: -1};
   int request_bad_copies [SIDES] = '{default: 0};
 
--- a/tb/unit/hub_up_arb_tb.sv
+++ b/tb/unit/hub_up_arb_tb.sv
@@ -34,6 +34,10 @@
   logic             us_done_valid;
   logic [2:0]       us_done_src;
   logic [3:0]       us_rewind;
+  logic             us_refill = 1'b0;
+  logic             us_refill_full = 1'b0;
+  logic             us_refill_open = 1'b0;
+  logic [1:0]       us_refill_source = 2'd0;
   logic             pending;
 
   always #4 clk = ~clk;
--- a/tb/unit/hub_us_link_tb.sv
+++ b/tb/unit/hub_us_link_tb.sv
@@ -56,6 +56,10 @@
   logic        us_done_valid;
   logic [2:0]  us_done_src;
   logic [3:0]  us_rewind;
+  logic        us_refill;
+  logic        us_refill_full;
+  logic        us_refill_open;
+  logic [1:0]  us_refill_source;
   logic        us_port_up;
   logic [1:0]  us_link_state;
   logic        us_hdr_error;
@@ -96,6 +100,10 @@
     .us_done_valid(us_done_valid),
     .us_done_src(us_done_src),
     .us_rewind(us_rewind),
+    .us_refill(us_refill),
+    .us_refill_full(us_refill_full),
+    .us_refill_open(us_refill_open),
+    .us_refill_source(us_refill_source),
     .us_port_up(us_port_up),
     .us_link_state(us_link_state),
     .us_hdr_error(us_hdr_error),
@@ -197,6 +205,15 @@
     end
   end
 
+  // while voided entries wait, only the source of the oldest may offer, and only while open, and
+  // the hub's own packets while the header buffer has a free slot
+  function automatic bit refill_closed(input int src);
+    if (src == 4) begin
+      return us_refill_full;
+    end
+    return us_refill && !(us_refill_open && int'(us_refill_source) == src);
+  endfunction
+
   // inputs change half a cycle before the edge that samples them
   initial begin : arbiter
     int src;
@@ -209,7 +226,9 @@
       @(negedge clk_core);
       slot = -1;
       for (int i = 0; i < 5 && slot < 0; i++) begin
-        slot = first_of(pend_q, (src + i) % 5);
+        if (!refill_closed((src + i) % 5)) begin
+          slot = first_of(pend_q, (src + i) % 5);
+        end
         if (slot >= 0) begin
           src = (src + i) % 5;
         end
@@ -223,10 +242,10 @@
         us_hdr = u_host.header_of(id);
         us_hdr_src = 3'(src);
         us_hdr_payload = data && length > 0;
-        while (!us_hdr_ready && !rewound[src]) begin
+        while (!us_hdr_ready && !rewound[src] && !refill_closed(src)) begin
           @(negedge clk_core);
         end
-        if (rewound[src]) begin
+        if (rewound[src] || refill_closed(src)) begin
           us_hdr_valid = 1'b0;
         end else begin
           @(negedge clk_core);
