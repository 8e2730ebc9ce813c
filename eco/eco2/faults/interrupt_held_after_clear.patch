diff --git a/rtl/host_regs.sv b/rtl/host_regs.sv
index 434f333..6cf78f7 100644
--- a/rtl/host_regs.sv
+++ b/rtl/host_regs.sv
@@ -324,7 +324,7 @@ module host_regs (
     if (reset) begin
       drop_nonzero <= 1'b0;
     end else if (clear_drop) begin
-      drop_nonzero <= evt_drop;
+      drop_nonzero <= drop_nonzero | evt_drop;
     end else begin
       drop_nonzero <= 1'b1;
     end
