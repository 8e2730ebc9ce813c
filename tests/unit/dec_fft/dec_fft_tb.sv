
module dec_fft_tb;

  localparam int WORDS = 2048;
  localparam int CYCLE_LIMIT = 46500;

  logic        clk = 1'b0;
  logic        reset;
  logic        start;
  logic        inverse;
  logic        abort;
  logic        busy;
  logic        done;
  logic [4:0]  exponent;
  logic        mem_ce;
  logic        mem_we;
  logic [10:0] mem_addr;
  logic [38:0] mem_wdata;
  logic [38:0] mem_rdata;

  logic        bench_owns;
  logic        bench_ce;
  logic        bench_we;
  logic [10:0] bench_addr;
  logic [38:0] bench_wdata;

  logic        ram_ce;
  logic        ram_we;
  logic [10:0] ram_addr;
  logic [38:0] ram_wdata;

  logic [38:0] image [0:WORDS-1];
  string       folder;
  int          errors = 0;
  int          passed = 0;
  int          failed = 0;
  int          cycle = 0;

  always #0.4717 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  dec_fft dut (
    .clk       (clk),
    .scan_en   (1'b0),
    .reset     (reset),
    .start     (start),
    .inverse   (inverse),
    .abort     (abort),
    .busy      (busy),
    .done      (done),
    .exponent  (exponent),
    .mem_ce    (mem_ce),
    .mem_we    (mem_we),
    .mem_addr  (mem_addr),
    .mem_wdata (mem_wdata),
    .mem_rdata (mem_rdata)
  );

  // the bench loads and reads the memory while the engine is idle
  assign ram_ce = bench_owns ? bench_ce : mem_ce;
  assign ram_we = bench_owns ? bench_we : mem_we;
  assign ram_addr = bench_owns ? bench_addr : mem_addr;
  assign ram_wdata = bench_owns ? bench_wdata : mem_wdata;

  sram_2048x39 u_ram (
    .clk     (clk),
    .scan_en (1'b0),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (ram_wdata),
    .rdata   (mem_rdata)
  );

  // the memory port is quiet whenever the engine is idle
  always @(posedge clk) begin
    if (!reset && mem_ce && !busy) begin
      $error("memory access at cycle %0d while idle", cycle);
      errors++;
    end
    if (!reset && mem_we && !mem_ce) begin
      $error("write enable without chip enable at cycle %0d", cycle);
      errors++;
    end
  end

  // Clock gates, sampled just before each clk edge and checked just after it
  // from the second edge of the first reset on. The registers under a gate
  // hold while its enable is low, and its clock
  // pulses exactly in the cycles of its rule, by the slot phase that the bench
  // counts from the ports (3 at a start, then one a cycle while busy). The sum
  // gate opens in phase 0, the result gate in 1, the top gate in 2, the bottom
  // gate in 3, the read gate in 1 and 2, the accumulator gate in 0 and 2, and
  // the address gate in phase 2 while busy. None of these registers has a reset.
  localparam int GATES = 7;

  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gate_clock;
  logic [159:0]     gate_value [GATES];
  int               pulses [GATES];

  assign gate_enable[0] = dut.u_butterfly.u_sum_gate.enable;
  assign gate_clock[0] = dut.u_butterfly.sum_clock;
  assign gate_value[0] = 160'({dut.u_butterfly.sum_real, dut.u_butterfly.sum_imag,
                                dut.u_butterfly.rotate_real, dut.u_butterfly.rotate_imag,
                                dut.u_butterfly.flags, dut.u_butterfly.sum_real_delayed,
                                dut.u_butterfly.sum_imag_delayed, dut.u_butterfly.flags_delayed,
                                dut.u_butterfly.sum_real_late, dut.u_butterfly.sum_imag_late,
                                dut.u_butterfly.flags_late});
  assign gate_enable[1] = dut.u_butterfly.u_result_gate.enable;
  assign gate_clock[1] = dut.u_butterfly.result_clock;
  assign gate_value[1] = 160'(dut.u_butterfly.result_real);
  assign gate_enable[2] = dut.u_butterfly.u_top_gate.enable;
  assign gate_clock[2] = dut.u_butterfly.top_clock;
  assign gate_value[2] = 160'({dut.u_butterfly.top_flag, dut.u_butterfly.top_real,
                                dut.u_butterfly.top_imag, dut.u_butterfly.cosine_negative_early});
  assign gate_enable[3] = dut.u_butterfly.u_bottom_gate.enable;
  assign gate_clock[3] = dut.u_butterfly.bottom_clock;
  assign gate_value[3] = 160'({dut.u_butterfly.bottom_flag, dut.u_butterfly.bottom_real,
                                dut.u_butterfly.bottom_imag, dut.u_butterfly.result_real_held,
                                dut.u_butterfly.result_imag_held, dut.u_butterfly.cosine_negative});
  assign gate_enable[4] = dut.u_butterfly.u_read_gate.enable;
  assign gate_clock[4] = dut.u_butterfly.read_clock;
  assign gate_value[4] = 160'({dut.u_butterfly.read_reg, dut.u_butterfly.write_word});
  assign gate_enable[5] = dut.u_butterfly.u_accumulator_gate.enable;
  assign gate_clock[5] = dut.u_butterfly.accumulator_clock;
  assign gate_value[5] = 160'(dut.u_butterfly.accumulator);
  assign gate_enable[6] = dut.u_address_gate.enable;
  assign gate_clock[6] = dut.address_clock;
  assign gate_value[6] = 160'({dut.write_address[0], dut.write_address[1], dut.write_address[2]});

  for (genvar index = 0; index < GATES; index++) begin : g_pulse_count
    initial pulses[index] = 0;
    always @(posedge gate_clock[index]) pulses[index] = pulses[index] + 1;
  end

  logic [1:0]       phase_model = 2'd0;
  logic             checking = 1'b0;
  logic [1:0]       phase_before;
  logic             busy_before;
  logic             reset_before;
  logic             abort_before;
  logic             start_before;
  logic [GATES-1:0] enable_before;
  logic [159:0]     value_before [GATES];
  int               pulses_before [GATES];
  int               gate_errors = 0;

  always @(negedge clk) begin
    #0.3;
    enable_before = gate_enable;
    for (int index = 0; index < GATES; index++) begin
      value_before[index] = gate_value[index];
      pulses_before[index] = pulses[index];
    end
    phase_before = phase_model;
    busy_before = busy;
    reset_before = reset;
    abort_before = abort;
    start_before = start;
  end

  always @(posedge clk) begin
    logic [GATES-1:0] expected;
    #0.05;
    if (checking) begin
      expected[0] = phase_before == 2'd0;
      expected[1] = phase_before == 2'd1;
      expected[2] = phase_before == 2'd2;
      expected[3] = phase_before == 2'd3;
      expected[4] = phase_before == 2'd1 || phase_before == 2'd2;
      expected[5] = phase_before == 2'd0 || phase_before == 2'd2;
      expected[6] = busy_before && phase_before == 2'd2;
      for (int index = 0; index < GATES; index++) begin
        if (!enable_before[index] && gate_value[index] !== value_before[index]) begin
          gate_errors++;
          errors++;
          $display("GATE hold: gate %0d changed with its enable low at cycle %0d", index, cycle);
        end
        if ((pulses[index] != pulses_before[index]) !== expected[index]) begin
          gate_errors++;
          errors++;
          $display("GATE rule: gate %0d %s at cycle %0d", index, expected[index] ? "stayed closed" : "opened", cycle);
        end
      end
      if (reset_before) begin
        phase_model = 2'd0;
      end else if (busy_before && !abort_before) begin
        phase_model = phase_model + 2'd1;
      end else if (start_before && !abort_before) begin
        phase_model = 2'd3;
      end
    end
    // the first edge of the power-up reset settles the gates' latches
    if (reset_before === 1'b1) begin
      checking = 1'b1;
    end
  end

  task automatic fail(string message);
    $error("%s", message);
    errors++;
  endtask

  task automatic load(int index);
    string name;
    name = $sformatf("%s/image_%0d.hex", folder, index);
    $readmemh(name, image);
    bench_owns = 1'b1;
    for (int address = 0; address < WORDS; address++) begin
      bench_ce = 1'b1;
      bench_we = 1'b1;
      bench_addr = 11'(address);
      bench_wdata = image[address];
      @(posedge clk);
      #0.1;
    end
    bench_ce = 1'b0;
    bench_we = 1'b0;
    @(posedge clk);
    #0.1;
    bench_owns = 1'b0;
  endtask

  task automatic compare(int index);
    string name;
    int    mismatches;
    name = $sformatf("%s/image_%0d.hex", folder, index);
    $readmemh(name, image);
    mismatches = 0;
    bench_owns = 1'b1;
    for (int address = 0; address < WORDS; address++) begin
      bench_ce = 1'b1;
      bench_we = 1'b0;
      bench_addr = 11'(address);
      @(posedge clk);
      #0.1;
      if (mem_rdata !== image[address]) begin
        if (mismatches < 40) begin
          fail($sformatf("image %0d word %0d is %h, expected %h", index, address,
                         mem_rdata, image[address]));
        end
        mismatches++;
      end
    end
    bench_ce = 1'b0;
    bench_owns = 1'b0;
    if (mismatches > 0) begin
      fail($sformatf("image %0d: %0d words differ", index, mismatches));
    end
  endtask

  task automatic pulse_start(logic direction);
    if (busy) begin
      fail("engine busy at start");
    end
    start = 1'b1;
    inverse = direction;
    @(posedge clk);
    #0.1;
    start = 1'b0;
    inverse = 1'bx;
  endtask

  task automatic run(logic direction, int expected_exponent, int index);
    int cycles;
    pulse_start(direction);
    cycles = 1;
    while (!done && cycles <= CYCLE_LIMIT + 10) begin
      if (!busy) begin
        fail($sformatf("busy low %0d cycles after start", cycles));
        break;
      end
      @(posedge clk);
      #0.1;
      cycles++;
    end
    if (!done) begin
      fail("no done");
    end
    if (busy) begin
      fail("busy high with done");
    end
    if (cycles > CYCLE_LIMIT) begin
      fail($sformatf("%0d cycles from start to done", cycles));
    end
    if (exponent !== 5'(expected_exponent)) begin
      fail($sformatf("exponent %0d, expected %0d", exponent, expected_exponent));
    end
    $display("%s transform: %0d cycles, exponent %0d", direction ? "inverse" : "forward",
             cycles, exponent);
    @(posedge clk);
    #0.1;
    if (done) begin
      fail("done longer than one cycle");
    end
    if (exponent !== 5'(expected_exponent)) begin
      fail("exponent changed after done");
    end
    if (index >= 0) begin
      compare(index);
    end
  endtask

  task automatic cut_short(logic direction, int after, logic by_reset);
    int cycles;
    pulse_start(direction);
    repeat (after - 1) begin
      @(posedge clk);
    end
    #0.1;
    if (by_reset) begin
      reset = 1'b1;
      repeat (3) @(posedge clk);
      #0.1;
      reset = 1'b0;
    end else begin
      abort = 1'b1;
      @(posedge clk);
      #0.1;
      abort = 1'b0;
    end
    cycles = 1;
    while (busy && cycles < 4) begin
      @(posedge clk);
      #0.1;
      cycles++;
    end
    if (busy) begin
      fail($sformatf("busy still high %0d cycles after %s", cycles, by_reset ? "reset" : "abort"));
    end
    repeat (100) begin
      if (mem_ce || done) begin
        fail("memory access or done after the engine stopped");
      end
      @(posedge clk);
      #0.1;
    end
  endtask

  initial begin
    string op;
    int    plan;
    int    direction;
    int    value;
    int    index;
    int    fields;
    int    errors_before;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/dec_fft/vectors";
    end
    reset = 1'b1;
    start = 1'b0;
    inverse = 1'b0;
    abort = 1'b0;
    bench_owns = 1'b0;
    bench_ce = 1'b0;
    bench_we = 1'b0;
    bench_addr = 11'd0;
    bench_wdata = 39'd0;
    repeat (4) @(posedge clk);
    #0.1;
    reset = 1'b0;
    @(posedge clk);
    #0.1;
    if (busy || done || mem_ce || exponent !== 5'd0) begin
      fail("outputs not idle after reset");
    end

    plan = $fopen({folder, "/plan.txt"}, "r");
    if (plan == 0) begin
      $fatal(1, "no plan in %s", folder);
    end
    while (!$feof(plan)) begin
      fields = $fscanf(plan, "%s %d %d %d\n", op, direction, value, index);
      if (fields != 4) begin
        break;
      end
      errors_before = errors;
      case (op)
        "load": load(index);
        "run": run(direction[0], value, index);
        "next": run(direction[0], value, -1);
        "abort": cut_short(direction[0], value, 1'b0);
        "reset": cut_short(direction[0], value, 1'b1);
        default: fail({"unknown step ", op});
      endcase
      if (op != "load") begin
        if (errors == errors_before) begin
          passed++;
        end else begin
          failed++;
        end
      end
    end
    $fclose(plan);

    $display("dec_fft: %0d passed, %0d failed, %0d gate errors", passed, failed, gate_errors);
    for (int gate = 0; gate < GATES; gate++) begin
      $display("gate %0d open in %0d of %0d cycles", gate, pulses[gate], cycle);
    end
    if (errors == 0 && passed > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "watchdog");
  end

endmodule
