diff --git a/rtl/pcec_cdc.sv b/rtl/pcec_cdc.sv
index 3badeb4..f6f9e1a 100644
--- a/rtl/pcec_cdc.sv
+++ b/rtl/pcec_cdc.sv
@@ -40,10 +40,23 @@ module pcec_cdc
   logic [2:0] command_sync;
   logic status_sync;
 
+  // PCEC_APB_UP_DELAY_NS, which only the bench defines, makes apb_up reach
+  // its synchronizer that many ns late, as when the reset tree reaches
+  // apb_up and the core reset's echo a little apart. A presetn that falls
+  // in that time before a clk edge then reaches reset_echo a cycle before
+  // apb_active.
+  logic apb_up_arrival;
+
+`ifdef PCEC_APB_UP_DELAY_NS
+  assign #(`PCEC_APB_UP_DELAY_NS) apb_up_arrival = apb_up;
+`else
+  assign apb_up_arrival = apb_up;
+`endif
+
   pcec_sync u_apb_reset_sync (
     .clk(clk),
     .rst_n(rst_n),
-    .d(apb_up),
+    .d(apb_up_arrival),
     .q(apb_active)
   );
 
@@ -93,12 +106,26 @@ module pcec_cdc
     end
   end
 
+  // presetn clears apb_up and the core reset's echo together, and their two
+  // synchronizers may take the change a cycle apart. The link therefore
+  // stays down for one cycle after the echo has fallen, so that it never
+  // comes up on the echo while apb_active has still to fall.
+  logic reset_echo_last;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reset_echo_last <= 1'b0;
+    end else begin
+      reset_echo_last <= reset_echo;
+    end
+  end
+
   // Requests are taken only while the link is up. While the APB side is down,
   // acknowledges follow the requests so that nothing is taken afterwards.
   logic link_up;
   logic absorb;
 
-  assign link_up = apb_active & ~core_reset_flag & ~reset_echo;
+  assign link_up = apb_active & ~core_reset_flag & ~reset_echo & ~reset_echo_last;
   assign absorb = ~apb_active & ~core_reset_flag;
 
   // An UPDATE that arrives while a START waits for a request under way is
