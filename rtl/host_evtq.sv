module host_evtq (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        irq_enable_next,
  input  logic        corr_valid,
  output logic        corr_ready,
  input  logic [63:0] corr_data,
  input  logic        dec_valid,
  output logic        dec_ready,
  input  logic [63:0] dec_data,
  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [63:0] evt_data,
  output logic        irq_next,
  output logic        dropped,
  output logic [3:0]  count
);

  logic [63:0] entries [0:7];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        push;
  logic        pop;
  logic        take_corr;
  logic [63:0] push_data;

  // decoder first; one entry stays free for its records
  logic take_dec;

  assign dec_ready = (count != 4'd8);
  assign take_dec = dec_valid && dec_ready;
  assign corr_ready = !take_dec;
  assign take_corr = corr_valid && !take_dec && (count < 4'd7);
  assign push = take_dec || take_corr;
  assign push_data = take_dec ? dec_data : corr_data;
  assign pop = evt_valid && evt_ready;

  // one gate an entry, open in the cycle of its write
  logic [7:0] entry_clock;

  for (genvar index = 0; index < 8; index++) begin : g_entry
    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && write_pointer == 3'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[index])
    );

    logic [63:0] entry;

    always_ff @(posedge entry_clock[index]) begin
      entry <= push_data;
    end

    assign entries[index] = entry;
  end

  // the count's next value also gives the interrupt's queue term
  logic [3:0] count_next;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 4'd1;
    end else if (pop && !push) begin
      count_next = count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      dropped <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count_next;
      dropped <= corr_valid && !take_dec && (count >= 4'd7);
    end
  end

  assign evt_valid = (count != 4'd0);
  assign evt_data = entries[read_pointer];
  assign irq_next = irq_enable_next && count_next != 4'd0;

endmodule
