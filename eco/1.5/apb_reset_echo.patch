diff --git a/rtl/pcec_apb_regs.sv b/rtl/pcec_apb_regs.sv
index 2eb8d5d..21d1ca7 100644
--- a/rtl/pcec_apb_regs.sv
+++ b/rtl/pcec_apb_regs.sv
@@ -81,6 +81,28 @@ module pcec_apb_regs
 
   assign core_unavailable = core_reset_seen | copy_stale;
 
+  // presetn clears apb_up at once, however short the pulse. apb_up rises
+  // only once this side has seen the clk side's copy of it low, so the clk
+  // side has absorbed the reset of both handshakes before either restarts.
+  logic apb_up;
+  logic apb_active;
+  logic apb_active_echo;
+
+  pcec_sync #(.RESET_VALUE(1'b1)) u_apb_echo_sync (
+    .clk(pclk),
+    .rst_n(prst_n),
+    .d(apb_active),
+    .q(apb_active_echo)
+  );
+
+  always_ff @(posedge pclk or negedge prst_n) begin
+    if (!prst_n) begin
+      apb_up <= 1'b0;
+    end else if (!apb_active_echo) begin
+      apb_up <= 1'b1;
+    end
+  end
+
   pcec_sync #(.WIDTH(3)) u_command_ack_sync (
     .clk(pclk),
     .rst_n(prst_n),
@@ -468,7 +490,9 @@ module pcec_apb_regs
     config_hold <= config_regs;
   end
 
-  // status snapshot, requested again as soon as one arrives
+  // status snapshot, requested again as soon as one arrives. No request
+  // leaves before apb_up, and no command either, because CTRL answers with
+  // pslverr until the first copy has landed.
   logic status_request;
   logic status_busy;
   logic status_arrived;
@@ -483,7 +507,7 @@ module pcec_apb_regs
     if (!prst_n) begin
       status_request <= 1'b0;
       status_busy <= 1'b0;
-    end else if (core_reset_seen) begin
+    end else if (core_reset_seen | ~apb_up) begin
       status_request <= 1'b0;
       status_busy <= 1'b0;
     end else if (!status_busy) begin
@@ -553,7 +577,8 @@ module pcec_apb_regs
     .clk(clk),
     .rst_n(rst_n),
     .scan_en(scan_en),
-    .apb_rst_n(prst_n),
+    .apb_up(apb_up),
+    .apb_active(apb_active),
     .core_reset_seen(core_reset_seen),
     .core_reset_flag(core_reset_flag),
     .command_request(command_request),
diff --git a/rtl/pcec_cdc.sv b/rtl/pcec_cdc.sv
index 026c1e1..3badeb4 100644
--- a/rtl/pcec_cdc.sv
+++ b/rtl/pcec_cdc.sv
@@ -6,7 +6,8 @@ module pcec_cdc
   input  logic clk,
   input  logic rst_n,
   input  logic scan_en,
-  input  logic apb_rst_n,
+  input  logic apb_up,
+  output logic apb_active,
   input  logic core_reset_seen,
   output logic core_reset_flag,
   input  logic [2:0] command_request,
@@ -35,7 +36,6 @@ module pcec_cdc
   assign in_reset = ~rst_n;
 
   // synchronizers
-  logic apb_active;
   logic reset_echo;
   logic [2:0] command_sync;
   logic status_sync;
@@ -43,7 +43,7 @@ module pcec_cdc
   pcec_sync u_apb_reset_sync (
     .clk(clk),
     .rst_n(rst_n),
-    .d(apb_rst_n),
+    .d(apb_up),
     .q(apb_active)
   );
 
@@ -93,8 +93,8 @@ module pcec_cdc
     end
   end
 
-  // Requests are taken only while the link is up. While presetn holds the APB side
-  // in reset, acknowledges follow the requests so that nothing is taken afterwards.
+  // Requests are taken only while the link is up. While the APB side is down,
+  // acknowledges follow the requests so that nothing is taken afterwards.
   logic link_up;
   logic absorb;
 
diff --git a/rtl/pcec_sync.sv b/rtl/pcec_sync.sv
index 827460d..45f0012 100644
--- a/rtl/pcec_sync.sv
+++ b/rtl/pcec_sync.sv
@@ -1,7 +1,8 @@
 // Two-flop synchronizer
 
 module pcec_sync #(
-  parameter int WIDTH = 1
+  parameter int WIDTH = 1,
+  parameter logic [WIDTH-1:0] RESET_VALUE = '0
 ) (
   input  logic clk,
   input  logic rst_n,
@@ -13,8 +14,8 @@ module pcec_sync #(
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      stage1 <= '0;
-      q <= '0;
+      stage1 <= RESET_VALUE;
+      q <= RESET_VALUE;
     end else begin
       stage1 <= d;
       q <= stage1;
