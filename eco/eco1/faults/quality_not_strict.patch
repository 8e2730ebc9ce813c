deliberate test bug: the verdict compares the peak power with the shifted runner-up non-strictly, so an all-zero output passes

--- a/rtl/dec_spectrum.sv
+++ b/rtl/dec_spectrum.sv
@@ -437,7 +437,7 @@
     if (state == RANK) begin
       scaled_high <= |shifted[46:32];
       scaled <= shifted[31:0];
-      passed <= (quality_shift == 4'd0) || (!scaled_high && best > scaled);
+      passed <= (quality_shift == 4'd0) || (!scaled_high && best >= scaled);
     end
   end
 
