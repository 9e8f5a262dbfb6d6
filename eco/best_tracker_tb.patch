--- a/tests/unit/best_tracker_tb.f
+++ b/tests/unit/best_tracker_tb.f
@@ -1,5 +1,5 @@
 sim/fakeram7_2048x39.sv
 rtl/sram_2048x39.sv
 rtl/candidate_generator.sv
-rtl/best_tracker.sv
-tests/unit/best_tracker_tb.sv
+build/eco/src/rtl/best_tracker.sv
+build/eco/src/tests/unit/best_tracker_tb.sv
--- a/tests/unit/best_tracker_tb.sv
+++ b/tests/unit/best_tracker_tb.sv
@@ -368,18 +368,13 @@
         end
     endtask
 
-    // The expected winner of entries 0 to length - 1
+    // The expected winner of entries 0 to length - 1, of the valid ones only
     function automatic int winner(input int length);
         int best;
-        logic [31:0] score;
-        logic [31:0] best_score;
         best = -1;
-        best_score = '0;
         for (int i = 0; i < length; i++) begin
-            score = invalid_of[i] ? INVALID_SCORE : mmse_of[i];
-            if (best < 0 || score < best_score) begin
+            if (!invalid_of[i] && (best < 0 || mmse_of[i] < mmse_of[best])) begin
                 best = i;
-                best_score = score;
             end
         end
         return best;
@@ -488,20 +483,29 @@
         latency_of[0:4] = '{5, 9, 3, 7, 11};
         score_lane("five, unsigned compare", 4, 5, 1, 32'h7fff_ffff, 0);
 
-        // Invalid results count as 0xFFFFFFFF whatever their MMSE field holds
+        // Invalid results never win, whatever their MMSE field holds
         mmse_of[0:4] = '{32'h0000_0010, 32'h0200_0000, 32'h0000_0001, 32'h0100_0000, 32'hffff_ffff};
         invalid_of[0:4] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0};
         latency_of[0:4] = '{10, 300, 20, 200, 100};
         score_lane("five, invalid results", 5, 5, 3, 32'h0100_0000, 2);
 
-        // A valid 0xFFFFFFFF ties with the invalid ones, and the lower index wins
+        // The flag alone decides: the one valid result wins even with an
+        // MMSE field of 0xFFFFFFFF, which no engine returns for a valid one
         mmse_of[0:4] = '{32'h0000_0000, 32'h0000_0000, 32'hffff_ffff, 32'h0000_0005, 32'h0000_0000};
         invalid_of[0:4] = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1};
         latency_of[0:4] = '{40, 30, 20, 10, 5};
-        score_lane("five, all but one invalid", 6, 5, 0, INVALID_SCORE, 4);
+        score_lane("five, all but one invalid", 6, 5, 2, INVALID_SCORE, 4);
 
+        // No valid result, so nothing is found, after a lane that found one
         invalid_of[2] = 1'b1;
-        score_lane("five, all invalid", 7, 5, 0, INVALID_SCORE, 5);
+        score_lane("five, all invalid", 7, 5, -1, '0, 5);
+
+        // Invalid results first in index and in time, before any result is
+        // held, then the valid one, which must win
+        mmse_of[0:4] = '{32'h0000_0010, 32'h0000_0000, 32'h0000_0005, 32'h0000_0020, 32'h0300_0000};
+        invalid_of[0:4] = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0};
+        latency_of[0:4] = '{5, 10, 15, 20, 400};
+        score_lane("five, invalid ones first", 0, 5, 4, 32'h0300_0000, 4);
 
         // Lengths 0 and 1
         score_lane("empty list", 0, 0, -1, '0, 0);
@@ -509,7 +513,7 @@
         score_lane("one entry", 1, 1, 0, score_of(11'd0), 0);
         set_entries(1, 1, 1);
         invalid_of[0] = 1'b1;
-        score_lane("one invalid entry", 2, 1, 0, INVALID_SCORE, 1);
+        score_lane("one invalid entry", 2, 1, -1, '0, 1);
 
         // A lane after a run start, with all engines ready: the first entries
         // leave on consecutive cycles
@@ -519,6 +523,20 @@
         check(burst_dispatch - first_dispatch == 64'(NUM_ENGINES - 1),
               $sformatf("first %0d dispatches on consecutive cycles", NUM_ENGINES));
 
+        // The last of 48 is the only valid one, so nearly every invalid result
+        // reaches the tracker before it
+        set_entries(48, 20, 200);
+        for (int i = 0; i < 47; i++) begin
+            invalid_of[i] = 1'b1;
+        end
+        score_random("48 entries, only the last valid", 0, 48);
+
+        // Every one of 48 invalid, in a lane between two that find a result
+        for (int i = 0; i < 48; i++) begin
+            invalid_of[i] = 1'b1;
+        end
+        score_random("48 entries, all invalid", 1, 48);
+
         // Many short candidates and random ties
         set_entries(300, 1, 40);
         for (int i = 0; i < 300; i++) begin
