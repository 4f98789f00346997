--- a/rtl/pcec_canceller.sv
+++ b/rtl/pcec_canceller.sv
@@ -220,6 +220,8 @@
   end
 
   // Read tap k for the walk in tracking sample m = 512 i + k, from m = 512 on.
+  // A scan that WALK_ENABLE cuts stops at that tap, so that no decision
+  // mixes its sums with those of an earlier scan.
   logic scan_active;
   logic scan_last;
 
@@ -233,7 +235,8 @@
       scan_last <= 1'b0;
       probe_tap <= '0;
     end else if (smp_valid) begin
-      scan_active <= cancel_on && walk_enable && walk_started && (track_count <= LAST_TAP);
+      scan_active <= cancel_on && walk_enable && walk_started && (track_count <= LAST_TAP)
+                     && (track_count == '0 || scan_active);
       scan_last <= track_count == LAST_TAP;
       probe_tap <= 5'(track_count);
     end
