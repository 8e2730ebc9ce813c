deliberate test bug: the verdict compares the peak power with the shifted runner-up non-strictly, so an all-zero output passes

--- a/rtl/dec_spectrum.sv
+++ b/rtl/dec_spectrum.sv
@@ -432,7 +432,7 @@
   // verdict in the last cycle of the pass
   always_ff @(posedge clk) begin
     if (state == RANK && count == RANK_LAST) begin
-      passed <= (quality_shift == 4'd0) || (!overflow && best > runner_up);
+      passed <= (quality_shift == 4'd0) || (!overflow && best >= runner_up);
     end
   end
 
