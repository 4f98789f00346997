--- a/rtl/pcec_apb_regs.sv
+++ b/rtl/pcec_apb_regs.sv
@@ -416,16 +416,21 @@
   logic [2:0] command_done;
   logic [2:0] command_issued;
   logic [2:0] command_request;
+  logic update_held;
 
   assign command_accept = {3{write_ctrl}} & pwdata[2:0] & ~command_pending;
   assign command_done = command_issued & ~(command_ack_sync ^ command_request);
 
   // START waits for an ABORT or UPDATE written with it, so the core takes them first.
+  // An UPDATE written while START waits is held until START has gone.
   always_comb begin
     command_issue = command_pending & ~command_issued;
-    if (command_pending[COMMAND_ABORT] | command_pending[COMMAND_UPDATE]) begin
+    if (command_pending[COMMAND_ABORT] | (command_pending[COMMAND_UPDATE] & ~update_held)) begin
       command_issue[COMMAND_START] = 1'b0;
     end
+    if (update_held) begin
+      command_issue[COMMAND_UPDATE] = 1'b0;
+    end
   end
 
   // A core reset seen here drops every command, even one already sent.
@@ -434,14 +439,18 @@
       command_pending <= '0;
       command_issued <= '0;
       command_request <= '0;
+      update_held <= 1'b0;
     end else if (core_reset_seen) begin
       command_pending <= '0;
       command_issued <= '0;
       command_request <= '0;
+      update_held <= 1'b0;
     end else begin
       command_pending <= (command_pending & ~command_done) | command_accept;
       command_issued <= (command_issued & ~command_done) | command_issue;
       command_request <= command_request ^ command_issue;
+      update_held <= (update_held | (command_accept[COMMAND_UPDATE] & command_pending[COMMAND_START]
+                                     & ~command_issued[COMMAND_START])) & ~command_issue[COMMAND_START];
     end
   end
 
