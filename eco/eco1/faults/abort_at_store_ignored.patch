deliberate test bug: an abort in the cycle of the store no longer drops the decoder's record

--- a/rtl/dec_top.sv
+++ b/rtl/dec_top.sv
@@ -224,7 +224,7 @@
           // after, so that the correlator, which registers it, aborts only a decode that can
           // still drop its record. An abort up to the cycle of the store drops the new record.
           FINISH: begin
-            if (!dec_abort) begin
+            if (1'b1) begin
               if (!dec_ending) begin
                 dec_ending <= !record_valid;
               end else if (settle != 2'd2) begin
