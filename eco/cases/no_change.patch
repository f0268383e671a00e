--- a/rtl/part/ire_front_depthwise.sv
+++ b/rtl/part/ire_front_depthwise.sv
@@ -61,7 +61,7 @@
   assign shift = window_ready
               && start_free
               && start_slot
-              && (in_flight < 2'd2 || pixel_taken);
+              && (in_flight <= 2'd1 || pixel_taken);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
