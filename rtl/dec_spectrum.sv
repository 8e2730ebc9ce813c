module dec_spectrum (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        seed,
  input  logic        start,
  input  logic [1:0]  mode,
  input  logic [3:0]  quality_shift,

  input  logic        fft_start,
  input  logic        fft_we,
  input  logic [38:0] fft_wdata,

  output logic        sym_ce,
  output logic        sym_we,
  output logic [10:0] sym_addr,
  output logic [38:0] sym_wdata,
  input  logic [38:0] sym_rdata,

  output logic        prev_ce,
  output logic        prev_we,
  output logic [10:0] prev_addr,
  output logic [38:0] prev_wdata,
  input  logic [38:0] prev_rdata,

  output logic        done,
  output logic [10:0] peak,
  output logic        passed
);

  // mode 0 copies the spectrum to the previous-symbol memory
  localparam logic [1:0] CROSS = 2'd1;
  localparam logic [1:0] SEARCH = 2'd2;

  // pn seed of minor version 0, ATSC A/321, System Discovery and Signaling, section 6.1.1
  localparam logic [15:0] PN_SEED = 16'h019d;

  // access cycles: 2 per active bin, a read and a write slot
  localparam logic [11:0] BIN_CYCLES = 12'd2996;
  localparam logic [11:0] BIN_LAST = 12'd3007;
  localparam logic [11:0] ZERO_LAST = 12'd549;
  localparam logic [11:0] SCAN_LAST = 12'd2057;
  localparam logic [11:0] RANK_LAST = 12'd2080;

  // outputs within this cyclic distance of the peak are left out of the runner-up
  localparam logic [10:0] GUARD = 11'd520;
  localparam logic [10:0] JUDGED_FIRST = 11'd1041;

  typedef enum logic [2:0] {
    IDLE,
    ZERO,
    BINS,
    SCAN,
    RANK
  } state_t;

  function automatic logic [10:0] reverse(input logic [10:0] value);
    for (int k = 0; k < 11; k++) begin
      reverse[k] = value[10 - k];
    end
  endfunction

  // largest magnitude of the last transform pass
  logic        snoop_we;
  logic [38:0] snoop_data;
  logic [17:0] snoop_magnitude;
  logic [10:0] snoop_count;
  logic [17:0] snoop_or;
  logic [17:0] pass_or;

  always_ff @(posedge clk) begin
    if (reset) begin
      snoop_we <= 1'b0;
    end else begin
      snoop_we <= fft_we;
    end
  end

  // the copy is read only while snoop_we is high
  logic snoop_clock;

  clock_gate u_snoop_gate (
    .clk       (clk),
    .enable    (fft_we),
    .scan_en   (scan_en),
    .gated_clk (snoop_clock)
  );

  always_ff @(posedge snoop_clock) begin
    snoop_data <= fft_wdata;
  end

  // ones' complement is close enough for a leading-one position
  assign snoop_magnitude = (snoop_data[36:19] ^ {18{snoop_data[37]}}) | (snoop_data[17:0] ^ {18{snoop_data[18]}});

  always_ff @(posedge clk) begin
    if (reset | fft_start) begin
      snoop_count <= 11'd0;
      snoop_or <= 18'd0;
    end else if (snoop_we) begin
      snoop_count <= snoop_count + 11'd1;
      if (snoop_count == 11'd2047) begin
        snoop_or <= 18'd0;
      end else begin
        snoop_or <= snoop_or | snoop_magnitude;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_or <= 18'd0;
    end else if (snoop_we && snoop_count == 11'd2047) begin
      pass_or <= snoop_or | snoop_magnitude;
    end
  end

  // shift that brings the largest component to 2^14 .. 2^15
  logic [4:0] lead;
  logic [2:0] scale_next;
  logic [2:0] scale;

  always_comb begin
    lead = 5'd0;
    for (int k = 0; k < 18; k++) begin
      if (pass_or[k]) begin
        lead = 5'(k);
      end
    end
    if (lead >= 5'd18) begin
      scale_next = 3'd7;
    end else if (lead <= 5'd11) begin
      scale_next = 3'd0;
    end else begin
      scale_next = 3'(lead - 5'd11);
    end
  end

  // pn chips run on from symbol to symbol, ATSC A/321, System Discovery and Signaling, section 5.2
  logic [15:0] pn;
  logic        pn_step;

  always_ff @(posedge clk) begin
    if (reset | seed) begin
      pn <= PN_SEED;
    end else if (pn_step) begin
      pn <= {pn[0] ^ pn[1] ^ pn[14] ^ pn[15], pn[15:1]};
    end
  end

  // bin order: chip c serves subcarriers 749 - c and -(749 - c), two access cycles a bin
  function automatic logic [10:0] subcarrier_of(input logic [11:0] cycle);
    if (cycle[1]) begin
      subcarrier_of = 11'(11'd1299 + 11'(cycle[11:2]));
    end else begin
      subcarrier_of = 11'(11'd749 - 11'(cycle[11:2]));
    end
  endfunction

  state_t      state;
  logic [1:0]  mode_q;
  logic [11:0] count;
  logic [10:0] subcarrier;
  logic [10:0] prev_subcarrier;
  logic [10:0] cross_subcarrier;
  logic [10:0] zero_subcarrier;
  logic        bin_read;

  assign subcarrier = subcarrier_of(count);

  // write-backs of the bin read 5 and 11 access cycles earlier
  assign prev_subcarrier = subcarrier_of(count - 12'd5);
  assign cross_subcarrier = subcarrier_of(count - 12'd11);
  assign zero_subcarrier = (count == ZERO_LAST) ? 11'd0 : 11'(11'd750 + count[10:0]);
  assign bin_read = (state == BINS) && !count[0] && (count < BIN_CYCLES);
  assign pn_step = bin_read & count[1];

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      state <= IDLE;
      done <= 1'b0;
      count <= 12'd0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            count <= 12'd0;
            if (mode == CROSS) begin
              state <= ZERO;
            end else if (mode == SEARCH) begin
              state <= SCAN;
            end else begin
              state <= BINS;
            end
          end
        end

        ZERO: begin
          if (count == ZERO_LAST) begin
            count <= 12'd0;
            state <= BINS;
          end else begin
            count <= count + 12'd1;
          end
        end

        BINS: begin
          if (count == BIN_LAST) begin
            done <= 1'b1;
            state <= IDLE;
          end else begin
            count <= count + 12'd1;
          end
        end

        SCAN: begin
          if (count == SCAN_LAST) begin
            count <= 12'd0;
            state <= RANK;
          end else begin
            count <= count + 12'd1;
          end
        end

        RANK: begin
          if (count == RANK_LAST) begin
            done <= 1'b1;
            state <= IDLE;
          end else begin
            count <= count + 12'd1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mode_q <= 2'd0;
      scale <= 3'd0;
    end else if (start) begin
      mode_q <= mode;
      scale <= scale_next;
    end
  end

  // read pipeline tags: valid and pn chip
  logic [11:1] valid;
  logic [5:1]  chip;
  logic        scan_read;

  assign scan_read = (state == SCAN || state == RANK) && (count < 12'd2048);

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      valid <= '0;
    end else begin
      valid <= {valid[10:1], bin_read | scan_read};
    end
  end

  always_ff @(posedge clk) begin
    chip <= {chip[4:1], pn[0]};
  end

  // valid[k] marks cycle k - 1 after the read, valid[2] with read data at the memory
  logic signed [18:0] raw_re;
  logic signed [18:0] raw_im;
  logic signed [15:0] raw_prev_re;
  logic signed [15:0] raw_prev_im;
  logic               raw_prev_flag;

  always_ff @(posedge clk) begin
    raw_re <= sym_rdata[37:19];
    raw_im <= sym_rdata[18:0];
    raw_prev_re <= prev_rdata[34:19];
    raw_prev_im <= prev_rdata[15:0];
    raw_prev_flag <= prev_rdata[38];
  end

  // shifted with one extra bit for rounding, previous bin signed
  logic signed [22:0] wide_re;
  logic signed [22:0] wide_im;
  logic signed [15:0] signed_prev_re;
  logic signed [15:0] signed_prev_im;

  always_ff @(posedge clk) begin
    wide_re <= $signed({raw_re, 4'd0}) >>> scale;
    wide_im <= $signed({raw_im, 4'd0}) >>> scale;
    if (chip[3] ^ raw_prev_flag) begin
      signed_prev_re <= -raw_prev_re;
      signed_prev_im <= -raw_prev_im;
    end else begin
      signed_prev_re <= raw_prev_re;
      signed_prev_im <= raw_prev_im;
    end
  end

  // rounded and held below 2^15
  function automatic logic signed [15:0] limit(input logic signed [22:0] value);
    logic signed [22:0] rounded;
    rounded = (value + 23'sd1) >>> 1;
    if (rounded > 23'sd32767) begin
      limit = 16'sd32767;
    end else if (rounded < -23'sd32767) begin
      limit = -16'sd32767;
    end else begin
      limit = rounded[15:0];
    end
  endfunction

  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] p_re;
  logic signed [15:0] p_im;
  logic signed [15:0] x_re_late;
  logic signed [15:0] x_im_late;
  logic signed [15:0] p_re_late;
  logic signed [15:0] p_im_late;

  always_ff @(posedge clk) begin
    x_re <= limit(wide_re);
    x_im <= limit(wide_im);
    p_re <= signed_prev_re;
    p_im <= signed_prev_im;
    x_re_late <= x_re;
    x_im_late <= x_im;
    p_re_late <= p_re;
    p_im_late <= p_im;
  end

  // products: X conj(P) takes the real part in valid[5] and the imaginary part a cycle later
  logic               second;
  logic signed [15:0] left_a;
  logic signed [15:0] left_b;
  logic signed [15:0] right_a;
  logic signed [15:0] right_b;
  logic signed [31:0] left_product;
  logic signed [31:0] right_product;

  assign second = (mode_q == CROSS) & valid[6];

  always_comb begin
    if (mode_q == SEARCH) begin
      left_a = x_re;
      left_b = x_re;
      right_a = x_im;
      right_b = x_im;
    end else if (second) begin
      left_a = x_im_late;
      left_b = p_re_late;
      right_a = x_re_late;
      right_b = p_im_late;
    end else begin
      left_a = x_re;
      left_b = p_re;
      right_a = x_im;
      right_b = p_im;
    end
  end

  dec_multiply u_left (
    .clk     (clk),
    .a       (left_a),
    .b       (left_b),
    .product (left_product)
  );

  dec_multiply u_right (
    .clk     (clk),
    .a       (right_a),
    .b       (right_b),
    .product (right_product)
  );

  // sum or difference, rounded for the cross spectrum
  logic signed [32:0] total;
  logic signed [16:0] cross_re;
  logic signed [16:0] cross_im;

  always_ff @(posedge clk) begin
    if (mode_q == SEARCH) begin
      total <= 33'(left_product) + 33'(right_product);
    end else if (valid[9]) begin
      total <= 33'(left_product) - 33'(right_product) + 33'sd16384;
    end else begin
      total <= 33'(left_product) + 33'(right_product) + 33'sd16384;
    end
    if (valid[9]) begin
      cross_re <= total[31:15];
    end
    if (valid[10]) begin
      cross_im <= total[31:15];
    end
  end

  // peak search, first index wins ties
  logic [31:0] best;
  logic [10:0] index;

  // In the second pass index counts (j - peak + GUARD) mod 2048, which is at most
  // 2 * GUARD inside the guard.
  always_ff @(posedge clk) begin
    if (reset | start) begin
      best <= 32'd0;
      peak <= 11'd0;
      index <= 11'd0;
    end else if (state == SCAN && count == SCAN_LAST) begin
      index <= GUARD - peak;
    end else if (mode_q == SEARCH && valid[9]) begin
      index <= index + 11'd1;
      if (state == SCAN && total[31:0] > best) begin
        best <= total[31:0];
        peak <= index;
      end
    end
  end

  // second pass: largest power outside the guard, in the same order
  logic [31:0] runner_up;
  logic        judged;
  logic        doubling;
  logic        overflow;

  assign judged = index >= JUDGED_FIRST;

  // the runner-up is doubled quality_shift times in place, in cycles 2064 to 2079 of the pass
  assign doubling = (state == RANK) && (count[11:4] == 8'h81) && (count[3:0] < quality_shift);

  always_ff @(posedge clk) begin
    if (reset | start) begin
      runner_up <= 32'd0;
      overflow <= 1'b0;
    end else if (doubling) begin
      runner_up <= runner_up << 1;
      overflow <= overflow | runner_up[31];
    end else if (state == RANK && valid[9] && judged && total[31:0] > runner_up) begin
      runner_up <= total[31:0];
    end
  end

  // verdict in the last cycle of the pass
  always_ff @(posedge clk) begin
    if (state == RANK && count == RANK_LAST) begin
      passed <= (quality_shift == 4'd0) || (!overflow && best > runner_up);
    end
  end

  // memory controls for the next cycle
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      sym_ce <= 1'b0;
      sym_we <= 1'b0;
      prev_ce <= 1'b0;
      prev_we <= 1'b0;
    end else begin
      sym_ce <= (state == ZERO) | bin_read | scan_read | ((mode_q == CROSS) & valid[11]);
      sym_we <= (state == ZERO) | ((mode_q == CROSS) & valid[11]);
      prev_ce <= (bin_read & (mode_q == CROSS)) | ((mode_q != SEARCH) & valid[5]);
      prev_we <= (mode_q != SEARCH) & valid[5];
    end
  end

  always_ff @(posedge clk) begin
    if (state == ZERO) begin
      sym_addr <= reverse(zero_subcarrier);
      sym_wdata <= 39'd0;
    end else if ((mode_q == CROSS) & valid[11]) begin
      sym_addr <= reverse(cross_subcarrier);
      sym_wdata <= {1'b0, {2{cross_re[16]}}, cross_re, {2{cross_im[16]}}, cross_im};
    end else begin
      sym_addr <= scan_read ? count[10:0] : reverse(subcarrier);
      sym_wdata <= 39'd0;
    end
    if (valid[5]) begin
      prev_addr <= reverse(prev_subcarrier);
      prev_wdata <= {chip[5], {3{x_re[15]}}, x_re, {3{x_im[15]}}, x_im};
    end else begin
      prev_addr <= reverse(subcarrier);
    end
  end

endmodule
