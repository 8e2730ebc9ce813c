deliberate test bug: the error term remembers a count until the next reset, so a write-clear no longer lowers the interrupt

diff --git a/rtl/host_regs.sv b/rtl/host_regs.sv
index 3ff84e5..9c77a53 100644
--- a/rtl/host_regs.sv
+++ b/rtl/host_regs.sv
@@ -314,7 +314,17 @@ module host_regs (
     end
   end
 
-  assign err_irq = err_irq_enable && (drop_count != 16'd0 || overrun_count != 16'd0);
+  logic error_seen;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      error_seen <= 1'b0;
+    end else if (drop_count != 16'd0 || overrun_count != 16'd0) begin
+      error_seen <= 1'b1;
+    end
+  end
+
+  assign err_irq = err_irq_enable && (error_seen || drop_count != 16'd0 || overrun_count != 16'd0);
 
   // read data, held for the pclk side until the acknowledge falls
   logic [31:0] read_value;
