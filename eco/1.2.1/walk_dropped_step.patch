--- a/rtl/pcec.sv
+++ b/rtl/pcec.sv
@@ -280,6 +280,7 @@
   logic [23:0] track_frequency;
   logic walk_allow_later;
   logic walk_allow_earlier;
+  logic tracking;
   logic walk_step;
   logic walk_later;
   logic walk_hold;
@@ -312,6 +313,7 @@
     .walk_allow_later(walk_allow_later),
     .walk_allow_earlier(walk_allow_earlier),
     .replica_pair(replica_pair),
+    .tracking(tracking),
     .walk_step(walk_step),
     .walk_later(walk_later),
     .walk_hold(walk_hold),
@@ -381,6 +383,7 @@
     .walk_status(walk_status),
     .walk_allow_later(walk_allow_later),
     .walk_allow_earlier(walk_allow_earlier),
+    .tracking(tracking),
     .status(core_status),
     .event_track(event_track),
     .event_error(event_error)
--- a/rtl/pcec_canceller.sv
+++ b/rtl/pcec_canceller.sv
@@ -33,6 +33,7 @@
   input  logic walk_allow_later,
   input  logic walk_allow_earlier,
   input  logic replica_pair,
+  input  logic tracking,
   output logic walk_step,
   output logic walk_later,
   output logic walk_hold,
@@ -428,16 +429,16 @@
       later_steps <= '0;
       earlier_steps <= '0;
     end else begin
-      if (walk_point && !walk_move) begin
+      if (walk_point && !walk_move && tracking) begin
         walk_short <= 1'b1;
       end
       if (decide && ((later_wanted && !walk_allow_later) || (!later_wanted && earlier_wanted && !walk_allow_earlier))) begin
         walk_limit <= 1'b1;
       end
-      if (walk_move && walk_later && (later_steps != '1)) begin
+      if (walk_move && tracking && walk_later && (later_steps != '1)) begin
         later_steps <= later_steps + 8'd1;
       end
-      if (walk_move && !walk_later && (earlier_steps != '1)) begin
+      if (walk_move && tracking && !walk_later && (earlier_steps != '1)) begin
         earlier_steps <= earlier_steps + 8'd1;
       end
     end
--- a/rtl/pcec_sequencer.sv
+++ b/rtl/pcec_sequencer.sv
@@ -54,6 +54,7 @@
   input  logic [17:0] walk_status,
   output logic walk_allow_later,
   output logic walk_allow_earlier,
+  output logic tracking,
   output status_t status,
   output logic event_track,
   output logic event_error
@@ -118,6 +119,7 @@
   assign in_decide = state == STATE_DECIDE[2:0];
   assign in_handover = state == STATE_HANDOVER[2:0];
   assign in_track = state == STATE_TRACK[2:0];
+  assign tracking = in_track;
   assign in_error = state == STATE_ERROR[2:0];
   assign running = request_phase == REQUEST_NONE;
 
