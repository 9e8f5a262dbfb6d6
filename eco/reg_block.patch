--- a/rtl/reg_block.sv
+++ b/rtl/reg_block.sv
@@ -254,8 +254,6 @@
             core_state <= CORE_IDLE;
             open_count <= '0;
             xfer_ack <= 1'b0;
-            xfer_rdata <= '0;
-            xfer_error <= 1'b0;
             host_open <= 1'b0;
             host_req <= 1'b0;
             host_write <= 1'b0;
@@ -275,8 +273,6 @@
                             core_state <= CORE_LIST_OPEN;
                         end else begin
                             xfer_ack <= 1'b1;
-                            xfer_rdata <= read_data;
-                            xfer_error <= access_error;
                             core_state <= CORE_ACK;
                         end
                     end
@@ -295,8 +291,6 @@
                     if (host_ack) begin
                         host_open <= 1'b0;
                         xfer_ack <= 1'b1;
-                        xfer_rdata <= host_write ? '0 : host_rdata;
-                        xfer_error <= 1'b0;
                         core_state <= CORE_ACK;
                     end
                 end
@@ -310,6 +304,21 @@
         end
     end
 
+    // Answer
+    // The answer has no reset and is not loaded while the core is in reset.
+    // The port can take the acknowledge before it sees the core reset, and
+    // then copies this answer, so a reset must not clear it. The acknowledge
+    // still falls with the reset.
+    always_ff @(posedge core_clk) begin
+        if (!core_rst && core_state == CORE_IDLE && req_seen && !(is_list && !refused)) begin
+            xfer_rdata <= read_data;
+            xfer_error <= access_error;
+        end else if (!core_rst && core_state == CORE_LIST_WAIT && host_ack) begin
+            xfer_rdata <= host_write ? '0 : host_rdata;
+            xfer_error <= 1'b0;
+        end
+    end
+
     // Run start
     always_ff @(posedge core_clk) begin
         if (core_rst) begin
