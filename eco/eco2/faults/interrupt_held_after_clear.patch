diff --git a/rtl/host_regs.sv b/rtl/host_regs.sv
index 14793b6..c372874 100644
--- a/rtl/host_regs.sv
+++ b/rtl/host_regs.sv
@@ -327,7 +327,7 @@ module host_regs (
       overrun_nonzero <= 1'b0;
     end else begin
       if (clear_drop) begin
-        drop_nonzero <= evt_drop;
+        drop_nonzero <= drop_nonzero | evt_drop;
       end else if (evt_drop) begin
         drop_nonzero <= 1'b1;
       end
