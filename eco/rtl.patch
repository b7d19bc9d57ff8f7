--- a/rtl/hub_port_reset.sv
+++ b/rtl/hub_port_reset.sv
@@ -19,6 +19,7 @@
   logic       start_rst_n;
   logic [1:0] link_state_core;
   logic       out_of_u0;
+  logic       leave_u0;
   logic       hold_q;
   logic       hold;
   logic       hold_in_n;
@@ -56,8 +57,7 @@
     .rst_out_n(start_rst_n)
   );
 
-  // link state in clk_core; the hold falls only after two samples of U0, so a
-  // two-bit change that passes through U0 does not restart the port
+  // link state in clk_core
   hub_sync #(
     .WIDTH(2),
     .RESET_VALUE(2'd3)
@@ -68,17 +68,22 @@
     .q(link_state_core)
   );
 
+  // The hold restarts the port as the link leaves U0 and ends once the port reset is seen
+  // back in clk_core. The release then comes while link training still keeps the link out of
+  // U0, so the receiver is live for an advertisement sent in the far end's first U0 cycle.
+  assign leave_u0 = link_state_core != 2'd0 && !out_of_u0;
+
   always_ff @(posedge clk_core or negedge core_rst_n) begin
     if (!core_rst_n) begin
       out_of_u0 <= 1'b1;
       hold_q <= 1'b1;
     end else begin
       out_of_u0 <= link_state_core != 2'd0;
-      hold_q <= (link_state_core != 2'd0) || out_of_u0 && hold_q;
+      hold_q <= leave_u0 || hold_q && release_sync;
     end
   end
 
-  // hold reset: the link out of U0 clears the settle count, without a new phystatus
+  // hold reset: a restart clears the settle count, without a new phystatus
   assign hold = hold_q & ~test_mode;
   assign hold_in_n = rst_n & ~hold;
 
--- a/rtl/hub_link_pclk.sv
+++ b/rtl/hub_link_pclk.sv
@@ -102,9 +102,11 @@
   logic       u0_last;
   logic       tx_on;
 
+  // The synchronizer takes no port reset, so it holds the link state at a release out of U0.
+  // Cleared with the port, it read U0 and gave the transmitter two false samples of U0.
   hub_sync #(.WIDTH(2)) u_sync_state (
     .clk(pclk),
-    .rst_n(rst_n),
+    .rst_n(1'b1),
     .d(link_state),
     .q(state_sync)
   );
