--- a/tb/hub_tb_link.sv
+++ b/tb/hub_tb_link.sv
@@ -400,6 +400,9 @@
     restart_u0[SIDE] = -1;
     restart_advert[SIDE] = -1;
     restart_quiet = !full && sent_unresolved() == 0 && $realtime - last_resolved[SIDE] > 800.0;
+    if (SIDE == HOST) begin
+      held_restart(restart_quiet && cfg_restart_credit_check);
+    end
     advert_deadline = -1;
     repeat_seq = -1;
     lbad_expected = 0;
@@ -539,6 +542,9 @@
     if (counting_advert == 1) begin
       counting_advert = 2;
     end
+    if (SIDE == HOST && counting_advert == 2) begin
+      held_advert(advert_credits[SIDE]);
+    end
     if (rx_wait_lrty) begin
       return;
     end
@@ -1221,7 +1227,11 @@
         fail($sformatf("side %0d: the hub advertised %0d credits after a restart, more than %0d", SIDE,
                        advert_credits[SIDE], cfg_full[SIDE]));
       end
-      if (restart_quiet && cfg_restart_credit_check && advert_credits[SIDE] != cfg_full[SIDE]) begin
+
+      // the host's shortfall must be made up by NRDYs that the hub held at the restart
+      if (SIDE == HOST) begin
+        held_advert(advert_credits[SIDE]);
+      end else if (restart_quiet && cfg_restart_credit_check && advert_credits[SIDE] != cfg_full[SIDE]) begin
         fail($sformatf("side %0d: the hub advertised %0d credits after a restart while holding nothing, %0d expected",
                        SIDE, advert_credits[SIDE], cfg_full[SIDE]));
       end
--- a/tb/hub_tb_pkg.sv
+++ b/tb/hub_tb_pkg.sv
@@ -268,6 +268,21 @@
   int entry_resend [256][8];
   int entry_resends [256];
 
+  // NRDYs that the hub held at a quiet restart of the upstream link, one record a restart; each
+  // packet of the host carries the first record at which an earlier copy could still be answered
+  localparam int NRDY_SLOTS = 4;
+
+  typedef struct {
+    realtime when;
+    int mark;
+    int need;
+    int got;
+  } held_record_t;
+
+  held_record_t held_records [$];
+  int held_marks;
+  int pkt_held_mark [MAX_PACKETS];
+
   // tallies for the counters
   int tally_drop;
   int tally_down [4];
@@ -453,7 +468,10 @@
       pkt_resent[i] = 0;
       pkt_nrdys[i] = 0;
       pkt_host_ack[i] = 0;
+      pkt_held_mark[i] = 0;
     end
+    held_records.delete();
+    held_marks = 0;
     for (int s = 0; s < SIDES; s++) begin
       cfg_entries[s] = 4;
       cfg_full[s] = (s == HOST) ? FULL_CREDITS_UPSTREAM : FULL_CREDITS_PORT;
@@ -619,6 +637,7 @@
     pkt_complete[serial] = 0;
     pkt_resent[serial] = 0;
     pkt_nrdys[serial] = 0;
+    pkt_held_mark[serial] = 0;
     pkt_acked[serial] = 0;
     pkt_host_ack[serial] = 0;
     if (serial >= next_serial) begin
@@ -779,6 +798,136 @@
     end
   endfunction
 
