--- a/rtl/hub_link.sv
+++ b/rtl/hub_link.sv
@@ -49,6 +49,7 @@
   output logic                 rx_end_valid,
   output logic                 rx_end_good,
   output logic                 rx_end_cut,
+  output logic                 rx_end_drop,
   output logic [8:0]           rx_end_words,
 
   output logic                 sts_hdr_error,
@@ -163,6 +164,7 @@
     .rx_end_valid(rx_end_valid),
     .rx_end_good(rx_end_good),
     .rx_end_cut(rx_end_cut),
+    .rx_end_drop(rx_end_drop),
     .rx_end_words(rx_end_words),
     .sts_hdr_error(sts_hdr_error),
     .sts_payload_error(sts_payload_error),
--- a/rtl/hub_link_core.sv
+++ b/rtl/hub_link_core.sv
@@ -45,6 +45,7 @@
   output logic                          rx_end_valid,
   output logic                          rx_end_good,
   output logic                          rx_end_cut,
+  output logic                          rx_end_drop,
   output logic [8:0]                    rx_end_words,
 
   output logic                          sts_hdr_error,
@@ -382,6 +383,10 @@
 
   // receive
 
+  // Headers that the decode has taken and still holds, two in the route queue and four behind
+  // NRDYs, count on top of the four untaken entries, so the forwarding receiver counts in four bits.
+  localparam int RX_COUNT = RX_CUT_THROUGH ? 4 : 3;
+
   logic [3:0][95:0] rx_hdr_q;
   logic [3:0]       rx_payload_q;
   logic [3:0]       rx_buffer_q;
@@ -390,16 +395,16 @@
   logic [2:0]       ends;
   logic [2:0]       acked;
   logic [2:0]       grant;
-  logic [2:0]       rx_wr;
-  logic [2:0]       rx_offer;
-  logic [2:0]       rx_rel;
+  logic [RX_COUNT-1:0] rx_wr;
+  logic [RX_COUNT-1:0] rx_offer;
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
@@ -408,6 +413,7 @@
   logic       end_slot;
   logic       acc_slot;
   logic       rx_take;
+  logic       rx_drop;
 
   assign in_progress = acc - ends;
   assign stored = rx_wr - rx_rel;
@@ -431,6 +437,12 @@
   assign rx_hdr_words = rx_words_q[rx_offer[1:0]];
   assign rx_take = rx_hdr_valid && rx_hdr_ready;
 
+  // A copy whose payload ends bad before the decode has taken its header leaves the store, and
+  // the copy sent again takes its entry. Kept, it held an entry that no credit covers, and
+  // while the decode waited for an NRDY slot such copies overran the four entries.
+  assign rx_drop = RX_CUT_THROUGH && end_now && !end_good[end_slot] && rx_offer != rx_wr
+                 && !(rx_take && rx_offer + 1'b1 == rx_wr);
+
   always_ff @(posedge clk_core) begin
     if (acc_now) begin
       rx_hdr_q[rx_wr[1:0]] <= acc_header[acc_slot];
@@ -467,6 +479,7 @@
       rx_end_valid <= 1'b0;
       rx_end_good <= 1'b0;
       rx_end_cut <= 1'b0;
+      rx_end_drop <= 1'b0;
       rx_end_words <= '0;
       sts_hdr_error <= 1'b0;
       sts_payload_error <= 1'b0;
@@ -513,7 +526,11 @@
           rx_end_valid <= end_payload[end_slot];
           rx_end_good <= end_good[end_slot];
           rx_end_cut <= 1'b0;
+          rx_end_drop <= rx_drop;
           rx_end_words <= end_words[end_slot];
+          if (rx_drop) begin
+            rx_wr <= rx_wr - 1'b1;
+          end
         end else if (end_good[end_slot]) begin
           rx_wr <= rx_wr + 3'd1;
           if (end_payload[end_slot]) begin
@@ -558,6 +575,7 @@
             rx_end_valid <= 1'b1;
             rx_end_good <= 1'b0;
             rx_end_cut <= 1'b1;
+            rx_end_drop <= 1'b0;
             rx_end_words <= '0;
           end
         end
--- a/rtl/hub_top.sv
+++ b/rtl/hub_top.sv
@@ -396,6 +396,8 @@
   logic        us_done_valid;
   logic [2:0]  us_done_src;
   logic [3:0]  us_rewind;
+  logic        us_refill_wait;
+  logic [1:0]  us_refill_source;
   logic        us_port_up;
   logic [1:0]  us_link_state;
   logic        us_hdr_error;
@@ -438,6 +440,8 @@
     .us_done_valid(us_done_valid),
     .us_done_src(us_done_src),
     .us_rewind(us_rewind),
+    .us_refill_wait(us_refill_wait),
+    .us_refill_source(us_refill_source),
     .us_port_up(us_port_up),
     .us_link_state(us_link_state),
     .us_hdr_error(us_hdr_error),
@@ -593,7 +597,16 @@
   );
 
   // upstream arbiter
