deliberate test bug: the revision wrapper keeps the base's joint, so ID reads 0x42535301

diff --git a/rtl/host_regs.sv b/rtl/host_regs.sv
index 3ff84e5..607d5f6 100644
--- a/rtl/host_regs.sv
+++ b/rtl/host_regs.sv
@@ -46,7 +46,7 @@ module host_regs (
   // ID: the block's name in bits 31:8, and the revision in bits 7:0 from
   // tie cells that a metal-only change can rejoin
   localparam logic [23:0] BLOCK_NAME = 24'h42_5353;
-  localparam logic [7:0] REVISION = 8'h02;
+  localparam logic [7:0] REVISION = 8'h01;
   localparam logic [3:0] QUALITY_RESET = 4'd3;
 
   logic [7:0] revision;
