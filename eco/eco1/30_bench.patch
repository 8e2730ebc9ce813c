diff --git a/tb/bss_tb.sv b/tb/bss_tb.sv
index 8a6f260..988cb35 100644
--- a/tb/bss_tb.sv
+++ b/tb/bss_tb.sv
@@ -12,6 +12,7 @@ module bss_tb;
   localparam logic [11:0] OVERRUN = 12'h020;
   localparam logic [11:0] COEF_BRANCH = 12'h024;
   localparam logic [11:0] COEF_COMMIT = 12'h028;
+  localparam logic [11:0] QUALITY = 12'h02C;
   localparam logic [11:0] COEF_DATA0 = 12'h040;
   localparam logic [11:0] BIN_MAP0 = 12'h080;
 
@@ -19,6 +20,7 @@ module bss_tb;
   localparam logic [31:0] SYNC_THR_RESET = 32'd77;
   localparam logic [31:0] CONFIRM_THR_RESET = 32'd64;
   localparam logic [31:0] PEND_TIMEOUT_RESET = 32'hFFFFFF;
+  localparam logic [31:0] QUALITY_RESET = 32'd3;
 
   localparam real PCLK_PERIOD = 10.0;
   localparam real PCLK_PHASE = 3.7;
@@ -42,6 +44,7 @@ module bss_tb;
   string test = "workload";
   string case_name = "";
   string folder = "";
+  string cases = "tests/cases/";
   logic [31:0] params [0:31];
   logic [17:0] coefficients [0:383];
   logic [119:0] case_map = '0;
@@ -295,7 +298,7 @@ module bss_tb;
 
   // case files
   task automatic load_case();
-    folder = {"tests/cases/", case_name, "/"};
+    folder = {cases, case_name, "/"};
     $readmemh({folder, "params.hex"}, params);
     $readmemh({folder, "coef.hex"}, coefficients);
     samples = int'(params[P_SAMPLES]);
@@ -697,15 +700,11 @@ module bss_tb;
   task automatic run_evtq();
     int kept;
     budget = longint'(samples) * spacing + 400000;
-    expected_drop = u_events.excuse_after(7);
+    expected_drop = u_events.excuse_held(kept);
     start_case(1, u_events.READY_HELD);
     traffic(0, samples);
     wait_cycles(5000);
 
