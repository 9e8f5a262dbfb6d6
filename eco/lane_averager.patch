--- a/rtl/lane_averager.sv
+++ b/rtl/lane_averager.sv
@@ -2,8 +2,9 @@
 // read, an add and a write of the whole word for every sample. Arming drains
 // the FIFO and zeroes both banks, and the run starts at the next phase-0
 // sample and restarts from the arm whenever a phase does not follow the last
-// by the stride. A sample whose word is still in the pipeline takes the
-// pending sum instead of the stale SRAM word, so a bank never has to stall.
+// by the stride or the FIFO's write side is reset. A sample whose word is
+// still in the pipeline takes the pending sum instead of the stale SRAM word,
+// so a bank never has to stall.
 
 module lane_averager (
     input  logic        clk,
@@ -12,6 +13,7 @@
     input  logic [7:0]  fifo_sample,
     input  logic [12:0] fifo_phase,
     input  logic        fifo_overflow,
+    input  logic        fifo_wr_rst,
     output logic        fifo_pop,
     output logic        fifo_drain,
     input  logic        arm,
@@ -114,6 +116,12 @@
     assign phase_break = (state == RUN) & in_valid & ~phase_ok;
     assign in_consume = (state == WAIT_ZERO) | issue | phase_break;
 
+    // A reset of the FIFO's write side ends a run as a phase break does,
+    // because the samples lost in it need not break the phase sequence.
+    logic source_break;
+
+    assign source_break = (state == RUN) & fifo_wr_rst;
+
     // The words issued one and two cycles earlier have not been written when
     // this read happens, so their sums are taken from the write registers.
     assign forward_near = read_valid & (read_bank == in_bank) & (read_word == in_word);
@@ -181,7 +189,7 @@
 
     always_comb begin
         state_next = state;
-        if (arm || phase_break) begin
+        if (arm || phase_break || source_break) begin
             state_next = CLEAR;
         end else begin
             case (state)
@@ -221,7 +229,7 @@
         end else begin
             state <= state_next;
             fifo_drain <= (state_next == CLEAR);
-            error_break <= phase_break;
+            error_break <= phase_break | source_break;
             if (arm) begin
                 done <= 1'b0;
             end else if (state == FINISH && state_next == IDLE) begin
