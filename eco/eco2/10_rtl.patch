diff --git a/rtl/host_regs.sv b/rtl/host_regs.sv
index 08bc8b2..14793b6 100644
--- a/rtl/host_regs.sv
+++ b/rtl/host_regs.sv
@@ -11,6 +11,7 @@ module host_regs (
   output logic         held_error,
   output logic         cfg_enable,
   output logic         cfg_irq_enable,
+  output logic         err_irq,
   output logic [119:0] shadow_bin_map,
   output logic [7:0]   shadow_sync_thr,
   output logic [7:0]   shadow_confirm_thr,
@@ -45,7 +46,7 @@ module host_regs (
   // ID: the block's name in bits 31:8, and the revision in bits 7:0 from
   // tie cells that a metal-only change can rejoin
   localparam logic [23:0] BLOCK_NAME = 24'h42_5353;
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
   localparam logic [3:0] QUALITY_RESET = 4'd3;
 
   logic [7:0] revision;
@@ -221,11 +222,14 @@ module host_regs (
     end
   end
 
+  logic err_irq_enable;
+
   // fields too narrow for a gate of their own
   always_ff @(posedge clk) begin
     if (reset) begin
       cfg_enable <= 1'b0;
       cfg_irq_enable <= 1'b0;
+      err_irq_enable <= 1'b0;
       quality_shift <= QUALITY_RESET;
       coef_branch <= 5'd0;
     end else if (write_strobe) begin
@@ -233,6 +237,7 @@ module host_regs (
         ADDR_CTRL: begin
           cfg_enable <= held_wdata[0];
           cfg_irq_enable <= held_wdata[1];
+          err_irq_enable <= held_wdata[2];
         end
         ADDR_QUALITY: quality_shift <= held_wdata[3:0];
         ADDR_COEF_BRANCH: coef_branch <= held_wdata[4:0];
@@ -309,6 +314,33 @@ module host_regs (
     end
   end
 
+  // Each count's nonzero flag changes at the edges at which the count does,
+  // so it follows the count edge for edge: a saturating count returns to
+  // zero only on a reset or a write-clear. The error term then needs no wide
+  // compare ahead of the port.
+  logic drop_nonzero;
+  logic overrun_nonzero;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      drop_nonzero <= 1'b0;
+      overrun_nonzero <= 1'b0;
+    end else begin
+      if (clear_drop) begin
+        drop_nonzero <= evt_drop;
+      end else if (evt_drop) begin
+        drop_nonzero <= 1'b1;
+      end
+      if (clear_overrun) begin
+        overrun_nonzero <= overrun;
+      end else if (overrun) begin
+        overrun_nonzero <= 1'b1;
+      end
+    end
+  end
+
+  assign err_irq = err_irq_enable && (drop_nonzero || overrun_nonzero);
+
   // read data, held for the pclk side until the acknowledge falls
   logic [31:0] read_value;
 
@@ -321,7 +353,7 @@ module host_regs (
     end else begin
       case (held_addr)
         ADDR_ID: read_value = {BLOCK_NAME, revision};
-        ADDR_CTRL: read_value = {30'b0, cfg_irq_enable, cfg_enable};
+        ADDR_CTRL: read_value = {29'b0, err_irq_enable, cfg_irq_enable, cfg_enable};
         ADDR_STATUS: read_value = {12'b0, queue_count, 6'b0, coef_req, commit_req, 1'b0, dec_slot, dec_busy, ready};
         ADDR_SYNC_THR: read_value = {24'b0, shadow_sync_thr};
         ADDR_CONFIRM_THR: read_value = {24'b0, shadow_confirm_thr};
diff --git a/rtl/host_top.sv b/rtl/host_top.sv
index c8b25e5..97dcd21 100644
--- a/rtl/host_top.sv
+++ b/rtl/host_top.sv
@@ -92,6 +92,8 @@ module host_top (
   );
 
   logic       irq_enable;
+  logic       err_irq;
+  logic       queue_irq;
   logic       evt_drop;
   logic [3:0] queue_count;
 
@@ -108,6 +110,7 @@ module host_top (
     .held_error         (held_error),
     .cfg_enable         (cfg_enable),
     .cfg_irq_enable     (irq_enable),
+    .err_irq            (err_irq),
     .shadow_bin_map     (shadow_bin_map),
     .shadow_sync_thr    (shadow_sync_thr),
     .shadow_confirm_thr (shadow_confirm_thr),
@@ -141,9 +144,11 @@ module host_top (
     .evt_valid  (evt_valid),
     .evt_ready  (evt_ready),
     .evt_data   (evt_data),
-    .evt_irq    (evt_irq),
+    .evt_irq    (queue_irq),
     .dropped    (evt_drop),
     .count      (queue_count)
   );
 
+  assign evt_irq = queue_irq || err_irq;
+
 endmodule
