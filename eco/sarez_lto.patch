--- a/rtl/sarez_lto.sv
+++ b/rtl/sarez_lto.sv
@@ -164,6 +164,7 @@
         logic [12:0] fifo_phase;
         logic        fifo_overflow;
         logic        fifo_drain;
+        logic        fifo_wr_rst;
         logic        averager_pop;
         /* verilator lint_off UNUSEDSIGNAL */
         logic        averager_busy;
@@ -191,7 +192,8 @@
             .rd_phase    (fifo_phase),
             .rd_pop      (averager_pop | lane_discard[l]),
             .rd_overflow (fifo_overflow),
-            .rd_drain    (fifo_drain)
+            .rd_drain    (fifo_drain),
+            .rd_wr_rst   (fifo_wr_rst)
         );
 
         lane_averager u_avg (
@@ -201,6 +203,7 @@
             .fifo_sample    (fifo_sample),
             .fifo_phase     (fifo_phase),
             .fifo_overflow  (fifo_overflow),
+            .fifo_wr_rst    (fifo_wr_rst),
             .fifo_pop       (averager_pop),
             .fifo_drain     (fifo_drain),
             .arm            (lane_arm[l]),
