--- a/rtl/capture_fifo.sv
+++ b/rtl/capture_fifo.sv
@@ -18,7 +18,8 @@
     output logic [12:0] rd_phase,
     input  logic        rd_pop,
     output logic        rd_overflow,
-    input  logic        rd_drain
+    input  logic        rd_drain,
+    output logic        rd_wr_rst
 );
 
     localparam int DEPTH = 16;
@@ -48,6 +49,7 @@
 
     assign wr_side_rst = wr_rst | rd_rst_on_wr;
     assign rd_side_rst = rd_rst | wr_rst_on_rd;
+    assign rd_wr_rst = wr_rst_on_rd;
 
     // Lane port registers
     logic        in_valid;
