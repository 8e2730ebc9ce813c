`timescale 1ns / 1ps

module dec_tb;

  localparam int SLOT = 13;
  localparam int LANE_DEPTH = 4;
  localparam int BUDGET = 100000;
  localparam logic [3:0] QUALITY_RESET = 4'd3;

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
  logic [3:0]   quality_shift;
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
    .quality_shift  (quality_shift),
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
  logic [79:0] quality [0:7];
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
    logic [79:0] judged;
    logic [46:0] scaled;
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
        // the runner-up is shifted in place by the verdict, and a bit shifted out is kept
        judged = quality[4 * case_index + int'(dut.symbol)];
        scaled = {15'd0, judged[31:0]} << shift;
        check_value("peak power", int'(dut.u_spectrum.best), int'(judged[63:32]));
        check_value("shifted runner-up", int'(dut.u_spectrum.runner_up), int'(scaled[31:0]));
        check_value("runner-up overflow", int'(dut.u_spectrum.overflow), int'(|scaled[46:32]));
        check_value("verdict", int'(dut.u_spectrum.passed), int'(judged[64 + int'(shift)]));
        if (verbose) begin
          $display("case %0d symbol %0d: peak power %0d shifted runner-up %0d verdict %0d", case_index, dut.symbol,
                   dut.u_spectrum.best, dut.u_spectrum.runner_up, dut.u_spectrum.passed);
        end
      end
    end
  end

  // a decode that the model rejects on symbol k runs no later symbol
  int later_errors = 0;

  always @(posedge clk) begin
    if (!reset && dec_busy && case_index >= 0 && failing_symbol(case_index) != 0
        && int'(dut.symbol) > failing_symbol(case_index)) begin
      if (later_errors == 0) $display("case %0d: symbol %0d runs after a rejected symbol", case_index, dut.symbol);
      later_errors++;
    end
  end

  // the shift in force when the decode was accepted
  logic [3:0] shift;
  logic [3:0] shift_other;

  // first symbol that fails with the shift under test, 0 for none
  function automatic int failing_symbol(input int index);
    logic [79:0] judged;
    for (int k = 1; k < 4; k++) begin
      judged = quality[4 * index + k];
      if (!judged[64 + int'(shift)]) return k;
    end
    return 0;
  endfunction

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

  // the shift under test is offered only in the cycle of the start
  task automatic start_decode(input int ts);
    if (dec_busy) begin
      $error("decoder busy at a start");
      errors++;
    end
    if (verbose) $display("cycle %0d: start at ts %0d", cycle, ts);
    dec_start = 1'b1;
    dec_slot = 5'(SLOT);
    dec_sync_time = 32'(ts);
    quality_shift = shift;
    @(negedge clk);
    dec_start = 1'b0;
    quality_shift = shift_other;
  endtask

  // one cycle of dec_abort whatever the decoder does; only an abort before the store counts
  task automatic abort_around_store();
    int waited;
    int raised;
    raised = cycle;
    dec_abort = 1'b1;
    aborted = records == 0 && !evt_valid;
    @(negedge clk);
    dec_abort = 1'b0;
    waited = 1;
    while (dec_busy) begin
      @(negedge clk);
      waited++;
    end
    $display("abort in cycle %0d, %0d from the store: busy low after %0d cycles", raised,
             raised - abort_store, waited);
    if (waited > 8) begin
      $error("busy held %0d cycles after an abort", waited);
      errors++;
    end
  endtask

  task automatic abort_decode();
    int waited;
    dec_abort = 1'b1;
    aborted = 1;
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
  logic [63:0] record_seen [0:7];
  int store_cycle = -1;

  always @(negedge clk) begin
    if (!reset && evt_valid && store_cycle < 0) begin
      store_cycle = cycle - 1;
      $display("first record stored in cycle %0d", store_cycle);
    end
    if (!reset && evt_valid && evt_ready) begin
      record_seen[records] = evt_data;
      records = records + 1;
      $display("record %h at cycle %0d", evt_data, cycle);
    end
  end

  function automatic logic [63:0] expected_record(input int index, input int ts, input logic [23:0] bits);
    int k;
    k = failing_symbol(index);
    if (k != 0) return {3'd6, 5'(SLOT), 32'(ts), 14'd0, 2'(k), 3'd0, 5'd3};
    return {3'd5, 5'(SLOT), 32'(ts), bits};
  endfunction

  task automatic check_record(input int index, input int case_number);
    logic [63:0] expected;
    expected = expected_record(case_number, int'(params[2 * case_number]), params[2 * case_number + 1][23:0]);
    if (record_seen[index] !== expected) begin
      $error("record %0d is %h, expected %h", index, record_seen[index], expected);
      errors++;
    end
  endtask

  // a decode that no abort ends has stored its record when busy falls, and a held record stays
  logic       busy_before = 1'b0;
  bit         aborted = 0;
  logic       held = 1'b0;
  logic [63:0] held_data;

  always @(posedge clk) begin
    if (!reset) begin
      if (!busy_before && dec_busy) begin
        aborted = 0;
      end
      if (busy_before && !dec_busy && !aborted && !(evt_valid && evt_data[55:24] == dec_sync_time)) begin
        $error("busy fell at cycle %0d without the record of ts %0d", cycle, dec_sync_time);
        errors++;
      end
      if (held && (!evt_valid || evt_data !== held_data)) begin
        $error("held record %h changed to %h (valid %b)", held_data, evt_data, evt_valid);
        errors++;
      end
      busy_before <= dec_busy;
      held <= evt_valid && !evt_ready;
      held_data <= evt_data;
    end
  end

  // Clock gates inside the decoder, sampled just before each clk edge and checked
  // just after it from the second edge of the first reset on. The registers under
  // a gate hold while its enable is low, and its clock pulses exactly in the cycles
  // of its rule. Every gate but the block time gate sits below the decoder clock,
  // so its rule also needs that clock to pulse. No register under these gates has
  // a reset.
  //   record       evt_valid rises
  //   start        dec_busy rises
  //   block time   a stream sample of slot 0
  //   stream       a stream sample
  //   history      a new word (word_left 0 to 42) or a step of word_left down, outside reset and abort
  //   window       the interpolator takes a sample
  //   terms        the interpolator issues a component
  //   coefficient  the first coefficient stage is valid
  //   hold I, Q    the second stage is valid with that component
  //   y            the last step of an I component
  //   write        the interpolator's memory write follows, outside reset and abort
  //   target       the source takes its target step, outside reset and abort
  //   distance     the first cycle of the source's modulo step, outside reset and abort
  //   snoop        the transform writes the memory
  //   product      product_valid is set, or would be but for reset or abort
  //   loop         product_valid is high
  localparam int GATES = 17;

  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gate_clock;
  logic [255:0]     gate_value [GATES];
  int               pulses [GATES];
  int               decoder_pulses = 0;

  assign gate_enable[0] = dut.u_record_gate.enable;
  assign gate_clock[0] = dut.record_clock;
  assign gate_value[0] = 256'(dut.evt_data);
  assign gate_enable[1] = dut.u_start_gate.enable;
  assign gate_clock[1] = dut.start_clock;
  assign gate_value[1] = 256'({dut.sync_time, dut.quality});
  assign gate_enable[2] = dut.u_block_time_gate.enable;
  assign gate_clock[2] = dut.block_time_clock;
  assign gate_value[2] = 256'(dut.block_time);
  assign gate_enable[3] = dut.u_source.u_stream_gate.enable;
  assign gate_clock[3] = dut.u_source.stream_clock;
  assign gate_value[3] = 256'({dut.u_source.stream_slot_q, dut.u_source.stream_i_q,
                                dut.u_source.stream_q_q, dut.u_source.stream_time_q});
  assign gate_enable[4] = dut.u_source.u_history_gate.enable;
  assign gate_clock[4] = dut.u_source.history_clock;
  assign gate_value[4] = 256'(dut.u_source.history);
  assign gate_enable[5] = dut.u_farrow.u_window_gate.enable;
  assign gate_clock[5] = dut.u_farrow.window_clock;
  assign gate_value[5] = 256'({dut.u_farrow.window_i[0], dut.u_farrow.window_i[1], dut.u_farrow.window_i[2],
                                dut.u_farrow.window_i[3], dut.u_farrow.window_q[0], dut.u_farrow.window_q[1],
                                dut.u_farrow.window_q[2], dut.u_farrow.window_q[3]});
  assign gate_enable[6] = dut.u_farrow.u_terms_gate.enable;
  assign gate_clock[6] = dut.u_farrow.terms_clock;
  assign gate_value[6] = 256'({dut.u_farrow.is_q_1, dut.u_farrow.outer_1, dut.u_farrow.inner_1,
                                dut.u_farrow.curve_1, dut.u_farrow.rise_1, dut.u_farrow.fall_1,
                                dut.u_farrow.centre_1, dut.u_farrow.mu_1});
  assign gate_enable[7] = dut.u_farrow.u_coefficient_gate.enable;
  assign gate_clock[7] = dut.u_farrow.coefficient_clock;
  assign gate_value[7] = 256'({dut.u_farrow.is_q_2, dut.u_farrow.c3_2, dut.u_farrow.c2_2,
                                dut.u_farrow.c1_2, dut.u_farrow.centre_2, dut.u_farrow.mu_2});
  assign gate_enable[8] = dut.u_farrow.g_hold[0].u_hold_gate.enable;
  assign gate_clock[8] = dut.u_farrow.g_hold[0].hold_clock;
  assign gate_value[8] = 256'({dut.u_farrow.g_hold[0].c2, dut.u_farrow.g_hold[0].c1, dut.u_farrow.g_hold[0].centre});
  assign gate_enable[9] = dut.u_farrow.g_hold[1].u_hold_gate.enable;
  assign gate_clock[9] = dut.u_farrow.g_hold[1].hold_clock;
  assign gate_value[9] = 256'({dut.u_farrow.g_hold[1].c2, dut.u_farrow.g_hold[1].c1, dut.u_farrow.g_hold[1].centre});
  assign gate_enable[10] = dut.u_farrow.u_y_gate.enable;
  assign gate_clock[10] = dut.u_farrow.y_clock;
  assign gate_value[10] = 256'(dut.u_farrow.y_i);
  assign gate_enable[11] = dut.u_farrow.u_write_gate.enable;
  assign gate_clock[11] = dut.u_farrow.write_clock;
  assign gate_value[11] = 256'({dut.u_farrow.mem_wdata, dut.u_farrow.mem_addr});

  assign gate_enable[12] = dut.u_source.u_target_gate.enable;
  assign gate_clock[12] = dut.u_source.target_clock;
  assign gate_value[12] = 256'(dut.u_source.target);
  assign gate_enable[13] = dut.u_source.u_distance_gate.enable;
  assign gate_clock[13] = dut.u_source.distance_clock;
  assign gate_value[13] = 256'(dut.u_source.distance);
  assign gate_enable[14] = dut.u_spectrum.u_snoop_gate.enable;
  assign gate_clock[14] = dut.u_spectrum.snoop_clock;
  assign gate_value[14] = 256'(dut.u_spectrum.snoop_data);
  assign gate_enable[15] = dut.u_farrow.u_product_gate.enable;
  assign gate_clock[15] = dut.u_farrow.product_clock;
  assign gate_value[15] = 256'({dut.u_farrow.product_step, dut.u_farrow.product_q, dut.u_farrow.product_mu,
                                 dut.u_farrow.product_low, dut.u_farrow.product_middle, dut.u_farrow.product_high});
  assign gate_enable[16] = dut.u_farrow.u_loop_gate.enable;
  assign gate_clock[16] = dut.u_farrow.loop_clock;
  assign gate_value[16] = 256'({dut.u_farrow.loop_step, dut.u_farrow.loop_q, dut.u_farrow.loop_mu,
                                 dut.u_farrow.loop_value});

  for (genvar index = 0; index < GATES; index++) begin : g_pulse_count
    initial pulses[index] = 0;
    always @(posedge gate_clock[index]) pulses[index] = pulses[index] + 1;
  end

  always @(posedge dut.gated_clk) decoder_pulses = decoder_pulses + 1;

  logic [GATES-1:0] enable_before;
  logic [255:0]     value_before [GATES];
  int               pulses_before [GATES];
  int               decoder_pulses_before;
  logic             gate_checking = 1'b0;
  logic             sampled_reset;
  logic             sampled_clear;
  logic             sampled_valid;
  logic             sampled_busy;
  logic             sampled_stream;
  logic             sampled_slot_zero;
  logic [5:0]       sampled_word_left;
  logic             sampled_accept;
  logic             sampled_issue;
  logic             sampled_first_valid;
  logic             sampled_second_valid;
  logic             sampled_second_q;
  logic             sampled_last_step;
  logic             sampled_last_q;
  logic             sampled_target;
  logic             sampled_distance;
  logic             sampled_fft_we;
  logic             sampled_product_load;
  logic             sampled_product_valid;
  int               gate_errors = 0;

  always @(negedge clk) begin
    #0.3;
    enable_before = gate_enable;
    for (int index = 0; index < GATES; index++) begin
      value_before[index] = gate_value[index];
      pulses_before[index] = pulses[index];
    end
    decoder_pulses_before = decoder_pulses;
    sampled_reset = reset;
    sampled_clear = dut.abort;
    sampled_valid = evt_valid;
    sampled_busy = dec_busy;
    sampled_stream = stream_valid;
    sampled_slot_zero = stream_valid && stream_slot == 5'd0;
    sampled_word_left = dut.u_source.word_left;
    sampled_accept = dut.sample_valid && dut.sample_ready;
    sampled_issue = dut.u_farrow.issue;
    sampled_first_valid = dut.u_farrow.valid[1];
    sampled_second_valid = dut.u_farrow.valid[2];
    sampled_second_q = dut.u_farrow.is_q_2;
    sampled_last_step = dut.u_farrow.last_step;
    sampled_last_q = dut.u_farrow.product_q;
    sampled_target = dut.u_source.state == dut.u_source.TARGET;
    sampled_distance = dut.u_source.state == dut.u_source.MODULO && dut.u_source.count == 5'd0;
    sampled_fft_we = dut.fft_we;
    sampled_product_load = dut.u_farrow.valid[2] || (dut.u_farrow.loop_valid && dut.u_farrow.loop_step != 2'd3);
    sampled_product_valid = dut.u_farrow.product_valid;
  end

  always @(posedge clk) begin
    logic [GATES-1:0] expected;
    logic             decoder_clock;
    logic             quiet;
    #0.05;
    if (gate_checking) begin
      decoder_clock = decoder_pulses != decoder_pulses_before;
      quiet = !sampled_reset && !sampled_clear;
      expected[0] = !sampled_valid && evt_valid;
      expected[1] = !sampled_busy && dec_busy;
      expected[2] = sampled_slot_zero;
      expected[3] = sampled_stream;
      expected[4] = quiet && ((sampled_word_left == 6'd0 && dut.u_source.word_left == 6'd42)
                              || dut.u_source.word_left == sampled_word_left - 6'd1);
      expected[5] = sampled_accept;
      expected[6] = sampled_issue;
      expected[7] = sampled_first_valid;
      expected[8] = sampled_second_valid && !sampled_second_q;
      expected[9] = sampled_second_valid && sampled_second_q;
      expected[10] = sampled_last_step && !sampled_last_q;
      expected[11] = dut.u_farrow.mem_we || (!quiet && sampled_last_step && sampled_last_q);
      expected[12] = quiet && sampled_target;
      expected[13] = quiet && sampled_distance;
      expected[14] = sampled_fft_we;
      expected[15] = dut.u_farrow.product_valid || (!quiet && sampled_product_load);
      expected[16] = sampled_product_valid;
      for (int index = 0; index < GATES; index++) begin
        if (index != 2) begin
          expected[index] = expected[index] && decoder_clock;
        end
        if (!enable_before[index] && gate_value[index] !== value_before[index]) begin
          if (gate_errors < 20) $display("GATE hold: gate %0d changed with its enable low at cycle %0d", index, cycle);
          gate_errors++;
        end
        if ((pulses[index] != pulses_before[index]) !== expected[index]) begin
          if (gate_errors < 20) $display("GATE rule: gate %0d %s at cycle %0d", index, expected[index] ? "stayed closed" : "opened", cycle);
          gate_errors++;
        end
      end
    end
    if (sampled_reset === 1'b1) begin
      gate_checking = 1'b1;
    end
  end

  int ts_a;
  int ts_b;
  int wanted [3];
  int wanted_records;
  int wanted_checks;
  int abort_store;
  int abort_offset;
  bit restart;
  int restart_ts = -1;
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
    $readmemh({folder, "/quality.hex"}, quality);
    if (!$value$plusargs("shift=%d", shift)) shift = QUALITY_RESET;
    if (!$value$plusargs("shift_other=%d", shift_other)) shift_other = shift;
    if (!$value$plusargs("store=%d", abort_store)) abort_store = -1;
    if (!$value$plusargs("offset=%d", abort_offset)) abort_offset = 0;
    restart = $test$plusargs("restart");
    quality_shift = shift_other;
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

    // records of decodes A and B that the run keeps, and one of a restarted decode
    wanted = '{0, 1, -1};
    if (test == "abort") wanted = '{1, -1, -1};
    if (test == "qabort") begin
      if (abort_offset <= 0) wanted = '{1, -1, -1};
      if (restart) wanted = (abort_offset <= 0) ? '{-2, 1, -1} : '{0, -2, 1};
    end
    wanted_records = 0;
    foreach (wanted[k]) if (wanted[k] != -1) wanted_records++;

    for (n = first; n < last; n++) begin
      send_block_with_events(n);
      if (records == wanted_records) break;
    end
    repeat (400) @(negedge clk);

    if (records != wanted_records) begin
      $error("%0d records, expected %0d", records, wanted_records);
      errors++;
    end else begin
      for (int k = 0; k < wanted_records; k++) begin
        if (wanted[k] >= 0) begin
          check_record(k, wanted[k]);
        end else if (record_seen[k][63:56] != {3'd6, 5'(SLOT)} || record_seen[k][55:24] != restart_ts
                     || record_seen[k][23:0] & 24'hFFFCE0 || record_seen[k][4:0] != 5'd3 || record_seen[k][9:8] == 2'd0) begin
          $error("record %0d is %h, expected a cause-3 abort of ts %0d", k, record_seen[k], restart_ts);
          errors++;
        end
      end
    end
    if (later_errors != 0) begin
      $error("%0d cycles of a symbol after a rejected one", later_errors);
      errors++;
    end

    if (farrow_errors != 0) begin
      $error("%0d interpolator outputs differ from the model", farrow_errors);
      errors++;
    end
    // 3 checks for symbol 0 and 11 for each later symbol that runs; an aborted decode adds
    // those of the stages it finished
    wanted_checks = 0;
    for (int k = 0; k < wanted_records; k++) begin
      if (wanted[k] >= 0) wanted_checks += 3 + 11 * ((failing_symbol(wanted[k]) == 0) ? 3 : failing_symbol(wanted[k]));
    end
    $display("%0d stage checks, %0d differ from the model", stages_checked, stage_errors);
    if (stage_errors != 0 || stages_checked < wanted_checks) begin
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
    $display("%0d clock gate errors", gate_errors);
    for (int index = 0; index < GATES; index++) begin
      $display("gate %0d open in %0d of %0d cycles, %0d with the decoder clock", index, pulses[index], cycle, decoder_pulses);
    end
    if (gate_errors != 0) begin
      $error("%0d clock gate errors", gate_errors);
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
    case (test)
      "basic", "hold": begin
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
      end

      "abort": begin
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

      // both decodes run to their records
      "quality": begin
        if (time_now == ts_a + 16) fork start_later(ts_a, 60); join_none
        if (time_now == ts_b + 16) begin
          case_index = 1;
          fork start_later(ts_b, 100); join_none
        end
      end

      // an abort in a cycle around the store of the first decode's record, which the
      // quality run of the same case measured; a preemption starts a decode at once
      "qabort": begin
        if (time_now == ts_a + 16) begin
          fork
            begin
              start_later(ts_a, 60);
              while (cycle < abort_store + abort_offset) @(negedge clk);
              abort_around_store();
              if (restart) begin
                case_index = -1;
                restart_ts = int'(stream_time) - 16;
                start_decode(restart_ts);
              end
            end
          join_none
        end
        if (time_now == ts_b + 16) begin
          case_index = 1;
          fork start_later(ts_b, 100); join_none
        end
      end

      // the first record held in the register while the second decode is rejected
      "qhold": begin
        if (time_now == ts_a + 16) begin
          evt_ready = 1'b0;
          fork start_later(ts_a, 60); join_none
        end
        if (time_now == ts_b + 16) begin
          case_index = 1;
          fork start_later(ts_b, 100); join_none
        end
        if (time_now == ts_b + 3000 * failing_symbol(1) + 1500) begin
          if (!dec_busy || records != 0 || !evt_valid || evt_data[55:24] != 32'(ts_a)) begin
            $error("rejected decode not waiting behind the held record: busy %b, %0d records, register %h",
                   dec_busy, records, evt_data);
            errors++;
          end
          evt_ready = 1'b1;
        end
      end

      default: begin
        if (time_now == first) begin
          $error("no test named %s", test);
          errors++;
        end
      end
    endcase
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
