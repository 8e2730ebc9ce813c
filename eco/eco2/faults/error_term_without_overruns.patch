deliberate test bug: the error term leaves OVERRUN out, so capture overruns never raise the interrupt

diff --git a/rtl/host_regs.sv b/rtl/host_regs.sv
index 3ff84e5..25a5d6c 100644
--- a/rtl/host_regs.sv
+++ b/rtl/host_regs.sv
@@ -314,7 +314,7 @@ module host_regs (
     end
   end
 
-  assign err_irq = err_irq_enable && (drop_count != 16'd0 || overrun_count != 16'd0);
+  assign err_irq = err_irq_enable && drop_count != 16'd0;
 
   // read data, held for the pclk side until the acknowledge falls
   logic [31:0] read_value;
