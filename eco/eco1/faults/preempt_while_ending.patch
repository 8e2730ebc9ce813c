deliberate test bug: the correlator preempts a decode that signals its end

--- a/rtl/corr_detector.sv
+++ b/rtl/corr_detector.sv
@@ -194,7 +194,7 @@
   assign start_idle = declared & ~run_valid;
 
   // a decode that is about to store its record is left to finish
-  assign preempt = declared & run_valid & pending & older & ~ending;
+  assign preempt = declared & run_valid & pending & older;
   assign log_pending = declared & ~start_idle & ~preempt;
   assign fail_abort = confirm_fail & running_here & started & ~ending;
   assign restart_abort = restart & running_here & ~ending;
