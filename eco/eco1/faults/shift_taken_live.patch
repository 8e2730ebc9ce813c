deliberate test bug: the verdict takes quality_shift as it is at the verdict, not as it was when the decode started

--- a/rtl/dec_top.sv
+++ b/rtl/dec_top.sv
@@ -371,7 +371,7 @@
     .seed       (kick & (symbol == 2'd0)),
     .start      (spectrum_start),
     .mode       (spectrum_mode),
-    .quality_shift (quality),
+    .quality_shift (quality_shift),
     .fft_start  (fft_start),
     .fft_we     (fft_we),
     .fft_wdata  (fft_wdata),
