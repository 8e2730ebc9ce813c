module dec_fft (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  input  logic        inverse,
  input  logic        abort,
  output logic        busy,
  output logic        done,
  output logic [4:0]  exponent,
  output logic        mem_ce,
  output logic        mem_we,
  output logic [10:0] mem_addr,
  output logic [38:0] mem_wdata,
  input  logic [38:0] mem_rdata
);

  logic        running;
  logic        inverse_run;
  logic [1:0]  phase;
  logic [10:0] count;
  logic [3:0]  position;
  logic [9:0]  angle;
  logic [1:0]  shift;
  logic [2:0]  peak;
  logic [2:0]  pending;
  logic [10:0] write_address [0:2];

  logic        issue;
  logic        pass_end;
  logic        last_pass;
  logic [10:0] span;
  logic [10:0] low_mask;
  logic [9:0]  angle_step;
  logic [10:0] top_address;
  logic [1:0]  next_shift;
  logic [19:0] write_real;
  logic [19:0] write_imag;
  logic [19:0] real_magnitude;
  logic [19:0] imag_magnitude;

  assign busy = running;

  // pass geometry
  // the butterfly distance is 2^position, from 10 down to 0 forward and from
  // 0 up to 10 inverse. the twiddle exponent of butterfly b is then
  // (b mod 2^position) << (10 - position) in both directions.
  always_comb begin
    span = 11'd1 << position;
    low_mask = span - 11'd1;
    angle_step = 10'(11'd1024 >> position);
    top_address = ((11'(count[9:0]) & ~low_mask) << 1) | (11'(count[9:0]) & low_mask);
  end

  assign issue = running & ~count[10];
  assign pass_end = running & count[10] & (pending == 3'd0) & (phase == 2'd2);
  assign last_pass = inverse_run ? (position == 4'd10) : (position == 4'd0);

  always_comb begin
    if (peak[2]) begin
      next_shift = 2'd3;
    end else if (peak[1]) begin
      next_shift = 2'd2;
    end else if (peak[0]) begin
      next_shift = 2'd1;
    end else begin
      next_shift = 2'd0;
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      inverse_run <= 1'b0;
      phase <= 2'd0;
      count <= 11'd0;
      position <= 4'd0;
      angle <= 10'd0;
      shift <= 2'd0;
      exponent <= 5'd0;
      pending <= 3'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (abort) begin
        running <= 1'b0;
        pending <= 3'd0;
      end else if (!running) begin
        if (start) begin
          running <= 1'b1;
          inverse_run <= inverse;
          phase <= 2'd3;
          count <= 11'd0;
          position <= inverse ? 4'd0 : 4'd10;
          shift <= 2'd0;
          exponent <= 5'd0;
          pending <= 3'd0;
        end
      end else begin
        phase <= phase + 2'd1;
        if (phase == 2'd2) begin
          pending <= {pending[1:0], issue};
          if (issue) begin
            count <= count + 11'd1;
            if (count[9:0] == 10'd0) begin
              angle <= 10'd0;
            end else begin
              angle <= angle + angle_step;
            end
          end
        end
        if (pass_end) begin
          if (last_pass) begin
            running <= 1'b0;
            done <= 1'b1;
          end else begin
            count <= 11'd0;
            position <= inverse_run ? position + 4'd1 : position - 4'd1;
            shift <= next_shift;
            exponent <= exponent + 5'(next_shift);
          end
        end
      end
    end
  end

  // write address delay, one step a slot
  logic address_clock;

  clock_gate u_address_gate (
    .clk       (clk),
    .enable    (running && phase == 2'd2),
    .scan_en   (scan_en),
    .gated_clk (address_clock)
  );

  always_ff @(posedge address_clock) begin
    write_address[0] <= top_address;
    write_address[1] <= write_address[0];
    write_address[2] <= write_address[1];
  end

  // memory port
  always_ff @(posedge clk) begin
    if (reset) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= 11'd0;
    end else begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      if (running && !abort) begin
        case (phase)
          2'd3: begin
            if (issue) begin
              mem_ce <= 1'b1;
              mem_addr <= top_address;
            end
          end
          2'd0: begin
            if (issue) begin
              mem_ce <= 1'b1;
              mem_addr <= top_address | span;
            end
          end
          2'd1: begin
            if (pending[2]) begin
              mem_ce <= 1'b1;
              mem_we <= 1'b1;
              mem_addr <= write_address[2];
            end
          end
          default: begin
            if (pending[2]) begin
              mem_ce <= 1'b1;
              mem_we <= 1'b1;
              mem_addr <= write_address[2] | span;
            end
          end
        endcase
      end
    end
  end

  // largest output magnitude of the pass
  always_comb begin
    write_real = 20'($signed(mem_wdata[37:19]));
    write_imag = 20'($signed(mem_wdata[18:0]));
    real_magnitude = write_real[19] ? -write_real : write_real;
    imag_magnitude = write_imag[19] ? -write_imag : write_imag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      peak <= 3'd0;
    end else if ((start && !running) || pass_end) begin
      peak <= 3'd0;
    end else if (mem_we) begin
      peak[0] <= peak[0] | (real_magnitude >= 20'h10000) | (imag_magnitude >= 20'h10000);
      peak[1] <= peak[1] | (real_magnitude >= 20'h20000) | (imag_magnitude >= 20'h20000);
      peak[2] <= peak[2] | (real_magnitude >= 20'h40000) | (imag_magnitude >= 20'h40000);
    end
  end

  dec_fft_butterfly u_butterfly (
    .clk        (clk),
    .scan_en    (scan_en),
    .phase      (phase),
    .inverse    (inverse_run),
    .shift      (shift),
    .angle      (angle),
    .read_word  (mem_rdata),
    .write_word (mem_wdata)
  );

endmodule
