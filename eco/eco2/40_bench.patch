diff --git a/tb/bss_tb.sv b/tb/bss_tb.sv
index 988cb35..c3d070c 100644
--- a/tb/bss_tb.sv
+++ b/tb/bss_tb.sv
@@ -16,7 +16,7 @@ module bss_tb;
   localparam logic [11:0] COEF_DATA0 = 12'h040;
   localparam logic [11:0] BIN_MAP0 = 12'h080;
 
-  localparam logic [31:0] ID_VALUE = 32'h42535301;
+  localparam logic [31:0] ID_VALUE = 32'h42535302;
   localparam logic [31:0] SYNC_THR_RESET = 32'd77;
   localparam logic [31:0] CONFIRM_THR_RESET = 32'd64;
   localparam logic [31:0] PEND_TIMEOUT_RESET = 32'hFFFFFF;
@@ -29,6 +29,10 @@ module bss_tb;
   localparam int SWEEP_CYCLES = 72;
   localparam int STATUS_INTERVAL = 40000;
 
+  // A dropped strobe changes OVERRUN at the second edge after the edge that
+  // samples it, and evt_irq with it, so the checker sees the change one edge later.
+  localparam int OVERRUN_EDGES = 3;
+
   // case file lines
   localparam int P_SAMPLES = 0;
   localparam int P_SYNC_THR = 1;
@@ -55,6 +59,7 @@ module bss_tb;
   int samples = 0;
   int expected_overrun = 0;
   int expected_drop = 0;
+  logic [2:0] control = '0;
   bit traffic_done = 0;
   bit watch_status = 1;
   bit finishing = 0;
@@ -362,14 +367,78 @@ module bss_tb;
     u_channel.map_now = case_map;
   endtask
 
-  task automatic enable(input bit irq);
+  task automatic enable(input bit irq, input bit err = 0);
     u_events.irq_check = 0;
