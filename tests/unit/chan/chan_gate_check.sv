module chan_gate_check #(
  parameter string NAME = "gate",
  parameter int    WIDTH = 1
) (
  input  logic             clk,
  input  logic             armed,
  input  logic             enable,
  input  logic             expected,
  input  logic [WIDTH-1:0] state,
  output int               errors
);

  logic             was_enabled = 1'b1;
  logic [WIDTH-1:0] was_state;
  int               open_cycles = 0;
  int               cycles = 0;

  initial begin
    errors = 0;
  end

  task automatic report(input string message);
    errors++;
    if (errors <= 5) begin
      $display("FAIL at %0t: %s %s", $time, NAME, message);
    end
  endtask

  // registers hold through every cycle that the gate was closed
  always @(posedge clk) begin
    if (!was_enabled && state !== was_state) begin
      report("register changed while the gate was closed");
    end
    was_enabled <= enable;
    was_state <= state;
  end

  // open exactly in the cycles that the rule gives
  always @(posedge clk) begin
    if (armed && enable !== expected) begin
      report($sformatf("enable %b, rule %b", enable, expected));
    end
    if (armed) begin
      cycles++;
      open_cycles += int'(enable);
    end
  end

  final begin
    $display("gate %s open %0d of %0d cycles, %0d errors", NAME, open_cycles, cycles, errors);
  end

endmodule
