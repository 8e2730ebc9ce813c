module dec_farrow (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        start,
  input  logic [6:0]  phase,
  input  logic        sample_valid,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  output logic        sample_ready,
  output logic        mem_we,
  output logic [10:0] mem_addr,
  output logic [38:0] mem_wdata,
  output logic        done
);

  localparam logic [7:0] STEP = 8'd125;

  // window of four neighbours, oldest first
  logic signed [11:0] window_i [4];
  logic signed [11:0] window_q [4];
  logic        running;
  logic [2:0]  fill;
  logic        have;
  logic        component;
  logic [6:0]  mu;
  logic [11:0] issued;
  logic [2:0]  pause;
  logic        accept;
  logic        issue;
  logic [7:0]  mu_next;

  // the horner loop takes a new output every 6 cycles
  assign sample_ready = running & ~have;
  assign accept = sample_valid & sample_ready;
  assign issue = running & have & (pause == 3'd0);
  assign mu_next = {1'b0, mu} + STEP;

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      running <= 1'b0;
      fill <= 3'd0;
      have <= 1'b0;
      component <= 1'b0;
      issued <= 12'd0;
      mu <= 7'd0;
      pause <= 3'd0;
    end else if (start) begin
      running <= 1'b1;
      fill <= 3'd0;
      have <= 1'b0;
      component <= 1'b0;
      issued <= 12'd0;
      mu <= phase;
      pause <= 3'd0;
    end else begin
      if (pause != 3'd0) begin
        pause <= pause - 3'd1;
      end

      if (accept) begin
        if (fill != 3'd4) begin
          fill <= fill + 3'd1;
        end
        if (fill >= 3'd3) begin
          have <= 1'b1;
        end
      end

      // one output is two issues, I then Q
      if (issue) begin
        component <= ~component;
        if (component) begin
          pause <= 3'd4;
          issued <= issued + 12'd1;
          mu <= mu_next[6:0];
          if (mu_next[7]) begin
            have <= 1'b0;
          end
          if (issued == 12'd2047) begin
            running <= 1'b0;
          end
        end
      end
    end
  end

  logic window_clock;

  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (window_clock)
  );

  always_ff @(posedge window_clock) begin
    for (int k = 0; k < 3; k++) begin
      window_i[k] <= window_i[k + 1];
      window_q[k] <= window_q[k + 1];
    end
    window_i[3] <= sample_i;
    window_q[3] <= sample_q;
  end

  // coefficient terms, all scaled by 6
  logic signed [11:0] earlier;
  logic signed [11:0] current;
  logic signed [11:0] following;
  logic signed [11:0] latest;

  assign earlier = component ? window_q[0] : window_i[0];
  assign current = component ? window_q[1] : window_i[1];
  assign following = component ? window_q[2] : window_i[2];
  assign latest = component ? window_q[3] : window_i[3];

  logic [2:1]         valid;
  logic               is_q_1;
  logic signed [12:0] outer_1;
  logic signed [12:0] inner_1;
  logic signed [14:0] curve_1;
  logic signed [15:0] rise_1;
  logic signed [14:0] fall_1;
  logic signed [14:0] centre_1;
  logic [6:0]         mu_1;

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      valid <= '0;
    end else begin
      valid <= {valid[1], issue};
    end
  end

  // Both coefficient stages are read only behind their valid bits, so each
  // loads only in the cycle that sets its valid bit.
  logic terms_clock;
  logic coefficient_clock;

  clock_gate u_terms_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (terms_clock)
  );

  clock_gate u_coefficient_gate (
    .clk       (clk),
    .enable    (valid[1]),
    .scan_en   (scan_en),
    .gated_clk (coefficient_clock)
  );

  always_ff @(posedge terms_clock) begin
    is_q_1 <= component;
    outer_1 <= 13'(latest) - 13'(earlier);
    inner_1 <= 13'(current) - 13'(following);
    curve_1 <= 15'(earlier) + 15'(following) - (15'(current) <<< 1);
    rise_1 <= (16'(following) <<< 2) + (16'(following) <<< 1) - (16'(earlier) <<< 1);
    fall_1 <= (15'(current) <<< 1) + 15'(current) + 15'(latest);
    centre_1 <= (15'(current) <<< 2) + (15'(current) <<< 1);
    mu_1 <= mu;
  end

  logic signed [15:0] c3_2;
  logic signed [15:0] c2_2;
  logic signed [15:0] c1_2;
  logic signed [14:0] centre_2;
  logic [6:0]         mu_2;
  logic               is_q_2;

  always_ff @(posedge coefficient_clock) begin
    is_q_2 <= is_q_1;
    c3_2 <= 16'(outer_1) + (16'(inner_1) <<< 1) + 16'(inner_1);
    c2_2 <= (16'(curve_1) <<< 1) + 16'(curve_1);
    c1_2 <= rise_1 - 16'(fall_1);
    centre_2 <= centre_1;
    mu_2 <= mu_1;
  end

  // coefficients held for the three horner steps of each component
  logic signed [15:0] c2_hold [2];
  logic signed [15:0] c1_hold [2];
  logic signed [14:0] centre_hold [2];

  for (genvar index = 0; index < 2; index++) begin : g_hold
    logic               hold_clock;
    logic signed [15:0] c2;
    logic signed [15:0] c1;
    logic signed [14:0] centre;

    clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (valid[2] && is_q_2 == 1'(index)),
      .scan_en   (scan_en),
      .gated_clk (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      c2 <= c2_2;
      c1 <= c1_2;
      centre <= centre_2;
    end

    assign c2_hold[index] = c2;
    assign c1_hold[index] = c1;
    assign centre_hold[index] = centre;
  end

  // horner loop: a split product by mu, then the rounded sum with the next coefficient
  logic               loop_valid;
  logic [1:0]         loop_step;
  logic               loop_q;
  logic [6:0]         loop_mu;
  logic signed [17:0] loop_value;
  logic signed [17:0] factor;
  logic [6:0]         factor_mu;
  logic               product_valid;
  logic [1:0]         product_step;
  logic               product_q;
  logic [6:0]         product_mu;
  logic signed [20:0] product_low;
  logic signed [20:0] product_middle;
  logic signed [21:0] product_high;

  assign factor = valid[2] ? 18'(c3_2) : loop_value;
  assign factor_mu = valid[2] ? mu_2 : loop_mu;

  // The product and loop stages are read only behind product_valid and
  // loop_valid, so each loads only in the cycle that could set its valid bit.
  logic product_load;
  logic product_clock;
  logic loop_clock;

  assign product_load = valid[2] | (loop_valid & (loop_step != 2'd3));

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (product_load),
    .scan_en   (scan_en),
    .gated_clk (product_clock)
  );

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= product_load;
    end
  end

  always_ff @(posedge product_clock) begin
    product_step <= valid[2] ? 2'd0 : loop_step;
    product_q <= valid[2] ? is_q_2 : loop_q;
    product_mu <= factor_mu;
    product_low <= factor * $signed({1'b0, factor_mu[1:0]});
    product_middle <= factor * $signed({1'b0, factor_mu[3:2]});
    product_high <= factor * $signed({1'b0, factor_mu[6:4]});
  end

  logic signed [15:0] coefficient;
  logic signed [26:0] sum;

  always_comb begin
    case (product_step)
      2'd0: coefficient = c2_hold[product_q];
      2'd1: coefficient = c1_hold[product_q];
      default: coefficient = 16'(centre_hold[product_q]);
    endcase
  end

  // the last step keeps one fraction bit, so the output is 12 times the sample
  assign sum = 27'(product_low) + (27'(product_middle) <<< 2) + (27'(product_high) <<< 4)
             + (27'(coefficient) <<< 7) + ((product_step == 2'd2) ? 27'sd32 : 27'sd64);

  clock_gate u_loop_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (loop_clock)
  );

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      loop_valid <= 1'b0;
    end else begin
      loop_valid <= product_valid;
    end
  end

  always_ff @(posedge loop_clock) begin
    loop_step <= product_step + 2'd1;
    loop_q <= product_q;
    loop_mu <= product_mu;
    loop_value <= (product_step == 2'd2) ? 18'(sum >>> 6) : 18'(sum >>> 7);
  end

  // assemble and write
  logic               last_step;
  logic signed [18:0] y;
  logic signed [18:0] y_i;
  logic [10:0]        next_addr;

  assign last_step = product_valid & (product_step == 2'd2);
  assign y = 19'(sum >>> 6);

  logic y_clock;
  logic write_clock;

  clock_gate u_y_gate (
    .clk       (clk),
    .enable    (last_step & ~product_q),
    .scan_en   (scan_en),
    .gated_clk (y_clock)
  );

  always_ff @(posedge y_clock) begin
    y_i <= y;
  end

  // the write word is read only while mem_we is high, in the cycle after it loads
  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (last_step & product_q),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock) begin
    mem_wdata <= {1'b0, y_i, y};
    mem_addr <= next_addr;
  end

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      mem_we <= 1'b0;
      next_addr <= 11'd0;
      done <= 1'b0;
    end else begin
      mem_we <= last_step & product_q;
      done <= last_step & product_q & (next_addr == 11'd2047);
      if (start) begin
        next_addr <= 11'd0;
      end else if (last_step & product_q) begin
        next_addr <= next_addr + 11'd1;
      end
    end
  end

endmodule
