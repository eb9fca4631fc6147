--- a/rtl/region_classifier.sv
+++ b/rtl/region_classifier.sv
@@ -23,6 +23,7 @@
 
   localparam logic [3:0] LABEL_DIM = 4'hE;
   localparam logic [3:0] LABEL_NONE = 4'hF;
+  localparam logic [3:0] LABEL_SATURATED = 4'hC;
 
   logic                  valid_stage [1:4];
   logic [11:0]           g_stage     [1:4];
@@ -140,6 +141,9 @@
     if (dim_stage[4]) begin
       label = LABEL_DIM;
     end
+    if (flags_stage[4][0]) begin
+      label = LABEL_SATURATED;
+    end
   end
 
   always_ff @(posedge clk) begin
--- a/model/pacc_model_pkg.sv
+++ b/model/pacc_model_pkg.sv
@@ -11,6 +11,7 @@
   localparam logic [7:0] ADDRESS_DIM_THRESHOLD = 8'h0A;
   localparam logic [7:0] ADDRESS_REGION_BASE = 8'h10;
 
+  localparam logic [3:0] LABEL_SATURATED = 4'hC;
   localparam logic [3:0] LABEL_LOST = 4'hD;
   localparam logic [3:0] LABEL_DIM = 4'hE;
   localparam logic [3:0] LABEL_NONE = 4'hF;
@@ -212,7 +213,9 @@
       rotated_s = clamp((b * g + a * s + 2048) >>> 12);
 
       label = LABEL_NONE;
-      if (count[pixel] == 0 || count[pixel] < int'(active.dim_threshold)) begin
+      if (saturated[pixel]) begin
+        label = LABEL_SATURATED;
+      end else if (count[pixel] == 0 || count[pixel] < int'(active.dim_threshold)) begin
         label = LABEL_DIM;
       end else begin
         for (int region = region_count - 1; region >= 0; region--) begin
--- a/tb/pacc_slice_tb.sv
+++ b/tb/pacc_slice_tb.sv
@@ -2364,6 +2364,7 @@
   task automatic run_saturation();
     int pixel_merged;
     int pixel_single;
+    int pixel_dim;
     int bin;
     bring_up();
     pixel_merged = pixel_in_bank(0);
@@ -2393,6 +2394,8 @@
         queue_idle(0, 1);
       end
     end
+    label_pixels = '{pixel_merged, pixel_single};
+    label_values = '{LABEL_SATURATED, LABEL_SATURATED};
     run_frame();
 
     // empty frame, then a sparse one
@@ -2462,6 +2465,20 @@
       queue_photon(0, 400 + corner, 3 + corner);
     end
     run_frame();
+
+    // Merged pairs alone stop the count at 4094, which DIM_THRESHOLD = 4095 makes dim, and
+    // the saturated label must still win over the dim one.
+    write_register(ADDRESS_DIM_THRESHOLD, 32'd4095);
+    commit_settings();
+    pixel_dim = pixel_in_bank(3);
+    for (int cycle = 0; cycle < 2050; cycle++) begin
+      queue_photon(0, pixel_dim, bin);
+      queue_photon(1, pixel_dim, bin);
+    end
+    label_pixels = '{pixel_dim};
+    label_values = '{LABEL_SATURATED};
+    $display("saturated at 4094 and dim: frame %0d pixel %0d", frames_received, pixel_dim);
+    run_frame();
     check_status();
   endtask
 
