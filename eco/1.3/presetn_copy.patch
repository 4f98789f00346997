--- a/rtl/pcec_apb_regs.sv
+++ b/rtl/pcec_apb_regs.sv
@@ -73,6 +73,13 @@
     .q(core_reset_seen)
   );
 
+  // The clk-domain registers are unavailable while that domain is in reset
+  // and until their first copy after a reset of either domain has landed.
+  logic copy_stale;
+  logic core_unavailable;
+
+  assign core_unavailable = core_reset_seen | copy_stale;
+
   pcec_sync #(.WIDTH(3)) u_command_ack_sync (
     .clk(pclk),
     .rst_n(prst_n),
@@ -138,7 +145,7 @@
         core_side = 1'b1;
       end
       WORD_STATUS: begin
-        read_value = {28'd0, core_reset_seen, command_pending & ~{3{core_reset_seen}}};
+        read_value = {28'd0, core_unavailable, command_pending & ~{3{core_reset_seen}}};
       end
       WORD_IRQ_ENABLE: begin
         writable = 1'b1;
@@ -210,7 +217,7 @@
     endcase
   end
 
-  assign access_error = ~mapped | (pwrite & ~writable) | (core_side & core_reset_seen);
+  assign access_error = ~mapped | (pwrite & ~writable) | (core_side & core_unavailable);
 
   // Answer in the access phase from flops. The write itself lands at the end of
   // the access phase, under the decision taken in the setup phase.
@@ -454,7 +461,6 @@
   logic status_request;
   logic status_busy;
   logic status_arrived;
-  logic copy_stale;
   logic change_seen;
   logic copy_clk;
   status_t status_hold;
