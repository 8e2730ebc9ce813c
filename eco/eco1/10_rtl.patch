diff --git a/rtl/bss_top.sv b/rtl/bss_top.sv
index 2b7fde2..0ae84b8 100644
--- a/rtl/bss_top.sv
+++ b/rtl/bss_top.sv
@@ -75,6 +75,7 @@ module bss_top (
   logic [7:0]   live_sync_thr;
   logic [7:0]   live_confirm_thr;
   logic [23:0]  cfg_pend_timeout;
+  logic [3:0]   quality_shift;
   logic         coef_req;
   logic [4:0]   coef_branch;
   logic [215:0] coef_word;
@@ -91,6 +92,7 @@ module bss_top (
   logic [4:0]  dec_slot;
   logic [31:0] dec_sync_time;
   logic        dec_busy;
+  logic        dec_ending;
 
   // symbol-0 copy
   logic         hist_req;
@@ -209,6 +211,7 @@ module bss_top (
     .dec_slot           (dec_slot),
     .dec_sync_time      (dec_sync_time),
     .dec_busy           (dec_busy),
+    .dec_ending         (dec_ending),
     .hist_req           (hist_req),
     .hist_lane          (hist_lane),
     .hist_addr          (hist_addr),
@@ -234,7 +237,9 @@ module bss_top (
     .dec_abort          (dec_abort),
     .dec_slot           (dec_slot),
     .dec_sync_time      (dec_sync_time),
+    .quality_shift      (quality_shift),
     .dec_busy           (dec_busy),
+    .dec_ending         (dec_ending),
     .hist_req           (hist_req),
     .hist_lane          (hist_lane),
     .hist_addr          (hist_addr),
@@ -277,6 +282,7 @@ module bss_top (
     .commit_req         (commit_req),
     .commit_ack         (commit_ack),
     .cfg_pend_timeout   (cfg_pend_timeout),
+    .quality_shift      (quality_shift),
     .coef_req           (coef_req),
     .coef_branch        (coef_branch),
     .coef_word          (coef_word),
diff --git a/rtl/corr_core.sv b/rtl/corr_core.sv
index ba89ba7..26b8fb4 100644
--- a/rtl/corr_core.sv
+++ b/rtl/corr_core.sv
@@ -37,6 +37,7 @@ module corr_core (
   output logic [4:0]   dec_slot,
   output logic [31:0]  dec_sync_time,
   input  logic         dec_busy,
+  input  logic         dec_ending,
 
   output logic         evt_valid,
   input  logic         evt_ready,
@@ -798,6 +799,7 @@ module corr_core (
     .second_valid   (second_valid),
     .second_record  (second_record),
     .dec_busy       (dec_busy),
+    .dec_ending     (dec_ending),
     .dec_start      (dec_start),
     .dec_abort      (dec_abort),
     .dec_slot       (dec_slot),
diff --git a/rtl/corr_detector.sv b/rtl/corr_detector.sv
index d89a087..f323d5b 100644
--- a/rtl/corr_detector.sv
+++ b/rtl/corr_detector.sv
@@ -38,6 +38,7 @@ module corr_detector (
   output logic [44:0]  second_record,
 
   input  logic         dec_busy,
+  input  logic         dec_ending,
   output logic         dec_start,
   output logic         dec_abort,
   output logic [4:0]   dec_slot,
@@ -162,6 +163,7 @@ module corr_detector (
   end
 
   // arbitration
+  logic        ending;
   logic        cleared_here;
   logic        claim_held;
   logic        by_sync_held;
@@ -175,16 +177,27 @@ module corr_detector (
   logic        drop;
   logic [31:0] start_age;
 
+  // registered, because the decoder lies across the block
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      ending <= 1'b0;
+    end else begin
+      ending <= dec_ending;
+    end
+  end
+
   assign cleared_here = clear_valid & clear_slot == slot;
   assign claim_held = claim & ~cleared_here;
   assign by_sync_held = by_sync & ~cleared_here;
   assign running_here = run_valid & run_slot == slot;
   assign pending = claim_held & ~running_here;
   assign start_idle = declared & ~run_valid;
-  assign preempt = declared & run_valid & pending & older;
+
+  // a decode that is about to store its record is left to finish
+  assign preempt = declared & run_valid & pending & older & ~ending;
   assign log_pending = declared & ~start_idle & ~preempt;
-  assign fail_abort = confirm_fail & running_here & started;
-  assign restart_abort = restart & running_here;
+  assign fail_abort = confirm_fail & running_here & started & ~ending;
+  assign restart_abort = restart & running_here & ~ending;
   assign start_age = pending ? age : sync_time;
 
   always_comb begin
diff --git a/rtl/corr_top.sv b/rtl/corr_top.sv
index 853dd0c..fc5d8ec 100644
--- a/rtl/corr_top.sv
+++ b/rtl/corr_top.sv
@@ -32,6 +32,7 @@ module corr_top (
   output logic [4:0]        dec_slot,
   output logic [31:0]       dec_sync_time,
   input  logic              dec_busy,
+  input  logic              dec_ending,
 
   input  logic              hist_req,
   input  logic [2:0]        hist_lane,
@@ -90,6 +91,7 @@ module corr_top (
     .dec_slot           (dec_slot),
     .dec_sync_time      (dec_sync_time),
     .dec_busy           (dec_busy),
+    .dec_ending         (dec_ending),
     .evt_valid          (evt_valid),
     .evt_ready          (evt_ready),
     .evt_data           (evt_data)
diff --git a/rtl/dec_spectrum.sv b/rtl/dec_spectrum.sv
index f084a6e..3ae0d94 100644
--- a/rtl/dec_spectrum.sv
+++ b/rtl/dec_spectrum.sv
@@ -5,6 +5,7 @@ module dec_spectrum (
   input  logic        seed,
   input  logic        start,
   input  logic [1:0]  mode,
+  input  logic [3:0]  quality_shift,
 
   input  logic        fft_start,
   input  logic        fft_we,
@@ -23,7 +24,8 @@ module dec_spectrum (
   input  logic [38:0] prev_rdata,
 
   output logic        done,
-  output logic [10:0] peak
+  output logic [10:0] peak,
+  output logic        passed
 );
 
   // mode 0 copies the spectrum to the previous-symbol memory
@@ -38,12 +40,18 @@ module dec_spectrum (
   localparam logic [11:0] BIN_LAST = 12'd3007;
   localparam logic [11:0] ZERO_LAST = 12'd549;
   localparam logic [11:0] SCAN_LAST = 12'd2057;
+  localparam logic [11:0] RANK_LAST = 12'd2080;
+
+  // outputs within this cyclic distance of the peak are left out of the runner-up
+  localparam logic [10:0] GUARD = 11'd520;
+  localparam logic [10:0] JUDGED_FIRST = 11'd1041;
 
   typedef enum logic [2:0] {
     IDLE,
     ZERO,
     BINS,
-    SCAN
+    SCAN,
+    RANK
   } state_t;
 
   function automatic logic [10:0] reverse(input logic [10:0] value);
@@ -195,6 +203,15 @@ module dec_spectrum (
 
         SCAN: begin
           if (count == SCAN_LAST) begin
+            count <= 12'd0;
+            state <= RANK;
+          end else begin
+            count <= count + 12'd1;
+          end
+        end
+
+        RANK: begin
+          if (count == RANK_LAST) begin
             done <= 1'b1;
             state <= IDLE;
           end else begin
@@ -222,7 +239,7 @@ module dec_spectrum (
   logic [5:1]  chip;
   logic        scan_read;
 
-  assign scan_read = (state == SCAN) && (count < 12'd2048);
+  assign scan_read = (state == SCAN || state == RANK) && (count < 12'd2048);
 
   always_ff @(posedge clk) begin
     if (reset | clear) begin
@@ -371,20 +388,54 @@ module dec_spectrum (
   logic [31:0] best;
   logic [10:0] index;
 
+  // In the second pass index counts (j - peak + GUARD) mod 2048, which is at most
+  // 2 * GUARD inside the guard.
   always_ff @(posedge clk) begin
     if (reset | start) begin
       best <= 32'd0;
       peak <= 11'd0;
       index <= 11'd0;
+    end else if (state == SCAN && count == SCAN_LAST) begin
+      index <= GUARD - peak;
     end else if (mode_q == SEARCH && valid[9]) begin
       index <= index + 11'd1;
-      if (total[31:0] > best) begin
+      if (state == SCAN && total[31:0] > best) begin
         best <= total[31:0];
         peak <= index;
       end
     end
   end
 
+  // second pass: largest power outside the guard, in the same order
+  logic [31:0] runner_up;
+  logic        judged;
+  logic        doubling;
+  logic        overflow;
+
+  assign judged = index >= JUDGED_FIRST;
+
+  // the runner-up is doubled quality_shift times in place, in cycles 2064 to 2079 of the pass
+  assign doubling = (state == RANK) && (count[11:4] == 8'h81) && (count[3:0] < quality_shift);
+
+  always_ff @(posedge clk) begin
+    if (reset | start) begin
+      runner_up <= 32'd0;
+      overflow <= 1'b0;
+    end else if (doubling) begin
+      runner_up <= runner_up << 1;
+      overflow <= overflow | runner_up[31];
+    end else if (state == RANK && valid[9] && judged && total[31:0] > runner_up) begin
+      runner_up <= total[31:0];
+    end
+  end
+
+  // verdict in the last cycle of the pass
+  always_ff @(posedge clk) begin
+    if (state == RANK && count == RANK_LAST) begin
+      passed <= (quality_shift == 4'd0) || (!overflow && best > runner_up);
+    end
+  end
+
   // memory controls for the next cycle
   always_ff @(posedge clk) begin
     if (reset | clear) begin
diff --git a/rtl/dec_top.sv b/rtl/dec_top.sv
index 833ffcd..ef7a1e5 100644
--- a/rtl/dec_top.sv
+++ b/rtl/dec_top.sv
@@ -14,7 +14,9 @@ module dec_top (
   input  logic         dec_abort,
   input  logic [4:0]   dec_slot,
   input  logic [31:0]  dec_sync_time,
+  input  logic [3:0]   quality_shift,
   output logic         dec_busy,
+  output logic         dec_ending,
 
   output logic         hist_req,
   output logic [2:0]   hist_lane,
@@ -41,6 +43,8 @@ module dec_top (
 );
 
   localparam logic [2:0] DECODED = 3'd5;
+  localparam logic [2:0] DECODE_ABORT = 3'd6;
+  localparam logic [4:0] NO_PEAK = 5'd3;
   localparam logic [1:0] COPY = 2'd0;
   localparam logic [1:0] CROSS = 2'd1;
   localparam logic [1:0] SEARCH = 2'd2;
@@ -85,10 +89,14 @@ module dec_top (
   logic [1:0]  spectrum_mode;
   logic [7:0]  bits [2];
   logic [7:0]  word;
+  logic [3:0]  quality;
+  logic        rejected;
+  logic [1:0]  settle;
 
   logic        farrow_done;
   logic        spectrum_done;
   logic [10:0] peak;
+  logic        passed;
   logic        fft_busy;
   logic        fft_done;
   logic [10:0] shift;
@@ -120,6 +128,9 @@ module dec_top (
       spectrum_mode <= COPY;
       record_valid <= 1'b0;
       slot <= 5'd0;
+      rejected <= 1'b0;
+      dec_ending <= 1'b0;
+      settle <= 2'd0;
     end else begin
       kick <= 1'b0;
       fft_start <= 1'b0;
@@ -130,13 +141,18 @@ module dec_top (
       end
 
       if (abort && state != IDLE) begin
+        dec_ending <= 1'b0;
+        settle <= 2'd0;
         state <= DRAIN;
       end else begin
         case (state)
           IDLE: begin
+            dec_ending <= 1'b0;
             if (dec_start) begin
               slot <= dec_slot;
               sync_time <= dec_sync_time;
+              quality <= quality_shift;
+              rejected <= 1'b0;
               symbol <= 2'd0;
               kick <= 1'b1;
               dec_busy <= 1'b1;
@@ -186,9 +202,13 @@ module dec_top (
             end
           end
 
+          // a failing symbol ends the decode and keeps its number for the record
           PEAK: begin
             if (spectrum_done) begin
-              if (symbol == 2'd3) begin
+              if (!passed) begin
+                rejected <= 1'b1;
+                state <= FINISH;
+              end else if (symbol == 2'd3) begin
                 state <= FINISH;
               end else begin
                 bits[symbol[1]] <= word;
@@ -199,14 +219,27 @@ module dec_top (
             end
           end
 
-          // the record register may still hold the last decode's record; an abort in this
-          // cycle still drops the new one
+          // The record register may still hold the last decode's record. Once it is free,
+          // dec_ending is high for the three cycles before dec_busy falls and the first cycle
+          // after, so that the correlator, which registers it, aborts only a decode that can
+          // still drop its record. An abort up to the cycle of the store drops the new record.
           FINISH: begin
-            if (!record_valid && !dec_abort) begin
-              evt_data <= {DECODED, slot, sync_time, bits[0], bits[1], word};
-              record_valid <= 1'b1;
-              dec_busy <= 1'b0;
-              state <= IDLE;
+            if (!dec_abort) begin
+              if (!dec_ending) begin
+                dec_ending <= !record_valid;
+              end else if (settle != 2'd2) begin
+                settle <= settle + 2'd1;
+              end else begin
+                if (rejected) begin
+                  evt_data <= {DECODE_ABORT, slot, sync_time, 14'd0, symbol, 3'd0, NO_PEAK};
+                end else begin
+                  evt_data <= {DECODED, slot, sync_time, bits[0], bits[1], word};
+                end
+                record_valid <= 1'b1;
+                dec_busy <= 1'b0;
+                settle <= 2'd0;
+                state <= IDLE;
+              end
             end
           end
 
@@ -338,6 +371,7 @@ module dec_top (
     .seed       (kick & (symbol == 2'd0)),
     .start      (spectrum_start),
     .mode       (spectrum_mode),
+    .quality_shift (quality),
     .fft_start  (fft_start),
     .fft_we     (fft_we),
     .fft_wdata  (fft_wdata),
@@ -352,7 +386,8 @@ module dec_top (
     .prev_wdata (prev_wdata),
     .prev_rdata (prev_rdata),
     .done       (spectrum_done),
-    .peak       (peak)
+    .peak       (peak),
+    .passed     (passed)
   );
 
   // the transform engine drives the memory from its own registers while it owns it
diff --git a/rtl/host_regs.sv b/rtl/host_regs.sv
index ed4f360..f84f231 100644
--- a/rtl/host_regs.sv
+++ b/rtl/host_regs.sv
@@ -16,6 +16,7 @@ module host_regs (
   output logic         commit_req,
   input  logic         commit_ack,
   output logic [23:0]  cfg_pend_timeout,
+  output logic [3:0]   quality_shift,
   output logic         coef_req,
   output logic [4:0]   coef_branch,
   output logic [215:0] coef_word,
@@ -39,7 +40,9 @@ module host_regs (
   localparam logic [9:0] ADDR_OVERRUN = 10'h008;
   localparam logic [9:0] ADDR_COEF_BRANCH = 10'h009;
   localparam logic [9:0] ADDR_COEF_COMMIT = 10'h00A;
+  localparam logic [9:0] ADDR_QUALITY = 10'h00B;
   localparam logic [31:0] BLOCK_ID = 32'h4253_5301;
+  localparam logic [3:0] QUALITY_RESET = 4'd3;
 
   // request synchronizer
   logic req_sync;
@@ -64,7 +67,7 @@ module host_regs (
   assign bin_index = held_addr[4:0];
   assign is_coef_data = (held_addr[9:4] == 6'h01) && (coef_index < 4'd12);
   assign is_bin_map = (held_addr[9:5] == 5'h01) && (bin_index < 5'd24);
-  assign mapped = (held_addr <= ADDR_COEF_COMMIT) || is_coef_data || is_bin_map;
+  assign mapped = (held_addr <= ADDR_QUALITY) || is_coef_data || is_bin_map;
 
   // read data of the arrays, zero out of range
   logic [17:0] coef_read;
@@ -137,6 +140,7 @@ module host_regs (
       shadow_sync_thr <= 8'd77;
       shadow_confirm_thr <= 8'd64;
       cfg_pend_timeout <= 24'hFFFFFF;
+      quality_shift <= QUALITY_RESET;
       coef_branch <= 5'd0;
     end else if (write_strobe) begin
       case (held_addr)
@@ -147,6 +151,7 @@ module host_regs (
         ADDR_SYNC_THR: shadow_sync_thr <= held_wdata[7:0];
         ADDR_CONFIRM_THR: shadow_confirm_thr <= held_wdata[7:0];
         ADDR_PEND_TIMEOUT: cfg_pend_timeout <= held_wdata[23:0];
+        ADDR_QUALITY: quality_shift <= held_wdata[3:0];
         ADDR_COEF_BRANCH: coef_branch <= held_wdata[4:0];
         default: begin
         end
@@ -225,6 +230,7 @@ module host_regs (
         ADDR_EVT_DROP: read_value = {16'b0, drop_count};
         ADDR_OVERRUN: read_value = {16'b0, overrun_count};
         ADDR_COEF_BRANCH: read_value = {27'b0, coef_branch};
+        ADDR_QUALITY: read_value = {28'b0, quality_shift};
         default: read_value = 32'b0;
       endcase
     end
diff --git a/rtl/host_top.sv b/rtl/host_top.sv
index dbf3223..073f72d 100644
--- a/rtl/host_top.sv
+++ b/rtl/host_top.sv
@@ -19,6 +19,7 @@ module host_top (
   output logic         commit_req,
   input  logic         commit_ack,
   output logic [23:0]  cfg_pend_timeout,
+  output logic [3:0]   quality_shift,
   output logic         coef_req,
   output logic [4:0]   coef_branch,
   output logic [215:0] coef_word,
@@ -111,6 +112,7 @@ module host_top (
     .commit_req         (commit_req),
     .commit_ack         (commit_ack),
     .cfg_pend_timeout   (cfg_pend_timeout),
+    .quality_shift      (quality_shift),
     .coef_req           (coef_req),
     .coef_branch        (coef_branch),
     .coef_word          (coef_word),
