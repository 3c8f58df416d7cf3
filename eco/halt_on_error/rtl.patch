--- a/rtl/cwb_regs.v
+++ b/rtl/cwb_regs.v
@@ -74,19 +74,6 @@
   assign write_snoops = write_access & (index == 3'd6);
   assign write_stalls = write_access & (index == 3'd7);
 
-  // CTRL
-  always @(posedge clk) begin
-    if (rst) begin
-      enable <= 1'b1;
-      flush_start <= 1'b0;
-    end else begin
-      if (write_ctrl) begin
-        enable <= reg_wdata[0];
-      end
-      flush_start <= write_ctrl & reg_wdata[1] & ~flush_busy;
-    end
-  end
-
   // ERR_INFO AND ERR_ADDR
   reg        err_valid;
   reg  [1:0] err_cause;
@@ -124,6 +111,28 @@
     end
   end
 
+  // CTRL
+  // While halt_on_error is set and ERR_INFO holds an error, enable is cleared and no write can set it,
+  // so the engine stops taking records the cycle after a capture.
+  reg halt_on_error;
+
+  always @(posedge clk) begin
+    if (rst) begin
+      enable <= 1'b1;
+      halt_on_error <= 1'b0;
+      flush_start <= 1'b0;
+    end else begin
+      if (write_ctrl) begin
+        enable <= reg_wdata[0];
+        halt_on_error <= reg_wdata[2];
+      end
+      if (halt_on_error & err_valid) begin
+        enable <= 1'b0;
+      end
+      flush_start <= write_ctrl & reg_wdata[1] & ~flush_busy;
+    end
+  end
+
   // COUNTERS
   reg [31:0] record_count;
   reg [31:0] push_count;
@@ -167,7 +176,7 @@
 
   always @* begin
     case (index)
-      3'd0: read_value = {30'd0, flush_busy, enable};
+      3'd0: read_value = {29'd0, halt_on_error, flush_busy, enable};
       3'd1: read_value = {16'd0, TRACKER_FIELD, 5'd0, err_valid, flush_busy, core_ready};
       3'd2: read_value = {err_valid, 1'b0, err_cause, 1'b0, err_port_reg, 8'd0, err_addr_high};
       3'd3: read_value = err_addr_low;
