module chan_pfb #(
  parameter int MULTS = 6
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         feed_valid,
  input  logic         feed_first,
  input  logic [19:0]  feed_sample,
  input  logic         coef_req,
  input  logic [4:0]   coef_branch,
  input  logic [215:0] coef_word,
  output logic         coef_ack,
  output logic         clear_done,
  output logic         pfb_ce,
  output logic         pfb_we,
  output logic [5:0]   pfb_addr,
  output logic [255:0] pfb_wdata,
  input  logic [255:0] pfb_rdata,
  output logic         branch_write,
  output logic [4:0]   branch_index,
  output logic [18:0]  branch_i,
  output logic [18:0]  branch_q
);

  // 24 products a sample, MULTS a cycle
  localparam int STEPS = (24 + MULTS - 1) / MULTS;
  localparam bit PAIRED = (MULTS % 2) == 0;
  localparam int SAMPLE_SLOTS = 24 + MULTS;
  localparam int COEF_SLOTS = PAIRED ? 12 : 24;
  localparam int COEF_STEP = PAIRED ? MULTS / 2 : MULTS;
  localparam int TRACK = 6 + STEPS;

  // samples in flight, by cycles since the feed
  logic [TRACK:1] track_valid;
  logic [TRACK:1] track_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      track_valid <= '0;
    end else begin
      track_valid <= {track_valid[TRACK-1:1], feed_valid};
    end
  end

  always_ff @(posedge clk) begin
    track_first <= {track_first[TRACK-1:1], feed_first};
  end

  // branch of the sample at the memory
  logic [4:0] memory_branch;
  logic [4:0] feed_branch;

  assign feed_branch = feed_first ? 5'd0 : memory_branch + 5'd1;

  always_ff @(posedge clk) begin
    if (feed_valid) begin
      memory_branch <= feed_branch;
    end
  end

  // history clearing after reset
  logic [5:0] clear_count;
  logic       clear_write;

  assign clear_write = (clear_count >= 6'd16) & (clear_count < 6'd48);

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_count <= 6'd0;
      clear_done <= 1'b0;
    end else begin
      if (clear_count != 6'd48) begin
        clear_count <= clear_count + 6'd1;
      end
      clear_done <= clear_count == 6'd48;
    end
  end

  // memory schedule: history read, coefficient read, history write, then commits
  logic       coef_done;
  logic       coef_issue;
  logic       coef_written;
  logic       write_coef;
  logic       next_ce;
  logic       next_we;
  logic [5:0] next_addr;

  always_comb begin
    next_ce = 1'b1;
    next_we = 1'b0;
    next_addr = pfb_addr;
    coef_issue = 1'b0;
    if (clear_write) begin
      next_we = 1'b1;
      next_addr = {1'b0, clear_count[5], clear_count[3:0]};
    end else if (feed_valid) begin
      next_addr = {1'b0, feed_branch};
    end else if (track_valid[1]) begin
      next_addr = {1'b1, memory_branch};
    end else if (track_valid[2]) begin
      next_we = 1'b1;
      next_addr = {1'b0, memory_branch};
    end else if (coef_req & ~coef_done & clear_done) begin
      next_we = 1'b1;
      next_addr = {1'b1, coef_branch};
      coef_issue = 1'b1;
    end else begin
      next_ce = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pfb_ce <= 1'b0;
      pfb_we <= 1'b0;
      write_coef <= 1'b0;
      coef_done <= 1'b0;
      coef_written <= 1'b0;
      coef_ack <= 1'b0;
    end else begin
      pfb_ce <= next_ce;
      pfb_we <= next_we;
      write_coef <= coef_issue;
      coef_done <= coef_issue | (coef_done & coef_req);
      coef_written <= coef_issue;
      coef_ack <= coef_written;
    end
  end

  always_ff @(posedge clk) begin
    pfb_addr <= next_addr;
  end

  // sample halves: I of tap t in slot 2t, Q in slot 2t+1
  logic              hold_clk;
  logic [19:0]       sample_hold;
  logic [19:0]       sample_load_word;
  logic [23:0][9:0]  sample_load;
  logic              sample_load_en;

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (feed_valid | track_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    sample_hold <= feed_sample;
    sample_load_word <= sample_hold;
  end

  assign sample_load_en = track_valid[2];

  always_comb begin
    sample_load[0] = sample_load_word[19:10];
    sample_load[1] = sample_load_word[9:0];
    for (int t = 1; t < 12; t++) begin
      sample_load[2 * t] = pfb_rdata[20 * (t - 1) + 10 +: 10];
      sample_load[2 * t + 1] = pfb_rdata[20 * (t - 1) +: 10];
    end
  end

  // The load lands MULTS slots up, so that one shift later it lines up with the
  // coefficients. Each group of MULTS slots has its own gate, open from the load until
  // its last chunk has shifted down to the multipliers, and open through reset and
  // clearing, because the clearing writes the zeros that shift in from the top.
  logic [SAMPLE_SLOTS-1:0][9:0] sample_slot;
  logic [STEPS:0]               sample_enable;
  logic [STEPS:0]               sample_clk;

  for (genvar g = 0; g <= STEPS; g++) begin : g_sample
    localparam int BASE = g * MULTS;
    localparam int SLOTS = BASE + MULTS > SAMPLE_SLOTS ? SAMPLE_SLOTS - BASE : MULTS;
    localparam int FIRST = g == 0 ? 3 : 2;
    localparam int LAST = 2 + STEPS - g;

    logic [SLOTS-1:0][9:0] slot;

    assign sample_enable[g] = reset | ~clear_done | (|track_valid[LAST:FIRST]);

    clock_gate u_sample_gate (
      .clk       (clk),
      .enable    (sample_enable[g]),
      .scan_en   (scan_en),
      .gated_clk (sample_clk[g])
    );

    always_ff @(posedge sample_clk[g]) begin
      for (int i = 0; i < SLOTS; i++) begin
        if (g == 0) begin
          slot[i] <= sample_slot[i + MULTS];
        end else if (BASE + i < SAMPLE_SLOTS - MULTS) begin
          slot[i] <= sample_load_en ? sample_load[BASE + i - MULTS] : sample_slot[BASE + i + MULTS];
        end else begin
          slot[i] <= sample_load_en ? sample_load[BASE + i - MULTS] : 10'd0;
        end
      end
    end

    assign sample_slot[BASE +: SLOTS] = slot;
  end

  // new history word: taps 0 to 10
  logic [219:0] history_word;

  always_comb begin
    for (int t = 0; t < 11; t++) begin
      history_word[20 * t + 10 +: 10] = sample_slot[MULTS + 2 * t];
      history_word[20 * t +: 10] = sample_slot[MULTS + 2 * t + 1];
    end
  end

  assign pfb_wdata = write_coef ? {40'd0, coef_word} : {36'd0, history_word};

  // coefficients, one slot a tap when lanes pair up, else one a half; each group of
  // COEF_STEP slots is gated like the samples, from the load until it reaches the multipliers
  logic [COEF_SLOTS-1:0][17:0] coef_slot;
  logic                        coef_load_en;
  logic [STEPS-1:0]            coef_enable;
  logic [STEPS-1:0]            coef_clk;

  assign coef_load_en = track_valid[3];

  for (genvar g = 0; g < STEPS; g++) begin : g_coef
    localparam int BASE = g * COEF_STEP;
    localparam int SLOTS = BASE + COEF_STEP > COEF_SLOTS ? COEF_SLOTS - BASE : COEF_STEP;
    localparam int LAST = 2 + STEPS - g;

    logic [SLOTS-1:0][17:0] slot;

    assign coef_enable[g] = |track_valid[LAST:3];

    clock_gate u_coef_gate (
      .clk       (clk),
      .enable    (coef_enable[g]),
      .scan_en   (scan_en),
      .gated_clk (coef_clk[g])
    );

    always_ff @(posedge coef_clk[g]) begin
      for (int i = 0; i < SLOTS; i++) begin
        if (BASE + i < COEF_SLOTS - COEF_STEP) begin
          slot[i] <= coef_load_en ? pfb_rdata[18 * (PAIRED ? BASE + i : (BASE + i) / 2) +: 18] : coef_slot[BASE + i + COEF_STEP];
        end else if (PAIRED) begin
          slot[i] <= pfb_rdata[18 * (BASE + i) +: 18];
        end else begin
          slot[i] <= coef_load_en ? pfb_rdata[18 * ((BASE + i) / 2) +: 18] : 18'd0;
        end
      end
    end

    assign coef_slot[BASE +: SLOTS] = slot;
  end

  // products, split at coefficient bit 9, loaded in the STEPS cycles after the first shift
  logic                   product_clk;
  logic [MULTS-1:0][18:0] product_high;
  logic [MULTS-1:0][18:0] product_low;

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (|track_valid[3 + STEPS:4]),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int m = 0; m < MULTS; m++) begin
      product_high[m] <= 19'($signed(sample_slot[m]) * $signed(coef_slot[PAIRED ? m / 2 : m][17:9]));
      product_low[m] <= 19'($signed(sample_slot[m]) * $signed({1'b0, coef_slot[PAIRED ? m / 2 : m][8:0]}));
    end
  end

  // sums of the even and the odd lanes
  logic             lane_clk;
  logic [1:0][20:0] lane_sum_high;
  logic [1:0][20:0] lane_sum_low;
  logic [1:0][20:0] next_sum_high;
  logic [1:0][20:0] next_sum_low;

  always_comb begin
    next_sum_high = '0;
    next_sum_low = '0;
    for (int m = 0; m < MULTS; m++) begin
      next_sum_high[m % 2] = next_sum_high[m % 2] + 21'($signed(product_high[m]));
      next_sum_low[m % 2] = next_sum_low[m % 2] + 21'($signed(product_low[m]));
    end
  end

  clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (|track_valid[4 + STEPS:5]),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_sum_high <= next_sum_high;
    lane_sum_low <= next_sum_low;
  end

  // accumulators; with an odd lane count the lanes swap I and Q every other step
  logic        acc_start;
  logic        odd_step;
  logic        swap;
  logic        acc_clk;
  logic [22:0] acc_high_i;
  logic [22:0] acc_low_i;
  logic [22:0] acc_high_q;
  logic [22:0] acc_low_q;
  logic [22:0] add_high_i;
  logic [22:0] add_low_i;
  logic [22:0] add_high_q;
  logic [22:0] add_low_q;

  assign acc_start = track_valid[6];
  assign swap = !PAIRED & odd_step & ~acc_start;

  always_ff @(posedge clk) begin
    odd_step <= acc_start | ~odd_step;
  end

  assign add_high_i = 23'($signed(swap ? lane_sum_high[1] : lane_sum_high[0]));
  assign add_low_i = 23'($signed(swap ? lane_sum_low[1] : lane_sum_low[0]));
  assign add_high_q = 23'($signed(swap ? lane_sum_high[0] : lane_sum_high[1]));
  assign add_low_q = 23'($signed(swap ? lane_sum_low[0] : lane_sum_low[1]));

  clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (|track_valid[5 + STEPS:6]),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_high_i <= acc_start ? add_high_i : acc_high_i + add_high_i;
    acc_low_i <= acc_start ? add_low_i : acc_low_i + add_low_i;
    acc_high_q <= acc_start ? add_high_q : acc_high_q + add_high_q;
    acc_low_q <= acc_start ? add_low_q : acc_low_q + add_low_q;
  end

  // branch output, rounded: |v| < 2^30, so u fits 19 bits
  logic [18:0] round_i;
  logic [18:0] round_q;
  logic [4:0]  write_index;

  assign round_i = 19'(({acc_high_i, 9'd0} + 32'($signed(acc_low_i)) + 32'd2048) >> 12);
  assign round_q = 19'(({acc_high_q, 9'd0} + 32'($signed(acc_low_q)) + 32'd2048) >> 12);
  assign branch_i = round_i;
  assign branch_q = round_q;

  assign branch_write = track_valid[TRACK];
  assign branch_index = track_first[TRACK] ? 5'd0 : write_index + 5'd1;

  always_ff @(posedge clk) begin
    if (branch_write) begin
      write_index <= branch_index;
    end
  end

endmodule
