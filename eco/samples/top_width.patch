--- a/rtl/top/ire_apb_regs.sv
+++ b/rtl/top/ire_apb_regs.sv
@@ -109,7 +109,7 @@
     if (apb_pwrite) begin
       case (word)
         ADDR_CTRL:       refused = apb_pwdata[0] & start_bad;
-        ADDR_WIDTH,
+        ADDR_WIDTH:      refused = busy | (apb_pwdata[6:0] == 7'd0) | (apb_pwdata[6:0] > 7'd80);
         ADDR_HEIGHT,
         ADDR_ZERO_POINT,
         ADDR_RELU6:      refused = busy;
