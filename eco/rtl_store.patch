--- a/rtl/hub_link.sv
+++ b/rtl/hub_link.sv
@@ -49,6 +49,8 @@
   output logic                 rx_end_valid,
   output logic                 rx_end_good,
   output logic                 rx_end_cut,
+  output logic                 rx_end_drop,
+  output logic                 rx_end_keep,
   output logic [8:0]           rx_end_words,
 
   output logic                 sts_hdr_error,
@@ -163,6 +165,8 @@
     .rx_end_valid(rx_end_valid),
     .rx_end_good(rx_end_good),
     .rx_end_cut(rx_end_cut),
+    .rx_end_drop(rx_end_drop),
+    .rx_end_keep(rx_end_keep),
     .rx_end_words(rx_end_words),
     .sts_hdr_error(sts_hdr_error),
     .sts_payload_error(sts_payload_error),
--- a/rtl/hub_link_core.sv
+++ b/rtl/hub_link_core.sv
@@ -45,6 +45,8 @@
   output logic                          rx_end_valid,
   output logic                          rx_end_good,
   output logic                          rx_end_cut,
+  output logic                          rx_end_drop,
+  output logic                          rx_end_keep,
   output logic [8:0]                    rx_end_words,
 
   output logic                          sts_hdr_error,
@@ -382,6 +384,10 @@
 
   // receive
 
+  // headers that the decode holds count on top of the four not yet taken, so a forwarding
+  // receiver counts in four bits
+  localparam int RX_COUNT = RX_CUT_THROUGH ? 4 : 3;
+
   logic [3:0][95:0] rx_hdr_q;
   logic [3:0]       rx_payload_q;
   logic [3:0]       rx_buffer_q;
@@ -390,16 +396,16 @@
   logic [2:0]       ends;
   logic [2:0]       acked;
   logic [2:0]       grant;
-  logic [2:0]       rx_wr;
+  logic [RX_COUNT-1:0] rx_wr;
   logic [2:0]       rx_offer;
-  logic [2:0]       rx_rel;
+  logic [RX_COUNT-1:0] rx_rel;
   logic [2:0]       data_held;
   logic             last_payload;
   logic             buffer_next;
 
   logic [2:0] in_progress;
-  logic [2:0] stored;
-  logic [2:0] entries_used;
+  logic [RX_COUNT-1:0] stored;
+  logic [RX_COUNT-1:0] entries_used;
   logic [2:0] rooms_used;
   logic [2:0] outstanding;
   logic       give_credit;
@@ -408,6 +414,7 @@
   logic       end_slot;
   logic       acc_slot;
   logic       rx_take;
+  logic       rx_drop;
 
   assign in_progress = acc - ends;
   assign stored = rx_wr - rx_rel;
@@ -416,7 +423,7 @@
   // a credit stays in use until its packet is acknowledged, so a packet in progress counts
   // twice, which only delays a credit
   assign outstanding = grant - acked;