+  // earlier copies of a packet of the host that the hub may still answer with NRDY
+  function automatic int copies_open(input int serial);
+    int open;
+    if (pkt_source[serial] != HOST || pkt_resent[serial] == 0 || !is_data(pkt_dw0[serial])) begin
+      return 0;
+    end
+    if (pkt_state[serial] == ST_DELIVERED) begin
+      open = pkt_resent[serial] - pkt_nrdys[serial];
+    end else if (pkt_state[serial] == ST_NRDYED) begin
+      open = pkt_resent[serial] + 1 - pkt_nrdys[serial];
+    end else begin
+      open = 0;
+    end
+    return (open > 0) ? open : 0;
+  endfunction
+
+  // a restart of the upstream link; at a quiet one every copy that the hub may still answer was
+  // sent before it
+  function automatic void held_restart(input bit quiet);
+    held_record_t record;
+    if (held_records.size() > 0 && held_records[$].need < 0) begin
+      void'(held_records.pop_back());
+    end
+    if (!quiet) begin
+      return;
+    end
+    held_marks++;
+    for (int i = 1; i < next_serial; i++) begin
+      if (pkt_held_mark[i] == 0 && copies_open(i) > 0) begin
+        pkt_held_mark[i] = held_marks;
+      end
+    end
+    record.when = $realtime;
+    record.mark = held_marks;
+    record.need = -1;
+    record.got = 0;
+    held_records.push_back(record);
+  endfunction
+
+  // The credits that the hub advertised after the last quiet restart give the NRDYs it held there.
+  // Count them once, before the first header after the advertisement, since it may be one of them.
+  function automatic void held_advert(input int advertised);
+    int need;
+    int open;
+    if (held_records.size() == 0 || held_records[$].need >= 0) begin
+      return;
+    end
+    need = cfg_full[HOST] - advertised;
+    if (need <= 0) begin
+      void'(held_records.pop_back());
+      return;
+    end
+    if (need > NRDY_SLOTS) begin
+      fail($sformatf("side %0d: the hub advertised %0d credits after a restart, %0d short, beyond its %0d NRDY slots",
+                     HOST, advertised, need, NRDY_SLOTS));
+    end
+    open = 0;
+    for (int i = 1; i < next_serial; i++) begin
+      if (pkt_held_mark[i] > 0 && pkt_held_mark[i] <= held_records[$].mark) begin
+        open += copies_open(i);
+      end
+    end
+    if (open == 0) begin
+      fail($sformatf("side %0d: the hub advertised %0d credits after a restart while holding nothing, %0d expected",
+                     HOST, advertised, cfg_full[HOST]));
+    end else if (need > open) begin
+      fail($sformatf("side %0d: the hub advertised %0d credits after a restart while holding %0d NRDYs at most",
+                     HOST, advertised, open));
+    end
+    if (need > open) begin
+      need = open;
+    end
+    if (need == 0) begin
+      void'(held_records.pop_back());
+      return;
+    end
+    held_records[$].need = need;
+    note($sformatf("side %0d: the hub holds %0d NRDYs from before the restart at %0.0f ns", HOST, need,
+                   held_records[$].when));
+  endfunction
+
+  function automatic bit held_owed();
+    foreach (held_records[i]) begin
+      if (held_records[i].got < held_records[i].need) begin
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  // the latest packet with a copy from before every restart still owed NRDYs that an NRDY may answer
+  function automatic int held_candidate(input logic [31:0] dw0, input logic [31:0] dw1);
+    int limit;
+    limit = held_marks;
+    foreach (held_records[i]) begin
+      if (held_records[i].got < held_records[i].need && held_records[i].mark < limit) begin
+        limit = held_records[i].mark;
+      end
+    end
+    for (int i = next_serial - 1; i > 0; i--) begin
+      if (pkt_held_mark[i] > 0 && pkt_held_mark[i] <= limit && copies_open(i) > 0 &&
+          pkt_dw0[i][31:25] == dw0[31:25] && pkt_dw1[i][12:8] == dw1[12:8]) begin
+        return i;
+      end
+    end
+    return -1;
+  endfunction
+
+  // An NRDY reached the host: each restart's held NRDYs come ahead of any NRDY for a later copy,
+  // as the scheduler sends its NRDYs in order. serial is the copy's packet, or -1 for a later copy.
+  function automatic void held_answer(input int serial, input logic [31:0] dw0, input logic [31:0] dw1);
+    for (int i = 0; i < held_records.size(); i++) begin
+      if (held_records[i].got >= held_records[i].need) begin
+        continue;
+      end
+      if (serial > 0 && pkt_held_mark[serial] <= held_records[i].mark) begin
+        held_records[i].got++;
+      end else begin
+        fail($sformatf("NRDY for address %0d endpoint %0d direction %0d ahead of %0d held at the restart at %0.0f ns",
+                       dw0[31:25], dw1[11:8], dw1[12], held_records[i].need - held_records[i].got, held_records[i].when));
+        held_records[i].got = held_records[i].need;
+      end
+    end
+    for (int i = held_records.size() - 1; i >= 0; i--) begin
+      if (held_records[i].need >= 0 && held_records[i].got >= held_records[i].need) begin
+        held_records.delete(i);
+      end
+    end
+  endfunction
+
   // the host received an NRDY or ERDY made by the hub
   function automatic void hub_transaction(input logic [31:0] dw0, input logic [31:0] dw1, input logic [31:0] dw2);
     int address;
@@ -803,6 +952,21 @@
       end
       nrdy_seen++;
       found = -1;
+
+      // an NRDY that the hub held at a restart answers a copy sent before it
+      if (held_owed()) begin
+        found = held_candidate(dw0, dw1);
+        held_answer(found, dw0, dw1);
+        if (found > 0) begin
+          pkt_nrdys[found]++;
+          tally_nrdy[port]++;
+          entry_pending[entry] = 1;
+          entry_address[entry] = address;
+          note($sformatf("NRDY for the earlier copy of packet %0d, held at a restart", found));
+          return;
+        end
+      end
+
       for (int i = 0; i < list_size(skip_list(port)); i++) begin
         resend = list_at(skip_list(port), i);
         if (pkt_dw0[resend][31:25] == dw0[31:25] && pkt_dw1[resend][12:8] == dw1[12:8] && is_data(pkt_dw0[resend])) begin
@@ -917,6 +1081,14 @@
       entry_resends[i] = 0;
     end
     upstream_complete.delete();
+
+    // the reset clears the scheduler's NRDYs, so no copy sent before it is answered
+    held_records.delete();
+    for (int i = 1; i < next_serial; i++) begin
+      if (copies_open(i) > 0) begin
+        pkt_held_mark[i] = -1;
+      end
+    end
   endfunction
 
   // packets of a side still unresolved
@@ -986,6 +1158,12 @@
         fail($sformatf("packet %0d to port %0d was skipped and never answered with NRDY", list_at(skip_list(k), 0), k));
       end
     end
+    foreach (held_records[i]) begin
+      if (held_records[i].got < held_records[i].need) begin
+        fail($sformatf("side %0d: the hub held %0d NRDYs at the restart at %0.0f ns, and %0d of them never came", HOST,
+                       held_records[i].need, held_records[i].when, held_records[i].need - held_records[i].got));
+      end
+    end
   endfunction
 
   // phases of a side, from its partner's view and the NRDY records