-    kept = u_events.count - expected_drop;
-    if (kept > 7) begin
-      kept = 7;
-    end
     expect_reg(STATUS, kept << 16, 32'hF0000);
     expect_reg(EVT_DROP, expected_drop);
     if (evt_irq !== 1'b1 && kept > 0) begin
@@ -755,10 +754,14 @@ module bss_tb;
     power_up();
     check_registers();
     sweep_clk_reset(1);
+    expect_reg(QUALITY, QUALITY_RESET);
     sweep_clk_reset(0);
+    write_reg(QUALITY, 5);
     sweep_pclk_reset(1);
     sweep_pclk_reset(0);
+    expect_reg(QUALITY, 5);
     refused_in_reset();
+    expect_reg(QUALITY, QUALITY_RESET);
     write_reg(CTRL, 2);
     shortest_reset(0, 1);
     shortest_reset(1, 0);
@@ -786,6 +789,7 @@ module bss_tb;
     join
     wait_ready();
     expect_reg(SYNC_THR, SYNC_THR_RESET);
+    expect_reg(QUALITY, QUALITY_RESET);
     expect_reg(CTRL, 0);
     expect_reg(BIN_MAP0, 0);
 
@@ -814,6 +818,7 @@ module bss_tb;
     expect_reg(EVT_DROP, 0);
     expect_reg(OVERRUN, 0);
     expect_reg(COEF_BRANCH, 0);
+    expect_reg(QUALITY, QUALITY_RESET);
     for (int t = 0; t < 12; t++) begin
       expect_reg(COEF_DATA0 + 12'(4 * t), 0);
     end
@@ -827,7 +832,7 @@ module bss_tb;
     expect_reg(12'h003, ID_VALUE);
 
     // no register there
-    expect_refused(0, 12'h02C, 0);
+    expect_refused(0, 12'h030, 0);
     expect_refused(1, 12'h030, 0);
     expect_refused(0, 12'h03C, 0);
     expect_refused(0, 12'h070, 0);
@@ -855,6 +860,12 @@ module bss_tb;
     expect_reg(PEND_TIMEOUT, 32'hFFFFFF);
     write_reg(COEF_BRANCH, '1);
     expect_reg(COEF_BRANCH, 32'h1F);
+    write_reg(QUALITY, '1);
+    expect_reg(QUALITY, 32'hF);
+    write_reg(QUALITY, 32'hFFFFFFF0);
+    expect_reg(QUALITY, 0);
+    write_reg(12'h02F, 32'h5A5A5A5A);
+    expect_reg(QUALITY, 32'hA);
     for (int t = 0; t < 12; t++) begin
       write_reg(COEF_DATA0 + 12'(4 * t), 32'hFFFC0000 | 32'(t * 4099));
       expect_reg(COEF_DATA0 + 12'(4 * t), 32'(t * 4099) & 32'h3FFFF);
@@ -1017,6 +1028,9 @@ module bss_tb;
 
   initial begin
     void'($value$plusargs("test=%s", test));
+
+    // the runs of a patched copy read its own cases
+    void'($value$plusargs("cases=%s", cases));
     if (!$value$plusargs("case=%s", case_name)) begin
       case_name = test;
     end
diff --git a/tb/event_checker.sv b/tb/event_checker.sv
index d50d284..832db99 100644
--- a/tb/event_checker.sv
+++ b/tb/event_checker.sv
@@ -106,21 +106,26 @@ module event_checker (
     return $sformatf("%s slot %0d time %0d bits %06h", name, record[60:56], record[55:24], record[23:0]);
   endfunction
 
+  // the decoder offers DECODED and DECODE_ABORT with cause 3 (no code peak)
+  function automatic bit from_decoder(input logic [63:0] record);
+    return kind(record) == DECODED || (kind(record) == DECODE_ABORT && record[4:0] == 5'd3);
+  endfunction
+
   // correlator records of this slot, in order
   function automatic int next_of_slot(input int s);
     int i = next_index[s];
-    while (i < count && (slot_of(expected[i]) != s || kind(expected[i]) == DECODED || excused[i])) begin
+    while (i < count && (slot_of(expected[i]) != s || from_decoder(expected[i]) || excused[i])) begin
       i++;
     end
     return i;
   endfunction
 
-  // a decoded record may come at any time after the sync record of its decode
+  // a decoder record may come at any time after the sync record of its decode
   task automatic take_decoded(input logic [63:0] record);
     int found = -1;
     bit started = 0;
     for (int i = 0; i < count; i++) begin
-      if (kind(expected[i]) == DECODED && expected[i][60:24] == record[60:24] && !received[i] && !excused[i]) begin
+      if (from_decoder(expected[i]) && expected[i][60:24] == record[60:24] && !received[i] && !excused[i]) begin
         found = i;
         break;
       end
@@ -159,7 +164,7 @@ module event_checker (
     if (skipped_slots[s]) begin
       return;
     end
-    if (kind(record) == DECODED) begin
+    if (from_decoder(record)) begin
       take_decoded(record);
       return;
     end
@@ -210,18 +215,22 @@ module event_checker (
     return total;
   endfunction
 
-  // correlator records past the first n are not expected (a full queue drops them)
-  function automatic int excuse_after(input int n);
-    int kept = 0;
+  // Records that a queue never read drops, in the order of the file: a correlator record
+  // finds no room once seven entries are taken, and a decoder record takes the eighth or
+  // waits in the decoder. Returns the drops; kept is what the queue then holds.
+  function automatic int excuse_held(output int kept);
     int dropped = 0;
+    kept = 0;
     for (int i = 0; i < count; i++) begin
-      if (kind(expected[i]) != DECODED) begin
-        if (kept < n) begin
+      if (from_decoder(expected[i])) begin
+        if (kept < 8) begin
           kept++;
-        end else begin
-          excused[i] = 1;
-          dropped++;
         end
+      end else if (kept < 7) begin
+        kept++;
+      end else begin
+        excused[i] = 1;
+        dropped++;
       end
     end
     return dropped;
diff --git a/tests/unit/corr/corr_ref.py b/tests/unit/corr/corr_ref.py
index e82a3fd..9f6b14b 100644
--- a/tests/unit/corr/corr_ref.py
+++ b/tests/unit/corr/corr_ref.py
@@ -88,11 +88,12 @@ class Slot:
 
 
 class Correlator:
-    def __init__(self, sync_thr, confirm_thr, pend_timeout, decode_blocks):
+    def __init__(self, sync_thr, confirm_thr, pend_timeout, decode_blocks, ending_blocks=0):
         self.sync_thr = sync_thr
         self.confirm_thr = confirm_thr
         self.pend_timeout = pend_timeout
         self.decode_blocks = decode_blocks
+        self.ending_blocks = ending_blocks
         self.slots = [Slot() for _ in range(SLOTS)]
         self.history = [dict() for _ in range(SLOTS)]
         self.run_valid = False
@@ -167,13 +168,17 @@ class Correlator:
         since = min(c.since + 1, SINCE_MAX)
         age = c.age
 
+        # a decode that signals its end is neither preempted nor aborted
+        ending = (self.ending_blocks > 0 and self.run_valid
+                  and n >= self.run_ts + self.decode_blocks - self.ending_blocks)
+
         declared = False
         confirm_fail = False
         state, count, confirmed, peak = c.state, c.count, c.confirmed, c.metric
         ts = n - 16
         if restart:
             state, count, confirmed = FILL, 1, 0
-            if running_here:
+            if running_here and not ending:
                 self.record(6, s, self.run_ts, 2)
                 self.run_valid = False
             claim, by_sync = 0, 0
@@ -211,7 +216,7 @@ class Correlator:
                 self.record(1, s, ts, 0)
                 self.run_valid, self.run_slot, self.run_ts, self.run_age = True, s, ts, start_age
                 claim, by_sync, age = 1, 0, start_age
-            elif pending and ((age - self.run_age) & 0xFFFFFFFF) > 1 << 31:
+            elif pending and ((age - self.run_age) & 0xFFFFFFFF) > 1 << 31 and not ending:
                 self.record(6, self.run_slot, self.run_ts, 1)
                 self.record(1, s, ts, 0)
                 self.run_valid, self.run_slot, self.run_ts, self.run_age = True, s, ts, age
@@ -224,7 +229,7 @@ class Correlator:
         if c.state == CONFIRM and not restart and c.count + 1 == 3016:
             if confirm_fail:
                 tsf = n - 3016
-                aborted = self.run_valid and self.run_slot == s and self.run_ts == tsf
+                aborted = self.run_valid and self.run_slot == s and self.run_ts == tsf and not ending
                 self.record(3, s, tsf, 1 if aborted else 0)
                 if aborted:
                     self.run_valid = False
@@ -303,6 +308,8 @@ def main():
     parser.add_argument("--confirm-thr", type=int, default=64)
     parser.add_argument("--pend-timeout", type=int, default=7000)
     parser.add_argument("--decode-blocks", type=int, default=3400)
+    parser.add_argument("--ending-blocks", type=int, default=0,
+                        help="the decoder signals its end over the last blocks of each decode")
     parser.add_argument("--restart", default="20:14500")
     parser.add_argument("--new-thresholds", default="12500:77:200",
                         help="block:sync:confirm, the thresholds committed for that block on")
@@ -321,7 +328,7 @@ def main():
             slot, n = item.split(":")
             restarts.setdefault(int(n), set()).add(int(slot))
 
-    model = Correlator(args.sync_thr, args.confirm_thr, args.pend_timeout, args.decode_blocks)
+    model = Correlator(args.sync_thr, args.confirm_thr, args.pend_timeout, args.decode_blocks, args.ending_blocks)
     with open(os.path.join(args.out, "stream.hex"), "w") as stream_file, \
             open(os.path.join(args.out, "codes.hex"), "w") as code_file, \
             open(os.path.join(args.out, "sums.hex"), "w") as sum_file:
@@ -348,7 +355,8 @@ def main():
             f.write("%016x\n" % e)
     with open(os.path.join(args.out, "params.hex"), "w") as f:
         for value in (args.blocks, args.sync_thr, args.confirm_thr, args.pend_timeout,
-                      args.decode_blocks, len(model.events), change_block, new_sync, new_confirm):
+                      args.decode_blocks, len(model.events), change_block, new_sync, new_confirm,
+                      args.ending_blocks):
             f.write("%08x\n" % value)
     names = {1: "SYNC_DECODE", 2: "SYNC_PENDING", 3: "CONFIRM_FAIL", 4: "PENDING_DROP", 6: "DECODE_ABORT"}
     for e in model.events:
diff --git a/tests/unit/corr/corr_tb.sv b/tests/unit/corr/corr_tb.sv
index 92b10a3..ca3943f 100644
--- a/tests/unit/corr/corr_tb.sv
+++ b/tests/unit/corr/corr_tb.sv
@@ -15,11 +15,12 @@ module corr_tb;
   logic [5:0]  codes [MAX_BLOCKS * 24];
   logic [95:0] sums [MAX_BLOCKS * 24];
   logic [63:0] expected_events [MAX_EVENTS];
-  logic [31:0] params [9];
+  logic [31:0] params [10];
 
   int blocks;
   int event_count;
   int decode_blocks;
+  int ending_blocks;
   int period;
   int reset_block;
   int errors = 0;
@@ -55,6 +56,7 @@ module corr_tb;
   logic [4:0]   dec_slot;
   logic [31:0]  dec_sync_time;
   logic         dec_busy = 1'b0;
+  logic         dec_ending = 1'b0;
 
   logic         hist_req = 1'b0;
   logic [2:0]   hist_lane = '0;
@@ -96,6 +98,7 @@ module corr_tb;
     .dec_slot           (dec_slot),
     .dec_sync_time      (dec_sync_time),
     .dec_busy           (dec_busy),
+    .dec_ending         (dec_ending),
     .hist_req           (hist_req),
     .hist_lane          (hist_lane),
     .hist_addr          (hist_addr),
@@ -275,6 +278,15 @@ module corr_tb;
         copying = 0;
       end
 
+      // the end of a decode signalled over its last blocks, which the correlator must not abort
+      if (dec_abort || !dec_busy || (stream_valid && stream_block_start && int'(stream_time) == decode_ts + decode_blocks)) begin
+        dec_ending <= 1'b0;
+      end else if (ending_blocks > 0 && stream_valid && stream_block_start
+                   && int'(stream_time) == decode_ts + decode_blocks - ending_blocks) begin
+        dec_ending <= 1'b1;
+      end
+
+
       // symbol-0 copy
       if (hist_valid && waiting_data) begin
         for (int p = 0; p < 42; p++) begin
@@ -371,6 +383,7 @@ module corr_tb;
     confirm_thr = params[2][7:0];
     pend_timeout = params[3][23:0];
     decode_blocks = int'(params[4]);
+    ending_blocks = int'(params[9]);
     event_count = int'(params[5]);
     $readmemh({data, "/stream.hex"}, stream_data);
     $readmemh({data, "/codes.hex"}, codes);
diff --git a/tests/unit/dec/dec_tb.sv b/tests/unit/dec/dec_tb.sv
index 9761449..c787f74 100644
--- a/tests/unit/dec/dec_tb.sv
+++ b/tests/unit/dec/dec_tb.sv
@@ -5,6 +5,7 @@ module dec_tb;
   localparam int SLOT = 13;
   localparam int LANE_DEPTH = 4;
   localparam int BUDGET = 100000;
+  localparam logic [3:0] QUALITY_RESET = 4'd3;
 
   logic clk = 1'b0;
   logic reset = 1'b1;
@@ -20,6 +21,7 @@ module dec_tb;
   logic         dec_abort;
   logic [4:0]   dec_slot;
   logic [31:0]  dec_sync_time;
+  logic [3:0]   quality_shift;
   logic         dec_busy;
   logic         hist_req;
   logic [2:0]   hist_lane;
@@ -55,6 +57,7 @@ module dec_tb;
     .dec_abort      (dec_abort),
     .dec_slot       (dec_slot),
     .dec_sync_time  (dec_sync_time),
+    .quality_shift  (quality_shift),
     .dec_busy       (dec_busy),
     .hist_req       (hist_req),
     .hist_lane      (hist_lane),
@@ -107,6 +110,7 @@ module dec_tb;
   logic [39:0] cross_spectrum [0:16383];
   logic [39:0] inverse [0:16383];
   logic [19:0] search [0:7];
+  logic [79:0] quality [0:7];
   string       folder;
   string       test;
   int          block_cycles;
@@ -251,6 +255,8 @@ module dec_tb;
 
   always @(negedge clk) begin
     logic [19:0] wanted;
+    logic [79:0] judged;
+    logic [46:0] scaled;
     if (!reset && case_index >= 0) begin
       wanted = search[4 * case_index + int'(dut.symbol)];
       if (dut.fft_done && !dut.fft_inverse) begin
@@ -269,10 +275,46 @@ module dec_tb;
       if (dut.spectrum_done && dut.state == dut.PEAK) begin
         check_value("search shift", int'(dut.u_spectrum.scale), int'(wanted[14:12]));
         check_value("peak", int'(dut.peak), int'(wanted[10:0]));
+        // the runner-up is shifted in place by the verdict, and a bit shifted out is kept
+        judged = quality[4 * case_index + int'(dut.symbol)];
+        scaled = {15'd0, judged[31:0]} << shift;
+        check_value("peak power", int'(dut.u_spectrum.best), int'(judged[63:32]));
+        check_value("shifted runner-up", int'(dut.u_spectrum.runner_up), int'(scaled[31:0]));
+        check_value("runner-up overflow", int'(dut.u_spectrum.overflow), int'(|scaled[46:32]));
+        check_value("verdict", int'(dut.u_spectrum.passed), int'(judged[64 + int'(shift)]));
+        if (verbose) begin
+          $display("case %0d symbol %0d: peak power %0d shifted runner-up %0d verdict %0d", case_index, dut.symbol,
+                   dut.u_spectrum.best, dut.u_spectrum.runner_up, dut.u_spectrum.passed);
+        end
       end
     end
   end
 
+  // a decode that the model rejects on symbol k runs no later symbol
+  int later_errors = 0;
+
+  always @(posedge clk) begin
+    if (!reset && dec_busy && case_index >= 0 && failing_symbol(case_index) != 0
+        && int'(dut.symbol) > failing_symbol(case_index)) begin
+      if (later_errors == 0) $display("case %0d: symbol %0d runs after a rejected symbol", case_index, dut.symbol);
+      later_errors++;
+    end
+  end
+
+  // the shift in force when the decode was accepted
+  logic [3:0] shift;
+  logic [3:0] shift_other;
+
+  // first symbol that fails with the shift under test, 0 for none
+  function automatic int failing_symbol(input int index);
+    logic [79:0] judged;
+    for (int k = 1; k < 4; k++) begin
+      judged = quality[4 * index + k];
+      if (!judged[64 + int'(shift)]) return k;
+    end
+    return 0;
+  endfunction
+
   // cycle budget from the last sample of a live symbol to its bits
   int last_sample_cycle;
   int worst_budget = 0;
@@ -315,6 +357,7 @@ module dec_tb;
     repeat (block_cycles - 24) @(negedge clk);
   endtask
 
+  // the shift under test is offered only in the cycle of the start
   task automatic start_decode(input int ts);
     if (dec_busy) begin
       $error("decoder busy at a start");
@@ -324,13 +367,38 @@ module dec_tb;
     dec_start = 1'b1;
     dec_slot = 5'(SLOT);
     dec_sync_time = 32'(ts);
+    quality_shift = shift;
     @(negedge clk);
     dec_start = 1'b0;
+    quality_shift = shift_other;
+  endtask
+
+  // one cycle of dec_abort whatever the decoder does; only an abort before the store counts
+  task automatic abort_around_store();
+    int waited;
+    int raised;
+    raised = cycle;
+    dec_abort = 1'b1;
+    aborted = records == 0 && !evt_valid;
+    @(negedge clk);
+    dec_abort = 1'b0;
+    waited = 1;
+    while (dec_busy) begin
+      @(negedge clk);
+      waited++;
+    end
+    $display("abort in cycle %0d, %0d from the store: busy low after %0d cycles", raised,
+             raised - abort_store, waited);
+    if (waited > 8) begin
+      $error("busy held %0d cycles after an abort", waited);
+      errors++;
+    end
   endtask
 
   task automatic abort_decode();
     int waited;
     dec_abort = 1'b1;
+    aborted = 1;
     @(negedge clk);
     dec_abort = 1'b0;
     waited = 1;
@@ -347,9 +415,14 @@ module dec_tb;
 
   // records
   int records = 0;
-  logic [63:0] record_seen [0:3];
+  logic [63:0] record_seen [0:7];
+  int store_cycle = -1;
 
   always @(negedge clk) begin
+    if (!reset && evt_valid && store_cycle < 0) begin
+      store_cycle = cycle - 1;
+      $display("first record stored in cycle %0d", store_cycle);
+    end
     if (!reset && evt_valid && evt_ready) begin
       record_seen[records] = evt_data;
       records = records + 1;
@@ -357,17 +430,56 @@ module dec_tb;
     end
   end
 
-  task automatic check_record(input int index, input int ts, input logic [23:0] bits);
+  function automatic logic [63:0] expected_record(input int index, input int ts, input logic [23:0] bits);
+    int k;
+    k = failing_symbol(index);
+    if (k != 0) return {3'd6, 5'(SLOT), 32'(ts), 14'd0, 2'(k), 3'd0, 5'd3};
+    return {3'd5, 5'(SLOT), 32'(ts), bits};
+  endfunction
+
+  task automatic check_record(input int index, input int case_number);
     logic [63:0] expected;
-    expected = {3'd5, 5'(SLOT), 32'(ts), bits};
+    expected = expected_record(case_number, int'(params[2 * case_number]), params[2 * case_number + 1][23:0]);
     if (record_seen[index] !== expected) begin
       $error("record %0d is %h, expected %h", index, record_seen[index], expected);
       errors++;
     end
   endtask
 
+  // a decode that no abort ends has stored its record when busy falls, and a held record stays
+  logic       busy_before = 1'b0;
+  bit         aborted = 0;
+  logic       held = 1'b0;
+  logic [63:0] held_data;
+
+  always @(posedge clk) begin
+    if (!reset) begin
+      if (!busy_before && dec_busy) begin
+        aborted = 0;
+      end
+      if (busy_before && !dec_busy && !aborted && !(evt_valid && evt_data[55:24] == dec_sync_time)) begin
+        $error("busy fell at cycle %0d without the record of ts %0d", cycle, dec_sync_time);
+        errors++;
+      end
+      if (held && (!evt_valid || evt_data !== held_data)) begin
+        $error("held record %h changed to %h (valid %b)", held_data, evt_data, evt_valid);
+        errors++;
+      end
+      busy_before <= dec_busy;
+      held <= evt_valid && !evt_ready;
+      held_data <= evt_data;
+    end
+  end
+
   int ts_a;
   int ts_b;
+  int wanted [3];
+  int wanted_records;
+  int wanted_checks;
+  int abort_store;
+  int abort_offset;
+  bit restart;
+  int restart_ts = -1;
   int first;
   int last;
   int n;
@@ -383,6 +495,13 @@ module dec_tb;
     $readmemh({folder, "/codes.hex"}, codes);
     $readmemh({folder, "/params.hex"}, params);
     $readmemh({folder, "/search.hex"}, search);
+    $readmemh({folder, "/quality.hex"}, quality);
+    if (!$value$plusargs("shift=%d", shift)) shift = QUALITY_RESET;
+    if (!$value$plusargs("shift_other=%d", shift_other)) shift_other = shift;
+    if (!$value$plusargs("store=%d", abort_store)) abort_store = -1;
+    if (!$value$plusargs("offset=%d", abort_offset)) abort_offset = 0;
+    restart = $test$plusargs("restart");
+    quality_shift = shift_other;
     for (int c = 0; c < 2; c++) begin
       for (int s = 0; s < 4; s++) begin
         $readmemh($sformatf("%s/farrow%0d%0d.hex", folder, c, s), farrow, 8192 * c + 2048 * s, 8192 * c + 2048 * s + 2047);
@@ -416,36 +535,53 @@ module dec_tb;
       errors++;
     end
 
+    // records of decodes A and B that the run keeps, and one of a restarted decode
+    wanted = '{0, 1, -1};
+    if (test == "abort") wanted = '{1, -1, -1};
+    if (test == "qabort") begin
+      if (abort_offset <= 0) wanted = '{1, -1, -1};
+      if (restart) wanted = (abort_offset <= 0) ? '{-2, 1, -1} : '{0, -2, 1};
+    end
+    wanted_records = 0;
+    foreach (wanted[k]) if (wanted[k] != -1) wanted_records++;
+
     for (n = first; n < last; n++) begin
       send_block_with_events(n);
-      if (test != "abort" && records == 2) break;
-      if (test == "abort" && records == 1) break;
+      if (records == wanted_records) break;
     end
+    repeat (400) @(negedge clk);
 
-    if (test != "abort") begin
-      if (records != 2) begin
-        $error("%0d records, expected 2", records);
-        errors++;
-      end else begin
-        check_record(0, ts_a, params[1][23:0]);
-        check_record(1, ts_b, params[3][23:0]);
-      end
+    if (records != wanted_records) begin
+      $error("%0d records, expected %0d", records, wanted_records);
+      errors++;
     end else begin
-      if (records != 1) begin
-        $error("%0d records, expected 1", records);
-        errors++;
-      end else begin
-        check_record(0, ts_b, params[3][23:0]);
+      for (int k = 0; k < wanted_records; k++) begin
+        if (wanted[k] >= 0) begin
+          check_record(k, wanted[k]);
+        end else if (record_seen[k][63:56] != {3'd6, 5'(SLOT)} || record_seen[k][55:24] != restart_ts
+                     || record_seen[k][23:0] & 24'hFFFCE0 || record_seen[k][4:0] != 5'd3 || record_seen[k][9:8] == 2'd0) begin
+          $error("record %0d is %h, expected a cause-3 abort of ts %0d", k, record_seen[k], restart_ts);
+          errors++;
+        end
       end
     end
+    if (later_errors != 0) begin
+      $error("%0d cycles of a symbol after a rejected one", later_errors);
+      errors++;
+    end
 
     if (farrow_errors != 0) begin
       $error("%0d interpolator outputs differ from the model", farrow_errors);
       errors++;
     end
-    // 24 checks a decode; an aborted decode adds those of the stages it finished
+    // 3 checks for symbol 0 and 11 for each later symbol that runs; an aborted decode adds
+    // those of the stages it finished
+    wanted_checks = 0;
+    for (int k = 0; k < wanted_records; k++) begin
+      if (wanted[k] >= 0) wanted_checks += 3 + 11 * ((failing_symbol(wanted[k]) == 0) ? 3 : failing_symbol(wanted[k]));
+    end
     $display("%0d stage checks, %0d differ from the model", stages_checked, stage_errors);
-    if (stage_errors != 0 || stages_checked < 24 * records) begin
+    if (stage_errors != 0 || stages_checked < wanted_checks) begin
       $error("%0d of %0d stage checks differ from the model, for %0d records", stage_errors, stages_checked, records);
       errors++;
     end
@@ -468,48 +604,111 @@ module dec_tb;
 
   // scenario events at block boundaries
   task automatic send_block_with_events(input int time_now);
-    if (test != "abort") begin
-      if (time_now == ts_a + 16) fork start_later(ts_a, 60); join_none
-      if (time_now == ts_b + 16) begin
-        case_index = 1;
-        fork start_later(ts_b, 90); join_none
+    case (test)
+      "basic", "hold": begin
+        if (time_now == ts_a + 16) fork start_later(ts_a, 60); join_none
+        if (time_now == ts_b + 16) begin
+          case_index = 1;
+          fork start_later(ts_b, 90); join_none
+        end
+        // hold the first record while the second decode starts
+        if (time_now == ts_a + 9000) evt_ready = 1'b0;
+        if (test == "basic" && time_now == ts_b + 40) evt_ready = 1'b1;
+
+        // with the first record still held, the second decode waits busy at its end
+        if (test == "hold" && time_now == ts_b + 9900) begin
+          if (!dec_busy || dut.state != dut.FINISH || records != 0) begin
+            $error("second decode not waiting for the record register");
+            errors++;
+          end
+          evt_ready = 1'b1;
+        end
       end
-      // hold the first record while the second decode starts
-      if (time_now == ts_a + 9000) evt_ready = 1'b0;
-      if (test == "basic" && time_now == ts_b + 40) evt_ready = 1'b1;
-
-      // with the first record still held, the second decode waits busy at its end
-      if (test == "hold" && time_now == ts_b + 9900) begin
-        if (!dec_busy || dut.state != dut.FINISH || records != 0) begin
-          $error("second decode not waiting for the record register");
-          errors++;
+
+      "abort": begin
+        // abort with a history read in flight, restart, then abort in the cross spectrum
+        if (time_now == ts_a + 16) begin
+          fork
+            begin
+              start_later(ts_a, 60);
+              abort_at_copy();
+              start_later(ts_a, 30);
+              abort_in(3'd3, 2'd1, 1500);
+              case_index = -1;
+              repeat (300) @(negedge clk);
+              start_decode(int'(stream_time) - 16);
+              abort_in(3'd5, 2'd1, 1000);
+              repeat (300) @(negedge clk);
+              start_decode(int'(stream_time) - 16);
+              abort_in(3'd4, 2'd1, 20000);
+            end
+          join_none
+        end
+        if (time_now == ts_b + 16) begin
+          case_index = 1;
+          fork start_later(ts_b, 100); join_none
         end
-        evt_ready = 1'b1;
       end
-    end else begin
-      // abort with a history read in flight, restart, then abort in the cross spectrum
-      if (time_now == ts_a + 16) begin
-        fork
-          begin
-            start_later(ts_a, 60);
-            abort_at_copy();
-            start_later(ts_a, 30);
-            abort_in(3'd3, 2'd1, 1500);
-            case_index = -1;
-            repeat (300) @(negedge clk);
-            start_decode(int'(stream_time) - 16);
-            abort_in(3'd5, 2'd1, 1000);
-            repeat (300) @(negedge clk);
-            start_decode(int'(stream_time) - 16);
-            abort_in(3'd4, 2'd1, 20000);
+
+      // both decodes run to their records
+      "quality": begin
+        if (time_now == ts_a + 16) fork start_later(ts_a, 60); join_none
+        if (time_now == ts_b + 16) begin
+          case_index = 1;
+          fork start_later(ts_b, 100); join_none
+        end
+      end
+
+      // an abort in a cycle around the store of the first decode's record, which the
+      // quality run of the same case measured; a preemption starts a decode at once
+      "qabort": begin
+        if (time_now == ts_a + 16) begin
+          fork
+            begin
+              start_later(ts_a, 60);
+              while (cycle < abort_store + abort_offset) @(negedge clk);
+              abort_around_store();
+              if (restart) begin
+                case_index = -1;
+                restart_ts = int'(stream_time) - 16;
+                start_decode(restart_ts);
+              end
+            end
+          join_none
+        end
+        if (time_now == ts_b + 16) begin
+          case_index = 1;
+          fork start_later(ts_b, 100); join_none
+        end
+      end
+
+      // the first record held in the register while the second decode is rejected
+      "qhold": begin
+        if (time_now == ts_a + 16) begin
+          evt_ready = 1'b0;
+          fork start_later(ts_a, 60); join_none
+        end
+        if (time_now == ts_b + 16) begin
+          case_index = 1;
+          fork start_later(ts_b, 100); join_none
+        end
+        if (time_now == ts_b + 3000 * failing_symbol(1) + 1500) begin
+          if (!dec_busy || records != 0 || !evt_valid || evt_data[55:24] != 32'(ts_a)) begin
+            $error("rejected decode not waiting behind the held record: busy %b, %0d records, register %h",
+                   dec_busy, records, evt_data);
+            errors++;
           end
-        join_none
+          evt_ready = 1'b1;
+        end
       end
-      if (time_now == ts_b + 16) begin
-        case_index = 1;
-        fork start_later(ts_b, 100); join_none
+
+      default: begin
+        if (time_now == first) begin
+          $error("no test named %s", test);
+          errors++;
+        end
       end
-    end
+    endcase
     send_block(time_now);
   endtask
 
diff --git a/tests/unit/dec/run.sh b/tests/unit/dec/run.sh
index df09bbc..c6627e8 100755
--- a/tests/unit/dec/run.sh
+++ b/tests/unit/dec/run.sh
@@ -1,14 +1,47 @@
 #!/bin/sh
-# decoder unit bench: three channels, two bootstraps each, both runs of the bench, then
-# four faulty models that it must reject
+# decoder unit bench: three channels, two bootstraps each, both runs of the bench, four
+# faulty models that it must reject, then the quality check on stations, a tone, an echo at
+# the guard's edge, a carrier, a DC offset and noise
+#
+# An argument runs only the runs whose names match it (a shell pattern) and keeps vectors
+# that are already there, as the planted-fault checks do.
 set -e
 cd "$(dirname "$0")/../../.."
 out=build/dec/unit
+select=$1
 mkdir -p $out
 
-python3 tests/unit/dec/vectors.py --out $out/aligned --seed 1 --positions 0 41 --levels -20 -32
-python3 tests/unit/dec/vectors.py --out $out/late --seed 4 --positions 20 5 --levels -40 -10 --error 1
-python3 tests/unit/dec/vectors.py --out $out/early --seed 7 --positions 1 40 --levels -26 -14 --error -1
+# vectors, four at a time
+vectors() {
+  name=$1
+  shift
+  if [ -n "$select" ] && [ -f $out/$name/quality.hex ]; then
+    return 0
+  fi
+  OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 tests/unit/dec/vectors.py --out $out/$name "$@" > $out/$name.txt
+}
+
+vectors aligned --seed 1 --positions 0 41 --levels -20 -32 &
+first=$!
+vectors late --seed 4 --positions 20 5 --levels -40 -10 --error 1 &
+second=$!
+vectors early --seed 7 --positions 1 40 --levels -26 -14 --error -1 &
+third=$!
+vectors tone --seed 2 --positions 3 30 --levels -20 -30 --kinds tone tone
+wait $first
+wait $second
+wait $third
+vectors echo --seed 9 --positions 5 20 --levels -20 -24 --kinds echo echo &
+first=$!
+vectors carrier --seed 3 --positions 0 41 --levels -20 -26 --kinds carrier station &
+second=$!
+vectors dc --seed 5 --positions 12 7 --levels -20 -20 --kinds dc dc &
+third=$!
+vectors noise --seed 6 --positions 33 2 --levels -18 -24 --kinds noise noise
+wait $first
+wait $second
+wait $third
+vectors held --seed 8 --positions 17 25 --levels -22 -20 --kinds station carrier
 
 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module dec_tb -Mdir $out/obj -o dec_tb \
   tests/unit/dec/dec_tb.sv rtl/dec_top.sv rtl/dec_source.sv rtl/dec_farrow.sv rtl/dec_spectrum.sv \
@@ -17,20 +50,35 @@ verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module dec_tb
 
 passed=0
 failed=0
-for run in "aligned basic 128 3" "aligned abort 160 4" "late basic 160 1" "late abort 128 2 +registered" \
-    "early basic 128 2 +registered" "early hold 160 3"; do
-  set -- $run
-  if $out/obj/dec_tb +vectors=$out/$1 +test=$2 +block=$3 +lane=$4 $5 > $out/$1_$2.log 2>&1 && grep -q "^BENCH PASS" $out/$1_$2.log; then
+run() {
+  name=$1
+  shift
+  case $name in
+    ${select:-*}) ;;
+    *) return 0 ;;
+  esac
+  if $out/obj/dec_tb "$@" > $out/$name.log 2>&1 && grep -q "^BENCH PASS" $out/$name.log; then
     passed=$((passed + 1))
-    echo "pass $*"
+    echo "pass $name"
   else
     failed=$((failed + 1))
-    echo "FAIL $* (see $out/$1_$2.log)"
+    echo "FAIL $name (see $out/$name.log)"
   fi
-done
+}
+
+run aligned_basic +vectors=$out/aligned +test=basic +block=128 +lane=3
+run aligned_abort +vectors=$out/aligned +test=abort +block=160 +lane=4
+run late_basic +vectors=$out/late +test=basic +block=160 +lane=1
+run late_abort +vectors=$out/late +test=abort +block=128 +lane=2 +registered
+run early_basic +vectors=$out/early +test=basic +block=128 +lane=2 +registered
+run early_hold +vectors=$out/early +test=hold +block=160 +lane=3
 
 # vectors from the model with one datapath fault must fail in a stage check
 for fault in accumulator middle cross twiddle; do
+  case fault_$fault in
+    ${select:-*}) ;;
+    *) continue ;;
+  esac
   python3 tests/unit/dec/vectors.py --out $out/fault_$fault --seed 1 --positions 0 41 --levels -20 -32 \
     --fault $fault > $out/fault_$fault.txt
   if $out/obj/dec_tb +vectors=$out/fault_$fault +test=basic +block=128 +lane=3 > $out/fault_$fault.log 2>&1; then :; fi
@@ -42,5 +90,36 @@ for fault in accumulator middle cross twiddle; do
     echo "pass fault $fault: $(grep -c 'words differ' $out/fault_$fault.log) stages differ"
   fi
 done
+
+# second pass and verdict against the model; the shift is 3 unless given, and with
+# shift_other it holds only in the cycle of each start
+run quality_stations +vectors=$out/aligned +test=quality +block=128 +lane=3
+run quality_tone +vectors=$out/tone +test=quality +block=160 +lane=2 +registered
+run quality_echo +vectors=$out/echo +test=quality +block=128 +lane=1 +registered
+run quality_carrier +vectors=$out/carrier +test=quality +block=128 +lane=3
+run quality_dc +vectors=$out/dc +test=quality +block=128 +lane=1
+run quality_noise +vectors=$out/noise +test=quality +block=160 +lane=4
+run quality_off_carrier +vectors=$out/carrier +test=quality +block=128 +lane=3 +shift=0
+run quality_start_cycle_on +vectors=$out/carrier +test=quality +block=128 +lane=3 +shift=3 +shift_other=0
+run quality_start_cycle_off +vectors=$out/carrier +test=quality +block=128 +lane=3 +shift=0 +shift_other=15
+
+# dec_abort in the cycle before, of and after the store of the carrier's cause-3 record,
+# alone (bin map) and followed at once by a new start (preemption); the store cycle comes
+# from a run without the abort
+$out/obj/dec_tb +vectors=$out/carrier +test=quality +block=128 +lane=3 > $out/store.log 2>&1 || true
+store=$(sed -n 's/^first record stored in cycle //p' $out/store.log)
+if [ -z "$store" ]; then
+  failed=$((failed + 1))
+  echo "FAIL no store cycle in $out/store.log"
+  store=0
+fi
+for offset in -1 0 1; do
+  run quality_abort_$offset +vectors=$out/carrier +test=qabort +block=128 +lane=3 +store=$store +offset=$offset
+  run quality_preempt_$offset +vectors=$out/carrier +test=qabort +block=128 +lane=3 +store=$store +offset=$offset +restart
+done
+
+# a DECODED record held in the register while the next decode is rejected
+run quality_held +vectors=$out/held +test=qhold +block=128 +lane=2 +registered
+
 echo "$passed passed, $failed failed"
-test $failed -eq 0
+test $failed -eq 0 -a $passed -gt 0
diff --git a/tests/unit/dec/vectors.py b/tests/unit/dec/vectors.py
index 6b7223c..359ca22 100644
--- a/tests/unit/dec/vectors.py
+++ b/tests/unit/dec/vectors.py
@@ -12,6 +12,15 @@ from tests.decoder_faults import FAULTS  # noqa: E402
 FIELD_LIMITS = {"ea_wake_up_1": 2, "min_time_to_next": 32, "system_bandwidth": 4,
                 "ea_wake_up_2": 2, "bsr_coefficient": 128, "preamble_structure": 256}
 
+KINDS = ("station", "tone", "echo", "carrier", "dc", "noise")
+
+# the in-band tone sits on active subcarrier 300, 3 kHz apart at 6.144 Msps
+TONE_SUBCARRIER = 300
+CARRIER_HZ = 21e3
+DC_LEVEL = (412, -263)
+
+SHIFTS = 16
+
 
 def history_codes(real, imag):
     # gain and 3-bit codes of the correlator, one slot from its reset
@@ -19,6 +28,51 @@ def history_codes(real, imag):
     return code_i, code_q
 
 
+def verdicts(trace):
+    # bit s: the symbol passes with quality_shift s
+    return sum(1 << shift for shift in range(SHIFTS) if decoder.passes(trace.peak_power, trace.runner_up, shift))
+
+
+def echoed_channel(length, start, words, level, seed, echo_db):
+    # a second path exactly one guard (6.144 Msps samples) late puts code peaks at the guard's edge
+    rng = np.random.default_rng(seed)
+    up, down = capture.CHANNEL_RATIO
+    starts, delay, _ = capture.place([start], capture.CHANNEL_RATIO)
+    source_length = -(-length * down // up)
+    source_length += (-source_length) % down
+    source = capture.station_waveform(source_length, [(starts[0], words)], rng)
+    source = capture.propagate(source, echo=(decoder.QUALITY_GUARD, echo_db, 0.0, 0.0))
+    signal = capture.resample(source, up, down, delay)[:length] * capture.amplitude(level, capture.CHANNEL_BITS)
+    noise = rng.standard_normal(length) + 1j * rng.standard_normal(length)
+    signal += noise * capture.amplitude(-60.0, capture.CHANNEL_BITS) / np.sqrt(2)
+    return capture.quantize(signal, capture.CHANNEL_BITS)
+
+
+def segment(kind, length, start, words, level, seed, tone_db, echo_db):
+    """One slot's samples, a bootstrap from start for a station."""
+    time = np.arange(length)
+    if kind == "echo":
+        return echoed_channel(length, start, words, level, seed, echo_db)
+    if kind in ("station", "tone"):
+        real, imag, _ = capture.build_channel(length, [(start, words)], level_db=level, seed=seed)
+        if kind == "station":
+            return real, imag
+        signal = real + 1j * imag
+        tone = capture.amplitude(level + tone_db, capture.CHANNEL_BITS)
+        signal = signal + tone * np.exp(2j * np.pi * TONE_SUBCARRIER * bootstrap.SAMPLE_RATE / fft2048.SIZE
+                                        / capture.CHANNEL_RATE * time)
+        return capture.quantize(signal, capture.CHANNEL_BITS)
+    if kind == "carrier":
+        signal = capture.amplitude(level, capture.CHANNEL_BITS) * np.exp(
+            2j * np.pi * CARRIER_HZ / capture.CHANNEL_RATE * time + 0.7)
+        return capture.quantize(signal, capture.CHANNEL_BITS)
+    if kind == "dc":
+        return np.full(length, DC_LEVEL[0]), np.full(length, DC_LEVEL[1])
+    rng = np.random.default_rng(seed)
+    noise = (rng.standard_normal(length) + 1j * rng.standard_normal(length)) / np.sqrt(2)
+    return capture.quantize(noise * capture.amplitude(level, capture.CHANNEL_BITS), capture.CHANNEL_BITS)
+
+
 def packed(values, flags=None):
     flags = flags or [0] * len(values)
     return [fft2048.pack_word(value, flag) for value, flag in zip(values, flags)]
@@ -58,6 +112,10 @@ def main():
     parser.add_argument("--levels", type=float, nargs=2, default=(-20.0, -32.0))
     parser.add_argument("--error", type=int, default=0, help="offset of ts from the nominal sync peak")
     parser.add_argument("--fault", choices=sorted(FAULTS), help="model a datapath fault, which the bench must find")
+    parser.add_argument("--kinds", choices=KINDS, nargs=2, default=("station", "station"),
+                        help="signal in the slot around each decode")
+    parser.add_argument("--tone", type=float, default=-8.0, help="level of the in-band tone against the station, dB")
+    parser.add_argument("--echo", type=float, default=-6.0, help="level of the late path against the station, dB")
     args = parser.parse_args()
 
     rng = np.random.default_rng(args.seed)
@@ -77,12 +135,12 @@ def main():
 
     real = np.zeros(length, dtype=np.int64)
     imag = np.zeros(length, dtype=np.int64)
-    for index, (ts, words, level) in enumerate(zip(times, sent, args.levels)):
+    for index, (ts, words, level, kind) in enumerate(zip(times, sent, args.levels, args.kinds)):
         lower = 0 if index == 0 else times[index - 1] + 9100
         upper = length if index == len(times) - 1 else ts + 9100
         start = ts + 1 - 3000 + rng.uniform(-0.4, 0.4)
-        part_i, part_q, _ = capture.build_channel(length, [(start, words)], level_db=level,
-                                                  seed=args.seed + index)
+        part_i, part_q = segment(kind, length, start, words, level, args.seed + index, args.tone,
+                                 args.echo)
         real[lower:upper] = part_i[lower:upper]
         imag[lower:upper] = part_q[lower:upper]
     code_i, code_q = history_codes(real, imag)
@@ -97,6 +155,7 @@ def main():
 
     params = []
     searches = []
+    qualities = []
     for index, (ts, words) in enumerate(zip(times, sent)):
         ts += args.error
         result = decoder.decode(real, imag, code_i, code_q, ts, arithmetic)
@@ -105,12 +164,21 @@ def main():
         params += [ts, result.bits]
         searches += [(trace.spectrum_shift << 16) | (trace.search_shift << 12) | trace.peak
                      for trace in result.symbols]
+        qualities.append(0)
+        for symbol, trace in enumerate(result.symbols[1:], start=1):
+            mask = verdicts(trace)
+            qualities.append((mask << 64) | (trace.peak_power << 32) | trace.runner_up)
+            print(f"  symbol {symbol} peak {trace.peak} power {trace.peak_power} runner-up {trace.runner_up} "
+                  f"ratio {trace.peak_power / max(trace.runner_up, 1):.2f} passes with shifts up to "
+                  f"{(mask + 1).bit_length() - 2}")
         write_decode(args.out, index, result)
     params.append(length)
     with open(os.path.join(args.out, "params.hex"), "w") as handle:
         handle.writelines(f"{value:08x}\n" for value in params)
     with open(os.path.join(args.out, "search.hex"), "w") as handle:
         handle.writelines(f"{value:05x}\n" for value in searches)
+    with open(os.path.join(args.out, "quality.hex"), "w") as handle:
+        handle.writelines(f"{value:020x}\n" for value in qualities)
 
 
 if __name__ == "__main__":
diff --git a/tests/unit/host/host_unit_tb.sv b/tests/unit/host/host_unit_tb.sv
index 87fe131..1635b30 100644
--- a/tests/unit/host/host_unit_tb.sv
+++ b/tests/unit/host/host_unit_tb.sv
@@ -22,6 +22,7 @@ module host_unit_tb;
   logic commit_req;
   logic commit_ack = 0;
   logic [23:0] cfg_pend_timeout;
+  logic [3:0] quality_shift;
   logic coef_req;
   logic [4:0] coef_branch;
   logic [215:0] coef_word;
@@ -63,6 +64,7 @@ module host_unit_tb;
     .cfg_enable(cfg_enable), .shadow_bin_map(shadow_bin_map),
     .shadow_sync_thr(shadow_sync_thr), .shadow_confirm_thr(shadow_confirm_thr),
     .commit_req(commit_req), .commit_ack(commit_ack), .cfg_pend_timeout(cfg_pend_timeout),
+    .quality_shift(quality_shift),
     .coef_req(coef_req), .coef_branch(coef_branch), .coef_word(coef_word), .coef_ack(coef_ack),
     .chan_ready(1'b1), .corr_ready(1'b1), .overrun(1'b0), .dec_busy(1'b0), .dec_slot(5'd0),
     .corr_evt_valid(corr_evt_valid), .corr_evt_ready(corr_evt_ready), .corr_evt_data(corr_evt_data),
@@ -110,6 +112,13 @@ module host_unit_tb;
     if (value !== 32'hFFFFFFFF) begin errors++; $display("coef %h", value); end
     apb(0, 12'h300, 0, value, err);
     if (!err) begin errors++; $display("unmapped no error"); end
+
+    // quality shift: reset value, the field alone, and the decoder's copy
+    apb(0, 12'h02C, 0, value, err);
+    if (value !== 32'd3 || err || quality_shift !== 4'd3) begin errors++; $display("quality %h %b %h", value, err, quality_shift); end
+    apb(1, 12'h02C, 32'hFFFFFFF9, value, err);
+    apb(0, 12'h02C, 0, value, err);
+    if (value !== 32'd9 || err || quality_shift !== 4'd9) begin errors++; $display("quality %h %b %h", value, err, quality_shift); end
     $display("regs done %0d", errors);
     // commit handshake
     apb(1, 12'h014, 1, value, err);
@@ -140,6 +149,8 @@ module host_unit_tb;
       if (err) begin errors++; $display("offset %0d err after reset", offset); end
     end
     $display("offsets done %0d", errors);
+    apb(0, 12'h02C, 0, value, err);
+    if (value !== 32'd3 || quality_shift !== 4'd3) begin errors++; $display("quality after reset %h %h", value, quality_shift); end
     // access while clk in reset
     rst_n = 0;
     #60;
