module chan_twiddle_eighth #(
  parameter int WIDTH = 23
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] in_re,
  input  logic [WIDTH-1:0] in_im,
  input  logic [1:0]       code,
  output logic [WIDTH-1:0] out_re,
  output logic [WIDTH-1:0] out_im
);

  // exponents 0, 4, 8 and 12 need only the constant 11585 (cos 45 degrees in q14)
  localparam int OPERAND = WIDTH + 1;
  localparam int PRODUCT = WIDTH + 16;

  logic pipeline_clk;

  clock_gate u_pipeline_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  // operands
  logic [WIDTH-1:0] z_re;
  logic [WIDTH-1:0] z_im;
  logic [1:0]       z_code;

  always_ff @(posedge pipeline_clk) begin
    z_re <= in_re;
    z_im <= in_im;
    z_code <= code;
  end

  // re = a * k and im = +-(b * k), k being 11585 or 16384
  logic [OPERAND-1:0] sum;
  logic [OPERAND-1:0] difference;
  logic [OPERAND-1:0] wide_re;
  logic [OPERAND-1:0] wide_im;
  logic [OPERAND-1:0] next_a;
  logic [OPERAND-1:0] next_b;

  assign wide_re = OPERAND'($signed(z_re));
  assign wide_im = OPERAND'($signed(z_im));
  assign sum = wide_re + wide_im;
  assign difference = wide_im - wide_re;

  always_comb begin
    case (z_code)
      2'd0: begin
        next_a = wide_re;
        next_b = wide_im;
      end
      2'd1: begin
        next_a = sum;
        next_b = difference;
      end
      2'd2: begin
        next_a = wide_im;
        next_b = wide_re;
      end
      default: begin
        next_a = difference;
        next_b = sum;
      end
    endcase
  end

  logic [OPERAND-1:0] operand_a;
  logic [OPERAND-1:0] operand_b;
  logic               operand_exact;
  logic               operand_negate;

  always_ff @(posedge pipeline_clk) begin
    operand_a <= next_a;
    operand_b <= next_b;
    operand_exact <= ~z_code[0];
    operand_negate <= z_code[1];
  end

  // constant products
  logic [PRODUCT-1:0] product_a;
  logic [PRODUCT-1:0] product_b;
  logic               product_negate;

  always_ff @(posedge pipeline_clk) begin
    if (operand_exact) begin
      product_a <= PRODUCT'($signed(operand_a)) << 14;
      product_b <= PRODUCT'($signed(operand_b)) << 14;
    end else begin
      product_a <= PRODUCT'($signed(operand_a) * $signed(16'sd11585));
      product_b <= PRODUCT'($signed(operand_b) * $signed(16'sd11585));
    end
    product_negate <= operand_negate;
  end

  // rounding; the negated part rounds its own sign, as -x + 8192 = ~x + 8193
  logic [WIDTH-1:0] round_re;
  logic [WIDTH-1:0] round_im;

  assign round_re = WIDTH'((product_a + PRODUCT'(8192)) >> 14);
  assign round_im = WIDTH'((product_negate ? ~product_b + PRODUCT'(8193) : product_b + PRODUCT'(8192)) >> 14);

  always_ff @(posedge pipeline_clk) begin
    out_re <= round_re;
    out_im <= round_im;
  end

endmodule
