deliberate test bug: a write of CTRL never sets bit 2, so err_irq_enable stays 0 and the error interrupt never rises

diff --git a/rtl/host_regs.sv b/rtl/host_regs.sv
index 3ff84e5..1ff1bb8 100644
--- a/rtl/host_regs.sv
+++ b/rtl/host_regs.sv
@@ -237,7 +237,7 @@ module host_regs (
         ADDR_CTRL: begin
           cfg_enable <= held_wdata[0];
           cfg_irq_enable <= held_wdata[1];
-          err_irq_enable <= held_wdata[2];
+          err_irq_enable <= 1'b0;
         end
         ADDR_QUALITY: quality_shift <= held_wdata[3:0];
         ADDR_COEF_BRANCH: coef_branch <= held_wdata[4:0];
