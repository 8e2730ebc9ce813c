module corr_gate_check #(
  parameter int    WIDTH = 1,
  parameter string NAME = "gate"
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             rule,
  input  logic [WIDTH-1:0] value,
  output int               errors,
  output int               open_cycles,
  output int               cycles
);

  // Each edge sees the enable and the registers as they were before it, so a
  // closed enable at one edge must leave the value unchanged at the next.
  bit               primed = 0;
  logic             last_enable;
  logic [WIDTH-1:0] last_value;

  initial begin
    errors = 0;
    open_cycles = 0;
    cycles = 0;
  end

  always @(posedge clk) begin
    if (primed && last_enable === 1'b0 && value !== last_value) begin
      if (errors < 5) begin
        $display("ERROR gate %s: registers changed with the enable low", NAME);
      end
      errors++;
    end
    if (primed && enable !== rule) begin
      if (errors < 5) begin
        $display("ERROR gate %s: enable %b where its rule gives %b", NAME, enable, rule);
      end
      errors++;
    end
    last_enable = enable;
    last_value = value;
    primed = 1;
    cycles++;
    if (enable === 1'b1) begin
      open_cycles++;
    end
  end

  final begin
    $display("gate %s open in %0d of %0d cycles", NAME, open_cycles, cycles);
  end

endmodule
