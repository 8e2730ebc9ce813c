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

  logic [31:0] value;
  logic err;

  initial begin
    #100;
    rst_n = 1;
    preset_n = 1;
    #100;
    apb(0, 12'h000, 0, value, err);
    if (value !== 32'h42535301 || err) begin errors++; $display("id %h %b", value, err); end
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
    $display("gate errors %0d", gate_errors);
    for (int index = 0; index < GATES; index++) begin
      $display("gate %0d open in %0d cycles", index, pulses[index]);
    end
    errors += gate_errors;
    $display("host unit errors %0d", errors);
    $finish;
  end

endmodule
