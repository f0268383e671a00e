--- a/rtl/top/ire_sequencer.sv
+++ b/rtl/top/ire_sequencer.sv
@@ -59,7 +59,7 @@
   // slot, while a partition already holds its next step in its second slot
   assign issue_layer = layer_pending;
   assign issue_drain = layer_active & ~layer_pending & (drains_left != 19'd0) & (&psum_waiting)
-                     & (drain_gap == 3'd0) & (output_credit != 2'd0) & (residual_count > residual_reserved);
+                     & (drain_gap <= 3'd1) & (output_credit != 2'd0) & (residual_count > residual_reserved);
   assign issue_step = layer_active & ~layer_pending & ~issue_drain & (steps_left != 19'd0) & (&step_room)
                     & ((pixels_left == 19'd0) | pixel_valid);
   assign pixel_pop = issue_step & (pixels_left != 19'd0);
