--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -139,6 +139,7 @@
   // Configuration registers and clear toggles
   logic       register_clock;
   logic       irq_enable;
+  logic       irq_overflow;
   logic [3:0] status_clear_toggle;
   logic       counter_clear_toggle;
 
@@ -155,6 +156,7 @@
       config_cull_back     <= 1'b0;
       config_front_ccw     <= 1'b0;
       irq_enable           <= 1'b0;
+      irq_overflow         <= 1'b0;
       config_width         <= '0;
       config_height        <= '0;
       config_list_base     <= '0;
@@ -167,6 +169,7 @@
         config_cull_back <= write_data[1];
         config_front_ccw <= write_data[2];
         irq_enable       <= write_data[3];
+        irq_overflow     <= write_data[4];
       end
       if (write_target) begin
         config_width  <= (config_width & ~byte_mask[11:0]) | (write_data[11:0] & byte_mask[11:0]);
@@ -263,7 +266,7 @@
     if (!axil_rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= irq_enable && (sticky[0] || sticky[2]);
+      irq <= irq_enable && (sticky[0] || sticky[2] || (irq_overflow && sticky[1]));
     end
   end
 
@@ -279,7 +282,7 @@
     read_value = '0;
     case (read_address)
       ID_ADDRESS[11:2]:          read_value = ID_VALUE;
-      CTRL_ADDRESS[11:2]:        read_value = {28'd0, irq_enable, config_front_ccw, config_cull_back, config_enable};
+      CTRL_ADDRESS[11:2]:        read_value = {27'd0, irq_overflow, irq_enable, config_front_ccw, config_cull_back, config_enable};
       STATUS_ADDRESS[11:2]:      read_value = {22'd0, init_busy, busy, 4'd0, sticky};
       TARGET_ADDRESS[11:2]:      read_value = {4'd0, config_height, 4'd0, config_width};
       LIST_BASE_ADDRESS[11:2]:   read_value = {config_list_base, 5'd0};
