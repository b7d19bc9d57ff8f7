--- a/rtl/hub_link.sv
+++ b/rtl/hub_link.sv
@@ -37,6 +37,9 @@
   output logic                 void_valid,
   output logic [TAG_WIDTH-1:0] void_tag,
   output logic                 void_done,
+  output logic                 tx_refill,
+  output logic                 tx_refill_full,
+  output logic [TAG_WIDTH-1:0] tx_refill_tag,
 
   output logic                 rx_hdr_valid,
   input  logic                 rx_hdr_ready,
@@ -124,7 +127,8 @@
   hub_link_core #(
     .TAG_WIDTH(TAG_WIDTH),
     .RX_ROOMS(RX_ROOMS),
-    .RX_CUT_THROUGH(RX_CUT_THROUGH)
+    .RX_CUT_THROUGH(RX_CUT_THROUGH),
+    .REPLAY_VOID(REPLAY_VOID)
   ) u_core (
     .clk_core(clk_core),
     .rst_n(core_rst_n),
@@ -152,6 +156,9 @@
     .void_valid(void_valid),
     .void_tag(void_tag),
     .void_done(void_done),
+    .tx_refill(tx_refill),
+    .tx_refill_full(tx_refill_full),
+    .tx_refill_tag(tx_refill_tag),
     .rx_hdr_valid(rx_hdr_valid),
     .rx_hdr_ready(rx_hdr_ready),
     .rx_hdr_data(rx_hdr_data),
--- a/rtl/hub_link_core.sv
+++ b/rtl/hub_link_core.sv
@@ -3,7 +3,8 @@
 #(
   parameter int TAG_WIDTH = 1,
   parameter int RX_ROOMS = 2,
-  parameter bit RX_CUT_THROUGH = 1'b0
+  parameter bit RX_CUT_THROUGH = 1'b0,
+  parameter bit REPLAY_VOID = 1'b0
 ) (
   input  logic                          clk_core,
   input  logic                          rst_n,
@@ -33,6 +34,9 @@
   output logic                          void_valid,
   output logic [TAG_WIDTH-1:0]          void_tag,
   output logic                          void_done,
+  output logic                          tx_refill,
+  output logic                          tx_refill_full,
+  output logic [TAG_WIDTH-1:0]          tx_refill_tag,
 
   output logic                          rx_hdr_valid,
   input  logic                          rx_hdr_ready,
@@ -181,6 +185,35 @@
   assign used = wr - done_abs;
   assign tx_take = tx_hdr_valid && tx_hdr_ready;
 
+  // A voided entry keeps its slot, and so its number, until its packet is offered again. The top
+  // offers the oldest voided entry's packet first, and meanwhile only the hub's own packets,
+  // which are never voided and go in as new entries while a slot is free. The header held is the
+  // packet's own, so only the tag is written, and the mark clears once the payload is in the ring.
+  logic       refill;
+  logic [1:0] refill_index;
+  logic       new_take;
+  logic       refill_take;
+
+  assign tx_refill = REPLAY_VOID && void_q != 4'd0;
+  assign tx_refill_full = tx_refill && used == 3'd4;
+  assign refill = tx_refill && !tx_hdr_keep;
+  assign new_take = tx_take && !refill;
+  assign refill_take = tx_take && refill;
+
+  always_comb begin
+    refill_index = done_abs[1:0];
+    for (int k = 3; k >= 0; k--) begin
+      if (void_q[done_abs[1:0] + 2'(k)]) begin
+        refill_index = done_abs[1:0] + 2'(k);
+      end
+    end
+  end
+
+  assign tx_refill_tag = tag_q[refill_index];
+
+  refill_check: assert property (@(posedge clk_core) disable iff (!rst_n)
+    refill_take |-> tx_hdr == hdr_q[refill_index] && tx_hdr_payload == payload_q[refill_index]);
+
   assign tx_held = used != 3'd0;
   assign tx_base = base[1:0];
   assign entry_header = hdr_q;
@@ -191,7 +224,7 @@
   logic push_step;
 
   assign push_step = link_live
-                   && (push_abs != wr ? ready_q[push_abs[1:0]] : tx_take && !tx_hdr_hold);
+                   && (push_abs != wr ? ready_q[push_abs[1:0]] : new_take && !tx_hdr_hold);
 
   // freed entries, registered straight after the synchronizer
   logic free_now;
@@ -215,7 +248,7 @@
   logic          replay_seen;
   logic [2:0]    walk;
 
-  assign tx_hdr_ready = used != 3'd4 && replay_state == R_IDLE;
+  assign tx_hdr_ready = (used != 3'd4 || refill) && replay_state == R_IDLE;
   assign replay_pending = replay_state == R_DECIDE;
 
   // oldest held entry with a payload that has not been voided
@@ -231,12 +264,15 @@
   end
 
   always_ff @(posedge clk_core) begin
-    if (tx_take) begin
+    if (new_take) begin
       hdr_q[wr[1:0]] <= tx_hdr;
       tag_q[wr[1:0]] <= tx_hdr_tag;
       payload_q[wr[1:0]] <= tx_hdr_payload;
       keep_q[wr[1:0]] <= tx_hdr_keep;
     end
+    if (refill_take) begin
+      tag_q[refill_index] <= tx_hdr_tag;
+    end
   end
 
   always_ff @(posedge clk_core or negedge rst_n) begin
@@ -276,7 +312,7 @@
       void_done <= 1'b0;
 
       // new entries
-      if (tx_take) begin
+      if (new_take) begin
         wr <= wr + 3'd1;
         void_q[wr[1:0]] <= 1'b0;
         ready_q[wr[1:0]] <= !tx_hdr_hold;
@@ -284,8 +320,19 @@
           hold_index <= wr[1:0];
         end
       end
+      if (refill_take) begin
+        if (tx_hdr_hold) begin
+          hold_index <= refill_index;
+        end else begin
+          void_q[refill_index] <= 1'b0;
+        end
+      end
+      // A payload that ends while the walk runs belongs to an entry that the walk voids.
       if (tx_hold_release) begin
         ready_q[hold_index] <= 1'b1;
+        if (REPLAY_VOID && replay_state != R_VOID) begin
+          void_q[hold_index] <= 1'b0;
+        end
       end
 
       // the Gray copy moves with the count, so that one register drives each synchronizer bit
@@ -341,7 +388,7 @@
             replay_state <= R_GO;
           end else begin
             walk <= walk + 3'd1;
-            if (!keep_q[walk[1:0]] && !void_q[walk[1:0]]) begin
+            if (!keep_q[walk[1:0]] && (REPLAY_VOID || !void_q[walk[1:0]])) begin
               void_q[walk[1:0]] <= 1'b1;
               ready_q[walk[1:0]] <= 1'b1;
               void_valid <= 1'b1;
--- a/rtl/hub_link_pclk.sv
+++ b/rtl/hub_link_pclk.sv
@@ -208,12 +208,35 @@
   assign rd_index = tx_base + rd[1:0];
   assign done_index = tx_base + done[1:0];
   assign rd_present = rd != push_count;
-  assign rd_void = entry_void[rd_index];
   assign rd_replay = rd != high;
 
+  // A link that voids entries refills them in place, so a void mark clears while the transmitter
+  // runs. The synchronized copy holds the mark until the clear has settled, and the mark itself
+  // covers the synchronizer's delay after it is set, which happens only while the transmitter
+  // waits for the go toggle.
+  logic [3:0] void_mark;
+
+  if (REPLAY_VOID) begin : g_void_sync
+    logic [3:0] void_sync;
+
+    hub_sync #(.WIDTH(4)) u_sync_void (
+      .clk(pclk),
+      .rst_n(rst_n),
+      .d(entry_void),
+      .q(void_sync)
+    );
+
+    assign void_mark = entry_void | void_sync;
+  end else begin : g_void_mark
+    assign void_mark = entry_void;
+  end
+
+  assign rd_void = void_mark[rd_index];
+
+  // links that never refill skip a voided entry
   logic void_skip;
 
-  assign void_skip = tx_state == T_RUN && rd_present && rd_void && !in_packet;
+  assign void_skip = !REPLAY_VOID && tx_state == T_RUN && rd_present && rd_void && !in_packet;
   assign tx_hp_valid = tx_on && tx_state == T_RUN && rd_present && !rd_void && (rd_replay || credit != 3'd0);
   assign tx_hp_header = entry_header[rd_index];
   assign tx_hp_seq = seq_next;
@@ -238,10 +261,18 @@
 
   assign sent_next = sent + {2'd0, tx_pkt_end | void_skip};
   assign done_visible = done != push_count;
-  assign done_void = entry_void[done_index];
-  assign done_step = sent_next != done && done_visible && tx_state != T_WAIT
-                   && (done_void ? (tx_state == T_RUN || tx_state == T_SETTLE) : seq_done != ack_limit_next);
-  assign settled = sent == done || (done_visible && !done_void && seq_done == ack_limit);
+  // A voided entry that is refilled in place is never freed before it is sent again. One counted
+  // as sent before a restart ends the entries that the advertisement can acknowledge.
+  assign done_void = void_mark[done_index];
+  if (REPLAY_VOID) begin : g_done_refill
+    assign done_step = sent_next != done && done_visible && tx_state != T_WAIT && !done_void
+                     && seq_done != ack_limit_next;
+    assign settled = sent == done || (done_visible && (done_void || seq_done == ack_limit));
+  end else begin : g_done_skip
+    assign done_step = sent_next != done && done_visible && tx_state != T_WAIT
+                     && (done_void ? (tx_state == T_RUN || tx_state == T_SETTLE) : seq_done != ack_limit_next);
+    assign settled = sent == done || (done_visible && !done_void && seq_done == ack_limit);
+  end
 
   // link commands out
 
@@ -460,12 +491,9 @@
           high <= high + 3'd1;
         end
       end
-      // A voided entry keeps its place among the headers sent again. The far end still holds the
-      // entry and credit of its first copy, and the next header, under the same number, uses them.
-      // Links that never void an entry keep the logic without it.
       if (void_skip) begin
         rd <= rd + 3'd1;
-        if (!rd_replay || REPLAY_VOID) begin
+        if (!rd_replay) begin
           high <= high + 3'd1;
         end
       end
--- a/rtl/hub_top.sv
+++ b/rtl/hub_top.sv
@@ -396,6 +396,10 @@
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
@@ -438,6 +442,10 @@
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
@@ -622,6 +630,10 @@
     .us_done_valid(us_done_valid),
     .us_done_src(us_done_src),
     .us_rewind(us_rewind),
+    .us_refill(us_refill),
+    .us_refill_full(us_refill_full),
+    .us_refill_open(us_refill_open),
+    .us_refill_source(us_refill_source),
     .pending(arb_pending)
   );
 
--- a/rtl/hub_up_arb.sv
+++ b/rtl/hub_up_arb.sv
@@ -33,6 +33,11 @@
   input  logic             us_done_valid,
   input  logic [2:0]       us_done_src,
   input  logic [3:0]       us_rewind,
+  // voided entries waiting for their packets, left open in the NRDY and ERDY unit testbench
+  input  logic             us_refill = 1'b0,
+  input  logic             us_refill_full = 1'b0,
+  input  logic             us_refill_open = 1'b0,
+  input  logic [1:0]       us_refill_source = 2'd0,
 
   // a packet for the host is held here
   output logic             pending
@@ -194,10 +199,13 @@
   // choice from registered requests
   assign erdy_any = |erdy_valid;
 
+  // While voided entries wait, only the source of the oldest is served among the partitions, and
+  // the hub's own packets only while the header buffer has a free slot.
   for (genvar k = 0; k < 4; k++) begin : g_request
-    assign request[k] = header_valid[k] && !rewind_request[k] && !(header_payload[k] && streaming);
+    assign request[k] = header_valid[k] && !rewind_request[k] && !(header_payload[k] && streaming)
+                      && (!us_refill || us_refill_open && us_refill_source == 2'(k));
   end
-  assign request[HUB_SOURCE] = nrdy_valid || erdy_any;
+  assign request[HUB_SOURCE] = (nrdy_valid || erdy_any) && !us_refill_full;
 
   // first request after the last source served, else the first request
   always_comb begin
--- a/rtl/hub_us_link.sv
+++ b/rtl/hub_us_link.sv
@@ -41,6 +41,10 @@
   output logic        us_done_valid,
   output logic [2:0]  us_done_src,
   output logic [3:0]  us_rewind,
+  output logic        us_refill,
+  output logic        us_refill_full,
+  output logic        us_refill_open,
+  output logic [1:0]  us_refill_source,
   output logic        us_port_up,
   output logic [1:0]  us_link_state,
   output logic        us_hdr_error,
@@ -184,6 +188,7 @@
   logic        replay_pending;
   logic        replay_first_valid;
   logic [14:0] replay_first_tag;
+  logic [14:0] refill_tag;
   logic        replay_go;
   logic        replay_void;
   logic        void_valid;
@@ -260,6 +265,9 @@
     .void_valid(void_valid),
     .void_tag(void_tag),
     .void_done(void_done),
+    .tx_refill(us_refill),
+    .tx_refill_full(us_refill_full),
+    .tx_refill_tag(refill_tag),
     .rx_hdr_valid(rx_hdr_valid),
     .rx_hdr_ready(rx_hdr_ready),
     .rx_hdr_data(dn_hdr),
@@ -387,6 +395,8 @@
       decide_wait <= 1'b0;
       us_done_valid <= 1'b0;
       us_done_src <= '0;
+      us_refill_open <= 1'b0;
+      us_refill_source <= '0;
     end else begin
       us_rewind <= '0;
       limit_q <= write_limit;
@@ -398,6 +408,13 @@
       us_done_valid <= tx_free_valid;
       us_done_src <= tx_free_tag[14:12];
 
+      // The arbiter takes one packet for the oldest voided entry, from that entry's source, and
+      // waits while the entry's payload streams. The choice is registered, so it stays closed in
+      // the cycle after a take, in which the oldest voided entry may move, and in the cycle of
+      // the rewind, while the sources still drop their copies.
+      us_refill_open <= us_refill && !hdr_take && !pay_busy && !void_done;
+      us_refill_source <= refill_tag[13:12];
+
       read_done <= from_gray12(tx_read_sync);
       if (link_live) begin
         read_seen <= read_seen_next;
