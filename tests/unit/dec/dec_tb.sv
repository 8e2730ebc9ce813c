`timescale 1ns / 1ps

module dec_tb;

  localparam int SLOT = 13;
  localparam int LANE_DEPTH = 4;
  localparam int BUDGET = 100000;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  logic         stream_valid;
  logic [4:0]   stream_slot;
  logic [11:0]  stream_i;
  logic [11:0]  stream_q;
  logic [31:0]  stream_time;
  logic         dec_start;
  logic         dec_abort;
  logic [4:0]   dec_slot;
  logic [31:0]  dec_sync_time;
  logic         dec_busy;
  logic         hist_req;
  logic [2:0]   hist_lane;
  logic [7:0]   hist_addr;
  logic         hist_ack;
  logic         hist_valid;
  logic [251:0] hist_data;
  logic         sym_ce;
  logic         sym_we;
  logic [10:0]  sym_addr;
  logic [38:0]  sym_wdata;
  logic [38:0]  sym_rdata;
  logic         prev_ce;
  logic         prev_we;
  logic [10:0]  prev_addr;
  logic [38:0]  prev_wdata;
  logic [38:0]  prev_rdata;
  logic         evt_valid;
  logic         evt_ready;
  logic [63:0]  evt_data;

  dec_top dut (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .stream_valid   (stream_valid),
    .stream_slot    (stream_slot),
    .stream_i       (stream_i),
    .stream_q       (stream_q),
    .stream_restart (1'b0),
    .stream_time    (stream_time),
    .dec_start      (dec_start),
    .dec_abort      (dec_abort),
    .dec_slot       (dec_slot),
    .dec_sync_time  (dec_sync_time),
    .dec_busy       (dec_busy),
    .hist_req       (hist_req),
    .hist_lane      (hist_lane),
    .hist_addr      (hist_addr),
    .hist_ack       (hist_ack),
    .hist_valid     (hist_valid),
    .hist_data      (hist_data),
    .sym_ce         (sym_ce),
    .sym_we         (sym_we),
    .sym_addr       (sym_addr),
    .sym_wdata      (sym_wdata),
    .sym_rdata      (sym_rdata),
    .prev_ce        (prev_ce),
    .prev_we        (prev_we),
    .prev_addr      (prev_addr),
    .prev_wdata     (prev_wdata),
    .prev_rdata     (prev_rdata),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_data       (evt_data)
  );

  sram_2048x39 u_sym_ram (
    .clk     (clk),
    .scan_en (1'b0),
    .ce      (sym_ce),
    .we      (sym_we),
    .addr    (sym_addr),
    .wdata   (sym_wdata),
    .rdata   (sym_rdata)
  );

  sram_2048x39 u_prev_ram (
    .clk     (clk),
    .scan_en (1'b0),
    .ce      (prev_ce),
    .we      (prev_we),
    .addr    (prev_addr),
    .wdata   (prev_wdata),
    .rdata   (prev_rdata)
  );

  // case data
  logic [23:0] channel [0:32767];
  logic [5:0]  codes [0:32767];
  logic [31:0] params [0:4];
  logic [37:0] farrow [0:16383];
  logic [39:0] forward [0:16383];
  logic [39:0] previous [0:16383];
  logic [39:0] cross_spectrum [0:16383];
  logic [39:0] inverse [0:16383];
  logic [19:0] search [0:7];
  string       folder;
  string       test;
  int          block_cycles;
  int          errors;

  // slot history as the correlator keeps it
  logic [5:0] history [0:2687];
  int         cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // lane: free in 23 of 30 cycles, data a fixed time (1 to 4 cycles) after the ack
  logic [251:0] lane_word [0:LANE_DEPTH];
  logic [LANE_DEPTH:0] lane_valid;
  int lane_latency;

  // the ack comes in the cycle of the read, or registered as the correlator's lane gives it
  logic lane_registered;
  logic ack_registered = 1'b0;

  always @(posedge clk) ack_registered <= hist_req && !ack_registered && ((cycle % 30) < 23);

  assign hist_ack = lane_registered ? ack_registered : (hist_req && ((cycle % 30) < 23));

  always @(posedge clk) begin
    lane_valid <= {lane_valid[LANE_DEPTH - 1:0], hist_ack};
    for (int k = LANE_DEPTH; k > 0; k--) lane_word[k] <= lane_word[k - 1];
    if (hist_ack && !reset) begin
      if (hist_lane != 3'(SLOT % 6) || hist_addr[7:6] != 2'(SLOT / 6)) begin
        $error("history read of lane %0d address %0d is not the slot's", hist_lane, hist_addr);
        errors++;
      end
      for (int k = 0; k < 42; k++) lane_word[0][6 * k +: 6] <= history[42 * int'(hist_addr[5:0]) + k];
    end
  end

  assign hist_valid = lane_valid[lane_latency];
  assign hist_data = lane_word[lane_latency];

  // interpolator output against the fixed-point model
  int case_index;
  int farrow_errors = 0;
  int expected_index;

  assign expected_index = 8192 * case_index + 2048 * int'(dut.symbol) + int'(dut.farrow_addr);

  always @(posedge clk) begin
    if (!reset && dut.farrow_we && case_index >= 0) begin
      if (dut.farrow_wdata[37:0] !== farrow[expected_index]) begin
        if (farrow_errors < 5) begin
          $display("farrow case %0d symbol %0d output %0d: %h, model %h", case_index, dut.symbol,
                   dut.farrow_addr, dut.farrow_wdata[37:0], farrow[expected_index]);
        end
        farrow_errors++;
      end
    end
  end

  // normalising shift against the transform output in memory, and the ranges written
  int scale_errors = 0;
  int range_errors = 0;

  function automatic logic [2:0] expected_scale();
    logic [17:0] magnitude;
    logic [38:0] word;
    int lead;
    magnitude = '0;
    for (int a = 0; a < 2048; a++) begin
      word = u_sym_ram.u_macro.memory[a];
      magnitude |= word[36:19] ^ {18{word[37]}};
      magnitude |= word[17:0] ^ {18{word[18]}};
    end
    lead = 0;
    for (int k = 0; k < 18; k++) if (magnitude[k]) lead = k;
    if (lead >= 18) return 3'd7;
    if (lead <= 11) return 3'd0;
    return 3'(lead - 11);
  endfunction

  logic [2:0] scale_wanted;
  logic       scale_check;

  always @(posedge clk) begin
    scale_check <= 1'b0;
    if (!reset && dut.spectrum_start) begin
      scale_wanted <= expected_scale();
      scale_check <= 1'b1;
    end
    if (scale_check && dut.u_spectrum.scale != scale_wanted) begin
      $display("scale %0d, memory asks for %0d", dut.u_spectrum.scale, scale_wanted);
      scale_errors++;
    end
    if (!reset && prev_we && (($signed(prev_wdata[37:19]) >= 32768) || ($signed(prev_wdata[37:19]) < -32767)
                              || ($signed(prev_wdata[18:0]) >= 32768) || ($signed(prev_wdata[18:0]) < -32767))) begin
      range_errors++;
    end
    if (!reset && sym_we && !dut.fft_owner && (($signed(sym_wdata[37:19]) >= 65536) || ($signed(sym_wdata[37:19]) <= -65536)
                                               || ($signed(sym_wdata[18:0]) >= 65536) || ($signed(sym_wdata[18:0]) <= -65536))) begin
      range_errors++;
    end
  end

  // memory contents after each stage, shifts and peaks against the bit-exact model
  int stage_errors = 0;
  int stages_checked = 0;

  function automatic int differences(input string name, input bit from_prev, input int first_word,
                                     input logic [39:0] image [0:16383]);
    logic [38:0] word;
    int count;
    count = 0;
    for (int a = 0; a < 2048; a++) begin
      word = from_prev ? u_prev_ram.u_macro.memory[a] : u_sym_ram.u_macro.memory[a];
      if (!image[first_word + a][39] && word !== image[first_word + a][38:0]) begin
        if (count < 3) begin
          $display("%s case %0d symbol %0d word %0d: %h, model %h", name, case_index, dut.symbol, a,
                   word, image[first_word + a][38:0]);
        end
        count++;
      end
    end
    return count;
  endfunction

  task automatic check_stage(input string name, input bit from_prev, input logic [39:0] image [0:16383]);
    int count;
    count = differences(name, from_prev, 8192 * case_index + 2048 * int'(dut.symbol), image);
    stages_checked++;
    if (count != 0) begin
      $display("%s case %0d symbol %0d: %0d words differ", name, case_index, dut.symbol, count);
      stage_errors++;
    end
  endtask

  task automatic check_value(input string name, input int value, input int wanted);
    stages_checked++;
    if (value != wanted) begin
      $display("%s case %0d symbol %0d: %0d, model %0d", name, case_index, dut.symbol, value, wanted);
      stage_errors++;
    end
  endtask

  always @(negedge clk) begin
    logic [19:0] wanted;
    if (!reset && case_index >= 0) begin
      wanted = search[4 * case_index + int'(dut.symbol)];
      if (dut.fft_done && !dut.fft_inverse) begin
        check_stage("forward transform", 1'b0, forward);
      end
      if (dut.spectrum_done && dut.state == dut.SPECTRUM) begin
        check_value("spectrum shift", int'(dut.u_spectrum.scale), int'(wanted[18:16]));
        check_stage("previous spectrum", 1'b1, previous);
        if (dut.symbol != 2'd0) begin
          check_stage("cross spectrum", 1'b0, cross_spectrum);
        end
      end
      if (dut.fft_done && dut.fft_inverse) begin
        check_stage("inverse transform", 1'b0, inverse);
      end
      if (dut.spectrum_done && dut.state == dut.PEAK) begin
        check_value("search shift", int'(dut.u_spectrum.scale), int'(wanted[14:12]));
        check_value("peak", int'(dut.peak), int'(wanted[10:0]));
      end
    end
  end

  // cycle budget from the last sample of a live symbol to its bits
  int last_sample_cycle;
  int worst_budget = 0;

  always @(posedge clk) begin
    if (!reset && dut.farrow_done && dut.symbol != 2'd0) last_sample_cycle <= cycle;
    if (!reset && dut.state == dut.PEAK && dut.spectrum_done) begin
      if (cycle - last_sample_cycle > worst_budget) worst_budget = cycle - last_sample_cycle;
    end
  end

  // sequence trace
  logic [2:0] last_state;
  bit         verbose;

  always @(posedge clk) begin
    last_state <= dut.state;
    if (verbose && dut.state != last_state) begin
      $display("cycle %0d time %0d: state %0d to %0d, symbol %0d", cycle, stream_time, last_state, dut.state, dut.symbol);
    end
  end

  // stimulus changes on the falling edge, away from the gated clock's edge
  // stream of one block: 24 slots on consecutive cycles
  logic [15:0] noise = 16'hace1;

  task automatic send_block(input int n);
    // the unit counts history positions from the first block it sees
    history[(n - first + 2688) % 2688] = codes[n];
    stream_time = 32'(n);
    for (int s = 0; s < 24; s++) begin
      noise = {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
      stream_valid = 1'b1;
      stream_slot = 5'(s);
      stream_i = (s == SLOT) ? channel[n][23:12] : noise[11:0];
      stream_q = (s == SLOT) ? channel[n][11:0] : {noise[3:0], noise[15:8]};
      @(negedge clk);
    end
    stream_valid = 1'b0;
    repeat (block_cycles - 24) @(negedge clk);
  endtask

  task automatic start_decode(input int ts);
    if (dec_busy) begin
      $error("decoder busy at a start");
      errors++;
    end
    if (verbose) $display("cycle %0d: start at ts %0d", cycle, ts);
    dec_start = 1'b1;
    dec_slot = 5'(SLOT);
    dec_sync_time = 32'(ts);
    @(negedge clk);
    dec_start = 1'b0;
  endtask

  task automatic abort_decode();
    int waited;
    dec_abort = 1'b1;
    @(negedge clk);
    dec_abort = 1'b0;
    waited = 1;
    while (dec_busy) begin
      @(negedge clk);
      waited++;
    end
    $display("abort at cycle %0d: busy low after %0d cycles", cycle, waited);
    if (waited > 8) begin
      $error("busy held %0d cycles after an abort", waited);
      errors++;
    end
  endtask

  // records
  int records = 0;
  logic [63:0] record_seen [0:3];

  always @(negedge clk) begin
    if (!reset && evt_valid && evt_ready) begin
      record_seen[records] = evt_data;
      records = records + 1;
      $display("record %h at cycle %0d", evt_data, cycle);
    end
  end

  task automatic check_record(input int index, input int ts, input logic [23:0] bits);
    logic [63:0] expected;
    expected = {3'd5, 5'(SLOT), 32'(ts), bits};
    if (record_seen[index] !== expected) begin
      $error("record %0d is %h, expected %h", index, record_seen[index], expected);
      errors++;
    end
  endtask

  int ts_a;
  int ts_b;
  int first;
  int last;
  int n;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/dec/vectors";
    if (!$value$plusargs("test=%s", test)) test = "basic";
    if (!$value$plusargs("block=%d", block_cycles)) block_cycles = 128;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("lane=%d", lane_latency)) lane_latency = 3;
    lane_registered = $test$plusargs("registered");
    $readmemh({folder, "/stream.hex"}, channel);
    $readmemh({folder, "/codes.hex"}, codes);
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/search.hex"}, search);
    for (int c = 0; c < 2; c++) begin
      for (int s = 0; s < 4; s++) begin
        $readmemh($sformatf("%s/farrow%0d%0d.hex", folder, c, s), farrow, 8192 * c + 2048 * s, 8192 * c + 2048 * s + 2047);
        $readmemh($sformatf("%s/forward%0d%0d.hex", folder, c, s), forward, 8192 * c + 2048 * s, 8192 * c + 2048 * s + 2047);
        $readmemh($sformatf("%s/prev%0d%0d.hex", folder, c, s), previous, 8192 * c + 2048 * s, 8192 * c + 2048 * s + 2047);
        if (s > 0) begin
          $readmemh($sformatf("%s/cross%0d%0d.hex", folder, c, s), cross_spectrum, 8192 * c + 2048 * s, 8192 * c + 2048 * s + 2047);
          $readmemh($sformatf("%s/inverse%0d%0d.hex", folder, c, s), inverse, 8192 * c + 2048 * s, 8192 * c + 2048 * s + 2047);
        end
      end
    end
    ts_a = int'(params[0]);
    ts_b = int'(params[2]);

    errors = 0;
    case_index = 0;
    lane_valid = '0;
    stream_valid = 1'b0;
    dec_start = 1'b0;
    dec_abort = 1'b0;
    evt_ready = 1'b1;
    first = ts_a - 40;
    last = ts_b + 10000;
    for (int k = first - 2688; k < first; k++) history[(k - first + 2688) % 2688] = codes[k];

    repeat (10) @(negedge clk);
    reset = 1'b0;
    repeat (5) @(negedge clk);
    if ($isunknown({dec_busy, hist_req, hist_lane, hist_addr, evt_valid, sym_ce, sym_we, prev_ce, prev_we})) begin
      $error("control outputs unknown after reset");
      errors++;
    end

    for (n = first; n < last; n++) begin
      send_block_with_events(n);
      if (test != "abort" && records == 2) break;
      if (test == "abort" && records == 1) break;
    end

    if (test != "abort") begin
      if (records != 2) begin
        $error("%0d records, expected 2", records);
        errors++;
      end else begin
        check_record(0, ts_a, params[1][23:0]);
        check_record(1, ts_b, params[3][23:0]);
      end
    end else begin
      if (records != 1) begin
        $error("%0d records, expected 1", records);
        errors++;
      end else begin
        check_record(0, ts_b, params[3][23:0]);
      end
    end

    if (farrow_errors != 0) begin
      $error("%0d interpolator outputs differ from the model", farrow_errors);
      errors++;
    end
    // 24 checks a decode; an aborted decode adds those of the stages it finished
    $display("%0d stage checks, %0d differ from the model", stages_checked, stage_errors);
    if (stage_errors != 0 || stages_checked < 24 * records) begin
      $error("%0d of %0d stage checks differ from the model, for %0d records", stage_errors, stages_checked, records);
      errors++;
    end
    if (scale_errors != 0 || range_errors != 0) begin
      $error("%0d normalising shifts and %0d written values out of range", scale_errors, range_errors);
      errors++;
    end
    $display("worst cycles from a symbol's last sample to its bits: %0d", worst_budget);
    if (worst_budget > BUDGET) begin
      $error("symbol took %0d cycles after its last sample", worst_budget);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // scenario events at block boundaries
  task automatic send_block_with_events(input int time_now);
    if (test != "abort") begin
      if (time_now == ts_a + 16) fork start_later(ts_a, 60); join_none
      if (time_now == ts_b + 16) begin
        case_index = 1;
        fork start_later(ts_b, 90); join_none
      end
      // hold the first record while the second decode starts
      if (time_now == ts_a + 9000) evt_ready = 1'b0;
      if (test == "basic" && time_now == ts_b + 40) evt_ready = 1'b1;

      // with the first record still held, the second decode waits busy at its end
      if (test == "hold" && time_now == ts_b + 9900) begin
        if (!dec_busy || dut.state != dut.FINISH || records != 0) begin
          $error("second decode not waiting for the record register");
          errors++;
        end
        evt_ready = 1'b1;
      end
    end else begin
      // abort with a history read in flight, restart, then abort in the cross spectrum
      if (time_now == ts_a + 16) begin
        fork
          begin
            start_later(ts_a, 60);
            abort_at_copy();
            start_later(ts_a, 30);
            abort_in(3'd3, 2'd1, 1500);
            case_index = -1;
            repeat (300) @(negedge clk);
            start_decode(int'(stream_time) - 16);
            abort_in(3'd5, 2'd1, 1000);
            repeat (300) @(negedge clk);
            start_decode(int'(stream_time) - 16);
            abort_in(3'd4, 2'd1, 20000);
          end
        join_none
      end
      if (time_now == ts_b + 16) begin
        case_index = 1;
        fork start_later(ts_b, 100); join_none
      end
    end
    send_block(time_now);
  endtask

  task automatic start_later(input int ts, input int delay);
    repeat (delay) @(negedge clk);
    start_decode(ts);
  endtask

  // abort some cycles into a state of the sequence
  task automatic abort_in(input logic [2:0] state, input logic [1:0] symbol, input int delay);
    while (dut.state != state || dut.symbol != symbol) @(negedge clk);
    repeat (delay) @(negedge clk);
    if (dut.state != state) begin
      $error("state %0d left before its abort", state);
      errors++;
    end
    abort_decode();
  endtask

  // abort in the cycle after a history read, so that its data comes back to an idle decoder
  task automatic abort_at_copy();
    while (!hist_ack) @(negedge clk);
    @(negedge clk);
    abort_decode();
  endtask

endmodule
