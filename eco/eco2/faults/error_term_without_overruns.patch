diff --git a/rtl/host_regs.sv b/rtl/host_regs.sv
index 14793b6..6400f1d 100644
--- a/rtl/host_regs.sv
+++ b/rtl/host_regs.sv
@@ -339,7 +339,7 @@ module host_regs (
     end
   end
 
-  assign err_irq = err_irq_enable && (drop_nonzero || overrun_nonzero);
+  assign err_irq = err_irq_enable && drop_nonzero;
 
   // read data, held for the pclk side until the acknowledge falls
   logic [31:0] read_value;
