--- a/rtl/pcec_apb_regs.sv
+++ b/rtl/pcec_apb_regs.sv
@@ -103,7 +103,9 @@
   logic access_error;
   logic [31:0] read_value;
 
-  assign setup = psel & ~penable;
+  // A transfer that began while the APB side was in reset is answered once it
+  // has left reset, so it waits in its access phase until then.
+  assign setup = psel & ~pready;
   assign word = paddr[7:2];
 
   // configuration fields
