deliberate test bug: the decoder stores its record without waiting for the record register

--- a/rtl/dec_top.sv
+++ b/rtl/dec_top.sv
@@ -226,7 +226,7 @@
           FINISH: begin
             if (!dec_abort) begin
               if (!dec_ending) begin
-                dec_ending <= !record_valid;
+                dec_ending <= 1'b1;
               end else if (settle != 2'd2) begin
                 settle <= settle + 2'd1;
               end else begin
