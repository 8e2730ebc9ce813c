module chan_butterfly #(
  parameter int SPAN = 8,
  parameter int WIDTH = 21,
  parameter int OUT_WIDTH = 22
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 enable,
  input  logic [WIDTH-1:0]     in_re,
  input  logic [WIDTH-1:0]     in_im,
  input  logic                 second,
  output logic [OUT_WIDTH-1:0] out_re,
  output logic [OUT_WIDTH-1:0] out_im
);

  // single-path delay feedback: the first SPAN inputs wait, the next SPAN meet them
  logic [SPAN-1:0][OUT_WIDTH-1:0] delay_re;
  logic [SPAN-1:0][OUT_WIDTH-1:0] delay_im;
  logic [OUT_WIDTH-1:0]           wide_re;
  logic [OUT_WIDTH-1:0]           wide_im;
  logic [OUT_WIDTH-1:0]           head_re;
  logic [OUT_WIDTH-1:0]           head_im;
  logic [OUT_WIDTH-1:0]           entry_re;
  logic [OUT_WIDTH-1:0]           entry_im;

  assign wide_re = OUT_WIDTH'($signed(in_re));
  assign wide_im = OUT_WIDTH'($signed(in_im));
  // odd stages hold the complement: the flops have only an inverted output, so the
  // line then needs no inverter between stages
  assign head_re = (SPAN % 2) == 0 ? ~delay_re[SPAN-1] : delay_re[SPAN-1];
  assign head_im = (SPAN % 2) == 0 ? ~delay_im[SPAN-1] : delay_im[SPAN-1];

  assign out_re = second ? head_re + wide_re : head_re;
  assign out_im = second ? head_im + wide_im : head_im;
  assign entry_re = second ? head_re - wide_re : wide_re;
  assign entry_im = second ? head_im - wide_im : wide_im;

  logic delay_clk;

  clock_gate u_delay_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    for (int j = 0; j < SPAN; j++) begin
      if (j == 0) begin
        delay_re[j] <= entry_re;
        delay_im[j] <= entry_im;
      end else begin
        delay_re[j] <= ~delay_re[j - 1];
        delay_im[j] <= ~delay_im[j - 1];
      end
    end
  end

endmodule
