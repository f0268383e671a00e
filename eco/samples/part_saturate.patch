--- a/rtl/part/ire_front_requantizer.sv
+++ b/rtl/part/ire_front_requantizer.sv
@@ -37,7 +37,7 @@
 
   always_ff @(posedge clk) begin
     if (biased_wide[24] != biased_wide[23]) begin
-      biased <= biased_wide[24] ? 24'sh800000 : 24'sh7fffff;
+      biased <= biased_wide[24] ? 24'sh800001 : 24'sh7fffff;
     end else begin
       biased <= biased_wide[23:0];
     end
