--- a/rtl/pcec_canceller.sv
+++ b/rtl/pcec_canceller.sv
@@ -357,8 +357,11 @@
 
   assign before_margin = 25'(before_sum) + 25'(pair_sum >> 1);
   assign after_margin = 25'(after_sum) + 25'(pair_sum >> 1);
-  assign later_wanted = 25'(after_sum) > before_margin;
-  assign earlier_wanted = 25'(before_sum) > after_margin;
+
+  // Want a step only while still tracking, so that a START or ABORT taken
+  // before the decision cycle leaves the scan without a decision.
+  assign later_wanted = tracking && (25'(after_sum) > before_margin);
+  assign earlier_wanted = tracking && (25'(before_sum) > after_margin);
 
   always_ff @(posedge control_clk or negedge rst_n) begin
     if (!rst_n) begin
