`timescale 1ns / 1ps

module corr_tb;

  localparam int MAX_BLOCKS = 20000;
  localparam int MAX_EVENTS = 64;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.4717 clk = ~clk;

  // stimulus and expected results
  logic [24:0] stream_data [MAX_BLOCKS * 24];
  logic [5:0]  codes [MAX_BLOCKS * 24];
  logic [95:0] sums [MAX_BLOCKS * 24];
  logic [63:0] expected_events [MAX_EVENTS];
  logic [31:0] params [10];

  int blocks;
  int event_count;
  int decode_blocks;
  int ending_blocks;
  int period;
  int reset_block;
  int errors = 0;
  string data;

  // design
  logic         stream_valid = 1'b0;
  logic         stream_block_start = 1'b0;
  logic [4:0]   stream_slot = '0;
  logic [11:0]  stream_i = '0;
  logic [11:0]  stream_q = '0;
  logic         stream_restart = 1'b0;
  logic [31:0]  stream_time = '0;
  logic [7:0]   sync_thr;
  logic [7:0]   confirm_thr;
  logic [23:0]  pend_timeout;
  logic         corr_ready;

  logic         ctx_ce;
  logic         ctx_we;
  logic [5:0]   ctx_addr;
  logic [255:0] ctx_wdata;
  logic [255:0] ctx_rdata;

  logic [5:0]        dly_ce;
  logic [5:0]        dly_we;
  logic [5:0][7:0]   dly_addr;
  logic [5:0][255:0] dly_wdata;
  logic [5:0][255:0] dly_rdata;

  logic         dec_start;
  logic         dec_abort;
  logic [4:0]   dec_slot;
  logic [31:0]  dec_sync_time;
  logic         dec_busy = 1'b0;
  logic         dec_ending = 1'b0;

  logic         hist_req = 1'b0;
  logic [2:0]   hist_lane = '0;
  logic [7:0]   hist_addr = '0;
  logic         hist_ack;
  logic         hist_valid;
  logic [251:0] hist_data;

  logic         evt_valid;
  logic         evt_ready = 1'b1;
  logic [63:0]  evt_data;

  corr_top dut (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .stream_valid       (stream_valid),
    .stream_block_start (stream_block_start),
    .stream_slot        (stream_slot),
    .stream_i           (stream_i),
    .stream_q           (stream_q),
    .stream_restart     (stream_restart),
    .stream_time        (stream_time),
    .sync_thr           (sync_thr),
    .confirm_thr        (confirm_thr),
    .pend_timeout       (pend_timeout),
    .corr_ready         (corr_ready),
    .ctx_ce             (ctx_ce),
    .ctx_we             (ctx_we),
    .ctx_addr           (ctx_addr),
    .ctx_wdata          (ctx_wdata),
    .ctx_rdata          (ctx_rdata),
    .dly_ce             (dly_ce),
    .dly_we             (dly_we),
    .dly_addr           (dly_addr),
    .dly_wdata          (dly_wdata),
    .dly_rdata          (dly_rdata),
    .dec_start          (dec_start),
    .dec_abort          (dec_abort),
    .dec_slot           (dec_slot),
    .dec_sync_time      (dec_sync_time),
    .dec_busy           (dec_busy),
    .dec_ending         (dec_ending),
    .hist_req           (hist_req),
    .hist_lane          (hist_lane),
    .hist_addr          (hist_addr),
    .hist_ack           (hist_ack),
    .hist_valid         (hist_valid),
    .hist_data          (hist_data),
    .evt_valid          (evt_valid),
    .evt_ready          (evt_ready),
    .evt_data           (evt_data)
  );

  sram_64x256 u_ctx_ram (
    .clk     (clk),
    .scan_en (1'b0),
    .ce      (ctx_ce),
    .we      (ctx_we),
    .addr    (ctx_addr),
    .wdata   (ctx_wdata),
    .rdata   (ctx_rdata)
  );

  for (genvar l = 0; l < 6; l++) begin : g_dly
    sram_256x256 u_dly_ram (
      .clk     (clk),
      .scan_en (1'b0),
      .ce      (dly_ce[l]),
      .we      (dly_we[l]),
      .addr    (dly_addr[l]),
      .wdata   (dly_wdata[l]),
      .rdata   (dly_rdata[l])
    );
  end

  // no control output is unknown once reset has acted
  bit reset_seen = 0;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1;
    end else if (reset_seen && $isunknown({corr_ready, ctx_ce, ctx_we, dly_ce, dly_we, dec_start, dec_abort,
                                           evt_valid, hist_ack, hist_valid})) begin
      $display("ERROR unknown control output");
      errors++;
    end
  end

  // context writes carry the running sums of every step
  int ctx_index;

  always @(posedge clk) begin
    if (!reset && corr_ready && ctx_ce && ctx_we) begin
      if (ctx_addr != 6'(ctx_index % 24)) begin
        $display("ERROR context write %0d to word %0d", ctx_index, ctx_addr);
        errors++;
      end else if (ctx_wdata[95:0] !== sums[ctx_index]) begin
        $display("ERROR sums block %0d slot %0d: %h, expected %h", ctx_index / 24, ctx_index % 24,
                 ctx_wdata[95:0], sums[ctx_index]);
        errors++;
      end
      ctx_index++;
    end
  end

  // delay-line writes carry the new 3-bit sample of every step
  int lane_index [6];

  for (genvar l = 0; l < 6; l++) begin : g_lane_check
    always @(posedge clk) begin
      if (!reset && corr_ready && dly_ce[l] && dly_we[l]) begin
        automatic int n = lane_index[l] / 4;
        automatic int slot = l + 6 * (lane_index[l] % 4);
        automatic int position = n % 2688;
        automatic logic [7:0] address = 8'(64 * (slot / 6) + position / 42);
        if (dly_addr[l] !== address) begin
          $display("ERROR lane %0d write %0d at %h, expected %h", l, lane_index[l], dly_addr[l], address);
          errors++;
        end else if (dly_wdata[l][6 * (position % 42) +: 6] !== codes[n * 24 + slot]) begin
          $display("ERROR code block %0d slot %0d: %h, expected %h", n, slot,
                   dly_wdata[l][6 * (position % 42) +: 6], codes[n * 24 + slot]);
          errors++;
        end
        lane_index[l]++;
      end
    end
  end

  // Clock gates. Each gate's enable is compared in every cycle with its rule
  // below, and its registers must hold across every edge at which it is low.
  // The rules use the bench's own step grid and clearing count.
  int grid;
  int since_reset;
  bit clearing_expected;
  bit [5:0] lane_read;

  always @(posedge clk) begin
    if (reset) begin
      grid <= 0;
      since_reset <= 0;
    end else begin
      grid <= (grid == 4) ? 0 : grid + 1;
      since_reset <= (since_reset < 1000) ? since_reset + 1 : since_reset;
    end
    lane_read <= {6{!reset}} & dly_ce & ~dly_we;
  end

  assign clearing_expected = since_reset < 256;

  logic [114:0] decision_fields;

  assign decision_fields = {dut.u_core.w_ca_fresh, dut.u_core.w_started, dut.u_core.w_age, dut.u_core.w_by_sync,
                            dut.u_core.w_claim, dut.u_core.w_since, dut.u_core.w_peak, dut.u_core.w_confirmed,
                            dut.u_core.w_count, dut.u_core.w_state};

  localparam int GATES = 57;

  function automatic bit lanes_busy();
    return dut.g_lane[0].u_lane.u_stage_gate.enable !== 1'b0 || dut.g_lane[1].u_lane.u_stage_gate.enable !== 1'b0
        || dut.g_lane[2].u_lane.u_stage_gate.enable !== 1'b0 || dut.g_lane[3].u_lane.u_stage_gate.enable !== 1'b0
        || dut.g_lane[4].u_lane.u_stage_gate.enable !== 1'b0 || dut.g_lane[5].u_lane.u_stage_gate.enable !== 1'b0;
  endfunction

  function automatic logic [8:0] lane_stage(input int l);
    case (l)
      0: return dut.g_lane[0].u_lane.stage;
      1: return dut.g_lane[1].u_lane.stage;
      2: return dut.g_lane[2].u_lane.stage;
      3: return dut.g_lane[3].u_lane.stage;
      4: return dut.g_lane[4].u_lane.stage;
      default: return dut.g_lane[5].u_lane.stage;
    endcase
  endfunction

  function automatic logic [251:0] lane_word(input int l);
    case (l)
      0: return dut.g_lane[0].u_lane.word;
      1: return dut.g_lane[1].u_lane.word;
      2: return dut.g_lane[2].u_lane.word;
      3: return dut.g_lane[3].u_lane.word;
      4: return dut.g_lane[4].u_lane.word;
      default: return dut.g_lane[5].u_lane.word;
    endcase
  endfunction

  int gate_errors [GATES];
  int gate_open [GATES];
  int gate_cycles [GATES];

  // lane words: open in the cycle after a read of the lane memory, and while clearing
  for (genvar l = 0; l < 6; l++) begin : g_word_check
    corr_gate_check #(.WIDTH(252), .NAME($sformatf("g_lane[%0d].u_lane.u_word_gate", l))) u_check (
      .clk         (clk),
      .enable      (dut.g_lane[l].u_lane.u_word_gate.enable),
      .rule        (lane_read[l] | clearing_expected),
      .value       (dut.g_lane[l].u_lane.word),
      .errors      (gate_errors[l]),
      .open_cycles (gate_open[l]),
      .cycles      (gate_cycles[l])
    );
  end

  // input buffer entries: open when the stream shows that slot
  for (genvar s = 0; s < 24; s++) begin : g_buffer_check
    corr_gate_check #(.WIDTH(25), .NAME($sformatf("u_core.g_buffer[%0d].u_entry_gate", s))) u_check (
      .clk         (clk),
      .enable      (dut.u_core.g_buffer[s].u_entry_gate.enable),
      .rule        (stream_valid && stream_slot == 5'(s)),
      .value       ({dut.u_core.g_buffer[s].entry, dut.u_core.g_buffer[s].restart}),
      .errors      (gate_errors[6 + s]),
      .open_cycles (gate_open[6 + s]),
      .cycles      (gate_cycles[6 + s])
    );
  end

  // core groups, by step cycle
  corr_gate_check #(.WIDTH(9), .NAME("u_core.u_clear_gate")) u_clear_check (
    .clk         (clk),
    .enable      (dut.u_core.u_clear_gate.enable),
    .rule        (reset | clearing_expected),
    .value       ({dut.u_core.clearing, dut.u_core.clear_count}),
    .errors      (gate_errors[30]),
    .open_cycles (gate_open[30]),
    .cycles      (gate_cycles[30])
  );

  corr_gate_check #(.WIDTH(31), .NAME("u_core.u_step_gate")) u_step_check (
    .clk         (clk),
    .enable      (dut.u_core.u_step_gate.enable),
    .rule        (reset | grid == 4),
    .value       ({dut.u_core.step_valid, dut.u_core.step_slot, dut.u_core.step_restart, dut.u_core.step_first}),
    .errors      (gate_errors[31]),
    .open_cycles (gate_open[31]),
    .cycles      (gate_cycles[31])
  );

  corr_gate_check #(.WIDTH(16), .NAME("u_core.u_setting_gate")) u_setting_check (
    .clk         (clk),
    .enable      (dut.u_core.u_setting_gate.enable),
    .rule        (grid == 3 && dut.u_core.step_valid[1] && dut.u_core.step_first[1]),
    .value       ({dut.u_core.sync_threshold, dut.u_core.confirm_threshold}),
    .errors      (gate_errors[32]),
    .open_cycles (gate_open[32]),
    .cycles      (gate_cycles[32])
  );

  corr_gate_check #(.WIDTH(32), .NAME("u_core.u_block_time_gate")) u_block_time_check (
    .clk         (clk),
    .enable      (dut.u_core.u_block_time_gate.enable),
    .rule        (grid == 4 && dut.u_core.step_valid[2] && dut.u_core.step_first[2]),
    .value       (dut.u_core.block_time),
    .errors      (gate_errors[33]),
    .open_cycles (gate_open[33]),
    .cycles      (gate_cycles[33])
  );

  corr_gate_check #(.WIDTH(132), .NAME("u_core.u_context_gate")) u_context_check (
    .clk         (clk),
    .enable      (dut.u_core.u_context_gate.enable),
    .rule        (grid == 0),
    .value       ({dut.u_core.a_pba_im, dut.u_core.a_pba_re, dut.u_core.a_level, dut.u_core.late_rotated_re,
                   dut.u_core.late_rotated_im, dut.u_core.s2_level, dut.u_core.s2_energy, dut.u_core.s2_pca_re,
                   dut.u_core.s2_pca_im}),
    .errors      (gate_errors[34]),
    .open_cycles (gate_open[34]),
    .cycles      (gate_cycles[34])
  );

  corr_gate_check #(.WIDTH(46), .NAME("u_core.u_running_a_gate")) u_running_a_check (
    .clk         (clk),
    .enable      (dut.u_core.u_running_a_gate.enable),
    .rule        (grid == 0 || grid == 4),
    .value       ({dut.u_core.a_energy, dut.u_core.a_pca_re, dut.u_core.a_pca_im}),
    .errors      (gate_errors[35]),
    .open_cycles (gate_open[35]),
    .cycles      (gate_cycles[35])
  );

  corr_gate_check #(.WIDTH(32), .NAME("u_core.u_sample_gate")) u_sample_check (
    .clk         (clk),
    .enable      (dut.u_core.u_sample_gate.enable),
    .rule        (grid == 2),
    .value       ({dut.u_core.sign_i, dut.u_core.sign_q, dut.u_core.magnitude_i, dut.u_core.magnitude_q,
                   dut.u_core.code}),
    .errors      (gate_errors[36]),
    .open_cycles (gate_open[36]),
    .cycles      (gate_cycles[36])
  );

  corr_gate_check #(.WIDTH(40), .NAME("u_core.u_level_gate")) u_level_check (
    .clk         (clk),
    .enable      (dut.u_core.u_level_gate.enable),
    .rule        (grid == 1),
    .value       ({dut.u_core.level_new, dut.u_core.gain, dut.u_core.early_rotated_re, dut.u_core.early_rotated_im}),
    .errors      (gate_errors[37]),
    .open_cycles (gate_open[37]),
    .cycles      (gate_cycles[37])
  );

  corr_gate_check #(.WIDTH(73), .NAME("u_core.u_delta_gate")) u_delta_check (
    .clk         (clk),
    .enable      (dut.u_core.u_delta_gate.enable),
    .rule        (grid == 3),
    .value       ({dut.u_core.delta_pca_re, dut.u_core.delta_pca_im, dut.u_core.delta_energy, dut.u_core.early_re,
                   dut.u_core.early_im, dut.u_core.energy_square, dut.u_core.magnitude_sum}),
    .errors      (gate_errors[38]),
    .open_cycles (gate_open[38]),
    .cycles      (gate_cycles[38])
  );

  corr_gate_check #(.WIDTH(32), .NAME("u_core.u_second_pba_gate")) u_second_pba_check (
    .clk         (clk),
    .enable      (dut.u_core.u_second_pba_gate.enable),
    .rule        (grid == 0 || grid == 2),
    .value       ({dut.u_core.s2_pba_re, dut.u_core.s2_pba_im}),
    .errors      (gate_errors[39]),
    .open_cycles (gate_open[39]),
    .cycles      (gate_cycles[39])
  );

  corr_gate_check #(.WIDTH(60), .NAME("u_core.u_part_gate")) u_part_check (
    .clk         (clk),
    .enable      (dut.u_core.u_part_gate.enable),
    .rule        (grid == 3 || grid == 0),
    .value       (dut.u_core.threshold_part),
    .errors      (gate_errors[40]),
    .open_cycles (gate_open[40]),
    .cycles      (gate_cycles[40])
  );

  corr_gate_check #(.WIDTH(36), .NAME("u_core.u_threshold_gate")) u_threshold_check (
    .clk         (clk),
    .enable      (dut.u_core.u_threshold_gate.enable),
    .rule        (grid == 4 || grid == 1),
    .value       (dut.u_core.threshold),
    .errors      (gate_errors[41]),
    .open_cycles (gate_open[41]),
    .cycles      (gate_cycles[41])
  );

  corr_gate_check #(.WIDTH(96), .NAME("u_core.u_held_gate")) u_held_check (
    .clk         (clk),
    .enable      (dut.u_core.u_held_gate.enable),
    .rule        (reset | (corr_ready && grid == 0)),
    .value       (dut.u_core.s3_sums),
    .errors      (gate_errors[42]),
    .open_cycles (gate_open[42]),
    .cycles      (gate_cycles[42])
  );

  corr_gate_check #(.WIDTH(115), .NAME("u_core.u_decision_gate")) u_decision_check (
    .clk         (clk),
    .enable      (dut.u_core.u_decision_gate.enable),
    .rule        (clearing_expected | grid == 2 | (grid == 4 && dut.u_core.step_valid[3])),
    .value       (decision_fields),
    .errors      (gate_errors[43]),
    .open_cycles (gate_open[43]),
    .cycles      (gate_cycles[43])
  );

  corr_gate_check #(.WIDTH(28), .NAME("u_core.u_rotate_gate")) u_rotate_check (
    .clk         (clk),
    .enable      (dut.u_core.u_rotate_gate.enable),
    .rule        (grid == 3 || grid == 4),
    .value       ({dut.u_core.rotate_re, dut.u_core.rotate_im, dut.u_core.rotate_cos, dut.u_core.rotate_sin}),
    .errors      (gate_errors[44]),
    .open_cycles (gate_open[44]),
    .cycles      (gate_cycles[44])
  );

  corr_gate_check #(.WIDTH(56), .NAME("u_core.u_product_gate")) u_product_check (
    .clk         (clk),
    .enable      (dut.u_core.u_product_gate.enable),
    .rule        (grid == 4 || grid == 0),
    .value       ({dut.u_core.re_cos, dut.u_core.im_sin, dut.u_core.im_cos, dut.u_core.re_sin}),
    .errors      (gate_errors[45]),
    .open_cycles (gate_open[45]),
    .cycles      (gate_cycles[45])
  );

  // rotation factors: four look-ups after the first step of a block
  corr_gate_check #(.WIDTH(9), .NAME("u_core.u_index_gate")) u_index_check (
    .clk         (clk),
    .enable      (dut.u_core.u_index_gate.enable),
    .rule        (dut.u_core.lookup != 3'd0),
    .value       (dut.u_core.table_index),
    .errors      (gate_errors[46]),
    .open_cycles (gate_open[46]),
    .cycles      (gate_cycles[46])
  );

  logic [1:0] new_quadrant;
  logic [1:0] old_quadrant;
  logic [2:0] held_lookup;

  assign new_quadrant = dut.u_core.quadrant_new;
  assign old_quadrant = dut.u_core.quadrant_old;
  assign held_lookup = dut.u_core.lookup_held;

  corr_gate_check #(.WIDTH(8), .NAME("u_core.u_cos_new_gate")) u_cos_new_check (
    .clk         (clk),
    .enable      (dut.u_core.u_cos_new_gate.enable),
    .rule        (held_lookup == 3'd1 && !new_quadrant[0] || held_lookup == 3'd2 && new_quadrant[0]),
    .value       (dut.u_core.cos_new),
    .errors      (gate_errors[47]),
    .open_cycles (gate_open[47]),
    .cycles      (gate_cycles[47])
  );

  corr_gate_check #(.WIDTH(8), .NAME("u_core.u_sin_new_gate")) u_sin_new_check (
    .clk         (clk),
    .enable      (dut.u_core.u_sin_new_gate.enable),
    .rule        (held_lookup == 3'd1 && new_quadrant[0] || held_lookup == 3'd2 && !new_quadrant[0]),
    .value       (dut.u_core.sin_new),
    .errors      (gate_errors[48]),
    .open_cycles (gate_open[48]),
    .cycles      (gate_cycles[48])
  );

  corr_gate_check #(.WIDTH(8), .NAME("u_core.u_cos_old_gate")) u_cos_old_check (
    .clk         (clk),
    .enable      (dut.u_core.u_cos_old_gate.enable),
    .rule        (held_lookup == 3'd3 && !old_quadrant[0] || held_lookup == 3'd4 && old_quadrant[0]),
    .value       (dut.u_core.cos_old),
    .errors      (gate_errors[49]),
    .open_cycles (gate_open[49]),
    .cycles      (gate_cycles[49])
  );

  corr_gate_check #(.WIDTH(8), .NAME("u_core.u_sin_old_gate")) u_sin_old_check (
    .clk         (clk),
    .enable      (dut.u_core.u_sin_old_gate.enable),
    .rule        (held_lookup == 3'd3 && old_quadrant[0] || held_lookup == 3'd4 && !old_quadrant[0]),
    .value       (dut.u_core.sin_old),
    .errors      (gate_errors[50]),
    .open_cycles (gate_open[50]),
    .cycles      (gate_cycles[50])
  );

  // lane schedules: open on reset, on a start and while a step is in the schedule
  for (genvar l = 0; l < 6; l++) begin : g_stage_check
    corr_gate_check #(.WIDTH(9), .NAME($sformatf("g_lane[%0d].u_lane.u_stage_gate", l))) u_check (
      .clk         (clk),
      .enable      (dut.g_lane[l].u_lane.u_stage_gate.enable),
      .rule        (reset | dut.g_lane[l].u_lane.start | (dut.g_lane[l].u_lane.stage != 9'd0)),
      .value       (dut.g_lane[l].u_lane.stage),
      .errors      (gate_errors[51 + l]),
      .open_cycles (gate_open[51 + l]),
      .cycles      (gate_cycles[51 + l])
    );
  end

  // event port, with short gaps in ready
  int event_index;

  always @(posedge clk) begin
    if (!reset) begin
      if (evt_valid && evt_ready) begin
        if (event_index >= event_count || evt_data !== expected_events[event_index]) begin
          $display("ERROR event %0d: %h, expected %h", event_index, evt_data,
                   event_index < event_count ? expected_events[event_index] : 64'bx);
          errors++;
        end else begin
          $display("event %0d: type %0d slot %0d time %0d bits %0d", event_index, evt_data[63:61],
                   evt_data[60:56], evt_data[55:24], evt_data[23:0]);
        end
        event_index++;
      end
      evt_ready <= ($urandom % 8) != 0;
    end
  end

  // decoder stand-in: busy until its block count passes or an abort, reading the symbol-0 words
  int start_index;
  int decode_ts;
  int decode_slot;
  int abort_wait;
  int copy_word;
  int copy_words;
  int first_word;
  bit copying;
  bit waiting_data;
  int copies_done;

  function automatic int expected_start(input int index);
    int found = 0;
    for (int e = 0; e < event_count; e++) begin
      if (expected_events[e][63:61] == 3'd1) begin
        if (found == index) begin
          return e;
        end
        found++;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (reset) begin
      dec_busy <= 1'b0;
      abort_wait = 0;
      copying = 0;
      waiting_data = 0;
      hist_req <= 1'b0;
    end else begin
      if (dec_start) begin
        automatic int e = expected_start(start_index);
        if (dec_busy) begin
          $display("ERROR decoder started while busy");
          errors++;
        end
        if (e < 0 || dec_slot != expected_events[e][60:56] || dec_sync_time != expected_events[e][55:24]) begin
          $display("ERROR decoder start %0d: slot %0d time %0d", start_index, dec_slot, dec_sync_time);
          errors++;
        end
        start_index++;
        dec_busy <= 1'b1;
        decode_ts = int'(dec_sync_time);
        decode_slot = int'(dec_slot);
        first_word = ((decode_ts - 2493) % 2688) / 42;
        copy_words = (((((decode_ts - 491) % 2688) / 42) - first_word + 64) % 64) + 1;
        copy_word = 0;
        copying = 1;
        waiting_data = 0;
      end
      if (dec_abort) begin
        if (!dec_busy) begin
          $display("ERROR abort while idle");
          errors++;
        end
        abort_wait = 3;
        copying = 0;
        hist_req <= 1'b0;
      end
      if (abort_wait > 0) begin
        abort_wait--;
        if (abort_wait == 0) begin
          dec_busy <= 1'b0;
        end
      end
      if (dec_busy && stream_valid && stream_block_start && int'(stream_time) == decode_ts + decode_blocks) begin
        dec_busy <= 1'b0;
        copying = 0;
      end

      // the end of a decode signalled over its last blocks, which the correlator must not abort
      if (dec_abort || !dec_busy || (stream_valid && stream_block_start && int'(stream_time) == decode_ts + decode_blocks)) begin
        dec_ending <= 1'b0;
      end else if (ending_blocks > 0 && stream_valid && stream_block_start
                   && int'(stream_time) == decode_ts + decode_blocks - ending_blocks) begin
        dec_ending <= 1'b1;
      end


      // symbol-0 copy
      if (hist_valid && waiting_data) begin
        for (int p = 0; p < 42; p++) begin
          automatic int word = (first_word + copy_word) % 64;
          automatic int t = decode_ts - 2493 + ((42 * word + p - (decode_ts - 2493)) % 2688 + 2688) % 2688;
          if (t <= decode_ts - 491 && hist_data[6 * p +: 6] !== codes[t * 24 + decode_slot]) begin
            $display("ERROR history slot %0d sample %0d: %h, expected %h", decode_slot, t,
                     hist_data[6 * p +: 6], codes[t * 24 + decode_slot]);
            errors++;
          end
        end
        waiting_data = 0;
        copy_word++;
        if (copy_word == copy_words) begin
          copying = 0;
          copies_done++;
          if (int'(stream_time) >= decode_ts + 195) begin
            $display("ERROR symbol-0 copy of slot %0d ended at %0d", decode_slot, stream_time);
            errors++;
          end
        end
      end
      if (hist_req && hist_ack) begin
        hist_req <= 1'b0;
        waiting_data = 1;
      end else if (copying && !waiting_data && !hist_req && !dec_abort) begin
        hist_req <= 1'b1;
        hist_lane <= 3'(decode_slot % 6);
        hist_addr <= 8'(64 * (decode_slot / 6) + (first_word + copy_word) % 64);
      end
    end
  end

  // slot stream, one block every period cycles
  task automatic send_blocks(input int count, input bit stop_early);
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      sync_thr = (n >= int'(params[6])) ? params[7][7:0] : params[1][7:0];
      confirm_thr = (n >= int'(params[6])) ? params[8][7:0] : params[2][7:0];
      for (int s = 0; s < 24; s++) begin
        if (s > 0) begin
          @(negedge clk);
        end
        stream_valid = 1'b1;
        stream_block_start = s == 0;
        stream_slot = 5'(s);
        stream_time = 32'(n);
        {stream_restart, stream_i, stream_q} = stream_data[n * 24 + s];
        if (stop_early && n == count - 1 && s == 11) begin
          stream_valid = 1'b0;
          return;
        end
      end
      @(negedge clk);
      stream_valid = 1'b0;
      stream_block_start = 1'b0;
      repeat (period - 26) @(negedge clk);
    end
  endtask

  // A reset in mid-run arrives in step cycle 2, where the gates of the
  // registers that take it are closed but for the reset, and must put them at
  // their reset values. Clearing then zeroes the lane words and the decision
  // fields while the reset is still asserted.
  task automatic start_after_reset(input bit mid_run);
    if (mid_run) begin
      while (lanes_busy()) begin
        @(negedge clk);
      end
      while (grid != 2) begin
        @(negedge clk);
      end
      if (lanes_busy()) begin
        $display("ERROR reset does not arrive with the lane schedule gates closed");
        errors++;
      end
      if (clearing_expected || dut.u_core.u_step_gate.enable || dut.u_core.u_held_gate.enable) begin
        $display("ERROR reset does not arrive with the step, held and clearing gates closed");
        errors++;
      end
    end
    reset = 1'b1;
    stream_valid = 1'b0;
    repeat (5) @(negedge clk);
    if (mid_run) begin
      if (dut.u_core.clearing !== 1'b1 || dut.u_core.clear_count !== 8'd0) begin
        $display("ERROR reset: clearing %b, count %0d", dut.u_core.clearing, dut.u_core.clear_count);
        errors++;
      end
      if (dut.u_core.step_valid !== 4'd0) begin
        $display("ERROR reset: step_valid %b", dut.u_core.step_valid);
        errors++;
      end
      if (dut.u_core.s3_sums !== 96'd0) begin
        $display("ERROR reset: s3_sums %h", dut.u_core.s3_sums);
        errors++;
      end
      if (decision_fields !== 115'd0) begin
        $display("ERROR reset: decision fields %h", decision_fields);
        errors++;
      end
      for (int l = 0; l < 6; l++) begin
        if (lane_stage(l) !== 9'd0) begin
          $display("ERROR reset: lane %0d schedule %b", l, lane_stage(l));
          errors++;
        end
        if (lane_word(l) !== 252'd0) begin
          $display("ERROR reset: lane %0d word not cleared", l);
          errors++;
        end
      end
      $display("reset in step cycle 2 put the gated registers at their reset values");
    end
    reset = 1'b0;
    ctx_index = 0;
    event_index = 0;
    start_index = 0;
    for (int l = 0; l < 6; l++) begin
      lane_index[l] = 0;
    end
    @(negedge clk);
    if (corr_ready) begin
      $display("ERROR ready during clearing");
      errors++;
    end
    wait (corr_ready);
    repeat ($urandom % 7) @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("data=%s", data)) begin
      data = "build/corr/unit";
    end
    if (!$value$plusargs("period=%d", period)) begin
      period = 128;
    end
    if (!$value$plusargs("reset_block=%d", reset_block)) begin
      reset_block = 3100;
    end
    $readmemh({data, "/params.hex"}, params);
    blocks = int'(params[0]);
    sync_thr = params[1][7:0];
    confirm_thr = params[2][7:0];
    pend_timeout = params[3][23:0];
    decode_blocks = int'(params[4]);
    ending_blocks = int'(params[9]);
    event_count = int'(params[5]);
    $readmemh({data, "/stream.hex"}, stream_data);
    $readmemh({data, "/codes.hex"}, codes);
    $readmemh({data, "/sums.hex"}, sums);
    $readmemh({data, "/events.hex"}, expected_events);

    // a first run from power-up, stopped by a reset in mid-block
    start_after_reset(1'b0);
    send_blocks(reset_block, 1'b1);
    $display("reset after %0d blocks, %0d events", reset_block, event_index);

    // the whole case again after the reset
    start_after_reset(1'b1);
    send_blocks(blocks, 1'b0);
    repeat (200) @(negedge clk);

    if (event_index != event_count) begin
      $display("ERROR %0d events, expected %0d", event_index, event_count);
      errors++;
    end
    if (ctx_index != blocks * 24) begin
      $display("ERROR %0d context writes, expected %0d", ctx_index, blocks * 24);
      errors++;
    end
    if (copies_done == 0) begin
      $display("ERROR no symbol-0 copy finished");
      errors++;
    end
    $display("%0d blocks, %0d events, %0d copies", blocks, event_index, copies_done);
    for (int g = 0; g < GATES; g++) begin
      errors += gate_errors[g];
    end
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("ERROR watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
