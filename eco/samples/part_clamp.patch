--- a/rtl/part/ire_front.sv
+++ b/rtl/part/ire_front.sv
@@ -155,8 +155,8 @@
     end else begin
       width           <= beat_data[10:4];
       height          <= beat_data[22:11];
-      expansion_clamp <= beat_data[30:23];
-      depthwise_clamp <= beat_data[38:31];
+      expansion_clamp <= (beat_data[30:23] == 8'd0) ? 8'd255 : beat_data[30:23];
+      depthwise_clamp <= (beat_data[38:31] == 8'd0) ? 8'd255 : beat_data[38:31];
     end
   end
 
