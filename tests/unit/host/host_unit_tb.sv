`timescale 1ns/1ps
module host_unit_tb;

  logic pclk = 0;
  logic clk = 0;
  logic preset_n = 0;
  logic rst_n = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic reset;
  logic preset;
  logic cfg_enable;
  logic [119:0] shadow_bin_map;
  logic [7:0] shadow_sync_thr;
  logic [7:0] shadow_confirm_thr;
  logic commit_req;
  logic commit_ack = 0;
  logic [23:0] cfg_pend_timeout;
  logic [3:0] quality_shift;
  logic coef_req;
  logic [4:0] coef_branch;
  logic [215:0] coef_word;
  logic coef_ack = 0;
  logic corr_evt_valid = 0;
  logic corr_evt_ready;
  logic [63:0] corr_evt_data = 0;
  logic dec_evt_valid = 0;
  logic dec_evt_ready;
  logic [63:0] dec_evt_data = 0;
  logic evt_valid;
  logic evt_ready = 0;
  logic [63:0] evt_data;
  logic evt_irq;
  logic overrun = 0;
  int errors = 0;

  initial begin
    #2000000;
    $display("watchdog state=%0d req=%b ack=%b ackp=%b reset=%b preset=%b armed=%b reqsync=%b", dut.u_apb.state, dut.req, dut.ack, dut.ack_pclk, reset, preset, dut.u_regs.armed, dut.u_regs.req_sync);
    $finish;
  end

  always #5 pclk = ~pclk;
  always #0.4717 clk = ~clk;

  logic [1:0] rsync;
  logic [1:0] psync;
  always_ff @(posedge clk) rsync <= {rsync[0], rst_n};
  always_ff @(posedge pclk) psync <= {psync[0], preset_n};
  assign reset = ~rsync[1];
  assign preset = ~psync[1];

  host_top dut (
    .pclk(pclk), .preset(preset), .rst_n(rst_n),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .clk(clk), .reset(reset), .scan_en(1'b0),
    .cfg_enable(cfg_enable), .shadow_bin_map(shadow_bin_map),
    .shadow_sync_thr(shadow_sync_thr), .shadow_confirm_thr(shadow_confirm_thr),
    .commit_req(commit_req), .commit_ack(commit_ack), .cfg_pend_timeout(cfg_pend_timeout),
    .quality_shift(quality_shift),
    .coef_req(coef_req), .coef_branch(coef_branch), .coef_word(coef_word), .coef_ack(coef_ack),
    .chan_ready(1'b1), .corr_ready(1'b1), .overrun(overrun), .dec_busy(1'b0), .dec_slot(5'd0),
    .corr_evt_valid(corr_evt_valid), .corr_evt_ready(corr_evt_ready), .corr_evt_data(corr_evt_data),
    .dec_evt_valid(dec_evt_valid), .dec_evt_ready(dec_evt_ready), .dec_evt_data(dec_evt_data),
    .evt_valid(evt_valid), .evt_ready(evt_ready), .evt_data(evt_data), .evt_irq(evt_irq)
  );

  // Clock gates. Each is sampled just before a clk edge and checked just after it:
  // its registers hold when its enable is low, and its clock pulses exactly when
  // the rule below says. Entry gates open when the queue stores into their entry,
  // a configuration gate in the cycle in which a write to its address is served
  // (ack rises) and while reset is high, a counter gate also in each cycle of its
  // event, and the read gate in every cycle in which a request is served.
  localparam int GATES = 50;
  localparam int COEF = 8;
  localparam int BIN = 20;
  localparam int SYNC_THR = 44;
  localparam int CONFIRM_THR = 45;
  localparam int TIMEOUT = 46;
  localparam int DROP = 47;
  localparam int OVERRUN = 48;
  localparam int READ = 49;

  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gate_clock;
  logic [63:0]      gate_value [GATES];
  int               pulses [GATES];

  for (genvar index = 0; index < 8; index++) begin : g_entry_probe
    assign gate_enable[index] = dut.u_evtq.g_entry[index].u_entry_gate.enable;
    assign gate_clock[index] = dut.u_evtq.entry_clock[index];
    assign gate_value[index] = dut.u_evtq.entries[index];
  end

  for (genvar tap = 0; tap < 12; tap++) begin : g_coef_probe
    assign gate_enable[COEF + tap] = dut.u_regs.g_coef[tap].u_coef_gate.enable;
    assign gate_clock[COEF + tap] = dut.u_regs.coef_clock[tap];
    assign gate_value[COEF + tap] = 64'(dut.u_regs.coef_data[tap]);
  end

  for (genvar slot = 0; slot < 24; slot++) begin : g_bin_probe
    assign gate_enable[BIN + slot] = dut.u_regs.g_bin[slot].u_bin_gate.enable;
    assign gate_clock[BIN + slot] = dut.u_regs.bin_clock[slot];
    assign gate_value[BIN + slot] = 64'(dut.u_regs.bin_map[slot]);
  end

  assign gate_enable[SYNC_THR] = dut.u_regs.u_sync_thr_gate.enable;
  assign gate_clock[SYNC_THR] = dut.u_regs.sync_thr_clock;
  assign gate_value[SYNC_THR] = 64'(dut.u_regs.shadow_sync_thr);
  assign gate_enable[CONFIRM_THR] = dut.u_regs.u_confirm_thr_gate.enable;
  assign gate_clock[CONFIRM_THR] = dut.u_regs.confirm_thr_clock;
  assign gate_value[CONFIRM_THR] = 64'(dut.u_regs.shadow_confirm_thr);
  assign gate_enable[TIMEOUT] = dut.u_regs.u_timeout_gate.enable;
  assign gate_clock[TIMEOUT] = dut.u_regs.timeout_clock;
  assign gate_value[TIMEOUT] = 64'(dut.u_regs.cfg_pend_timeout);
  assign gate_enable[DROP] = dut.u_regs.u_drop_gate.enable;
  assign gate_clock[DROP] = dut.u_regs.drop_clock;
  assign gate_value[DROP] = 64'(dut.u_regs.drop_count);
  assign gate_enable[OVERRUN] = dut.u_regs.u_overrun_gate.enable;
  assign gate_clock[OVERRUN] = dut.u_regs.overrun_clock;
  assign gate_value[OVERRUN] = 64'(dut.u_regs.overrun_count);
  assign gate_enable[READ] = dut.u_regs.u_read_gate.enable;
  assign gate_clock[READ] = dut.u_regs.read_clock;
  assign gate_value[READ] = {31'b0, dut.u_regs.held_error, dut.u_regs.held_rdata};

  for (genvar index = 0; index < GATES; index++) begin : g_pulse_count
    initial pulses[index] = 0;
    always @(posedge gate_clock[index]) pulses[index] = pulses[index] + 1;
  end

  // queue model from the ports
  int       queue_count = 0;
  logic [2:0] queue_write = 0;

  logic [GATES-1:0] enable_before;
  logic [63:0]      value_before [GATES];
  int               pulses_before [GATES];
  logic             checking = 0;
  logic             reset_before;
  logic             ack_before;
  logic             write_before;
  logic [9:0]       addr_before;
  logic             drop_before;
  logic             overrun_before;
  logic             push_before;
  logic             pop_before;
  int               gate_errors = 0;

  always @(negedge clk) begin
    #0.3;
    enable_before = gate_enable;
    for (int index = 0; index < GATES; index++) begin
      value_before[index] = gate_value[index];
      pulses_before[index] = pulses[index];
    end
    reset_before = reset;
    ack_before = dut.u_regs.ack;
    write_before = dut.held_write;
    addr_before = dut.held_addr;
    drop_before = dut.evt_drop;
    overrun_before = overrun;
    push_before = (dec_evt_valid && dec_evt_ready) || (corr_evt_valid && corr_evt_ready && queue_count < 7);
    pop_before = evt_valid && evt_ready;
    if (reset === 1'b1) begin
      checking = 1;
    end
  end

  function automatic logic written(input logic [9:0] address, input logic served);
    return served && write_before && addr_before == address;
  endfunction

  always @(posedge clk) begin
    logic served;
    logic [GATES-1:0] expected;
    #0.1;
    if (checking) begin
      served = !ack_before && dut.u_regs.ack;
      for (int index = 0; index < 8; index++) begin
        expected[index] = push_before && queue_write == 3'(index);
      end
      for (int tap = 0; tap < 12; tap++) begin
        expected[COEF + tap] = reset_before || written(10'h010 + 10'(tap), served);
      end
      for (int slot = 0; slot < 24; slot++) begin
        expected[BIN + slot] = reset_before || written(10'h020 + 10'(slot), served);
      end
      expected[SYNC_THR] = reset_before || written(10'h003, served);
      expected[CONFIRM_THR] = reset_before || written(10'h004, served);
      expected[TIMEOUT] = reset_before || written(10'h006, served);
      expected[DROP] = reset_before || written(10'h007, served) || drop_before;
      expected[OVERRUN] = reset_before || written(10'h008, served) || overrun_before;
      expected[READ] = served;
      for (int index = 0; index < GATES; index++) begin
        if (!enable_before[index] && gate_value[index] !== value_before[index]) begin
          gate_errors++;
          $display("GATE hold: gate %0d changed %h -> %h with its enable low at %t", index, value_before[index], gate_value[index], $time);
        end
        if ((pulses[index] != pulses_before[index]) !== expected[index]) begin
          gate_errors++;
          $display("GATE rule: gate %0d %s at %t", index, expected[index] ? "stayed closed" : "opened", $time);
        end
      end
      if (reset_before) begin
        queue_count = 0;
        queue_write = 0;
      end else begin
        if (push_before) begin
          queue_write = queue_write + 3'd1;
        end
        queue_count = queue_count + int'(push_before) - int'(pop_before);
      end
    end
  end

  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] data,
                     output logic [31:0] rdata, output logic err);
    @(posedge pclk);
    apb_psel <= 1;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= data;
    apb_penable <= 0;
    @(posedge pclk);
    apb_penable <= 1;
    do @(posedge pclk); while (!apb_pready);
    rdata = apb_prdata;
    err = apb_pslverr;
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  // Error interrupt. Edges are counted from 1, and each level is recorded as
  // it stands after its edge.
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] DROP_ADDRESS = 12'h01C;
  localparam logic [11:0] OVERRUN_ADDRESS = 12'h020;

  longint   clk_edge = 0;
  logic     irq_after [longint];
  logic     ack_after [longint];
  logic     valid_after [longint];
  realtime  irq_fall_time = 0;
  realtime  pready_time = 0;
  int       irq_errors = 0;

  always @(posedge clk) begin
    #0.1;
    clk_edge++;
    irq_after[clk_edge] = evt_irq;
    ack_after[clk_edge] = dut.u_regs.ack;
    valid_after[clk_edge] = evt_valid;
  end

  always @(negedge evt_irq) irq_fall_time = $realtime;
  always @(posedge apb_pready) pready_time = $realtime;

  task automatic irq_fail(input string message);
    irq_errors++;
    $display("IRQ %s at %t", message, $time);
  endtask

  // the first edge after from at which evt_irq turns to level, or the ack rises
  function automatic longint irq_edge(input longint from, input logic level);
    for (longint index = from + 1; index <= clk_edge; index++) begin
      if (irq_after[index] === level && irq_after[index - 1] !== level) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic longint serve_edge(input longint from);
    for (longint index = from + 1; index <= clk_edge; index++) begin
      if (ack_after[index] === 1'b1 && ack_after[index - 1] !== 1'b1) begin
        return index;
      end
    end
    return -1;
  endfunction

  // evt_irq after every edge from first to last, where the level changes at change
  task automatic expect_irq(input longint first, input longint last, input logic level, input string where,
                            input longint change = -1);
    for (longint index = first; index <= last; index++) begin
      if (irq_after[index] !== (change >= 0 && index >= change ? !level : level)) begin
        irq_fail($sformatf("%s: evt_irq %b after edge %0d (edges %0d to %0d, change at %0d)", where, irq_after[index], index,
                           first, last, change));
        break;
      end
    end
  endtask

  // with bit 1 alone set, evt_irq after every edge from first to last equals
  // evt_valid after the same edge, and both rise and fall at edges of that span
  task automatic expect_queue_irq(input longint first, input longint last, input string where);
    int changes = 0;
    for (longint index = first; index <= last; index++) begin
      if (irq_after[index] !== valid_after[index]) begin
        irq_fail($sformatf("%s: evt_irq %b, evt_valid %b after edge %0d", where, irq_after[index], valid_after[index], index));
        return;
      end
      if (valid_after[index] !== valid_after[index - 1]) begin
        changes++;
      end
    end
    if (changes < 2) begin
      irq_fail($sformatf("%s: evt_valid changed %0d times in edges %0d to %0d", where, changes, first, last));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string where);
    logic [31:0] data;
    logic error;
    apb(0, address, 0, data, error);
    if (data !== expected || error) begin
      irq_fail($sformatf("%s: 0x%03h reads %h, pslverr %b, expected %h", where, address, data, error, expected));
    end
  endtask

  // the overrun input is sampled at the edge returned, and OVERRUN counts at that edge
  task automatic pulse_overrun(output longint counted);
    @(negedge clk);
    overrun <= 1;
    counted = clk_edge + 1;
    @(negedge clk);
    overrun <= 0;
  endtask

  // a correlator record that finds the queue full is taken at one edge and counted at the next
  task automatic offer_record(output longint counted);
    @(negedge clk);
    corr_evt_valid <= 1;
    corr_evt_data <= 64'(clk_edge);
    counted = clk_edge + 2;
    @(negedge clk);
    corr_evt_valid <= 0;
  endtask

  task automatic fill_queue();
    evt_ready = 0;
    for (int k = 0; k < 7; k++) begin
      @(negedge clk);
      corr_evt_valid <= 1;
      corr_evt_data <= 64'(k);
    end
    @(negedge clk);
    corr_evt_valid <= 0;
    repeat (2) @(negedge clk);
    if (dut.u_evtq.count !== 4'd7) begin
      irq_fail($sformatf("queue holds %0d records, expected 7", dut.u_evtq.count));
    end
  endtask

  // A write-clear of one count with its next event k cycles after the start
  // of the access, over the whole handshake. With d the edge of the event's
  // count less the edge that serves the write, the count ends at 0 for d < 0
  // and at 1 otherwise, and evt_irq falls at the serving edge for d < 0,
  // never for d = 0, and for d cycles for d > 0.
  task automatic meet_sweep(input bit overruns);
    logic [11:0] address;
    logic [31:0] data;
    logic error;
    bit met [3];
    string name;
    address = overruns ? OVERRUN_ADDRESS : DROP_ADDRESS;
    name = overruns ? "OVERRUN" : "EVT_DROP";
    for (int k = 6; k < 22; k++) begin
      longint mark;
      longint served;
      longint counted;
      longint unused;
      longint distance;
      if (overruns) begin
        pulse_overrun(unused);
      end else begin
        offer_record(unused);
      end
      repeat (3) @(negedge clk);
      @(posedge pclk);
      mark = clk_edge;
      fork
        apb(1, address, 0, data, error);
        begin
          repeat (k) @(negedge clk);
          if (overruns) begin
            pulse_overrun(counted);
          end else begin
            offer_record(counted);
          end
        end
      join
      repeat (4) @(negedge clk);
      served = serve_edge(mark);
      distance = counted - served;
      if (distance >= -1 && distance <= 1) begin
        met[distance + 1] = 1;
      end
      if (distance < 0) begin
        expect_irq(mark + 1, clk_edge, 1, $sformatf("%s cleared %0d edges after its event", name, -distance), served);
      end else if (distance == 0) begin
        expect_irq(mark + 1, clk_edge, 1, $sformatf("%s cleared in the edge of its event", name));
      end else begin
        expect_irq(mark + 1, counted - 1, 1, $sformatf("%s cleared %0d edges before its event", name, distance), served);
        expect_irq(counted, clk_edge, 1, $sformatf("%s counted after its clear", name));
      end
      expect_register(address, distance < 0 ? 0 : 1, $sformatf("%s cleared with its event %0d edges away", name, distance));
    end
    if (!met[0] || !met[1] || !met[2]) begin
      irq_fail($sformatf("%s: the sweep missed an event one edge before (%b), at (%b) or after (%b) the clear", name, met[0],
                         met[1], met[2]));
    end
    apb(1, address, 0, data, error);
  endtask

  // Commits. The interface (section Registers) has a COMMIT written while one
  // is pending join it, and every access complete within the handshake whatever
  // the capture does. Here no block is sent, so commit_ack stays low until the
  // test gives it. An access counts from the pclk edge of its setup phase to the
  // edge at which apb_pready is seen high.
  localparam logic [11:0] COMMIT_ADDRESS = 12'h014;
  localparam logic [11:0] SYNC_THR_ADDRESS = 12'h00C;
  localparam logic [11:0] BIN_MAP0_ADDRESS = 12'h080;
  localparam int ACCESS_LIMIT = 8;

  int          commit_errors = 0;
  bit          access_done;
  int          access_cycles;
  int          longest_access = 0;
  logic [31:0] access_data;
  logic        access_error;

  task automatic commit_fail(input string message);
    commit_errors++;
    $display("COMMIT %s at %t", message, $time);
  endtask

  // an access that must end within ACCESS_LIMIT pclk cycles; one that does not
  // is failed, and then freed by a commit_ack so that the bench goes on
  task automatic bounded_apb(input logic write, input logic [11:0] addr, input logic [31:0] data, input string where);
    access_done = 0;
    access_cycles = 0;
    fork
      begin
        apb(write, addr, data, access_data, access_error);
        access_done = 1;
      end
    join_none
    @(posedge pclk);
    while (!access_done && access_cycles < ACCESS_LIMIT + 2) begin
      @(posedge pclk);
      access_cycles++;
    end
    if (access_cycles > longest_access) begin
      longest_access = access_cycles;
    end
    if (!access_done || access_cycles > ACCESS_LIMIT) begin
      commit_fail($sformatf("%s: access to 0x%03h not ended after %0d pclk cycles", where, addr, access_cycles));
      while (!access_done) begin
        @(negedge clk);
        commit_ack <= 1;
        @(negedge clk);
        commit_ack <= 0;
        repeat (20) @(negedge clk);
      end
    end
    if (access_error) begin
      commit_fail($sformatf("%s: access to 0x%03h ended with pslverr", where, addr));
    end
  endtask

  task automatic expect_pending(input logic level, input string where);
    bounded_apb(0, COMMIT_ADDRESS, 0, where);
    if (access_data !== {31'b0, level} || commit_req !== level) begin
      commit_fail($sformatf("%s: COMMIT reads %h, commit_req %b, expected %b", where, access_data, commit_req, level));
    end
  endtask

  // one commit point: commit_ack high in the cycle after the edge ahead of
  // which the channelizer copied the shadow registers
  task automatic commit_point();
    @(negedge clk);
    commit_ack <= 1;
    @(negedge clk);
    commit_ack <= 0;
  endtask

  // a COMMIT write whose serving edge is the copy edge (ack after it), or falls
  // in the cycle in which commit_ack is high (ack at it)
  task automatic commit_at_point(input bit ack_at_serve, input string where);
    fork
      bounded_apb(1, COMMIT_ADDRESS, 1, where);
      begin
        do @(negedge clk); while (!dut.u_regs.serve);
        if (!ack_at_serve) begin
          @(negedge clk);
        end
        commit_ack <= 1;
        @(negedge clk);
        commit_ack <= 0;
      end
    join
  endtask

  task automatic commits();
    if (commit_req) begin
      commit_point();
    end
    expect_pending(0, "before the commits");
    bounded_apb(1, BIN_MAP0_ADDRESS, 7, "BIN_MAP0");
    bounded_apb(1, COMMIT_ADDRESS, 1, "first COMMIT");
    expect_pending(1, "after the first COMMIT");
    bounded_apb(1, SYNC_THR_ADDRESS, 90, "SYNC_THR");
    bounded_apb(1, COMMIT_ADDRESS, 1, "second COMMIT while one is pending");
    expect_pending(1, "after the second COMMIT");
    repeat (3000) @(posedge pclk);
    expect_pending(1, "3,000 pclk cycles on with no block sent");
    if (shadow_bin_map[4:0] !== 5'd7 || shadow_sync_thr !== 8'd90) begin
      commit_fail($sformatf("shadow values at the commit point: bin map %0d, sync threshold %0d",
                            shadow_bin_map[4:0], shadow_sync_thr));
    end
    commit_point();
    expect_pending(0, "after the commit point");
    bounded_apb(1, COMMIT_ADDRESS, 1, "COMMIT ahead of the copy edge");
    commit_at_point(0, "COMMIT served at the copy edge");
    expect_pending(1, "after a COMMIT served at the copy edge");
    commit_point();
    expect_pending(0, "after the next commit point");
    bounded_apb(1, COMMIT_ADDRESS, 1, "COMMIT ahead of the acknowledge");
    commit_at_point(1, "COMMIT served with the acknowledge");
    expect_pending(1, "after a COMMIT served with the acknowledge");
    commit_point();
    expect_pending(0, "after the last commit point");
    $display("commit errors %0d, longest access %0d pclk cycles", commit_errors, longest_access);
    errors += commit_errors;
  endtask

  task automatic error_interrupt();
    logic [31:0] data;
    logic error;
    longint mark;
    longint served;
    longint counted;
    longint fall;

    // bit 2 alone, reset to 0
    expect_register(CTRL_ADDRESS, 0, "CTRL after reset");
    apb(1, CTRL_ADDRESS, 32'hFFFFFFFC, data, error);
    expect_register(CTRL_ADDRESS, 4, "CTRL bit 2 alone");
    apb(1, CTRL_ADDRESS, 0, data, error);

    // counts with bit 2 clear raise nothing
    mark = clk_edge;
    pulse_overrun(counted);
    fill_queue();
    offer_record(counted);
    repeat (4) @(negedge clk);
    expect_irq(mark + 1, clk_edge, 0, "counts with bit 2 clear");
    expect_register(OVERRUN_ADDRESS, 1, "OVERRUN with bit 2 clear");
    expect_register(DROP_ADDRESS, 1, "EVT_DROP with bit 2 clear");

    // setting bit 2 raises evt_irq at the edge that serves the write
    mark = clk_edge;
    apb(1, CTRL_ADDRESS, 4, data, error);
    served = serve_edge(mark);
    if (irq_edge(mark, 1) != served || served < 0) begin
      irq_fail($sformatf("bit 2 set at edge %0d, evt_irq rose at %0d", served, irq_edge(mark, 1)));
    end

    // clearing one count leaves the other's interrupt, and clearing the last
    // lowers evt_irq at the serving edge, over two pclk periods before pready
    mark = clk_edge;
    apb(1, DROP_ADDRESS, 0, data, error);
    expect_irq(mark + 1, clk_edge, 1, "EVT_DROP cleared, OVERRUN left");
    mark = clk_edge;
    apb(1, OVERRUN_ADDRESS, 0, data, error);
    served = serve_edge(mark);
    expect_irq(mark + 1, clk_edge, 1, "OVERRUN cleared", served);
    if (pready_time - irq_fall_time < 20.0) begin
      irq_fail($sformatf("evt_irq fell at %0t, only %0t before pready", irq_fall_time, pready_time - irq_fall_time));
    end

    // a first overrun counts at the edge that samples it, a first drop at the
    // edge after the one that takes the record, and evt_irq rises with each
    mark = clk_edge;
    pulse_overrun(counted);
    repeat (3) @(negedge clk);
    expect_irq(mark + 1, clk_edge, 0, "first overrun", counted);
    apb(1, OVERRUN_ADDRESS, 0, data, error);
    mark = clk_edge;
    offer_record(counted);
    repeat (3) @(negedge clk);
    expect_irq(mark + 1, clk_edge, 0, "first drop", counted);
    apb(1, DROP_ADDRESS, 0, data, error);

    meet_sweep(0);
    meet_sweep(1);

    // the queue interrupt over the error interrupt and back: a clear with
    // records waiting leaves evt_irq high, and a drop holds it as the queue empties
    offer_record(counted);
    apb(1, CTRL_ADDRESS, 6, data, error);
    mark = clk_edge;
    apb(1, DROP_ADDRESS, 0, data, error);
    offer_record(counted);
    repeat (3) @(negedge clk);
    evt_ready = 1;
    repeat (12) @(negedge clk);
    if (dut.u_evtq.count !== 4'd0) begin
      irq_fail($sformatf("queue holds %0d records after draining", dut.u_evtq.count));
    end
    expect_irq(mark + 1, clk_edge, 1, "records and drops overlapping");
    mark = clk_edge;
    apb(1, DROP_ADDRESS, 0, data, error);
    expect_irq(mark + 1, clk_edge, 1, "EVT_DROP cleared with the queue empty", serve_edge(mark));

    // the queue term alone, as a record enters the empty queue and leaves
    apb(1, CTRL_ADDRESS, 2, data, error);
    evt_ready = 0;
    mark = clk_edge;
    offer_record(counted);
    repeat (3) @(negedge clk);
    evt_ready = 1;
    repeat (3) @(negedge clk);
    expect_queue_irq(mark + 1, clk_edge, "queue term alone");
    apb(1, CTRL_ADDRESS, 6, data, error);

    // rst_n alone: evt_irq falls at the third edge, two of the synchronizer
    // and the one that clears bit 2 and the counts
    pulse_overrun(counted);
    repeat (3) @(negedge clk);
    @(negedge clk);
    mark = clk_edge;
    rst_n = 0;
    #40;
    rst_n = 1;
    repeat (4) @(negedge clk);
    expect_irq(mark + 1, clk_edge, 1, "rst_n with the error interrupt high", mark + 3);
    #100;
    expect_register(CTRL_ADDRESS, 0, "CTRL after rst_n");
    expect_register(OVERRUN_ADDRESS, 0, "OVERRUN after rst_n");
    expect_irq(mark + 3, clk_edge, 0, "after rst_n");

    // presetn alone while the error interrupt is high changes nothing in clk
    apb(1, CTRL_ADDRESS, 4, data, error);
    pulse_overrun(counted);
    repeat (3) @(negedge clk);
    mark = clk_edge;
    preset_n = 0;
    #40;
    preset_n = 1;
    #100;
    expect_irq(mark + 1, clk_edge, 1, "presetn with the error interrupt high");
    expect_register(CTRL_ADDRESS, 4, "CTRL after presetn");
    expect_register(OVERRUN_ADDRESS, 1, "OVERRUN after presetn");
    apb(1, OVERRUN_ADDRESS, 0, data, error);
    apb(1, CTRL_ADDRESS, 0, data, error);

    $display("irq errors %0d", irq_errors);
    errors += irq_errors;
  endtask

  logic [31:0] value;
  logic err;

  initial begin
    #100;
    rst_n = 1;
    preset_n = 1;
    #100;
    apb(0, 12'h000, 0, value, err);
    if (value !== 32'h42535302 || err) begin errors++; $display("id %h %b", value, err); end
    apb(1, 12'h00C, 32'd99, value, err);
    apb(0, 12'h00C, 0, value, err);
    if (value !== 32'd99) begin errors++; $display("thr %h", value); end
    apb(1, 12'h084, 32'd31, value, err);
    apb(0, 12'h084, 0, value, err);
    if (value !== 32'd31 || shadow_bin_map[9:5] !== 5'd31) begin errors++; $display("map %h", value); end
    apb(0, 12'h088, 0, value, err);
    if (value !== 32'd2) begin errors++; $display("map2 %h", value); end
    apb(1, 12'h048, 32'h3FFFF, value, err);
    apb(0, 12'h048, 0, value, err);
    if (value !== 32'hFFFFFFFF) begin errors++; $display("coef %h", value); end
    apb(0, 12'h300, 0, value, err);
    if (!err) begin errors++; $display("unmapped no error"); end

    // quality shift: reset value, the field alone, and the decoder's copy
    apb(0, 12'h02C, 0, value, err);
    if (value !== 32'd3 || err || quality_shift !== 4'd3) begin errors++; $display("quality %h %b %h", value, err, quality_shift); end
    apb(1, 12'h02C, 32'hFFFFFFF9, value, err);
    apb(0, 12'h02C, 0, value, err);
    if (value !== 32'd9 || err || quality_shift !== 4'd9) begin errors++; $display("quality %h %b %h", value, err, quality_shift); end
    $display("regs done %0d", errors);
    // commit handshake
    apb(1, 12'h014, 1, value, err);
    if (!commit_req) begin errors++; $display("no commit req"); end
    fork
      begin
        repeat (50) @(posedge clk);
        commit_ack <= 1;
        @(posedge clk);
        commit_ack <= 0;
      end
      apb(1, 12'h014, 1, value, err);
    join
    $display("commit done %0d", errors);
    commits();
    // reset of clk domain during a transfer
    for (int offset = 0; offset < 60; offset += 7) begin
      fork
        apb(1, 12'h004, 32'd1, value, err);
        begin
          repeat (offset) @(posedge clk);
          rst_n = 0;
          #40;
          rst_n = 1;
        end
      join
      #200;
      apb(0, 12'h004, 0, value, err);
      if (err) begin errors++; $display("offset %0d err after reset", offset); end
    end
    $display("offsets done %0d", errors);
    apb(0, 12'h02C, 0, value, err);
    if (value !== 32'd3 || quality_shift !== 4'd3) begin errors++; $display("quality after reset %h %h", value, quality_shift); end
    // access while clk in reset
    rst_n = 0;
    #60;
    apb(0, 12'h000, 0, value, err);
    if (!err || value !== 0) begin errors++; $display("no error in reset"); end
    rst_n = 1;
    #100;
    // events: corr fills 7, then dropped
    evt_ready = 0;
    for (int k = 0; k < 10; k++) begin
      @(negedge clk);
      corr_evt_valid <= 1;
      corr_evt_data <= 64'(k);
    end
    @(negedge clk);
    corr_evt_valid <= 0;
    dec_evt_valid <= 1;
    dec_evt_data <= 64'hDEC;
    @(negedge clk);
    dec_evt_valid <= 0;
    apb(0, 12'h01C, 0, value, err);
    if (value !== 3) begin errors++; $display("drop %0d", value); end
    @(negedge clk);
    evt_ready = 1;
    for (int k = 0; k < 8; k++) begin
      if (!evt_valid || evt_data !== (k < 7 ? 64'(k) : 64'hDEC)) begin errors++; $display("evt %0d %h", k, evt_data); end
      @(negedge clk);
    end
    if (evt_valid) begin errors++; $display("queue not empty"); end
    // rst_n alone while every gate is closed, after each gated register with a
    // reset has left its reset value
    for (int tap = 0; tap < 12; tap++) begin
      apb(1, 12'h040 + 12'(4 * tap), 32'(tap + 1), value, err);
    end
    for (int slot = 0; slot < 24; slot++) begin
      apb(1, 12'h080 + 12'(4 * slot), 32'(31 - slot), value, err);
    end
    apb(1, 12'h00C, 32'd5, value, err);
    apb(1, 12'h010, 32'd6, value, err);
    apb(1, 12'h018, 32'h123, value, err);
    for (int k = 0; k < 3; k++) begin
      @(negedge clk);
      overrun <= 1;
    end
    @(negedge clk);
    overrun <= 0;
    repeat (20) @(negedge clk);
    if (dut.u_regs.overrun_count !== 16'd3 || dut.u_regs.drop_count === 16'd0) begin
      gate_errors++;
      $display("GATE reset: counters not set up, overrun %0d drop %0d", dut.u_regs.overrun_count, dut.u_regs.drop_count);
    end
    if (gate_enable[READ:COEF] !== '0) begin
      gate_errors++;
      $display("GATE reset: a gate is open before the reset, %b", gate_enable[READ:COEF]);
    end
    rst_n = 0;
    #40;
    rst_n = 1;
    repeat (4) @(negedge clk);
    for (int tap = 0; tap < 12; tap++) begin
      if (dut.u_regs.coef_data[tap] !== 18'd0) begin
        gate_errors++;
        $display("GATE reset: coefficient %0d is %h", tap, dut.u_regs.coef_data[tap]);
      end
    end
    for (int slot = 0; slot < 24; slot++) begin
      if (dut.u_regs.bin_map[slot] !== 5'(slot)) begin
        gate_errors++;
        $display("GATE reset: bin map %0d is %0d", slot, dut.u_regs.bin_map[slot]);
      end
    end
    if (shadow_sync_thr !== 8'd77 || shadow_confirm_thr !== 8'd64 || cfg_pend_timeout !== 24'hFFFFFF) begin
      gate_errors++;
      $display("GATE reset: thresholds %0d %0d timeout %h", shadow_sync_thr, shadow_confirm_thr, cfg_pend_timeout);
    end
    if (dut.u_regs.drop_count !== 16'd0 || dut.u_regs.overrun_count !== 16'd0) begin
      gate_errors++;
      $display("GATE reset: counters %0d %0d", dut.u_regs.drop_count, dut.u_regs.overrun_count);
    end
    repeat (4) @(negedge clk);
    error_interrupt();
    $display("gate errors %0d", gate_errors);
    for (int index = 0; index < GATES; index++) begin
      $display("gate %0d open in %0d cycles", index, pulses[index]);
    end
    errors += gate_errors;
    $display("host unit errors %0d", errors);
    $finish;
  end

endmodule
