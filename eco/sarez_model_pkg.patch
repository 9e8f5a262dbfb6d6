--- a/model/sarez_model_pkg.sv
+++ b/model/sarez_model_pkg.sv
@@ -352,17 +352,14 @@
     return invalid ? MMSE_INVALID : mmse;
   endfunction
 
+  // An invalid candidate never wins, so a list without a valid one has no
+  // winner and gives -1, as an empty list does.
   function automatic int best(logic [31:0] mmse [], bit invalid []);
     /* verilator no_inline_task */
     int winner = -1;
-    logic [31:0] lowest = MMSE_INVALID;
-    foreach (mmse[i]) begin
-      logic [31:0] key = score(mmse[i], invalid[i]);
-      if (winner < 0 || key < lowest) begin
+    foreach (mmse[i])
+      if (!invalid[i] && (winner < 0 || mmse[i] < mmse[winner]))
         winner = i;
-        lowest = key;
-      end
-    end
     return winner;
   endfunction
 
--- a/model/model_test.sv
+++ b/model/model_test.sv
@@ -340,7 +340,7 @@
 
     mmse = '{32'd0, 32'd900};
     invalid = '{1, 0};
-    check(best(mmse, invalid) == 1, "invalid candidate counts as 0xFFFFFFFF");
+    check(best(mmse, invalid) == 1, "invalid candidate never wins, whatever its MMSE field holds");
 
     mmse = '{32'h8000_0000, 32'h7FFF_FFFF};
     invalid = '{0, 0};
@@ -348,7 +348,19 @@
 
     mmse = '{MMSE_INVALID, MMSE_INVALID, MMSE_INVALID};
     invalid = '{1, 1, 1};
-    check(best(mmse, invalid) == 0, "all invalid gives index 0");
+    check(best(mmse, invalid) == -1, "all invalid has no winner");
+
+    mmse = '{32'd0, 32'd5};
+    invalid = '{1, 1};
+    check(best(mmse, invalid) == -1, "all invalid has no winner, whatever the MMSE fields hold");
+
+    mmse = '{MMSE_INVALID};
+    invalid = '{1};
+    check(best(mmse, invalid) == -1, "one invalid candidate has no winner");
+
+    mmse = '{MMSE_INVALID, 32'd0, 32'h7FFF_FFFF, 32'h7FFF_FFFF};
+    invalid = '{1, 1, 0, 0};
+    check(best(mmse, invalid) == 2, "invalid candidates before two valid ones, the lower valid index wins");
 
     mmse = new[0];
     invalid = new[0];
@@ -603,6 +615,13 @@
     scores = '{MMSE_INVALID, mmse};
     flags = '{1, invalid};
     check(!invalid && best(scores, flags) == 1, "invalid candidate loses to a valid one");
+
+    // On r = 0 every candidate fails, so the list has no winner
+    scores = new[2];
+    flags = new[2];
+    foreach (scores[i])
+      solve_fixed(h, broken, list[i], 16'd328, delay, scores[i], flags[i]);
+    check(flags[0] && flags[1] && best(scores, flags) == -1, "no winner when every candidate fails");
   endtask
 
   initial begin
--- a/model/model_test.f
+++ b/model/model_test.f
@@ -1,2 +1,2 @@
-model/sarez_model_pkg.sv
-model/model_test.sv
+build/eco/src/model/sarez_model_pkg.sv
+build/eco/src/model/model_test.sv
--- a/model/README.rst
+++ b/model/README.rst
@@ -35,7 +35,8 @@
      solve_fixed(h, r, list[i], noise_ratio, cursor_delay, mmse[i], invalid[i]);
    winner = best(mmse, invalid);
 
-``best`` returns -1 for an empty list, which matches ``RESULT[l].valid`` = 0.
+``best`` returns -1 for an empty list and for a list without a valid
+candidate, which matches ``RESULT[l].valid`` = 0.
 
 Types and constants
 -------------------
@@ -96,9 +97,9 @@
    * - ``solve_double(h, r, taps, noise_ratio, cursor_delay)``
      - ``real`` MMSE of the same equations in double precision
    * - ``best(logic [31:0] mmse [], bit invalid [])``
-     - Index of the winning candidate, or -1 for an empty list
+     - Index of the valid candidate with the lowest MMSE (unsigned, the lower index on a tie), or -1 when there is none
    * - ``score(logic [31:0] mmse, bit invalid)``
-     - The key that ``best`` compares (unsigned, ``MMSE_INVALID`` when invalid)
+     - The MMSE that the engine reports (``MMSE_INVALID`` when invalid)
    * - ``pack_taps(int tap [5])``
      - The 35-bit candidate word, tap j in bits 7j+6:7j
    * - ``decode_taps(logic [34:0] taps, output int tap [5])``
