deliberate test bug: the guard ends one output short on the late side of the peak

--- a/rtl/dec_spectrum.sv
+++ b/rtl/dec_spectrum.sv
@@ -44,7 +44,7 @@
 
   // outputs within this cyclic distance of the peak are left out of the runner-up
   localparam logic [10:0] GUARD = 11'd520;
-  localparam logic [10:0] JUDGED_FIRST = 11'd1041;
+  localparam logic [10:0] JUDGED_FIRST = 11'd1040;
 
   typedef enum logic [2:0] {
     IDLE,
