module corr_lane (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         start,
  input  logic [1:0]   start_slot,
  input  logic [5:0]   tap_word,
  input  logic [5:0]   extract_offset,
  input  logic [5:0]   new_word,
  input  logic [5:0]   new_offset,
  input  logic [5:0]   new_sample,
  input  logic         clear,
  input  logic [7:0]   clear_addr,
  output logic [5:0]   tap,

  input  logic         hist_req,
  input  logic [7:0]   hist_addr,
  output logic         hist_ack,
  output logic         hist_valid,
  output logic [251:0] hist_data,

  output logic         mem_ce,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic [255:0] mem_wdata,
  input  logic [255:0] mem_rdata
);

  // step schedule: taps read at 0..4, sample word read at 7, written at 9
  logic [8:0] stage;
  logic [1:0] slot;
  logic       tap_next;
  logic       read_new_next;
  logic       write_next;
  logic       step_next;
  logic       hist_next;

  assign tap_next = start | (|stage[3:0]);
  assign read_new_next = stage[6];
  assign write_next = stage[8];
  assign step_next = tap_next | read_new_next | write_next;
  assign hist_next = hist_req & ~hist_ack & ~step_next & ~clear;

  // the schedule shifts only while a step is in it
  logic stage_clk;

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (reset | start | (|stage)),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      stage <= '0;
    end else begin
      stage <= {stage[7:0], start};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot <= start_slot;
    end
  end

  // memory port
  always_ff @(posedge clk) begin
    if (reset) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      hist_ack <= 1'b0;
    end else begin
      mem_ce <= clear | step_next | hist_next;
      mem_we <= clear | write_next;
      hist_ack <= hist_next;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      mem_addr <= clear_addr;
    end else if (start) begin
      mem_addr <= {start_slot, tap_word};
    end else if (tap_next) begin
      mem_addr <= {slot, tap_word};
    end else if (read_new_next | write_next) begin
      mem_addr <= {slot, new_word};
    end else begin
      mem_addr <= hist_addr;
    end
  end

  // The new sample is merged as the read word is registered, so that the
  // write-back comes straight from this register. Clearing zeroes every field.
  // The word is read only by the tap extraction, the write-back and the
  // history output, each in the cycle after a memory read or a clearing
  // write, so its clock runs only in the cycle in which read data arrives and
  // while clearing.
  logic         read_arrives;
  logic         word_enable;
  logic         word_clk;
  logic [251:0] word;
  logic [41:0]  merge;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_arrives <= 1'b0;
    end else begin
      read_arrives <= mem_ce & ~mem_we;
    end
  end

  assign word_enable = read_arrives | clear;

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_enable),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_comb begin
    for (int k = 0; k < 42; k++) begin
      merge[k] = clear | (stage[8] & (new_offset == 6'(k)));
    end
  end

  always_ff @(posedge word_clk) begin
    for (int k = 0; k < 42; k++) begin
      word[6*k +: 6] <= merge[k] ? (new_sample & {6{~clear}}) : mem_rdata[6*k +: 6];
    end
  end

  assign mem_wdata = {4'b0, word};

  // tap extraction, with the offset of the tap whose word is held
  always_ff @(posedge clk) begin
    if (reset) begin
      tap <= '0;
    end else if (|stage[6:2]) begin
      tap <= (extract_offset < 6'd42) ? word[6*extract_offset +: 6] : 6'd0;
    end else begin
      tap <= '0;
    end
  end

  // history words for the decoder
  logic hist_data_cycle;

  always_ff @(posedge clk) begin
    if (reset) begin
      hist_data_cycle <= 1'b0;
      hist_valid <= 1'b0;
    end else begin
      hist_data_cycle <= hist_ack;
      hist_valid <= hist_data_cycle;
    end
  end

  assign hist_data = word;

endmodule
