module dec_source (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         start,
  input  logic [1:0]   symbol,
  input  logic [4:0]   slot,
  input  logic [31:0]  sync_time,

  input  logic         stream_valid,
  input  logic [4:0]   stream_slot,
  input  logic [11:0]  stream_i,
  input  logic [11:0]  stream_q,
  input  logic [31:0]  stream_time,
  input  logic [11:0]  block_position,
  input  logic [31:0]  block_time,

  output logic         hist_req,
  output logic [2:0]   hist_lane,
  output logic [7:0]   hist_addr,
  input  logic         hist_ack,
  input  logic         hist_valid,
  input  logic [251:0] hist_data,
  output logic         hist_pending,

  output logic         sample_valid,
  output logic [11:0]  sample_i,
  output logic [11:0]  sample_q,
  input  logic         sample_ready
);

  // samples ts - 2493 to ts - 491 from the history, or 2003 live samples
  localparam logic [10:0] SAMPLES = 11'd2003;

  typedef enum logic [2:0] {
    IDLE,
    TARGET,
    MODULO,
    DIVIDE,
    FETCH,
    WAIT,
    UNPACK,
    LIVE
  } state_t;

  state_t      state;
  logic [31:0] offset;
  logic [31:0] target;
  logic [31:0] distance;
  logic [11:0] position;
  logic [5:0]  word;
  logic [5:0]  skip;
  logic [4:0]  count;
  logic [5:0]  word_left;
  logic [10:0] remaining;
  logic [1:0]  group;
  logic        started;
  logic        free;
  logic [251:0] history;
  logic [11:0] divisor;

  always_comb begin
    case (symbol)
      2'd0: offset = -32'sd2493;
      2'd1: offset = 32'd1000;
      2'd2: offset = 32'd4000;
      default: offset = 32'd7000;
    endcase
  end

  assign divisor = 12'd42 << count[2:0];
  assign free = ~sample_valid | sample_ready;

  // lane and word group of the slot
  always_ff @(posedge clk) begin
    if (slot >= 5'd18) begin
      group <= 2'd3;
      hist_lane <= 3'(slot - 5'd18);
    end else if (slot >= 5'd12) begin
      group <= 2'd2;
      hist_lane <= 3'(slot - 5'd12);
    end else if (slot >= 5'd6) begin
      group <= 2'd1;
      hist_lane <= 3'(slot - 5'd6);
    end else begin
      group <= 2'd0;
      hist_lane <= 3'(slot);
    end
  end

  assign hist_addr = {group, word};

  // live stream, registered
  logic        stream_valid_q;
  logic [4:0]  stream_slot_q;
  logic [11:0] stream_i_q;
  logic [11:0] stream_q_q;
  logic [31:0] stream_time_q;
  logic        ours;
  logic        due;

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_valid_q <= 1'b0;
    end else begin
      stream_valid_q <= stream_valid;
    end
  end

  // every reader of the copy is qualified by stream_valid_q
  logic stream_clock;

  clock_gate u_stream_gate (
    .clk       (clk),
    .enable    (stream_valid),
    .scan_en   (scan_en),
    .gated_clk (stream_clock)
  );

  always_ff @(posedge stream_clock) begin
    stream_slot_q <= stream_slot;
    stream_i_q <= stream_i;
    stream_q_q <= stream_q;
    stream_time_q <= stream_time;
  end

  assign ours = stream_valid_q & (stream_slot_q == slot);

  assign due = started | (stream_time_q == target);

  // sequence
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      state <= IDLE;
      hist_req <= 1'b0;
      started <= 1'b0;
      remaining <= 11'd0;
      word_left <= 6'd0;
      count <= 5'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= TARGET;
          end
        end

        TARGET: begin
          remaining <= SAMPLES;
          started <= 1'b0;
          word_left <= 6'd0;
          count <= 5'd0;
          state <= (symbol == 2'd0) ? MODULO : LIVE;
        end

        // history position of ts - 2493, counted back from the last block seen;
        // the 32-bit time wraps at a multiple of 256, not of 2688
        MODULO: begin
          if (count == 5'd0) begin
            count <= 5'd1;
          end else begin
            if (block_position >= distance[11:0]) begin
              position <= block_position - distance[11:0];
            end else begin
              position <= block_position + 12'd2688 - distance[11:0];
            end
            count <= 5'd6;
            state <= DIVIDE;
          end
        end

        // word = position / 42 and skip = position mod 42, one quotient bit a cycle
        DIVIDE: begin
          if (count != 5'd6 && position >= divisor) begin
            position <= position - divisor;
          end
          if (count == 5'd0) begin
            state <= FETCH;
          end
          count <= count - 5'd1;
        end

        FETCH: begin
          if (!hist_pending & !hist_req) begin
            hist_req <= 1'b1;
          end
          if (hist_req & hist_ack) begin
            hist_req <= 1'b0;
            state <= WAIT;
          end
        end

        WAIT: begin
          if (hist_valid) begin
            word_left <= 6'd42;
            state <= UNPACK;
          end
        end

        UNPACK: begin
          if (remaining == 11'd0) begin
            state <= IDLE;
          end else if (word_left == 6'd0) begin
            state <= FETCH;
          end else if (skip != 6'd0 || free) begin
            word_left <= word_left - 6'd1;
            if (skip == 6'd0) begin
              remaining <= remaining - 11'd1;
            end
          end
        end

        LIVE: begin
          if (remaining == 11'd0) begin
            state <= IDLE;
          end else if (ours & due) begin
            started <= 1'b1;
            remaining <= remaining - 11'd1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // target time and its distance to the last block, each loaded once a symbol
  logic target_clock;
  logic distance_clock;

  clock_gate u_target_gate (
    .clk       (clk),
    .enable    (!(reset | clear) && state == TARGET),
    .scan_en   (scan_en),
    .gated_clk (target_clock)
  );

  always_ff @(posedge target_clock) begin
    target <= sync_time + offset;
  end

  clock_gate u_distance_gate (
    .clk       (clk),
    .enable    (!(reset | clear) && state == MODULO && count == 5'd0),
    .scan_en   (scan_en),
    .gated_clk (distance_clock)
  );

  always_ff @(posedge distance_clock) begin
    distance <= block_time - target;
  end

  // word of the history, then the next word after each response
  always_ff @(posedge clk) begin
    if (reset) begin
      word <= 6'd0;
    end else if (state == DIVIDE && count != 5'd6) begin
      word[count[2:0]] <= (position >= divisor);
    end else if (state == WAIT && hist_valid) begin
      word <= word + 6'd1;
    end
  end

  // the first word starts at the position of ts - 2493
  always_ff @(posedge clk) begin
    if (state == DIVIDE && count == 5'd0) begin
      skip <= (position >= 12'd42) ? 6'(position - 12'd42) : 6'(position);
    end else if (state == UNPACK && word_left != 6'd0 && skip != 6'd0) begin
      skip <= skip - 6'd1;
    end
  end

  logic history_clock;
  logic history_load;
  logic history_shift;

  assign history_load = state == WAIT && hist_valid;
  assign history_shift = state == UNPACK && remaining != 11'd0 && word_left != 6'd0 && (skip != 6'd0 || free);

  clock_gate u_history_gate (
    .clk       (clk),
    .enable    (history_load || history_shift),
    .scan_en   (scan_en),
    .gated_clk (history_clock)
  );

  always_ff @(posedge history_clock) begin
    if (history_load) begin
      history <= hist_data;
    end else begin
      history <= history >> 6;
    end
  end

  // history responses, including one left over from an aborted decode
  always_ff @(posedge clk) begin
    if (reset) begin
      hist_pending <= 1'b0;
    end else if (hist_ack) begin
      hist_pending <= 1'b1;
    end else if (hist_valid) begin
      hist_pending <= 1'b0;
    end
  end

  // sample register
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      sample_valid <= 1'b0;
    end else if (state == UNPACK && remaining != 11'd0 && word_left != 6'd0 && skip == 6'd0 && free) begin
      sample_valid <= 1'b1;
      sample_i <= {history[5], history[5:3], 8'd0};
      sample_q <= {history[2], history[2:0], 8'd0};
    end else if (state == LIVE && remaining != 11'd0 && ours && due) begin
      sample_valid <= 1'b1;
      sample_i <= stream_i_q;
      sample_q <= stream_q_q;
    end else if (sample_ready) begin
      sample_valid <= 1'b0;
    end
  end

endmodule
