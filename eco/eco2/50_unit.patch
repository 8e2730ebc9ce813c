diff --git a/tests/unit/host/host_unit_tb.sv b/tests/unit/host/host_unit_tb.sv
index eea9999..8445620 100644
--- a/tests/unit/host/host_unit_tb.sv
+++ b/tests/unit/host/host_unit_tb.sv
@@ -238,6 +238,283 @@ module host_unit_tb;
     apb_penable <= 0;
   endtask
 
+  // Error interrupt. Edges are counted from 1, and each level is recorded as
+  // it stands after its edge.
+  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
+  localparam logic [11:0] DROP_ADDRESS = 12'h01C;
+  localparam logic [11:0] OVERRUN_ADDRESS = 12'h020;
+
+  longint   clk_edge = 0;
+  logic     irq_after [longint];
+  logic     ack_after [longint];
+  realtime  irq_fall_time = 0;
+  realtime  pready_time = 0;
+  int       irq_errors = 0;
+
+  always @(posedge clk) begin
+    #0.1;
+    clk_edge++;
+    irq_after[clk_edge] = evt_irq;
+    ack_after[clk_edge] = dut.u_regs.ack;
+  end
+
+  always @(negedge evt_irq) irq_fall_time = $realtime;
+  always @(posedge apb_pready) pready_time = $realtime;
+
+  task automatic irq_fail(input string message);
+    irq_errors++;
+    $display("IRQ %s at %t", message, $time);
+  endtask
+
+  // the first edge after from at which evt_irq turns to level, or the ack rises
+  function automatic longint irq_edge(input longint from, input logic level);
+    for (longint index = from + 1; index <= clk_edge; index++) begin
+      if (irq_after[index] === level && irq_after[index - 1] !== level) begin
+        return index;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic longint serve_edge(input longint from);
+    for (longint index = from + 1; index <= clk_edge; index++) begin
+      if (ack_after[index] === 1'b1 && ack_after[index - 1] !== 1'b1) begin
+        return index;
+      end
+    end
+    return -1;
+  endfunction
+
+  // evt_irq after every edge from first to last, where the level changes at change
+  task automatic expect_irq(input longint first, input longint last, input logic level, input string where,
+                            input longint change = -1);
+    for (longint index = first; index <= last; index++) begin
+      if (irq_after[index] !== (change >= 0 && index >= change ? !level : level)) begin
+        irq_fail($sformatf("%s: evt_irq %b after edge %0d (edges %0d to %0d, change at %0d)", where, irq_after[index], index,
+                           first, last, change));
+        break;
+      end
+    end
+  endtask
+
+  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string where);
+    logic [31:0] data;
+    logic error;
+    apb(0, address, 0, data, error);
+    if (data !== expected || error) begin
+      irq_fail($sformatf("%s: 0x%03h reads %h, pslverr %b, expected %h", where, address, data, error, expected));
+    end
+  endtask
+
+  // the overrun input is sampled at the edge returned, and OVERRUN counts at that edge
+  task automatic pulse_overrun(output longint counted);
+    @(negedge clk);
+    overrun <= 1;
+    counted = clk_edge + 1;
+    @(negedge clk);
+    overrun <= 0;
+  endtask
+
+  // a correlator record that finds the queue full is taken at one edge and counted at the next
+  task automatic offer_record(output longint counted);
+    @(negedge clk);
+    corr_evt_valid <= 1;
+    corr_evt_data <= 64'(clk_edge);
+    counted = clk_edge + 2;
+    @(negedge clk);
+    corr_evt_valid <= 0;
+  endtask
+
+  task automatic fill_queue();
+    evt_ready = 0;
+    for (int k = 0; k < 7; k++) begin
+      @(negedge clk);
+      corr_evt_valid <= 1;
+      corr_evt_data <= 64'(k);
+    end
+    @(negedge clk);
+    corr_evt_valid <= 0;
+    repeat (2) @(negedge clk);
+    if (dut.u_evtq.count !== 4'd7) begin
+      irq_fail($sformatf("queue holds %0d records, expected 7", dut.u_evtq.count));
+    end
+  endtask
+
+  // A write-clear of one count with its next event k cycles after the start
+  // of the access, over the whole handshake. With d the edge of the event's
+  // count less the edge that serves the write, the count ends at 0 for d < 0
+  // and at 1 otherwise, and evt_irq falls at the serving edge for d < 0,
+  // never for d = 0, and for d cycles for d > 0.
+  task automatic meet_sweep(input bit overruns);
+    logic [11:0] address;
+    logic [31:0] data;
+    logic error;
+    bit met [3];
+    string name;
+    address = overruns ? OVERRUN_ADDRESS : DROP_ADDRESS;
+    name = overruns ? "OVERRUN" : "EVT_DROP";
+    for (int k = 6; k < 22; k++) begin
+      longint mark;
+      longint served;
+      longint counted;
+      longint unused;
+      longint distance;
+      if (overruns) begin
+        pulse_overrun(unused);
+      end else begin
+        offer_record(unused);
+      end
+      repeat (3) @(negedge clk);
+      @(posedge pclk);
+      mark = clk_edge;
+      fork
+        apb(1, address, 0, data, error);
+        begin
+          repeat (k) @(negedge clk);
+          if (overruns) begin
+            pulse_overrun(counted);
+          end else begin
+            offer_record(counted);
+          end
+        end
+      join
+      repeat (4) @(negedge clk);
+      served = serve_edge(mark);
+      distance = counted - served;
+      if (distance >= -1 && distance <= 1) begin
+        met[distance + 1] = 1;
+      end
+      if (distance < 0) begin
+        expect_irq(mark + 1, clk_edge, 1, $sformatf("%s cleared %0d edges after its event", name, -distance), served);
+      end else if (distance == 0) begin
+        expect_irq(mark + 1, clk_edge, 1, $sformatf("%s cleared in the edge of its event", name));
+      end else begin
+        expect_irq(mark + 1, counted - 1, 1, $sformatf("%s cleared %0d edges before its event", name, distance), served);
+        expect_irq(counted, clk_edge, 1, $sformatf("%s counted after its clear", name));
+      end
+      expect_register(address, distance < 0 ? 0 : 1, $sformatf("%s cleared with its event %0d edges away", name, distance));
+    end
+    if (!met[0] || !met[1] || !met[2]) begin
+      irq_fail($sformatf("%s: the sweep missed an event one edge before (%b), at (%b) or after (%b) the clear", name, met[0],
+                         met[1], met[2]));
+    end
+    apb(1, address, 0, data, error);
+  endtask
+
+  task automatic error_interrupt();
+    logic [31:0] data;
+    logic error;
+    longint mark;
+    longint served;
+    longint counted;
+    longint fall;
+
+    // bit 2 alone, reset to 0
+    expect_register(CTRL_ADDRESS, 0, "CTRL after reset");
+    apb(1, CTRL_ADDRESS, 32'hFFFFFFFC, data, error);
+    expect_register(CTRL_ADDRESS, 4, "CTRL bit 2 alone");
+    apb(1, CTRL_ADDRESS, 0, data, error);
+
+    // counts with bit 2 clear raise nothing
+    mark = clk_edge;
+    pulse_overrun(counted);
+    fill_queue();
+    offer_record(counted);
+    repeat (4) @(negedge clk);
+    expect_irq(mark + 1, clk_edge, 0, "counts with bit 2 clear");
+    expect_register(OVERRUN_ADDRESS, 1, "OVERRUN with bit 2 clear");
+    expect_register(DROP_ADDRESS, 1, "EVT_DROP with bit 2 clear");
+
+    // setting bit 2 raises evt_irq at the edge that serves the write
+    mark = clk_edge;
+    apb(1, CTRL_ADDRESS, 4, data, error);
+    served = serve_edge(mark);
+    if (irq_edge(mark, 1) != served || served < 0) begin
+      irq_fail($sformatf("bit 2 set at edge %0d, evt_irq rose at %0d", served, irq_edge(mark, 1)));
+    end
+
+    // clearing one count leaves the other's interrupt, and clearing the last
+    // lowers evt_irq at the serving edge, over two pclk periods before pready
+    mark = clk_edge;
+    apb(1, DROP_ADDRESS, 0, data, error);
+    expect_irq(mark + 1, clk_edge, 1, "EVT_DROP cleared, OVERRUN left");
+    mark = clk_edge;
+    apb(1, OVERRUN_ADDRESS, 0, data, error);
+    served = serve_edge(mark);
+    expect_irq(mark + 1, clk_edge, 1, "OVERRUN cleared", served);
+    if (pready_time - irq_fall_time < 20.0) begin
+      irq_fail($sformatf("evt_irq fell at %0t, only %0t before pready", irq_fall_time, pready_time - irq_fall_time));
+    end
+
+    // a first overrun counts at the edge that samples it, a first drop at the
+    // edge after the one that takes the record, and evt_irq rises with each
+    mark = clk_edge;
+    pulse_overrun(counted);
+    repeat (3) @(negedge clk);
+    expect_irq(mark + 1, clk_edge, 0, "first overrun", counted);
+    apb(1, OVERRUN_ADDRESS, 0, data, error);
+    mark = clk_edge;
+    offer_record(counted);
+    repeat (3) @(negedge clk);
+    expect_irq(mark + 1, clk_edge, 0, "first drop", counted);
+    apb(1, DROP_ADDRESS, 0, data, error);
+
+    meet_sweep(0);
+    meet_sweep(1);
+
+    // the queue interrupt over the error interrupt and back: a clear with
+    // records waiting leaves evt_irq high, and a drop holds it as the queue empties
+    offer_record(counted);
+    apb(1, CTRL_ADDRESS, 6, data, error);
+    mark = clk_edge;
+    apb(1, DROP_ADDRESS, 0, data, error);
+    offer_record(counted);
+    repeat (3) @(negedge clk);
+    evt_ready = 1;
+    repeat (12) @(negedge clk);
+    if (dut.u_evtq.count !== 4'd0) begin
+      irq_fail($sformatf("queue holds %0d records after draining", dut.u_evtq.count));
+    end
+    expect_irq(mark + 1, clk_edge, 1, "records and drops overlapping");
+    mark = clk_edge;
+    apb(1, DROP_ADDRESS, 0, data, error);
+    expect_irq(mark + 1, clk_edge, 1, "EVT_DROP cleared with the queue empty", serve_edge(mark));
+
+    // rst_n alone: evt_irq falls at the third edge, two of the synchronizer
+    // and the one that clears bit 2 and the counts
+    pulse_overrun(counted);
+    repeat (3) @(negedge clk);
+    @(negedge clk);
+    mark = clk_edge;
+    rst_n = 0;
+    #40;
+    rst_n = 1;
+    repeat (4) @(negedge clk);
+    expect_irq(mark + 1, clk_edge, 1, "rst_n with the error interrupt high", mark + 3);
+    #100;
+    expect_register(CTRL_ADDRESS, 0, "CTRL after rst_n");
+    expect_register(OVERRUN_ADDRESS, 0, "OVERRUN after rst_n");
+    expect_irq(mark + 3, clk_edge, 0, "after rst_n");
+
+    // presetn alone while the error interrupt is high changes nothing in clk
+    apb(1, CTRL_ADDRESS, 4, data, error);
+    pulse_overrun(counted);
+    repeat (3) @(negedge clk);
+    mark = clk_edge;
+    preset_n = 0;
+    #40;
+    preset_n = 1;
+    #100;
+    expect_irq(mark + 1, clk_edge, 1, "presetn with the error interrupt high");
+    expect_register(CTRL_ADDRESS, 4, "CTRL after presetn");
+    expect_register(OVERRUN_ADDRESS, 1, "OVERRUN after presetn");
+    apb(1, OVERRUN_ADDRESS, 0, data, error);
+    apb(1, CTRL_ADDRESS, 0, data, error);
+
+    $display("irq errors %0d", irq_errors);
+    errors += irq_errors;
+  endtask
+
   logic [31:0] value;
   logic err;
 
@@ -247,7 +524,7 @@ module host_unit_tb;
     preset_n = 1;
     #100;
     apb(0, 12'h000, 0, value, err);
-    if (value !== 32'h42535301 || err) begin errors++; $display("id %h %b", value, err); end
+    if (value !== 32'h42535302 || err) begin errors++; $display("id %h %b", value, err); end
     apb(1, 12'h00C, 32'd99, value, err);
     apb(0, 12'h00C, 0, value, err);
     if (value !== 32'd99) begin errors++; $display("thr %h", value); end
@@ -380,6 +657,7 @@ module host_unit_tb;
       $display("GATE reset: counters %0d %0d", dut.u_regs.drop_count, dut.u_regs.overrun_count);
     end
     repeat (4) @(negedge clk);
+    error_interrupt();
     $display("gate errors %0d", gate_errors);
     for (int index = 0; index < GATES; index++) begin
       $display("gate %0d open in %0d cycles", index, pulses[index]);
