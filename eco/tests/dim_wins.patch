This is a deliberate test bug: the dim label wins over the saturated one. The label test applies it
on top of the saturated label patch and expects the saturation run to fail.
--- a/rtl/region_classifier.sv
+++ b/rtl/region_classifier.sv
@@ -141,7 +141,7 @@
     if (dim_stage[4]) begin
       label = LABEL_DIM;
     end
-    if (flags_stage[4][0]) begin
+    if (flags_stage[4][0] && !dim_stage[4]) begin
       label = LABEL_SATURATED;
     end
   end
