--- a/rtl/host_if.v
+++ b/rtl/host_if.v
@@ -112,6 +112,7 @@
 
     // settings
     reg [3:0]  control_q;
+    reg        drop_irq_enable_q;
     reg        peak_clear_q;
     reg [15:0] threshold_q;
     reg [15:0] detect_q;
@@ -122,6 +123,7 @@
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             control_q <= 4'd0;
+            drop_irq_enable_q <= 1'b0;
             peak_clear_q <= 1'b0;
             threshold_q <= 16'h0400;
             detect_q <= 16'h2008;
@@ -132,6 +134,7 @@
             peak_clear_q <= write_control & write_data[4];
             if (write_control) begin
                 control_q <= write_data[3:0];
+                drop_irq_enable_q <= write_data[5];
             end
             if (write_threshold) begin
                 threshold_q <= write_data[15:0];
@@ -290,13 +293,26 @@
         .dropped(fifo_dropped)
     );
 
+    // a drop in the cycle of a write-one-to-clear keeps the flag
+    reg record_dropped_q;
+
+    always @(posedge clk or negedge dp_rst_n) begin
+        if (!dp_rst_n) begin
+            record_dropped_q <= 1'b0;
+        end else if (fifo_dropped) begin
+            record_dropped_q <= 1'b1;
+        end else if (write_status && write_data[11]) begin
+            record_dropped_q <= 1'b0;
+        end
+    end
+
     reg irq_q;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             irq_q <= 1'b0;
         end else begin
-            irq_q <= control_q[3] & (fifo_level != 5'd0);
+            irq_q <= (control_q[3] & (fifo_level != 5'd0)) | (drop_irq_enable_q & record_dropped_q);
         end
     end
 
@@ -329,8 +345,8 @@
     always @* begin
         case (read_address)
             ADDR_ID: read_data = CHIP_ID;
-            ADDR_CONTROL: read_data = {28'd0, control_q};
-            ADDR_STATUS: read_data = {21'd0, detect_state, refused_flag_q, bist_busy, fifo_level != 5'd0, fifo_level};
+            ADDR_CONTROL: read_data = {26'd0, drop_irq_enable_q, 1'b0, control_q};
+            ADDR_STATUS: read_data = {20'd0, record_dropped_q, detect_state, refused_flag_q, bist_busy, fifo_level != 5'd0, fifo_level};
             ADDR_THRESHOLD: read_data = {16'd0, threshold_q};
             ADDR_DETECT: read_data = {16'd0, detect_q};
             ADDR_REPLICA_ADDR: read_data = {23'd0, replica_addr_q};
