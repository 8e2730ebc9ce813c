deliberate test bug: the error term passes a register, so evt_irq follows a count one cycle late

diff --git a/rtl/host_regs.sv b/rtl/host_regs.sv
index 3ff84e5..e4bea3a 100644
--- a/rtl/host_regs.sv
+++ b/rtl/host_regs.sv
@@ -314,7 +314,9 @@ module host_regs (
     end
   end
 
-  assign err_irq = err_irq_enable && (drop_count != 16'd0 || overrun_count != 16'd0);
+  always_ff @(posedge clk) begin
+    err_irq <= err_irq_enable && (drop_count != 16'd0 || overrun_count != 16'd0);
+  end
 
   // read data, held for the pclk side until the acknowledge falls
   logic [31:0] read_value;
