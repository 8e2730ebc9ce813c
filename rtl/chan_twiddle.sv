module chan_twiddle #(
  parameter int WIDTH = 22
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [3:0]       stage_enable,
  input  logic [WIDTH-1:0] in_re,
  input  logic [WIDTH-1:0] in_im,
  input  logic [3:0]       exponent,
  output logic [WIDTH-1:0] out_re,
  output logic [WIDTH-1:0] out_im
);

  // three products: k1 = wr (re + im), k2 = re (wi - wr), k3 = im (wr + wi);
  // re = k1 - k3 and im = k1 + k2 are exact, so the rounding is the same as with four
  localparam int SUM_WIDTH = WIDTH + 1;
  localparam int PART = WIDTH + 9;
  localparam int TOTAL = WIDTH + 19;

  // wr, wi - wr and wr + wi for the q14 twiddles, rounded half away from zero
  function automatic logic [47:0] constants(input logic [3:0] e);
    case (e)
      4'd0:    constants = {16'sd16384, -16'sd16384, 16'sd16384};
      4'd1:    constants = {16'sd16069, -16'sd19265, 16'sd12873};
      4'd2:    constants = {16'sd15137, -16'sd21407, 16'sd8867};
      4'd3:    constants = {16'sd13623, -16'sd22725, 16'sd4521};
      4'd4:    constants = {16'sd11585, -16'sd23170, 16'sd0};
      4'd5:    constants = {16'sd9102, -16'sd22725, -16'sd4521};
      4'd6:    constants = {16'sd6270, -16'sd21407, -16'sd8867};
      4'd7:    constants = {16'sd3196, -16'sd19265, -16'sd12873};
      4'd8:    constants = {16'sd0, -16'sd16384, -16'sd16384};
      4'd9:    constants = {-16'sd3196, -16'sd12873, -16'sd19265};
      4'd10:   constants = {-16'sd6270, -16'sd8867, -16'sd21407};
      4'd11:   constants = {-16'sd9102, -16'sd4521, -16'sd22725};
      4'd12:   constants = {-16'sd11585, 16'sd0, -16'sd23170};
      4'd13:   constants = {-16'sd13623, 16'sd4521, -16'sd22725};
      4'd14:   constants = {-16'sd15137, 16'sd8867, -16'sd21407};
      default: constants = {-16'sd16069, 16'sd12873, -16'sd19265};
    endcase
  endfunction

  // each stage on its own gate, open in the cycles in which it takes a valid operand
  logic [3:0] stage_clk;

  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (stage_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (stage_clk[0])
  );

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (stage_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (stage_clk[1])
  );

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (stage_enable[2]),
    .scan_en   (scan_en),
    .gated_clk (stage_clk[2])
  );

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (stage_enable[3]),
    .scan_en   (scan_en),
    .gated_clk (stage_clk[3])
  );

  // operands
  logic [WIDTH-1:0] z_re;
  logic [WIDTH-1:0] z_im;
  logic [3:0]       z_exponent;

  always_ff @(posedge stage_clk[0]) begin
    z_re <= in_re;
    z_im <= in_im;
    z_exponent <= exponent;
  end

  // sum and constants
  logic [SUM_WIDTH-1:0] sum;
  logic [WIDTH-1:0]     sum_re;
  logic [WIDTH-1:0]     sum_im;
  logic [47:0]          sum_constants;

  always_ff @(posedge stage_clk[1]) begin
    sum <= SUM_WIDTH'($signed(z_re)) + SUM_WIDTH'($signed(z_im));
    sum_re <= z_re;
    sum_im <= z_im;
    sum_constants <= constants(z_exponent);
  end

  // partial products on the upper and the lower byte of each constant
  logic [15:0]     wr;
  logic [15:0]     wi_minus_wr;
  logic [15:0]     wr_plus_wi;
  logic [PART-1:0] k1_high;
  logic [PART-1:0] k1_low;
  logic [PART-1:0] k2_high;
  logic [PART-1:0] k2_low;
  logic [PART-1:0] k3_high;
  logic [PART-1:0] k3_low;

  assign wr = sum_constants[47:32];
  assign wi_minus_wr = sum_constants[31:16];
  assign wr_plus_wi = sum_constants[15:0];

  always_ff @(posedge stage_clk[2]) begin
    k1_high <= PART'($signed(sum) * $signed(wr[15:8]));
    k1_low <= PART'($signed(sum) * $signed({1'b0, wr[7:0]}));
    k2_high <= PART'($signed(sum_re) * $signed(wi_minus_wr[15:8]));
    k2_low <= PART'($signed(sum_re) * $signed({1'b0, wi_minus_wr[7:0]}));
    k3_high <= PART'($signed(sum_im) * $signed(wr_plus_wi[15:8]));
    k3_low <= PART'($signed(sum_im) * $signed({1'b0, wr_plus_wi[7:0]}));
  end

  // exact sums, rounded at bit 14
  logic [TOTAL-1:0] high_re;
  logic [TOTAL-1:0] high_im;
  logic [WIDTH-1:0] total_re;
  logic [WIDTH-1:0] total_im;

  assign high_re = TOTAL'($signed(k1_high)) - TOTAL'($signed(k3_high));
  assign high_im = TOTAL'($signed(k1_high)) + TOTAL'($signed(k2_high));
  assign total_re = WIDTH'(((high_re << 8) + TOTAL'($signed(k1_low)) - TOTAL'($signed(k3_low)) + TOTAL'(8192)) >> 14);
  assign total_im = WIDTH'(((high_im << 8) + TOTAL'($signed(k1_low)) + TOTAL'($signed(k2_low)) + TOTAL'(8192)) >> 14);

  always_ff @(posedge stage_clk[3]) begin
    out_re <= total_re;
    out_im <= total_im;
  end

endmodule
