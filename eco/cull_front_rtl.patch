--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -36,6 +36,7 @@
   // Configuration
   output logic        config_enable,
   output logic        config_cull_back,
+  output logic        config_cull_front,
   output logic        config_front_ccw,
   output logic [11:0] config_width,
   output logic [11:0] config_height,
@@ -179,6 +180,7 @@
     if (!axil_rst_n) begin
       config_enable        <= 1'b0;
       config_cull_back     <= 1'b0;
+      config_cull_front    <= 1'b0;
       config_front_ccw     <= 1'b0;
       irq_enable           <= 1'b0;
       irq_overflow         <= 1'b0;
@@ -195,6 +197,7 @@
         config_front_ccw <= write_data[2];
         irq_enable       <= write_data[3];
         irq_overflow     <= write_data[4];
+        config_cull_front <= write_data[5];
       end
       if (write_target) begin
         config_width  <= (config_width & ~byte_mask[11:0]) | (write_data[11:0] & byte_mask[11:0]);
@@ -323,7 +326,7 @@
     read_value = '0;
     case (read_address)
       ID_ADDRESS[11:2]:          read_value = ID_VALUE;
-      CTRL_ADDRESS[11:2]:        read_value = {27'd0, irq_overflow, irq_enable, config_front_ccw, config_cull_back, config_enable};
+      CTRL_ADDRESS[11:2]:        read_value = {26'd0, config_cull_front, irq_overflow, irq_enable, config_front_ccw, config_cull_back, config_enable};
       STATUS_ADDRESS[11:2]:      read_value = {22'd0, init_busy, busy, 4'd0, sticky};
       TARGET_ADDRESS[11:2]:      read_value = {4'd0, config_height, 4'd0, config_width};
       LIST_BASE_ADDRESS[11:2]:   read_value = {config_list_base, 5'd0};
--- a/rtl/binning.sv
+++ b/rtl/binning.sv
@@ -13,6 +13,7 @@
 
   input  logic            config_enable,
   input  logic            config_cull_back,
+  input  logic            config_cull_front,
   input  logic            config_front_ccw,
   input  logic [11:0]     config_width,
   input  logic [11:0]     config_height,
@@ -85,6 +86,7 @@
     .in_data           (release_data),
     .sample_config     (pass_first),
     .config_cull_back  (config_cull_back),
+    .config_cull_front (config_cull_front),
     .config_front_ccw  (config_front_ccw),
     .config_width      (config_width),
     .config_height     (config_height),
--- a/rtl/tiler.sv
+++ b/rtl/tiler.sv
@@ -110,6 +110,7 @@
   // Configuration
   logic             config_enable;
   logic             config_cull_back;
+  logic             config_cull_front;
   logic             config_front_ccw;
   logic [11:0]      config_width;
   logic [11:0]      config_height;
@@ -127,6 +128,7 @@
     .tri_ready         (tri_ready_ungated),
     .config_enable     (config_enable),
     .config_cull_back  (config_cull_back),
+    .config_cull_front (config_cull_front),
     .config_front_ccw  (config_front_ccw),
     .config_width      (config_width),
     .config_height     (config_height),
@@ -210,6 +212,7 @@
     .irq                (irq),
     .config_enable      (config_enable),
     .config_cull_back   (config_cull_back),
+    .config_cull_front  (config_cull_front),
     .config_front_ccw   (config_front_ccw),
     .config_width       (config_width),
     .config_height      (config_height),
--- a/rtl/tri_setup.sv
+++ b/rtl/tri_setup.sv
@@ -21,6 +21,7 @@
 
   input  logic                sample_config,
   input  logic                config_cull_back,
+  input  logic                config_cull_front,
   input  logic                config_front_ccw,
   input  logic [11:0]         config_width,
   input  logic [11:0]         config_height,
@@ -49,6 +50,7 @@
   // Pass configuration
   // A render target of width 0 has no bins, so its last bin is -1.
   logic              pass_cull_back;
+  logic              pass_cull_front;
   logic              pass_front_ccw;
   logic signed [6:0] pass_bin_x_last;
   logic signed [6:0] pass_bin_y_last;
@@ -76,6 +78,7 @@
 
   always_ff @(posedge config_clk) begin
     pass_cull_back  <= config_cull_back;
+    pass_cull_front <= config_cull_front;
     pass_front_ccw  <= config_front_ccw;
     pass_bin_x_last <= last_bin(config_width);
     pass_bin_y_last <= last_bin(config_height);
@@ -379,7 +382,8 @@
   assign zero_area     = (stage4_area == 34'sd0);
   assign negative_area = stage4_area[33];
   assign front_facing  = (negative_area != pass_front_ccw);
-  assign culled        = zero_area || (pass_cull_back && !front_facing) || stage4_off_target;
+  assign culled        = zero_area || (pass_cull_back && !front_facing) || (pass_cull_front && front_facing)
+                         || stage4_off_target;
   assign keep          = stage4_marker || (!stage4_error && !culled);
 
   // Normalizing swaps vertices 1 and 2. The new edges are the old ones
