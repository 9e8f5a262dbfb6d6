--- a/rtl/best_tracker.sv
+++ b/rtl/best_tracker.sv
@@ -1,8 +1,9 @@
 // Takes the engines' results, one a cycle with the lowest-numbered engine
-// first, and keeps the best candidate of the open lane: the lowest MMSE
-// compared unsigned, an invalid result counting as 0xFFFFFFFF, and the lower
-// index on a tie. Engines finish out of order, so the lane is reported only
-// when its result count reaches the list length.
+// first, and keeps the best valid candidate of the open lane: the lowest MMSE
+// compared unsigned, and the lower index on a tie. An invalid result never
+// becomes the best, so a lane whose every candidate is invalid is reported
+// with no result found. Engines finish out of order, so the lane is reported
+// only when its result count reaches the list length.
 module best_tracker #(
     parameter int NUM_ENGINES = 3
 ) (
@@ -96,9 +97,10 @@
     logic        last;
     logic [19:0] timer;
 
-    assign better = !lane_result_found
-                 || taken_score < lane_result_mmse
-                 || (taken_score == lane_result_mmse && taken_index < lane_result_index);
+    assign better = !taken_invalid
+                 && (!lane_result_found
+                  || taken_score < lane_result_mmse
+                  || (taken_score == lane_result_mmse && taken_index < lane_result_index));
     assign last = count + 12'd1 == length;
 
     always_ff @(posedge clk) begin