-  assign give_credit = link_live && {1'b0, outstanding} + {1'b0, entries_used} < 4'd4
+  assign give_credit = link_live && {2'b00, outstanding} + 5'(entries_used) < 5'd4
                      && (RX_ROOMS == 0 || {1'b0, outstanding} + {1'b0, rooms_used} < 4'(RX_ROOMS));
 
   assign end_now = link_live && from_gray(end_sync) != ends && acc != ends;
@@ -424,13 +431,26 @@
   assign end_slot = ends[0];
   assign acc_slot = acc[0];
 
-  assign rx_hdr_valid = rx_offer != rx_wr;
+  assign rx_hdr_valid = rx_offer != rx_wr[2:0];
   assign rx_hdr_data = rx_hdr_q[rx_offer[1:0]];
   assign rx_hdr_payload = rx_payload_q[rx_offer[1:0]];
   assign rx_hdr_buffer = rx_buffer_q[rx_offer[1:0]];
   assign rx_hdr_words = rx_words_q[rx_offer[1:0]];
   assign rx_take = rx_hdr_valid && rx_hdr_ready;
 
+  // A copy that ends bad or cut before the decode has taken it leaves the store, and the copy
+  // sent again takes its entry. Kept, it held an entry that no credit covers.
+  assign rx_drop = RX_CUT_THROUGH && rx_offer + 3'(rx_take) != rx_wr[2:0]
+                 && (end_now && !end_good[end_slot] || link_fold && acc != ends && last_payload);
+
+  // a payload end that is kept, a cycle ahead of its end record
+  assign rx_end_keep = RX_CUT_THROUGH && end_now && end_payload[end_slot] && !rx_drop;
+
+  if (RX_CUT_THROUGH) begin : g_store_check
+    store_check: assert property (@(posedge clk_core) disable iff (!rst_n)
+      3'(rx_wr) - rx_offer <= 3'd4 && stored <= RX_COUNT'(11));
+  end
+
   always_ff @(posedge clk_core) begin
     if (acc_now) begin
       rx_hdr_q[rx_wr[1:0]] <= acc_header[acc_slot];
@@ -467,6 +487,7 @@
       rx_end_valid <= 1'b0;
       rx_end_good <= 1'b0;
       rx_end_cut <= 1'b0;
+      rx_end_drop <= 1'b0;
       rx_end_words <= '0;
       sts_hdr_error <= 1'b0;
       sts_payload_error <= 1'b0;
@@ -477,6 +498,7 @@
       link_error_seen <= 1'b0;
     end else begin
       rx_end_valid <= 1'b0;
+      rx_end_drop <= rx_drop;
       sts_payload_error <= 1'b0;
       sts_hdr_error <= link_live && hdr_error_sync != hdr_error_seen;
       sts_retry <= link_live && retry_sync != retry_seen;
@@ -500,6 +522,9 @@
           rx_wr <= rx_wr + 3'd1;
         end
       end
+      if (rx_drop) begin
+        rx_wr <= rx_wr - 1'b1;
+      end
 
       // packet ends
       if (end_now) begin
@@ -527,7 +552,7 @@
         rx_offer <= rx_offer + 3'd1;
       end
       if (rx_rewind) begin
-        rx_offer <= rx_rel;
+        rx_offer <= rx_rel[2:0];
       end
       if (rx_release) begin
         rx_rel <= rx_rel + 3'd1;
--- a/rtl/hub_top.sv
+++ b/rtl/hub_top.sv
@@ -426,6 +426,7 @@
     .dn_pay_data(dn_pay_data),
     .dn_pay_kind(dn_pay_kind),
     .dn_hdr_held(dn_hdr_held),
+    .dn_hdr_decided(route_held == 3'd0),
     .us_hdr_valid(us_hdr_valid),
     .us_hdr_ready(us_hdr_ready),
     .us_hdr(us_hdr),
--- a/rtl/hub_us_link.sv
+++ b/rtl/hub_us_link.sv
@@ -25,8 +25,10 @@
   input  logic        dn_pay_ready,
   output logic [31:0] dn_pay_data,
   output logic [1:0]  dn_pay_kind,
-  // headers taken that the decode still holds, left open in the link's unit testbench
+  // headers taken that the decode still holds, and whether it has decided every header
+  // taken, left open in the link's unit testbench
   input  logic [2:0]  dn_hdr_held = 3'd0,
+  input  logic        dn_hdr_decided = 1'b0,
 
   input  logic        us_hdr_valid,
   output logic        us_hdr_ready,
@@ -195,6 +197,8 @@
   logic        rx_end_valid;
   logic        rx_end_good;
   logic        rx_end_cut;
+  logic        rx_end_drop;
+  logic        rx_end_keep;
   logic [8:0]  rx_end_words;
   logic [14:0] tx_tag;
   logic        rx_wr_en;
@@ -214,8 +218,13 @@
 
   // A header taken by the decode keeps its receive entry, and so its credit, while the decode
   // may still need an NRDY for it. With every credit backed by a free NRDY slot, the decode
-  // never waits and the receive ring drains as it fills.
-  assign rx_free = rx_taken > dn_hdr_held;
+  // never waits and the receive ring drains as it fills. A data header also keeps its entry
+  // until its payload has been forwarded, so that the ends of the packets behind it, with the
+  // dropped copies ahead of each, fit in the eight end slots.
+  logic forward;
+  logic discard;
+
+  assign rx_free = {1'b0, rx_taken} > {1'b0, dn_hdr_held} + 4'(forward && !discard && dn_hdr_decided);
 
   always_ff @(posedge clk_core or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -271,6 +280,8 @@
     .rx_end_valid(rx_end_valid),
     .rx_end_good(rx_end_good),
     .rx_end_cut(rx_end_cut),
+    .rx_end_drop(rx_end_drop),
+    .rx_end_keep(rx_end_keep),
     .rx_end_words(rx_end_words),
     .sts_hdr_error(us_hdr_error),
     .sts_payload_error(us_payload_error),
@@ -580,7 +591,6 @@
   assign end_position = rx_end_cut ? write_seen : next_start + rx_end_words;
 
   // forwarding of the current data packet
-  logic        forward;
   logic        end_known;
   logic        at_end;
   logic [1:0]  in_flight;
@@ -589,6 +599,18 @@
   logic        stage2;
   logic [31:0] rx_dout_q;
   logic        end_push;
+  logic        end_idle;
+  logic        end_hit;
+  logic        end_next;
+  logic        drop_open;
+  logic        drop_run;
+  logic        drop_head;
+  logic        drop_pass;
+  logic        drop_commit;
+  logic        drop_pop;
+  logic        discard_start;
+  logic        discard_step;
+  logic        discard_done;
   logic        out_pop;
   logic        out_push;
   logic [1:0]  out_head;
@@ -596,10 +618,27 @@
   logic [3:0][31:0] out_data;
   logic [3:0][1:0]  out_kind;
 
+  // The payload of a dropped copy stays in the ring. Its end goes to the slot after the last
+  // counted end and is not counted, so that the copies dropped in a row share that slot. It is
+  // counted a cycle before a kept end would take the slot. The forwarder steps over the words
+  // of dropped copies without reading them, with forward set so that no header is taken. A
+  // counted run leaves the head in the step that reaches its end, because an end at the head
+  // that rd has reached is pushed as an end word while forward is set.
   assign end_known = end_count != 4'd0;
-  assign at_end = end_known && rd == end_pos[end_head];
+  assign end_idle = !forward && !end_known;
+  assign end_hit = rd == end_pos[end_head];
+  assign end_next = rd + 9'd1 == end_pos[end_head];
+  assign drop_run = drop_open || rx_end_valid && rx_end_drop;
+  assign drop_head = end_known && !end_good[end_head] && !forward;
+  assign discard_step = discard && !end_hit && rd != write_seen;
+  assign drop_pass = end_hit || discard_step && end_next;
+  assign drop_commit = drop_run && rx_end_keep && !(!end_known && drop_pass);
+  assign drop_pop = drop_head && end_hit || discard && end_known && drop_pass;
+  assign discard_start = end_idle && (rx_end_valid && rx_end_drop || drop_open && !end_hit) || drop_head && !end_hit;
+  assign discard_done = discard && (end_known ? drop_pass : drop_pass && !rx_end_valid);
+  assign at_end = end_known && end_hit;
   assign in_flight = {1'b0, stage1} + {1'b0, stage2};
-  assign rd_en = forward && rd != write_seen && !at_end && {1'b0, out_count} + {2'b00, in_flight} < 4'd4;
+  assign rd_en = forward && !discard && rd != write_seen && !at_end && {1'b0, out_count} + {2'b00, in_flight} < 4'd4;
   assign end_push = forward && at_end && in_flight == 2'd0 && out_count != 3'd4;
   assign out_push = stage2 || end_push;
   assign out_pop = dn_pay_valid && dn_pay_ready;
@@ -632,6 +671,8 @@
       rd_gray <= '0;
       end_head <= '0;
       end_count <= '0;
+      drop_open <= 1'b0;
+      discard <= 1'b0;
       next_start <= '0;
       forward <= 1'b0;
       stage1 <= 1'b0;
@@ -650,20 +691,26 @@
       if (rx_end_valid) begin
         next_start <= end_position;
       end
-      end_count <= end_count + {3'd0, rx_end_valid} - {3'd0, end_push};
-      if (end_push) begin
+      end_count <= end_count + {3'd0, rx_end_valid && !rx_end_drop || drop_commit} - {3'd0, end_push || drop_pop};
+      if (end_push || drop_pop) begin
         end_head <= end_head + 3'd1;
       end
+      drop_open <= drop_run && !drop_commit && !(!end_known && drop_pass && !rx_end_valid);
 
-      if (dn_hdr_valid && dn_hdr_ready && rx_hdr_payload) begin
+      if (dn_hdr_valid && dn_hdr_ready && rx_hdr_payload || discard_start) begin
         forward <= 1'b1;
-      end else if (end_push) begin
+      end else if (end_push || discard_done) begin
         forward <= 1'b0;
       end
+      if (discard_start) begin
+        discard <= 1'b1;
+      end else if (discard_done) begin
+        discard <= 1'b0;
+      end
 
       stage1 <= rd_en;
       stage2 <= stage1;
-      if (rd_en) begin
+      if (rd_en || discard_step) begin
         rd <= rd + 9'd1;
         rd_gray <= to_gray9(rd + 9'd1);
       end
@@ -678,6 +725,15 @@
     end
   end
 
+  // no header is taken as the forwarder starts to step over dropped copies, no end is pushed
+  // while it steps, and an uncounted end never shares a slot with a counted one
+  discard_check: assert property (@(posedge clk_core) disable iff (!core_rst_n)
+    !(dn_hdr_valid && dn_hdr_ready && discard_start) && !(discard && end_push)
+    && end_count <= 4'd8 && !(drop_run && end_count == 4'd8));
+
+  taken_check: assert property (@(posedge clk_core) disable iff (!core_rst_n)
+    rx_taken >= dn_hdr_held);
+
   // status and wake
 
   logic [1:0] state_sync;
