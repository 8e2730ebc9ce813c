module chan_tb;

  parameter int PFB_MULTS = 6;

  localparam int L_FIX = 108;
  localparam int MAX_ENTRIES = 8192;
  localparam int MAX_BLOCKS = 512;

  // clock and cycle count
  logic clk = 1'b0;
  int   cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // unit under test
  logic         reset = 1'b1;
  logic         cap_valid = 1'b0;
  logic [9:0]   cap_i = '0;
  logic [9:0]   cap_q = '0;
  logic         cfg_enable = 1'b0;
  logic         corr_ready = 1'b1;
  logic [119:0] shadow_bin_map;
  logic [7:0]   shadow_sync_thr = 8'd77;
  logic [7:0]   shadow_confirm_thr = 8'd64;
  logic         commit_req = 1'b0;
  logic         commit_ack;
  logic [7:0]   live_sync_thr;
  logic [7:0]   live_confirm_thr;
  logic         coef_req = 1'b0;
  logic [4:0]   coef_branch = '0;
  logic [215:0] coef_word = '0;
  logic         coef_ack;
  logic         chan_ready;
  logic         overrun;
  logic         pfb_ce;
  logic         pfb_we;
  logic [5:0]   pfb_addr;
  logic [255:0] pfb_wdata;
  logic [255:0] pfb_rdata;
  logic         stream_valid;
  logic         stream_block_start;
  logic [4:0]   stream_slot;
  logic [11:0]  stream_i;
  logic [11:0]  stream_q;
  logic         stream_restart;
  logic [31:0]  stream_time;
  logic         ch_valid;
  logic         ch_block_start;
  logic [4:0]   ch_slot;
  logic [11:0]  ch_i;
  logic [11:0]  ch_q;

  chan_top #(
    .PFB_MULTS (PFB_MULTS)
  ) dut (
    .clk                (clk),
    .reset              (reset),
    .cap_valid          (cap_valid),
    .cap_i              (cap_i),
    .cap_q              (cap_q),
    .cfg_enable         (cfg_enable),
    .corr_ready         (corr_ready),
    .shadow_bin_map     (shadow_bin_map),
    .shadow_sync_thr    (shadow_sync_thr),
    .shadow_confirm_thr (shadow_confirm_thr),
    .commit_req         (commit_req),
    .commit_ack         (commit_ack),
    .live_sync_thr      (live_sync_thr),
    .live_confirm_thr   (live_confirm_thr),
    .coef_req           (coef_req),
    .coef_branch        (coef_branch),
    .coef_word          (coef_word),
    .coef_ack           (coef_ack),
    .chan_ready         (chan_ready),
    .overrun            (overrun),
    .pfb_ce             (pfb_ce),
    .pfb_we             (pfb_we),
    .pfb_addr           (pfb_addr),
    .pfb_wdata          (pfb_wdata),
    .pfb_rdata          (pfb_rdata),
    .stream_valid       (stream_valid),
    .stream_block_start (stream_block_start),
    .stream_slot        (stream_slot),
    .stream_i           (stream_i),
    .stream_q           (stream_q),
    .stream_restart     (stream_restart),
    .stream_time        (stream_time),
    .ch_valid           (ch_valid),
    .ch_block_start     (ch_block_start),
    .ch_slot            (ch_slot),
    .ch_i               (ch_i),
    .ch_q               (ch_q)
  );

  sram_64x256 u_pfb_ram (
    .clk     (clk),
    .scan_en (1'b0),
    .ce      (pfb_ce),
    .we      (pfb_we),
    .addr    (pfb_addr),
    .wdata   (pfb_wdata),
    .rdata   (pfb_rdata)
  );

  // vectors
  logic [39:0]  capture [MAX_ENTRIES];
  logic [215:0] coefs [160];
  logic [23:0]  expect_bins [MAX_BLOCKS * 32];
  logic [31:0]  block_end [MAX_BLOCKS];
  logic [31:0]  params [4];
  int           entry_count;
  int           block_count;
  int           overrun_expected;
  string        vectors;

  // bin maps committed during a pass, after the block given
  localparam int COMMITS = 5;
  int           commit_after [COMMITS] = '{3, 4, 11, 20, 30};
  logic [4:0]   commit_map [COMMITS][24];
  logic [7:0]   commit_sync [COMMITS] = '{8'd90, 8'd91, 8'd100, 8'd101, 8'd77};
  logic [7:0]   commit_confirm [COMMITS] = '{8'd70, 8'd71, 8'd50, 8'd51, 8'd64};

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL at cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // coefficient commits; stimulus changes at the falling edge
  int coef_requests = 0;
  int coef_acks = 0;

  always @(posedge clk) begin
    if (!reset && coef_ack) begin
      coef_acks++;
    end
  end

  task automatic load_coefs(input int set);
    coef_requests += 32;
    for (int branch = 0; branch < 32; branch++) begin
      @(negedge clk);
      coef_branch = 5'(branch);
      coef_word = coefs[32 * set + branch];
      coef_req = 1'b1;
      do @(posedge clk); while (!coef_ack);
      @(negedge clk);
      coef_req = 1'b0;
    end
  endtask

  // capture, one entry per sample; the arrival is the count at the edge that samples it,
  // and enable changes two cycles after the previous sample
  int arrival [MAX_ENTRIES];
  int pass = 0;

  task automatic run_capture(input int stop_entry);
    int target;
    @(negedge clk);
    target = cycle + 4;
    for (int k = 0; k < entry_count && k < stop_entry; k++) begin
      logic [39:0] entry;
      entry = capture[k];
      target += int'(entry[39:24]);
      cfg_enable = entry[20];
      if (entry[23:21] != 3'd0) begin
        repeat (20) @(negedge clk);
        load_coefs(int'(entry[23:21]) - 1);
        if (cycle > target) begin
          fail("coefficient commits overran the pause");
        end
      end
      while (cycle < target) @(negedge clk);
      cap_valid = 1'b1;
      cap_i = entry[19:10];
      cap_q = entry[9:0];
      arrival[k] = cycle;
      @(negedge clk);
      cap_valid = 1'b0;
      @(negedge clk);
    end
  endtask

  // expected output
  logic [4:0] expect_map [24];
  logic [4:0] pending_map [24];
  logic [7:0] pending_sync;
  logic [7:0] pending_confirm;
  bit         pending = 1'b0;
  logic [23:0] next_restart;
  logic [23:0] expect_restart;
  int         out_block = 0;
  int         out_slot = 0;
  bit         checking = 1'b0;
  int         overrun_seen = 0;
  int         commit_index = 0;
  int         latency_seen = -1;

  always @(posedge clk) begin
    if (!reset && overrun && checking) begin
      overrun_seen++;
    end
  end

  always @(posedge clk) begin
    if (commit_ack) begin
      if (!pending) begin
        fail("commit_ack without a pending map");
      end
      for (int s = 0; s < 24; s++) begin
        next_restart[s] = pending_map[s] != expect_map[s];
        expect_map[s] = pending_map[s];
      end
      pending = 1'b0;
      commit_req <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (ch_valid && checking && !reset) begin
      if (ch_block_start) begin
        int latency;
        if (out_slot != 0) begin
          fail("block start in mid block");
        end
        if (out_block >= block_count) begin
          fail("more blocks than expected");
        end
        expect_restart = next_restart;
        next_restart = '0;
        latency = cycle - arrival[block_end[out_block]];
        latency_seen = latency;
        if (latency != L_FIX) begin
          fail($sformatf("block %0d latency %0d", out_block, latency));
        end
        if (live_sync_thr != (commit_index == 0 ? 8'd77 : commit_sync[commit_index - 1])
            || live_confirm_thr != (commit_index == 0 ? 8'd64 : commit_confirm[commit_index - 1])) begin
          fail("live thresholds");
        end
        out_slot = 0;
      end
      if (ch_slot != 5'(out_slot)) begin
        fail($sformatf("slot %0d, expected %0d", ch_slot, out_slot));
      end
      if ({ch_i, ch_q} != expect_bins[32 * out_block + int'(expect_map[out_slot])]) begin
        fail($sformatf("block %0d slot %0d bin %0d: %h, expected %h", out_block, out_slot,
                       expect_map[out_slot], {ch_i, ch_q}, expect_bins[32 * out_block + int'(expect_map[out_slot])]));
      end
      out_slot++;
      if (out_slot == 24) begin
        out_slot = 0;
        if (commit_index < COMMITS && out_block == commit_after[commit_index]) begin
          for (int s = 0; s < 24; s++) begin
            pending_map[s] = commit_map[commit_index][s];
            shadow_bin_map[5 * s +: 5] <= commit_map[commit_index][s];
          end
          shadow_sync_thr <= commit_sync[commit_index];
          shadow_confirm_thr <= commit_confirm[commit_index];
          pending = 1'b1;
          commit_req <= 1'b1;
          commit_index++;
        end
        out_block++;
      end
    end
  end

  // stream: the same samples two cycles ahead, with time and restarts
  logic [29:0] stream_delay [2];
  logic [29:0] ch_now;
  int          stream_block = 0;
  int          stream_slot_count = 0;
  logic [23:0] restart_seen;

  always @(posedge clk) begin
    if (reset) begin
      stream_delay[0] <= '0;
      stream_delay[1] <= '0;
    end else begin
      stream_delay[0] <= {stream_valid, stream_block_start, stream_slot, stream_i, stream_q, stream_restart};
      stream_delay[1] <= stream_delay[0];
    end
  end

  assign ch_now = {ch_valid, ch_block_start, ch_slot, ch_i, ch_q, 1'b0};

  always @(posedge clk) begin
    if (!reset && checking) begin
      if ((stream_delay[1][29] || ch_valid) && stream_delay[1][29:1] != ch_now[29:1]) begin
        fail("stream is not ch two cycles ahead");
      end
      if (stream_valid) begin
        if (stream_time != 32'(stream_block)) begin
          fail($sformatf("stream_time %0d, expected %0d", stream_time, stream_block));
        end
        restart_seen[stream_slot] = stream_restart;
        stream_slot_count++;
        if (stream_slot_count == 24) begin
          stream_slot_count = 0;
          stream_block++;
        end
      end
      if (ch_valid && ch_slot == 5'd23 && restart_seen != expect_restart) begin
        fail($sformatf("restart flags %h, expected %h", restart_seen, expect_restart));
      end
    end
  end

  // clock gates: each register group holds while its gate is closed, and each gate is
  // open exactly in the cycles that its rule gives. Filter bank rules count cycles after
  // a feed, FFT rules count burst steps after the last sample of a block, output rules
  // count the steps of the output sequence; a reset clears all three.
  localparam int STEPS = (24 + PFB_MULTS - 1) / PFB_MULTS;
  localparam int COEF_STEP = PFB_MULTS % 2 == 0 ? PFB_MULTS / 2 : PFB_MULTS;

  int          gate_errors [19];
  int          sample_errors [STEPS + 1];
  int          coef_errors [STEPS];
  logic        armed = 1'b0;
  logic [15:0] feed_seen = '0;
  logic [3:0]  difference_seen = '0;
  int          burst_step = -1;
  int          sequence_step = -1;

  always @(posedge clk) begin
    armed <= armed | reset;
    feed_seen <= reset ? '0 : {feed_seen[14:0], dut.feed_valid};
    difference_seen <= reset ? '0 : {difference_seen[2:0], dut.branch_write & dut.branch_index[4]};
    if (reset) begin
      burst_step <= -1;
      sequence_step <= -1;
    end else begin
      if (dut.block_accept) begin
        burst_step <= 0;
      end else if (burst_step >= 0) begin
        burst_step <= burst_step == 71 ? -1 : burst_step + 1;
      end
      if (dut.sequence_start) begin
        sequence_step <= 0;
      end else if (sequence_step >= 0) begin
        sequence_step <= sequence_step == 55 ? -1 : sequence_step + 1;
      end
    end
  end

  function automatic logic fed(input int first, input int last);
    fed = 1'b0;
    for (int k = first; k <= last; k++) begin
      fed |= feed_seen[k - 1];
    end
  endfunction

  function automatic logic in_burst(input int first, input int last);
    in_burst = burst_step >= first && burst_step <= last;
  endfunction

  // filter bank
  chan_gate_check #(.NAME("u_pfb.u_hold_gate"), .WIDTH(40)) u_hold_check (
    .clk      (clk),
    .armed    (armed),
    .enable   (dut.u_pfb.u_hold_gate.enable),
    .expected (dut.feed_valid | fed(1, 1)),
    .state    ({dut.u_pfb.sample_hold, dut.u_pfb.sample_load_word}),
    .errors   (gate_errors[0])
  );

  for (genvar g = 0; g <= STEPS; g++) begin : g_sample_check
    chan_gate_check #(.NAME($sformatf("u_pfb.g_sample[%0d].u_sample_gate", g)), .WIDTH(10 * PFB_MULTS)) u_check (
      .clk      (clk),
      .armed    (armed),
      .enable   (dut.u_pfb.g_sample[g].u_sample_gate.enable),
      .expected (reset | ~chan_ready | fed(g == 0 ? 3 : 2, 2 + STEPS - g)),
      .state    (dut.u_pfb.g_sample[g].slot),
      .errors   (sample_errors[g])
    );
  end

  for (genvar g = 0; g < STEPS; g++) begin : g_coef_check
    chan_gate_check #(.NAME($sformatf("u_pfb.g_coef[%0d].u_coef_gate", g)), .WIDTH(18 * COEF_STEP)) u_check (
      .clk      (clk),
      .armed    (armed),
      .enable   (dut.u_pfb.g_coef[g].u_coef_gate.enable),
      .expected (fed(3, 2 + STEPS - g)),
      .state    (dut.u_pfb.g_coef[g].slot),
      .errors   (coef_errors[g])
    );
  end

  chan_gate_check #(.NAME("u_pfb.u_product_gate"), .WIDTH(38 * PFB_MULTS)) u_product_check (
    .clk      (clk),
    .armed    (armed),
    .enable   (dut.u_pfb.u_product_gate.enable),
    .expected (fed(4, 3 + STEPS)),
    .state    ({dut.u_pfb.product_high, dut.u_pfb.product_low}),
    .errors   (gate_errors[1])
  );

  chan_gate_check #(.NAME("u_pfb.u_lane_gate"), .WIDTH(84)) u_lane_check (
    .clk      (clk),
    .armed    (armed),
    .enable   (dut.u_pfb.u_lane_gate.enable),
    .expected (fed(5, 4 + STEPS)),
    .state    ({dut.u_pfb.lane_sum_high, dut.u_pfb.lane_sum_low}),
    .errors   (gate_errors[2])
  );

  chan_gate_check #(.NAME("u_pfb.u_acc_gate"), .WIDTH(92)) u_acc_check (
    .clk      (clk),
    .armed    (armed),
    .enable   (dut.u_pfb.u_acc_gate.enable),
    .expected (fed(6, 5 + STEPS)),
    .state    ({dut.u_pfb.acc_high_i, dut.u_pfb.acc_low_i, dut.u_pfb.acc_high_q, dut.u_pfb.acc_low_q}),
    .errors   (gate_errors[3])
  );

  // FFT
  chan_gate_check #(.NAME("u_fft.u_arrival_gate"), .WIDTH(83)) u_arrival_check (
    .clk      (clk),
    .armed    (armed),
    .enable   (dut.u_fft.u_arrival_gate.enable),
    .expected (dut.branch_write),
    .state    ({dut.u_fft.arrival_second, dut.u_fft.arrival_index, dut.u_fft.arrival_i, dut.u_fft.arrival_q,
                dut.u_fft.partner}),
    .errors   (gate_errors[4])
  );

  chan_gate_check #(.NAME("u_fft.u_burst_gate"), .WIDTH(42)) u_burst_check (
    .clk      (clk),
    .armed    (armed),
    .enable   (dut.u_fft.u_burst_gate.enable),
    .expected (in_burst(13, 44)),
    .state    ({dut.u_fft.burst_re, dut.u_fft.burst_im}),
    .errors   (gate_errors[5])
  );

  chan_gate_check #(.NAME("u_fft.u_butterfly1.u_delay_gate"), .WIDTH(352)) u_butterfly1_check (
    .clk      (clk),
    .armed    (armed),
    .enable   (dut.u_fft.u_butterfly1.u_delay_gate.enable),
    .expected (in_burst(14, 53)),
    .state    ({dut.u_fft.u_butterfly1.delay_re, dut.u_fft.u_butterfly1.delay_im}),
    .errors   (gate_errors[6])
  );

  chan_gate_check #(.NAME("u_fft.u_butterfly2.u_delay_gate"), .WIDTH(184)) u_butterfly2_check (
    .clk      (clk),
    .armed    (armed),
    .enable   (dut.u_fft.u_butterfly2.u_delay_gate.enable),
    .expected (in_burst(26, 61)),
    .state    ({dut.u_fft.u_butterfly2.delay_re, dut.u_fft.u_butterfly2.delay_im}),
    .errors   (gate_errors[7])
  );

  chan_gate_check #(.NAME("u_fft.u_butterfly3.u_delay_gate"), .WIDTH(96)) u_butterfly3_check (
    .clk      (clk),
    .armed    (armed),
    .enable   (dut.u_fft.u_butterfly3.u_delay_gate.enable),
    .expected (in_burst(34, 67)),
    .state    ({dut.u_fft.u_butterfly3.delay_re, dut.u_fft.u_butterfly3.delay_im}),
    .errors   (gate_errors[8])
  );

  chan_gate_check #(.NAME("u_fft.u_butterfly4.u_delay_gate"), .WIDTH(48)) u_butterfly4_check (
    .clk      (clk),
    .armed    (armed),
    .enable   (dut.u_fft.u_butterfly4.u_delay_gate.enable),
    .expected (in_burst(38, 70)),
    .state    ({dut.u_fft.u_butterfly4.delay_re, dut.u_fft.u_butterfly4.delay_im}),
    .errors   (gate_errors[9])
  );

  chan_gate_check #(.NAME("u_fft.u_twiddle.u_operand_gate"), .WIDTH(48)) u_operand_check (
    .clk      (clk),
    .armed    (armed),
    .enable   (dut.u_fft.u_twiddle.u_operand_gate.enable),
    .expected (difference_seen[0] | in_burst(22, 53)),
    .state    ({dut.u_fft.u_twiddle.z_re, dut.u_fft.u_twiddle.z_im, dut.u_fft.u_twiddle.z_exponent}),
    .errors   (gate_errors[10])
  );

  chan_gate_check #(.NAME("u_fft.u_twiddle.u_sum_gate"), .WIDTH(115)) u_sum_check (
    .clk      (clk),
    .armed    (armed),
    .enable   (dut.u_fft.u_twiddle.u_sum_gate.enable),
    .expected (difference_seen[1] | in_burst(23, 54)),
    .state    ({dut.u_fft.u_twiddle.sum, dut.u_fft.u_twiddle.sum_re, dut.u_fft.u_twiddle.sum_im,
                dut.u_fft.u_twiddle.sum_constants}),
    .errors   (gate_errors[11])
  );

  chan_gate_check #(.NAME("u_fft.u_twiddle.u_product_gate"), .WIDTH(186)) u_twiddle_product_check (
    .clk      (clk),
    .armed    (armed),
    .enable   (dut.u_fft.u_twiddle.u_product_gate.enable),
    .expected (difference_seen[2] | in_burst(24, 55)),
    .state    ({dut.u_fft.u_twiddle.k1_high, dut.u_fft.u_twiddle.k1_low, dut.u_fft.u_twiddle.k2_high,
                dut.u_fft.u_twiddle.k2_low, dut.u_fft.u_twiddle.k3_high, dut.u_fft.u_twiddle.k3_low}),
    .errors   (gate_errors[12])
  );

  chan_gate_check #(.NAME("u_fft.u_twiddle.u_out_gate"), .WIDTH(44)) u_out_check (
    .clk      (clk),
    .armed    (armed),
    .enable   (dut.u_fft.u_twiddle.u_out_gate.enable),
    .expected (difference_seen[3] | in_burst(25, 56)),
    .state    ({dut.u_fft.u_twiddle.out_re, dut.u_fft.u_twiddle.out_im}),
    .errors   (gate_errors[13])
  );

  chan_gate_check #(.NAME("u_fft.u_twiddle2.u_pipeline_gate"), .WIDTH(234)) u_twiddle2_check (
    .clk      (clk),
    .armed    (armed),
    .enable   (dut.u_fft.u_twiddle2.u_pipeline_gate.enable),
    .expected (in_burst(30, 64)),
    .state    ({dut.u_fft.u_twiddle2.z_re, dut.u_fft.u_twiddle2.z_im, dut.u_fft.u_twiddle2.z_code,
                dut.u_fft.u_twiddle2.operand_a, dut.u_fft.u_twiddle2.operand_b, dut.u_fft.u_twiddle2.operand_exact,
                dut.u_fft.u_twiddle2.operand_negate, dut.u_fft.u_twiddle2.product_a, dut.u_fft.u_twiddle2.product_b,
                dut.u_fft.u_twiddle2.product_negate, dut.u_fft.u_twiddle2.out_re, dut.u_fft.u_twiddle2.out_im}),
    .errors   (gate_errors[14])
  );

  chan_gate_check #(.NAME("u_fft.u_tail_gate"), .WIDTH(193)) u_tail_check (
    .clk      (clk),
    .armed    (armed),
    .enable   (dut.u_fft.u_tail_gate.enable),
    .expected (in_burst(36, 70)),
    .state    ({dut.u_fft.quarter_re, dut.u_fft.quarter_im, dut.u_fft.quarter_turn, dut.u_fft.twiddle3_re,
                dut.u_fft.twiddle3_im, dut.u_fft.result_re, dut.u_fft.result_im}),
    .errors   (gate_errors[15])
  );

  // output sequencer
  chan_gate_check #(.NAME("u_output.u_live_gate"), .WIDTH(136)) u_live_check (
    .clk      (clk),
    .armed    (armed),
    .enable   (dut.u_output.u_live_gate.enable),
    .expected (reset | (sequence_step == 29 && commit_req)),
    .state    ({dut.u_output.live_map, live_sync_thr, live_confirm_thr}),
    .errors   (gate_errors[16])
  );

  chan_gate_check #(.NAME("u_output.u_restart_gate"), .WIDTH(24)) u_restart_check (
    .clk      (clk),
    .armed    (armed),
    .enable   (dut.u_output.u_restart_gate.enable),
    .expected (reset | (sequence_step == 29)),
    .state    (dut.u_output.restart),
    .errors   (gate_errors[17])
  );

  chan_gate_check #(.NAME("u_output.u_time_gate"), .WIDTH(32)) u_time_check (
    .clk      (clk),
    .armed    (armed),
    .enable   (dut.u_output.u_time_gate.enable),
    .expected (reset | (sequence_step == 55)),
    .state    (stream_time),
    .errors   (gate_errors[18])
  );

  // the clearing after a reset writes zero history words
  always @(posedge clk) begin
    if (!reset && !chan_ready && pfb_ce && pfb_we && pfb_wdata != '0) begin
      fail($sformatf("history clearing writes %h", pfb_wdata));
    end
  end

  // During pass 2 every sequence commits a new map, so that the reset in mid-traffic finds
  // the live map, thresholds, restart flags and block time away from their reset values
  // and their gates closed.
  bit committing = 1'b0;

  task automatic commit_every_sequence;
    int turn = 0;
    while (committing) begin
      @(negedge clk);
      for (int s = 0; s < 24; s++) begin
        pending_map[s] = 5'(turn % 2 == 0 ? 31 - s : (5 * s + 1) % 32);
        shadow_bin_map[5 * s +: 5] = pending_map[s];
      end
      shadow_sync_thr = 8'(90 + turn % 2);
      shadow_confirm_thr = 8'(40 + turn % 2);
      pending = 1'b1;
      commit_req = 1'b1;
      while (committing && commit_req) @(posedge clk);
      turn++;
    end
  endtask

  task automatic check_configuration(input bit after_reset);
    bit at_reset;
    at_reset = live_sync_thr == 8'd77 && live_confirm_thr == 8'd64 && dut.u_output.restart == '0
               && stream_time == 32'd0;
    for (int s = 0; s < 24; s++) begin
      at_reset &= dut.u_output.live_map[s] == 5'(s);
    end
    if (after_reset && !at_reset) begin
      fail($sformatf("live map, thresholds %0d %0d, restart %h or block time %0d missed the reset",
                     live_sync_thr, live_confirm_thr, dut.u_output.restart, stream_time));
    end
    if (!after_reset && (at_reset || dut.u_output.restart == '0 || stream_time == 32'd0)) begin
      fail("configuration not away from its reset values before the reset");
    end
    if (!after_reset && (dut.u_output.u_live_gate.enable || dut.u_output.u_restart_gate.enable
                         || dut.u_output.u_time_gate.enable)) begin
      fail("configuration gates open before the reset");
    end
  endtask

  task automatic reset_in_traffic(input int entries);
    committing = 1'b1;
    fork
      commit_every_sequence();
      begin
        run_capture(entries);
        committing = 1'b0;
      end
    join
    repeat (37) @(negedge clk);
    check_configuration(1'b0);
    reset_unit(42);
    check_configuration(1'b1);
  endtask

  // one pass of the vectors from reset
  task automatic reset_unit(input int length);
    @(negedge clk);
    reset = 1'b1;
    cfg_enable = 1'b0;
    repeat (length) @(negedge clk);
    reset = 1'b0;
    for (int s = 0; s < 24; s++) begin
      shadow_bin_map[5 * s +: 5] = 5'(s);
      expect_map[s] = 5'(s);
    end
    shadow_sync_thr = 8'd77;
    shadow_confirm_thr = 8'd64;
    expect_restart = '0;
    next_restart = '0;
    commit_index = 0;
    pending = 1'b0;
    commit_req = 1'b0;
    out_block = 0;
    out_slot = 0;
    stream_block = 0;
    stream_slot_count = 0;
    overrun_seen = 0;
    do @(posedge clk); while (!chan_ready);
    if (pfb_ce && pfb_we) begin
      fail("history still being cleared after chan_ready");
    end
  endtask

  // samples while the correlator is not ready are ignored
  task automatic capture_not_ready;
    @(negedge clk);
    corr_ready = 1'b0;
    cfg_enable = 1'b1;
    for (int k = 0; k < 40; k++) begin
      cap_valid = 1'b1;
      cap_i = 10'(k * 37);
      cap_q = 10'(k * 11);
      @(negedge clk);
      cap_valid = 1'b0;
      repeat (3) @(negedge clk);
    end
    cfg_enable = 1'b0;
    repeat (2) @(negedge clk);
    corr_ready = 1'b1;
  endtask

  // an identical coefficient set is committed again while samples flow
  int reload_done = 0;

  task automatic checked_pass;
    checking = 1'b1;
    reload_done = 0;
    fork
      run_capture(MAX_ENTRIES);
      begin
        repeat (300) @(negedge clk);
        load_coefs(0);
        reload_done = cycle;
      end
    join
    repeat (400) @(negedge clk);
    if (out_block != block_count) begin
      fail($sformatf("%0d blocks seen, %0d expected", out_block, block_count));
    end
    if (overrun_seen != overrun_expected) begin
      fail($sformatf("%0d overruns, %0d expected", overrun_seen, overrun_expected));
    end
    if (coef_acks != coef_requests) begin
      fail($sformatf("%0d coefficient acknowledges for %0d commits", coef_acks, coef_requests));
    end
    checking = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/chan/unit/vectors";
    end
    $readmemh({vectors, "/capture.hex"}, capture);
    $readmemh({vectors, "/coef.hex"}, coefs);
    $readmemh({vectors, "/bins.hex"}, expect_bins);
    $readmemh({vectors, "/blocks.hex"}, block_end);
    $readmemh({vectors, "/params.hex"}, params);
    entry_count = int'(params[0]);
    block_count = int'(params[1]);
    overrun_expected = int'(params[2]);

    // map 0 sends the last bin out of the transform to slot 0, map 1 swaps two slots of it
    for (int s = 0; s < 24; s++) begin
      commit_map[0][s] = 5'(31 - s);
      commit_map[1][s] = 5'(31 - s);
      commit_map[2][s] = 5'((7 * s + 3) % 32);
      commit_map[3][s] = 5'((7 * s + 3) % 32);
      commit_map[4][s] = 5'(s);
    end
    commit_map[1][0] = 5'd8;
    commit_map[1][23] = 5'd31;
    commit_map[3][5] = 5'd0;
    commit_map[3][6] = 5'd0;

    // first pass from power-up, after a short run that ends in a reset
    reset_unit(50);
    load_coefs(0);
    reset_in_traffic(entry_count / 8);
    capture_not_ready();
    pass = 1;
    checked_pass();
    $display("coefficient reload under traffic done at cycle %0d", reload_done);

    // a reset in mid-traffic must clear the branch histories, not the coefficients
    pass = 2;
    reset_in_traffic(entry_count / 3);
    coef_acks = 0;
    coef_requests = 0;
    load_coefs(0);
    pass = 3;
    checked_pass();

    $display("latency %0d cycles, %0d blocks a pass, %0d overruns a pass", latency_seen, block_count,
             overrun_expected);
    errors += gate_errors.sum() + sample_errors.sum() + coef_errors.sum();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #4000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
