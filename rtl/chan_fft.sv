module chan_fft (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        block_accept,
  input  logic        branch_write,
  input  logic [4:0]  branch_index,
  input  logic [18:0] branch_i,
  input  logic [18:0] branch_q,
  output logic [23:0] result_re,
  output logic [23:0] result_im,
  output logic        result_write,
  output logic        sequence_start
);

  // burst steps, counted from two cycles after the last capture sample of the block
  localparam int READ_START = 13;
  localparam int STAGE1_START = 14;
  localparam int STAGE2_START = 26;
  localparam int STAGE3_START = 34;
  localparam int STAGE4_START = 38;
  localparam int RESULT_START = 40;
  localparam int BURST_LAST = 71;

  logic       active;
  logic [6:0] count;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      count <= 7'd0;
    end else if (block_accept) begin
      active <= 1'b1;
      count <= 7'd0;
    end else if (active) begin
      active <= count != 7'(BURST_LAST);
      count <= count + 7'd1;
    end
  end

  assign sequence_start = active & (count == 7'(BURST_LAST));

  logic       read_differences;
  logic [3:0] position1;
  logic [2:0] position2;
  logic [1:0] position3;
  logic       position4;

  assign read_differences = count >= 7'(READ_START + 16);
  assign position1 = 4'(count - 7'(STAGE1_START));
  assign position2 = 3'(count - 7'(STAGE2_START));
  assign position3 = 2'(count - 7'(STAGE3_START));
  assign position4 = 1'(count - 7'(STAGE4_START));
  assign result_write = active & (count >= 7'(RESULT_START)) & (count < 7'(RESULT_START + 32));

  // Gate windows in burst steps, registered from the step before so that each gate's
  // enable leaves a flop. A stage stays open SPAN steps past its last input to drain.
  function automatic logic next_in(input logic [6:0] step, input int first, input int last);
    next_in = (step >= 7'(first - 1)) & (step <= 7'(last - 1));
  endfunction

  logic       burst_open;
  logic [4:1] stage_open;
  logic       twiddle_open;
  logic       twiddle2_open;
  logic       tail_open;

  always_ff @(posedge clk) begin
    if (reset | block_accept | ~active) begin
      burst_open <= 1'b0;
      stage_open <= '0;
      twiddle_open <= 1'b0;
      twiddle2_open <= 1'b0;
      tail_open <= 1'b0;
    end else begin
      burst_open <= next_in(count, READ_START, READ_START + 31);
      stage_open[1] <= next_in(count, STAGE1_START, STAGE1_START + 39);
      stage_open[2] <= next_in(count, STAGE2_START, STAGE2_START + 35);
      stage_open[3] <= next_in(count, STAGE3_START, STAGE3_START + 33);
      stage_open[4] <= next_in(count, STAGE4_START, STAGE4_START + 32);
      twiddle_open <= next_in(count, STAGE1_START + 8, STAGE1_START + 39);
      twiddle2_open <= next_in(count, STAGE2_START + 4, STAGE2_START + 38);
      tail_open <= next_in(count, STAGE3_START + 2, RESULT_START + 30);
    end
  end

  // stage 0 runs as the branches of the second half arrive; three delay lines on gated
  // clocks hold u of the first half, the sums and the twiddled differences, because each
  // is written and read in order. Odd stages of a line hold the complement, as the flops
  // have only an inverted output, so the head at stage 15 reads inverted.
  logic        arrival;
  logic        arrival_second;
  logic [3:0]  arrival_index;
  logic [19:0] arrival_i;
  logic [19:0] arrival_q;
  logic [37:0] partner;

  logic              first_clk;
  logic [15:0][37:0] first_half;

  clock_gate u_first_gate (
    .clk       (clk),
    .enable    (branch_write),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_half[0] <= {branch_i, branch_q};
    for (int k = 1; k < 16; k++) begin
      first_half[k] <= ~first_half[k - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival <= 1'b0;
    end else begin
      arrival <= branch_write;
    end
  end

  // stage 0 reads these only in the cycle after a branch write
  logic arrival_clk;

  clock_gate u_arrival_gate (
    .clk       (clk),
    .enable    (branch_write),
    .scan_en   (scan_en),
    .gated_clk (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_second <= branch_index[4];
    arrival_index <= branch_index[3:0];
    arrival_i <= 20'($signed(branch_i));
    arrival_q <= 20'($signed(branch_q));
    partner <= ~first_half[15];
  end

  logic        stage0_twiddle;
  logic [19:0] partner_i;
  logic [19:0] partner_q;
  logic [19:0] stage0_sum_i;
  logic [19:0] stage0_sum_q;
  logic [19:0] stage0_difference_i;
  logic [19:0] stage0_difference_q;

  assign stage0_twiddle = arrival & arrival_second;
  assign partner_i = 20'($signed(partner[37:19]));
  assign partner_q = 20'($signed(partner[18:0]));
  assign stage0_sum_i = partner_i + arrival_i;
  assign stage0_sum_q = partner_q + arrival_q;
  assign stage0_difference_i = partner_i - arrival_i;
  assign stage0_difference_q = partner_q - arrival_q;

  // burst: 16 sums, then 16 differences
  logic drain_sums;
  logic drain_differences;

  assign drain_sums = active & (count >= 7'(READ_START)) & (count < 7'(READ_START + 16));
  assign drain_differences = active & (count >= 7'(READ_START + 16)) & (count < 7'(READ_START + 32));

  logic              sums_clk;
  logic [15:0][39:0] sums;

  clock_gate u_sums_gate (
    .clk       (clk),
    .enable    (stage0_twiddle | drain_sums),
    .scan_en   (scan_en),
    .gated_clk (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    sums[0] <= {stage0_sum_i, stage0_sum_q};
    for (int k = 1; k < 16; k++) begin
      sums[k] <= ~sums[k - 1];
    end
  end

  logic        burst_clk;
  logic [20:0] burst_re;
  logic [20:0] burst_im;

  // stage 1
  logic [21:0] stage1_re;
  logic [21:0] stage1_im;

  chan_butterfly #(
    .SPAN      (8),
    .WIDTH     (21),
    .OUT_WIDTH (22)
  ) u_butterfly1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_open[1]),
    .in_re   (burst_re),
    .in_im   (burst_im),
    .second  (position1[3]),
    .out_re  (stage1_re),
    .out_im  (stage1_im)
  );

  // one twiddle unit serves stage 0 between bursts and stage 1 during them. Stage 0 is done
  // by cycle 14 of a block and the next block's starts 17 capture spacings later, while the
  // burst needs the unit in cycles 24 to 55, so they never meet.
  logic [21:0] twiddle_in_re;
  logic [21:0] twiddle_in_im;
  logic [3:0]  twiddle_exponent;
  logic [21:0] twiddle_re;
  logic [21:0] twiddle_im;

  always_comb begin
    if (stage0_twiddle) begin
      twiddle_in_re = 22'($signed(stage0_difference_i));
      twiddle_in_im = 22'($signed(stage0_difference_q));
      twiddle_exponent = arrival_index;
    end else begin
      twiddle_in_re = stage1_re;
      twiddle_in_im = stage1_im;
      twiddle_exponent = position1[3] ? 4'd0 : {position1[2:0], 1'b0};
    end
  end

  // the twiddle unit's stages open one after another behind a stage 0 difference or
  // a stage 1 output
  logic [3:0] twiddle_stage;

  assign twiddle_stage[0] = stage0_twiddle | twiddle_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      twiddle_stage[3:1] <= '0;
    end else begin
      twiddle_stage[3:1] <= twiddle_stage[2:0];
    end
  end

  chan_twiddle #(
    .WIDTH (22)
  ) u_twiddle (
    .clk          (clk),
    .scan_en      (scan_en),
    .stage_enable (twiddle_stage),
    .in_re        (twiddle_in_re),
    .in_im        (twiddle_in_im),
    .exponent     (twiddle_exponent),
    .out_re       (twiddle_re),
    .out_im       (twiddle_im)
  );

  // stage 0 differences come back four cycles later
  logic [3:0] difference_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      difference_valid <= '0;
    end else begin
      difference_valid <= {difference_valid[2:0], stage0_twiddle};
    end
  end

  logic              differences_clk;
  logic [15:0][41:0] differences;

  clock_gate u_differences_gate (
    .clk       (clk),
    .enable    (difference_valid[3] | drain_differences),
    .scan_en   (scan_en),
    .gated_clk (differences_clk)
  );

  always_ff @(posedge differences_clk) begin
    differences[0] <= {twiddle_re[20:0], twiddle_im[20:0]};
    for (int k = 1; k < 16; k++) begin
      differences[k] <= ~differences[k - 1];
    end
  end

  clock_gate u_burst_gate (
    .clk       (clk),
    .enable    (burst_open),
    .scan_en   (scan_en),
    .gated_clk (burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    if (read_differences) begin
      burst_re <= ~differences[15][41:21];
      burst_im <= ~differences[15][20:0];
    end else begin
      burst_re <= 21'($signed(~sums[15][39:20]));
      burst_im <= 21'($signed(~sums[15][19:0]));
    end
  end

  // stage 2
  logic [22:0] stage2_re;
  logic [22:0] stage2_im;
  logic [22:0] twiddle2_re;
  logic [22:0] twiddle2_im;

  chan_butterfly #(
    .SPAN      (4),
    .WIDTH     (22),
    .OUT_WIDTH (23)
  ) u_butterfly2 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_open[2]),
    .in_re   (twiddle_re),
    .in_im   (twiddle_im),
    .second  (position2[2]),
    .out_re  (stage2_re),
    .out_im  (stage2_im)
  );

  chan_twiddle_eighth #(
    .WIDTH (23)
  ) u_twiddle2 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (twiddle2_open),
    .in_re   (stage2_re),
    .in_im   (stage2_im),
    .code    (position2[2] ? 2'd0 : position2[1:0]),
    .out_re  (twiddle2_re),
    .out_im  (twiddle2_im)
  );

  // stage 3, whose only twiddle is -j
  logic [23:0] stage3_re;
  logic [23:0] stage3_im;
  logic [23:0] quarter_re;
  logic [23:0] quarter_im;
  logic        quarter_turn;
  logic [23:0] twiddle3_re;
  logic [23:0] twiddle3_im;

  chan_butterfly #(
    .SPAN      (2),
    .WIDTH     (23),
    .OUT_WIDTH (24)
  ) u_butterfly3 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_open[3]),
    .in_re   (twiddle2_re),
    .in_im   (twiddle2_im),
    .second  (position3[1]),
    .out_re  (stage3_re),
    .out_im  (stage3_im)
  );

  logic tail_clk;

  clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_open),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    quarter_re <= stage3_re;
    quarter_im <= stage3_im;
    quarter_turn <= ~position3[1] & position3[0];
  end

  always_ff @(posedge tail_clk) begin
    twiddle3_re <= quarter_turn ? quarter_im : quarter_re;
    twiddle3_im <= quarter_turn ? -quarter_re : quarter_im;
  end

  // stage 4; the bins stay within 24 bits
  logic [23:0] stage4_re;
  logic [23:0] stage4_im;

  chan_butterfly #(
    .SPAN      (1),
    .WIDTH     (24),
    .OUT_WIDTH (24)
  ) u_butterfly4 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_open[4]),
    .in_re   (twiddle3_re),
    .in_im   (twiddle3_im),
    .second  (position4),
    .out_re  (stage4_re),
    .out_im  (stage4_im)
  );

  always_ff @(posedge tail_clk) begin
    result_re <= stage4_re;
    result_im <= stage4_im;
  end

endmodule
