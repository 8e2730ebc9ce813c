deliberate test bug: a symbol that fails the check does not end the decode unless it is the last

--- a/rtl/dec_top.sv
+++ b/rtl/dec_top.sv
@@ -205,7 +205,7 @@
           // a failing symbol ends the decode and keeps its number for the record
           PEAK: begin
             if (spectrum_done) begin
-              if (!passed) begin
+              if (!passed && symbol == 2'd3) begin
                 rejected <= 1'b1;
                 state <= FINISH;
               end else if (symbol == 2'd3) begin
