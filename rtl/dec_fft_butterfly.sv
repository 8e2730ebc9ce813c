module dec_fft_butterfly (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [1:0]  phase,
  input  logic        inverse,
  input  logic [1:0]  shift,
  input  logic [9:0]  angle,
  input  logic [38:0] read_word,
  output logic [38:0] write_word
);

  // each register loads in one phase of the four-cycle slot and holds for
  // the next four cycles. the words read in phases 0 and 1 of a slot are
  // written back in phases 2 and 3 three slots later.

  logic [38:0]        read_reg;
  logic signed [18:0] read_real;
  logic signed [18:0] read_imag;
  logic signed [19:0] round_value;
  logic signed [19:0] real_sum;
  logic signed [19:0] imag_sum;
  logic signed [17:0] scaled_real;
  logic signed [17:0] scaled_imag;

  logic               top_flag;
  logic signed [17:0] top_real;
  logic signed [17:0] top_imag;
  logic               bottom_flag;
  logic signed [17:0] bottom_real;
  logic signed [17:0] bottom_imag;

  logic signed [18:0] sum_real;
  logic signed [18:0] sum_imag;
  logic signed [18:0] sum_real_delayed;
  logic signed [18:0] sum_imag_delayed;
  logic signed [18:0] sum_real_late;
  logic signed [18:0] sum_imag_late;
  logic [1:0]         flags;
  logic [1:0]         flags_delayed;
  logic [1:0]         flags_late;
  logic signed [18:0] rotate_real;
  logic signed [18:0] rotate_imag;

  logic [9:0]         table_index;
  logic [16:0]        table_value;
  logic [16:0]        twiddle;
  logic               cosine_negative_early;
  logic               cosine_negative;
  logic signed [18:0] factor;
  logic signed [22:0] slice_product [0:3];
  logic signed [27:0] pair_low;
  logic signed [27:0] pair_high;
  logic signed [35:0] product;
  logic signed [35:0] accumulator;
  logic signed [35:0] addend;
  logic signed [35:0] base;
  logic signed [35:0] total;
  logic               subtract;
  logic signed [18:0] result_real;
  logic signed [18:0] result_real_held;
  logic signed [18:0] result_imag_held;

  logic signed [18:0] output_real;
  logic signed [18:0] output_imag;

  // a gate for each phase, and for the registers that load in two phases
  logic sum_clock;
  logic result_clock;
  logic top_clock;
  logic bottom_clock;
  logic read_clock;
  logic accumulator_clock;

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (phase == 2'd0),
    .scan_en   (scan_en),
    .gated_clk (sum_clock)
  );

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (phase == 2'd1),
    .scan_en   (scan_en),
    .gated_clk (result_clock)
  );

  clock_gate u_top_gate (
    .clk       (clk),
    .enable    (phase == 2'd2),
    .scan_en   (scan_en),
    .gated_clk (top_clock)
  );

  clock_gate u_bottom_gate (
    .clk       (clk),
    .enable    (phase == 2'd3),
    .scan_en   (scan_en),
    .gated_clk (bottom_clock)
  );

  // The read register is used only by the top and bottom registers, so it
  // loads only in the two phases before theirs.
  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (phase[1] ^ phase[0]),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (!phase[0]),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clock)
  );

  // read and scale
  always_ff @(posedge read_clock) begin
    read_reg <= read_word;
  end

  assign read_real = read_reg[37:19];
  assign read_imag = read_reg[18:0];

  always_comb begin
    case (shift)
      2'd0: round_value = 20'sd0;
      2'd1: round_value = 20'sd1;
      2'd2: round_value = 20'sd2;
      default: round_value = 20'sd4;
    endcase
    real_sum = 20'(read_real) + round_value;
    imag_sum = 20'(read_imag) + round_value;
    case (shift)
      2'd0: begin
        scaled_real = real_sum[17:0];
        scaled_imag = imag_sum[17:0];
      end
      2'd1: begin
        scaled_real = real_sum[18:1];
        scaled_imag = imag_sum[18:1];
      end
      2'd2: begin
        scaled_real = real_sum[19:2];
        scaled_imag = imag_sum[19:2];
      end
      default: begin
        scaled_real = 18'($signed(real_sum[19:3]));
        scaled_imag = 18'($signed(imag_sum[19:3]));
      end
    endcase
  end

  always_ff @(posedge top_clock) begin
    top_flag <= read_reg[38];
    top_real <= scaled_real;
    top_imag <= scaled_imag;
  end

  always_ff @(posedge bottom_clock) begin
    bottom_flag <= read_reg[38];
    bottom_real <= scaled_real;
    bottom_imag <= scaled_imag;
  end

  // forward sum and difference
  always_ff @(posedge sum_clock) begin
    if (inverse) begin
      sum_real <= 19'(top_real);
      sum_imag <= 19'(top_imag);
      rotate_real <= 19'(bottom_real);
      rotate_imag <= 19'(bottom_imag);
    end else begin
      sum_real <= 19'(top_real) + 19'(bottom_real);
      sum_imag <= 19'(top_imag) + 19'(bottom_imag);
      rotate_real <= 19'(top_real) - 19'(bottom_real);
      rotate_imag <= 19'(top_imag) - 19'(bottom_imag);
    end
    flags <= {top_flag, bottom_flag};
    sum_real_delayed <= sum_real;
    sum_imag_delayed <= sum_imag;
    flags_delayed <= flags;
    sum_real_late <= sum_real_delayed;
    sum_imag_late <= sum_imag_delayed;
    flags_late <= flags_delayed;
  end

  // twiddle lookup: cosine, sine, sine, cosine
  // the cosine past a quarter turn is negative. its sign is applied in the
  // accumulator, so the table and the multiplier stay unsigned.
  always_ff @(posedge clk) begin
    if (phase[1] ^ angle[9]) begin
      table_index <= 10'd512 - 10'(angle[8:0]);
    end else begin
      table_index <= 10'(angle[8:0]);
    end
    twiddle <= table_value;
  end

  always_ff @(posedge top_clock) begin
    cosine_negative_early <= angle[9];
  end

  always_ff @(posedge bottom_clock) begin
    cosine_negative <= cosine_negative_early;
  end

  dec_fft_twiddle u_twiddle (
    .index (table_index),
    .value (table_value)
  );

  // multiplier in three stages
  always_ff @(posedge clk) begin
    case (phase)
      2'd0: factor <= inverse ? 19'(bottom_real) : 19'(top_real) - 19'(bottom_real);
      2'd2: factor <= rotate_real;
      default: factor <= rotate_imag;
    endcase
  end

  always_ff @(posedge clk) begin
    slice_product[0] <= factor * $signed({1'b0, twiddle[3:0]});
    slice_product[1] <= factor * $signed({1'b0, twiddle[7:4]});
    slice_product[2] <= factor * $signed({1'b0, twiddle[11:8]});
    // bit 16 is set only in the twiddle 65536, whose lower bits are zero
    if (twiddle[16]) begin
      slice_product[3] <= 23'(factor) <<< 4;
    end else begin
      slice_product[3] <= factor * $signed({1'b0, twiddle[15:12]});
    end
    pair_low <= 28'(slice_product[0]) + (28'(slice_product[1]) <<< 4);
    pair_high <= 28'(slice_product[2]) + (28'(slice_product[3]) <<< 4);
    product <= 36'(pair_low) + (36'(pair_high) <<< 8);
  end

  // complex product and rounding
  always_comb begin
    case (phase)
      2'd0: subtract = cosine_negative;
      2'd1: subtract = inverse;
      2'd2: subtract = ~inverse;
      default: subtract = cosine_negative;
    endcase
    addend = product ^ {36{subtract}};
    base = phase[0] ? accumulator : 36'sd32768;
    total = base + addend + 36'(subtract);
  end

  always_ff @(posedge accumulator_clock) begin
    accumulator <= total;
  end

  always_ff @(posedge result_clock) begin
    result_real <= total[34:16];
  end

  always_ff @(posedge bottom_clock) begin
    result_real_held <= result_real;
    result_imag_held <= total[34:16];
  end

  // inverse sum and difference
  always_comb begin
    if (phase == 2'd2) begin
      output_real = sum_real_late - result_real_held;
      output_imag = sum_imag_late - result_imag_held;
    end else begin
      output_real = sum_real_late + result_real_held;
      output_imag = sum_imag_late + result_imag_held;
    end
  end

  always_ff @(posedge read_clock) begin
    if (phase[0]) begin
      if (inverse) begin
        write_word <= {flags_late[1], output_real, output_imag};
      end else begin
        write_word <= {flags_late[1], sum_real_late, sum_imag_late};
      end
    end else begin
      if (inverse) begin
        write_word <= {flags_late[0], output_real, output_imag};
      end else begin
        write_word <= {flags_late[0], result_real_held, result_imag_held};
      end
    end
  end

endmodule
