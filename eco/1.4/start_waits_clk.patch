--- a/rtl/pcec.sv
+++ b/rtl/pcec.sv
@@ -327,6 +327,7 @@
   // sequencer
   logic cmd_start;
   logic cmd_abort;
+  logic start_waiting;
   logic event_track;
   logic event_error;
   status_t core_status;
@@ -384,6 +385,7 @@
     .walk_allow_later(walk_allow_later),
     .walk_allow_earlier(walk_allow_earlier),
     .tracking(tracking),
+    .start_waiting(start_waiting),
     .status(core_status),
     .event_track(event_track),
     .event_error(event_error)
@@ -408,6 +410,7 @@
     .active_config(active_config),
     .cmd_start(cmd_start),
     .cmd_abort(cmd_abort),
+    .start_waiting(start_waiting),
     .core_status(core_status),
     .event_track(event_track),
     .event_error(event_error)
--- a/rtl/pcec_apb_regs.sv
+++ b/rtl/pcec_apb_regs.sv
@@ -20,6 +20,7 @@
   output config_t active_config,
   output logic cmd_start,
   output logic cmd_abort,
+  input  logic start_waiting,
   input  status_t core_status,
   input  logic event_track,
   input  logic event_error
@@ -553,6 +554,7 @@
     .active_config(active_config),
     .cmd_start(cmd_start),
     .cmd_abort(cmd_abort),
+    .start_waiting(start_waiting),
     .status_request(status_request),
     .status_ack(status_ack),
     .core_status(core_status),
--- a/rtl/pcec_cdc.sv
+++ b/rtl/pcec_cdc.sv
@@ -15,6 +15,7 @@
   output config_t active_config,
   output logic cmd_start,
   output logic cmd_abort,
+  input  logic start_waiting,
   input  logic status_request,
   output logic [1:0] status_ack,
   input  status_t core_status,
@@ -100,10 +101,16 @@
   assign link_up = apb_active & ~core_reset_flag & ~reset_echo;
   assign absorb = ~apb_active & ~core_reset_flag;
 
+  // An UPDATE that arrives while a START waits for a request under way is
+  // taken after that START, so that START copies the configuration of its own write.
+  logic update_wait;
+
+  assign update_wait = link_up & (cmd_start | start_waiting);
+
   // Commands wait one stage more than presetn does, so that a presetn right behind a request stops it.
   logic [2:0] command_take;
 
-  assign command_take = {3{link_up}} & (command_seen ^ command_ack);
+  assign command_take = {3{link_up}} & (command_seen ^ command_ack) & {~update_wait, 2'b11};
 
   always_ff @(posedge command_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -114,7 +121,11 @@
     end else begin
       command_seen <= command_sync;
       if (link_up | absorb) begin
-        command_ack <= command_seen;
+        command_ack[COMMAND_START] <= command_seen[COMMAND_START];
+        command_ack[COMMAND_ABORT] <= command_seen[COMMAND_ABORT];
+      end
+      if (absorb | (link_up & ~update_wait)) begin
+        command_ack[COMMAND_UPDATE] <= command_seen[COMMAND_UPDATE];
       end
       cmd_start <= command_take[COMMAND_START];
       cmd_abort <= command_take[COMMAND_ABORT];
--- a/rtl/pcec_sequencer.sv
+++ b/rtl/pcec_sequencer.sv
@@ -55,6 +55,7 @@
   output logic walk_allow_later,
   output logic walk_allow_earlier,
   output logic tracking,
+  output logic start_waiting,
   output status_t status,
   output logic event_track,
   output logic event_error
@@ -133,6 +134,7 @@
   assign take_start = running & start_wanted;
   assign take_abort = running & ~start_wanted & (cmd_abort | abort_pending);
   assign take_command = take_start | take_abort;
+  assign start_waiting = start_pending;
 
   // Take the acquisition fields at START, so that an UPDATE during an
   // acquisition first applies to the next one. The tracking fields stay live.