-    write_reg(CTRL, {30'b0, irq, 1'b1});
+    control = {err, irq, 1'b1};
+    write_reg(CTRL, 32'(control));
     u_events.irq_enable = irq;
+    u_events.err_enable = err;
     wait_cycles(4);
     u_events.irq_check = 1;
   endtask
 
+  // The write changes evt_irq in the clk cycle after it is served, which is
+  // before the acknowledge is back on the pclk side, so the new level must
+  // stand at the end of the access, with its edge inside it.
+  task automatic set_control(input logic [2:0] value);
+    longint first;
+    bit old_level;
+    bit new_level;
+    old_level = u_events.irq_wanted();
+    u_events.irq_check = 0;
+    first = cycle + 1;
+    write_reg(CTRL, 32'(value));
+    control = value;
+    u_events.irq_enable = value[1];
+    u_events.err_enable = value[2];
+    new_level = u_events.irq_wanted();
+    irq_moved_in_write($sformatf("CTRL 0x%0h", value), first, old_level, new_level);
+    u_events.irq_check = 1;
+  endtask
+
+  // a write-clear of the only count that is not zero
+  task automatic clear_count(input logic [11:0] address);
+    longint first;
+    bit old_level;
+    bit new_level;
+    old_level = u_events.irq_wanted();
+    u_events.irq_check = 0;
+    first = cycle + 1;
+    write_reg(address, '1);
+    u_events.err_from = -1;
+    new_level = u_events.irq_wanted();
+    irq_moved_in_write($sformatf("the write-clear of 0x%03h", address), first, old_level, new_level);
+    u_events.irq_check = 1;
+  endtask
+
+  task automatic irq_moved_in_write(input string what, input longint first, input bit old_level, input bit new_level);
+    longint moved;
+    if (evt_irq !== new_level) begin
+      fail($sformatf("evt_irq %b after %s, expected %b", evt_irq, what, new_level));
+    end else if (old_level != new_level) begin
+      moved = new_level ? u_events.irq_rise : u_events.irq_fall;
+      if (moved < first) begin
+        fail($sformatf("evt_irq did not change within %s (last change at edge %0d, the write began at %0d)", what, moved, first));
+      end
+    end
+  endtask
+
+  // the first dropped strobe since the checks started must raise evt_irq exactly
+  task automatic check_error_rise(input string where);
+    if (u_capture.first_drop < 0) begin
+      fail($sformatf("%s: no strobe was dropped", where));
+    end else if (u_events.irq_rise != u_capture.first_drop + OVERRUN_EDGES || evt_irq !== 1'b1) begin
+      fail($sformatf("%s: evt_irq %b, last rise at edge %0d, expected at %0d for the strobe sampled at %0d", where, evt_irq,
+                     u_events.irq_rise, u_capture.first_drop + OVERRUN_EDGES, u_capture.first_drop));
+    end
+  endtask
+
+  always @(u_capture.first_drop) begin
+    if (u_capture.first_drop > 0 && u_events.err_from < 0) begin
+      u_events.err_from = u_capture.first_drop + OVERRUN_EDGES;
+    end
+  end
+
   task automatic start_checks();
     u_capture.restart();
     u_channel.restart();
@@ -419,11 +488,12 @@ module bss_tb;
   endtask
 
   // capture from sample first on, with STATUS read now and then
-  task automatic traffic(input int first, input int last, input int late = -1, input int spacing_late = 0);
+  task automatic traffic(input int first, input int last, input int late = -1, input int spacing_late = 0,
+                         input int extra = -1);
     traffic_done = 0;
     fork
       begin
-        u_capture.play(first, last, spacing, late, spacing_late);
+        u_capture.play(first, last, spacing, late, spacing_late, extra);
         traffic_done = 1;
       end
       begin
@@ -484,13 +554,13 @@ module bss_tb;
     expect_reg(EVT_DROP, expected_drop > 65535 ? 65535 : expected_drop);
   endtask
 
-  task automatic start_case(input bit irq, input int ready_mode);
+  task automatic start_case(input bit irq, input int ready_mode, input bit err = 0);
     power_up();
     program_case(1);
     u_capture.noise(300);
     u_events.ready_mode = ready_mode;
     start_checks();
-    enable(irq);
+    enable(irq, err);
   endtask
 
   // runs
@@ -547,8 +617,11 @@ module bss_tb;
     int late;
     late = params[P_EXTRA] != 0 ? int'(params[P_EXTRA]) : samples / 2;
     budget = longint'(samples) * spacing + 300000;
-    start_case(0, u_events.READY_ALWAYS);
-    traffic(0, samples, late, spacing - 1);
+    start_case(0, u_events.READY_ALWAYS, 1);
+    fork
+      traffic(0, samples, late, spacing - 1);
+      overrun_interrupt();
+    join
     drain(200000);
     expected_overrun = u_capture.dropped;
     $display("overrun: %0d of %0d samples dropped", u_capture.dropped, samples);
@@ -556,11 +629,26 @@ module bss_tb;
       fail("no sample came closer than the capture spacing");
     end
     final_checks();
-    write_reg(OVERRUN, 0);
+    clear_count(OVERRUN);
     expect_reg(OVERRUN, 0);
     expected_overrun = 0;
   endtask
 
+  // with the queue interrupt off, evt_irq is the error interrupt alone: it
+  // rises with the first overrun, and drops while err_irq_enable is clear
+  task automatic overrun_interrupt();
+    while (u_capture.first_drop < 0 && !traffic_done) begin
+      wait_cycles(64);
+    end
+    wait_cycles(64);
+    check_error_rise("first overrun");
+    set_control(3'b001);
+    wait_cycles(4000);
+    set_control(3'b101);
+    $display("overrun interrupt: rose at edge %0d for the strobe sampled at %0d, off for 4000 cycles of overruns",
+             u_capture.first_drop + OVERRUN_EDGES, u_capture.first_drop);
+  endtask
+
   task automatic run_binswap();
     int blocks;
     blocks = samples / 32;
@@ -690,18 +778,18 @@ module bss_tb;
   endtask
 
   // after a reset of the clk domain: registers again, coefficients kept, file from sample 0
-  task automatic restart_case(input bit irq);
+  task automatic restart_case(input bit irq, input bit err = 0);
     program_case(0);
     u_capture.noise(300);
     start_checks();
-    enable(irq);
+    enable(irq, err);
   endtask
 
   task automatic run_evtq();
     int kept;
     budget = longint'(samples) * spacing + 400000;
     expected_drop = u_events.excuse_held(kept);
-    start_case(1, u_events.READY_HELD);
+    start_case(1, u_events.READY_HELD, 1);
     traffic(0, samples);
     wait_cycles(5000);
 
@@ -711,17 +799,22 @@ module bss_tb;
       fail("evt_irq low with records held");
     end
 
-    // evt_irq follows irq_enable
-    u_events.irq_check = 0;
-    write_reg(CTRL, 1);
-    u_events.irq_enable = 0;
-    wait_cycles(4);
-    u_events.irq_check = 1;
+    // The drops came while records were held, so the queue interrupt hid
+    // them. With records and drops both waiting, evt_irq follows irq_enable
+    // and err_irq_enable alike.
+    if (expected_drop > 0) begin
+      u_events.err_from = 0;
+    end
+    set_control(3'b001);
+    wait_cycles(200);
+    set_control(3'b101);
     wait_cycles(200);
-    enable(1);
+    set_control(3'b011);
+    wait_cycles(200);
+    set_control(3'b111);
     wait_cycles(200);
 
-    // records leave one at a time, in order
+    // records leave one at a time, in order, and EVT_DROP holds evt_irq after the last
     for (int k = 0; k < kept; k++) begin
       u_events.allowance = 1;
       while (u_events.allowance > 0) begin
@@ -730,6 +823,11 @@ module bss_tb;
       wait_cycles(100);
       expect_reg(STATUS, (kept - k - 1) << 16, 32'hF0000);
     end
+    if (evt_irq !== (expected_drop > 0)) begin
+      fail($sformatf("evt_irq %b with the queue empty and %0d records dropped", evt_irq, expected_drop));
+    end
+    clear_count(EVT_DROP);
+    expected_drop = 0;
     if (evt_irq !== 1'b0) begin
       fail("evt_irq high with the queue empty");
     end
@@ -767,14 +865,21 @@ module bss_tb;
     shortest_reset(1, 0);
     write_reg(CTRL, 2);
     shortest_reset(1, 1);
+    control_after_reset(1, 0);
+    control_after_reset(0, 1);
+    control_after_reset(1, 1);
+    sweep_control_write(1);
+    sweep_control_write(0);
 
-    // traffic, then rst_n alone
+    // traffic, then rst_n alone while an overrun holds the error interrupt high
     program_case(1);
     u_capture.noise(300);
     u_events.ready_mode = u_events.READY_ALWAYS;
     start_checks();
-    enable(1);
-    traffic(0, middle);
+    enable(1, 1);
+    traffic(0, middle, -1, 0, middle - 200);
+    wait_cycles(64);
+    check_error_rise("overrun before rst_n");
     $display("rst_n at block %0d after %0d records", u_channel.block, u_events.taken);
     u_events.irq_check = 0;
     fork
@@ -788,21 +893,25 @@ module bss_tb;
       end
     join
     wait_ready();
+    u_events.irq_enable = 0;
+    u_events.irq_check = 1;
     expect_reg(SYNC_THR, SYNC_THR_RESET);
     expect_reg(QUALITY, QUALITY_RESET);
     expect_reg(CTRL, 0);
+    expect_reg(OVERRUN, 0);
     expect_reg(BIN_MAP0, 0);
 
-    // the whole case again, with presetn alone in the middle
-    restart_case(1);
+    // the whole case again, with presetn alone in the middle, after an overrun
+    restart_case(1, 1);
     fork
-      traffic(0, samples);
+      traffic(0, samples, -1, 0, (int'(params[P_BLOCKS]) / 2 - 50) * 32);
       begin
         wait_block(int'(params[P_BLOCKS]) / 2);
         pclk_reset_in_traffic();
       end
     join
     drain(200000);
+    expected_overrun = u_capture.dropped;
     final_checks();
   endtask
 
@@ -877,7 +986,7 @@ module bss_tb;
       expect_reg(BIN_MAP0 + 12'(4 * s), 31 - s);
     end
     write_reg(CTRL, '1);
-    expect_reg(CTRL, 3);
+    expect_reg(CTRL, 7);
     write_reg(CTRL, 0);
     expect_reg(CTRL, 0);
 
@@ -1007,11 +1116,16 @@ module bss_tb;
   task automatic pclk_reset_in_traffic();
     logic [31:0] data;
     bit error;
+    longint quiet;
     $display("presetn at block %0d", u_channel.block);
     watch_status = 0;
+    if (control[2]) begin
+      check_error_rise("overrun before presetn");
+    end
     while (u_apb.locked) begin
       @(posedge pclk);
     end
+    quiet = cycle + 1;
     fork
       u_apb.read(STATUS, data, error);
       begin
@@ -1023,7 +1137,85 @@ module bss_tb;
     join
     expect_reg(SYNC_THR, params[P_SYNC_THR]);
     watch_status = 1;
-    expect_reg(CTRL, 3);
+    expect_reg(CTRL, 32'(control));
+    expect_reg(OVERRUN, u_capture.dropped);
+    if (u_events.irq_rise >= quiet || u_events.irq_fall >= quiet) begin
+      fail($sformatf("evt_irq changed across presetn (rise at edge %0d, fall at %0d, presetn from %0d)",
+                     u_events.irq_rise, u_events.irq_fall, quiet));
+    end
+  endtask
+
+  // a write that sets CTRL bit 2, with its setup phase sampled by the first rising pclk edge after a shortest reset
+  task automatic control_after_reset(input bit clk_side, input bit pclk_side);
+    logic [31:0] data;
+    bit error;
+    write_reg(CTRL, 0);
+    @(negedge pclk);
+    if (clk_side) rst_n = 1'b0;
+    if (pclk_side) presetn = 1'b0;
+    repeat (int'(RESET_MIN / PCLK_PERIOD)) @(negedge pclk);
+    rst_n = 1'b1;
+    presetn = 1'b1;
+    u_apb.transfer(1, CTRL, 32'h4, data, error, 1);
+
+    // refused while the pclk side sees the clk domain in reset, taken after presetn alone
+    if (u_apb.aborted || (clk_side && !pclk_side && !error) || (!clk_side && error)) begin
+      fail($sformatf("CTRL write in the first cycle after %s: pslverr %b, aborted %b", clk_side ? (pclk_side ? "both resets" : "rst_n")
+                     : "presetn", error, u_apb.aborted));
+    end
+    if (clk_side) begin
+      wait_ready();
+    end
+    expect_reg(CTRL, error ? 32'h0 : 32'h4);
+  endtask
+
+  // rst_n or presetn falls in each clk cycle of a write from CTRL 2 to CTRL 4
+  task automatic sweep_control_write(input bit clk_side);
+    logic [31:0] data;
+    bit error;
+    int took = 0;
+    int refused = 0;
+    for (int k = 0; k < SWEEP_CYCLES; k++) begin
+      write_reg(CTRL, 2);
+      @(posedge pclk);
+      fork
+        u_apb.transfer(1, CTRL, 32'h4, data, error);
+        begin
+          repeat (k) @(negedge clk);
+          if (clk_side) begin
+            rst_n = 1'b0;
+          end else begin
+            presetn = 1'b0;
+          end
+          #(RESET_MIN);
+          rst_n = 1'b1;
+          presetn = 1'b1;
+        end
+      join
+
+      // rst_n clears bit 2 whether or not the write was served; after presetn the write took effect entirely or not at all
+      if (clk_side) begin
+        refused += error;
+        if (u_apb.aborted) begin
+          fail($sformatf("rst_n %0d cycles into a CTRL write: the transfer did not end", k));
+        end
+        first_access_after_clk_reset();
+        wait_ready();
+        expect_reg(CTRL, 0);
+      end else begin
+        read_reg(CTRL, data);
+        if (data === 32'h4) begin
+          took++;
+        end else if (data !== 32'h2) begin
+          fail($sformatf("presetn %0d cycles into a CTRL write: CTRL reads 0x%08h", k, data));
+        end
+      end
+    end
+    if (clk_side) begin
+      $display("rst_n swept over a CTRL write: %0d of %0d transfers refused", refused, SWEEP_CYCLES);
+    end else begin
+      $display("presetn swept over a CTRL write: %0d of %0d writes took effect", took, SWEEP_CYCLES);
+    end
   endtask
 
   initial begin
diff --git a/tb/capture_driver.sv b/tb/capture_driver.sv
index 6bcdfe8..e388b96 100644
--- a/tb/capture_driver.sv
+++ b/tb/capture_driver.sv
@@ -20,6 +20,7 @@ module capture_driver (
   int dropped = 0;
   longint first_edge = 0;
   longint final_edge = 0;
+  longint first_drop = -1;
   bit stop = 0;
   bit busy = 0;
 
@@ -44,10 +45,13 @@ module capture_driver (
     have_accepted = 0;
     accepted = 0;
     dropped = 0;
+    first_drop = -1;
   endtask
 
-  // samples first to last-1; the gap before sample n is spacing, or spacing_late from sample late on
-  task automatic play(input int first, input int last, input int spacing, input int late = -1, input int spacing_late = 0);
+  // samples first to last-1; the gap before sample n is spacing, or spacing_late from sample late on;
+  // after sample extra one more strobe comes two cycles later, between two samples
+  task automatic play(input int first, input int last, input int spacing, input int late = -1, input int spacing_late = 0,
+                      input int extra = -1);
     longint sampled;
     bit take;
     int gap;
@@ -76,7 +80,7 @@ module capture_driver (
         have_accepted = 1;
         accepted++;
       end else begin
-        dropped++;
+        count_drop(sampled);
       end
 
       cap_valid <= 1'b1;
@@ -85,10 +89,38 @@ module capture_driver (
       cap_last <= take && accepted % 32 == 0;
       @(negedge clk);
       idle();
+      if (n == extra) begin
+        fork
+          strobe();
+        join_none
+      end
     end
     busy = 0;
   endtask
 
+  // edges counted from 1, as the block sees them
+  task automatic count_drop(input longint sampled);
+    if (first_drop < 0) begin
+      first_drop = sampled + 1;
+    end
+    dropped++;
+  endtask
+
+  // a strobe too close to the sample before it, which the block drops and counts
+  task automatic strobe();
+    @(negedge clk);
+    if (!have_accepted || edge_count - last_accepted >= CAPTURE_SPACING) begin
+      $error("capture: an extra strobe %0d edges after the last sample would be accepted", edge_count - last_accepted);
+    end
+    count_drop(edge_count);
+    cap_valid <= 1'b1;
+    cap_i <= $urandom;
+    cap_q <= $urandom;
+    cap_last <= 1'b0;
+    @(negedge clk);
+    idle();
+  endtask
+
   // capture strobes that the block must ignore (not ready or not enabled)
   task automatic noise(input int cycles);
     busy = 1;
diff --git a/tb/event_checker.sv b/tb/event_checker.sv
index 832db99..0372c07 100644
--- a/tb/event_checker.sv
+++ b/tb/event_checker.sv
@@ -36,6 +36,15 @@ module event_checker (
   bit irq_enable = 0;
   bit irq_check = 0;
 
+  // CTRL.err_irq_enable, and the edge (counted from 1) from which EVT_DROP or OVERRUN is not zero, or -1
+  bit err_enable = 0;
+  longint err_from = -1;
+
+  // edges at which evt_irq was last seen to rise and to fall
+  longint irq_rise = -1;
+  longint irq_fall = -1;
+  logic irq_before = 1'b0;
+
   int errors = 0;
   int taken = 0;
   int irq_late = 0;
@@ -236,9 +245,21 @@ module event_checker (
     return dropped;
   endfunction
 
+  function automatic bit irq_wanted();
+    return (evt_valid === 1'b1 && irq_enable) || (err_enable && err_from >= 0 && edge_count + 1 >= err_from);
+  endfunction
+
   always @(posedge clk) begin
     bit want;
 
+    if (evt_irq === 1'b1 && irq_before !== 1'b1) begin
+      irq_rise = edge_count + 1;
+    end
+    if (evt_irq === 1'b0 && irq_before === 1'b1) begin
+      irq_fall = edge_count + 1;
+    end
+    irq_before = evt_irq;
+
     if (rst_n !== 1'b1) begin
       reset_cycles++;
       if (active && reset_cycles >= 5 && (evt_valid !== 1'b0 || evt_irq !== 1'b0)) begin
@@ -246,6 +267,8 @@ module event_checker (
       end
       clear();
       irq_late = 0;
+      err_enable = 0;
+      err_from = -1;
     end else if (active) begin
       reset_cycles = 0;
       if (holding && (evt_valid !== 1'b1 || evt_data !== held)) begin
@@ -262,11 +285,12 @@ module event_checker (
       end
 
       // evt_irq may trail the queue by two cycles
-      want = evt_valid === 1'b1 && irq_enable;
+      want = irq_wanted();
       if (irq_check && evt_irq !== want) begin
         irq_late++;
         if (irq_late == 3) begin
-          fail($sformatf("evt_irq %b with evt_valid %b and irq_enable %b", evt_irq, evt_valid, irq_enable));
+          fail($sformatf("evt_irq %b with evt_valid %b, irq_enable %b, err_irq_enable %b and a count %s", evt_irq, evt_valid,
+                         irq_enable, err_enable, err_from >= 0 && edge_count + 1 >= err_from ? string'("set") : string'("clear")));
         end
       end else begin
         irq_late = 0;