-  logic arb_pending;
+  logic       arb_pending;
+  logic [3:0] arb_rewind;
+  logic       arb_nrdy_valid;
+  logic [3:0] arb_erdy_valid;
+
+  // After a void, every other partition stays rewound and the hub's own packets wait until
+  // the first voided entry's partition has offered its packet again and it has been taken.
+  assign arb_rewind = us_rewind | (us_refill_wait ? ~(4'd1 << us_refill_source) : 4'd0);
+  assign arb_nrdy_valid = nrdy_valid && !us_refill_wait;
+  assign arb_erdy_valid = us_refill_wait ? 4'd0 : erdy_valid;
 
   hub_up_arb u_up_arb (
     .clk(clk_core),
@@ -604,10 +617,10 @@
     .up_kind(up_kind_q),
     .up_credit(up_credit),
     .up_rewind(up_rewind),
-    .nrdy_valid(nrdy_valid),
+    .nrdy_valid(arb_nrdy_valid),
     .nrdy_ready(nrdy_ready),
     .nrdy_header(nrdy_header),
-    .erdy_valid(erdy_valid),
+    .erdy_valid(arb_erdy_valid),
     .erdy_ready(erdy_ready),
     .erdy_header(erdy_header),
     .us_hdr_valid(us_hdr_valid),
@@ -621,7 +634,7 @@
     .us_pay_last(us_pay_last),
     .us_done_valid(us_done_valid),
     .us_done_src(us_done_src),
-    .us_rewind(us_rewind),
+    .us_rewind(arb_rewind),
     .pending(arb_pending)
   );
 
--- a/rtl/hub_us_link.sv
+++ b/rtl/hub_us_link.sv
@@ -41,6 +41,8 @@
   output logic        us_done_valid,
   output logic [2:0]  us_done_src,
   output logic [3:0]  us_rewind,
+  output logic        us_refill_wait,
+  output logic [1:0]  us_refill_source,
   output logic        us_port_up,
   output logic [1:0]  us_link_state,
   output logic        us_hdr_error,
@@ -195,6 +197,7 @@
   logic        rx_end_valid;
   logic        rx_end_good;
   logic        rx_end_cut;
+  logic        rx_end_drop;
   logic [8:0]  rx_end_words;
   logic [14:0] tx_tag;
   logic        rx_wr_en;
@@ -271,6 +274,7 @@
     .rx_end_valid(rx_end_valid),
     .rx_end_good(rx_end_good),
     .rx_end_cut(rx_end_cut),
+    .rx_end_drop(rx_end_drop),
     .rx_end_words(rx_end_words),
     .sts_hdr_error(us_hdr_error),
     .sts_payload_error(us_payload_error),
@@ -379,6 +383,8 @@
       recover_pos <= '0;
       rewind_mask <= '0;
       us_rewind <= '0;
+      us_refill_wait <= 1'b0;
+      us_refill_source <= '0;
       limit_q <= '0;
       limit_hold <= 1'b0;
       first_valid <= 1'b0;
@@ -423,16 +429,26 @@
         recovering <= 1'b0;
       end
 
+      // The far end may hold the first voided entry's packet under its number, its LGOOD lost,
+      // and it takes the next header under that number for a repeat. So the packet offered
+      // again from that entry's partition goes first, ahead of every other source.
       if (void_valid && void_tag[14:12] < 3'd4) begin
         rewind_mask[void_tag[13:12]] <= 1'b1;
+        if (rewind_mask == '0) begin
+          us_refill_source <= void_tag[13:12];
+        end
       end
       if (void_done) begin
         us_rewind <= rewind_mask;
+        us_refill_wait <= rewind_mask != '0;
         rewind_mask <= '0;
         ring_wr <= read_seen;
         pay_busy <= 1'b0;
         recovering <= 1'b0;
       end
+      if (hdr_take || link_fold) begin
+        us_refill_wait <= 1'b0;
+      end
     end
   end
 
@@ -572,15 +588,26 @@
   // end of each data packet as a ring position
   logic [7:0][8:0] end_pos;
   logic [7:0]      end_good;
+  logic [7:0]      end_drop;
   logic [2:0]      end_head;
   logic [3:0]      end_count;
   logic [8:0]      next_start;
   logic [8:0]      end_position;
+  logic [2:0]      end_newest;
+  logic            end_merge;
 
   assign end_position = rx_end_cut ? write_seen : next_start + rx_end_words;
+  assign end_newest = end_head + end_count[2:0] - 3'd1;
+
+  // The payloads of copies dropped from the header store are read and discarded. Dropped
+  // copies in a row share one end, so that retries while the decode waits cannot fill the ends.
+  assign end_merge = rx_end_valid && rx_end_drop && end_count != 4'd0 && end_drop[end_newest]
+                   && !(end_push && end_count == 4'd1);
 
   // forwarding of the current data packet
   logic        forward;
+  logic        discard;
+  logic        drop_head;
   logic        end_known;
   logic        at_end;
   logic [1:0]  in_flight;
@@ -597,20 +624,22 @@
   logic [3:0][1:0]  out_kind;
 
   assign end_known = end_count != 4'd0;
+  assign drop_head = end_known && end_drop[end_head];
   assign at_end = end_known && rd == end_pos[end_head];
   assign in_flight = {1'b0, stage1} + {1'b0, stage2};
   assign rd_en = forward && rd != write_seen && !at_end && {1'b0, out_count} + {2'b00, in_flight} < 4'd4;
-  assign end_push = forward && at_end && in_flight == 2'd0 && out_count != 3'd4;
-  assign out_push = stage2 || end_push;
+  assign end_push = forward && at_end && in_flight == 2'd0 && (discard || out_count != 3'd4);
+  assign out_push = !discard && (stage2 || end_push);
   assign out_pop = dn_pay_valid && dn_pay_ready;
 
   assign dn_pay_valid = out_count != 3'd0;
   assign dn_pay_data = out_data[out_head];
   assign dn_pay_kind = out_kind[out_head];
 
-  // a header is offered only after the previous data header's end word has been taken
-  assign dn_hdr_valid = rx_hdr_valid && !forward && out_count == 3'd0;
-  assign rx_hdr_ready = dn_hdr_ready && !forward && out_count == 3'd0;
+  // a header is offered only after the previous data header's end word has been taken, and
+  // the payloads of dropped copies ahead of it have been discarded
+  assign dn_hdr_valid = rx_hdr_valid && !forward && out_count == 3'd0 && !drop_head;
+  assign rx_hdr_ready = dn_hdr_ready && !forward && out_count == 3'd0 && !drop_head;
 
   always_ff @(posedge clk_core) begin
     rx_dout_q <= rx_dout;
@@ -618,9 +647,12 @@
       out_data[out_tail] <= stage2 ? rx_dout_q : 32'd0;
       out_kind[out_tail] <= stage2 ? KIND_PAYLOAD : (end_good[end_head] ? KIND_END_GOOD : KIND_END_ABORT);
     end
-    if (rx_end_valid) begin
+    if (end_merge) begin
+      end_pos[end_newest] <= end_position;
+    end else if (rx_end_valid) begin
       end_pos[end_head + end_count[2:0]] <= end_position;
       end_good[end_head + end_count[2:0]] <= rx_end_good;
+      end_drop[end_head + end_count[2:0]] <= rx_end_drop;
     end
   end
 
@@ -634,6 +666,7 @@
       end_count <= '0;
       next_start <= '0;
       forward <= 1'b0;
+      discard <= 1'b0;
       stage1 <= 1'b0;
       stage2 <= 1'b0;
       out_count <= '0;
@@ -650,15 +683,19 @@
       if (rx_end_valid) begin
         next_start <= end_position;
       end
-      end_count <= end_count + {3'd0, rx_end_valid} - {3'd0, end_push};
+      end_count <= end_count + {3'd0, rx_end_valid && !end_merge} - {3'd0, end_push};
       if (end_push) begin
         end_head <= end_head + 3'd1;
       end
 
       if (dn_hdr_valid && dn_hdr_ready && rx_hdr_payload) begin
         forward <= 1'b1;
+      end else if (!forward && drop_head) begin
+        forward <= 1'b1;
+        discard <= 1'b1;
       end else if (end_push) begin
         forward <= 1'b0;
+        discard <= 1'b0;
       end
 
       stage1 <= rd_en;
