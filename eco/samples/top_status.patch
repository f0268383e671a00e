--- a/rtl/top/ire_apb_regs.sv
+++ b/rtl/top/ire_apb_regs.sv
@@ -91,7 +91,7 @@
       ADDR_ID:         read_value = ID_VALUE;
       ADDR_HWCFG:      read_value = HWCFG_VALUE;
       ADDR_CTRL:       read_value = 32'd0;
-      ADDR_STATUS:     read_value = {30'd0, core_reset, busy};
+      ADDR_STATUS:     read_value = {29'd0, done, core_reset, busy};
       ADDR_IRQ_STATUS: read_value = {31'd0, done};
       ADDR_IRQ_ENABLE: read_value = {31'd0, done_enable};
       ADDR_WIDTH:      read_value = {25'd0, width};
