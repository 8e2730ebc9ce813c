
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

    $display("dec_fft: %0d passed, %0d failed", passed, failed);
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
