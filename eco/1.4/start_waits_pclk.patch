--- a/rtl/pcec_apb_regs.sv
+++ b/rtl/pcec_apb_regs.sv
@@ -421,11 +421,19 @@
   assign command_done = command_issued & ~(command_ack_sync ^ command_request);
 
   // START waits for an ABORT or UPDATE written with it, so the core takes them first.
+  // An UPDATE written with START is sent at once, and one written while START
+  // waits is held until START has gone.
   always_comb begin
     command_issue = command_pending & ~command_issued;
-    if (command_pending[COMMAND_ABORT] | command_pending[COMMAND_UPDATE]) begin
+    if (command_pending[COMMAND_ABORT] | (command_pending[COMMAND_UPDATE] & command_issued[COMMAND_UPDATE])) begin
       command_issue[COMMAND_START] = 1'b0;
     end
+    if (command_pending[COMMAND_START] & ~command_issued[COMMAND_START]) begin
+      command_issue[COMMAND_UPDATE] = 1'b0;
+    end
+    if (command_accept[COMMAND_START] & command_accept[COMMAND_UPDATE]) begin
+      command_issue[COMMAND_UPDATE] = 1'b1;
+    end
   end
 
   // A core reset seen here drops every command, even one already sent.
