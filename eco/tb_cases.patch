--- a/tb/hub_tb.sv
+++ b/tb/hub_tb.sv
@@ -1776,7 +1776,12 @@
       void'($urandom(seed));
     end
     void'($value$plusargs("verbose=%d", verbose));
+    // the sign-off bench runs from the project's root, where the ECO's case files lie in its copy
+`ifdef ECO_SOURCE_CASES
+    path = {"build/eco/src/tests/cases/", test, ".hex"};
+`else
     path = {"tests/cases/", test, ".hex"};
+`endif
     $readmemh(path, case_words);
     if (case_words[0][31:24] == 8'd0 && case_words[8][31:24] == 8'd0) begin
       fail($sformatf("case file %s is missing or empty", path));
