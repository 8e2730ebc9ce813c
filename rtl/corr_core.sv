module corr_core (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         stream_valid,
  input  logic         stream_block_start,
  input  logic [4:0]   stream_slot,
  input  logic [11:0]  stream_i,
  input  logic [11:0]  stream_q,
  input  logic         stream_restart,
  input  logic [31:0]  stream_time,

  input  logic [7:0]   sync_thr,
  input  logic [7:0]   confirm_thr,
  input  logic [23:0]  pend_timeout,
  output logic         corr_ready,

  output logic         ctx_ce,
  output logic         ctx_we,
  output logic [5:0]   ctx_addr,
  output logic [255:0] ctx_wdata,
  input  logic [255:0] ctx_rdata,

  output logic [5:0]   lane_start,
  output logic [1:0]   lane_slot,
  output logic [5:0]   tap_word,
  output logic [5:0]   extract_offset,
  output logic [5:0]   new_word,
  output logic [5:0]   new_offset,
  output logic [5:0]   new_sample,
  output logic         lane_clear,
  output logic [7:0]   clear_addr,
  input  logic [5:0]   tap_in,

  output logic         dec_start,
  output logic         dec_abort,
  output logic [4:0]   dec_slot,
  output logic [31:0]  dec_sync_time,
  input  logic         dec_busy,
  input  logic         dec_ending,

  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [63:0]  evt_data
);

  // step grid: a slot step every five cycles
  logic [2:0] phase;
  logic [2:0] phase_next;

  assign phase_next = (phase == 3'd4) ? 3'd0 : phase + 3'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
    end else begin
      phase <= phase_next;
    end
  end

  // the step cycle again, one-hot, so that a gate enable comes from a register
  logic [4:0] step_cycle;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_cycle <= 5'b00001;
    end else begin
      for (int k = 0; k < 5; k++) begin
        step_cycle[k] <= phase_next == 3'(k);
      end
    end
  end

  // clearing of the delay lines and contexts after reset
  logic       clearing;
  logic [7:0] clear_count;
  logic       clear_clk;

  clock_gate u_clear_gate (
    .clk       (clk),
    .enable    (reset | clearing),
    .scan_en   (scan_en),
    .gated_clk (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_count <= '0;
    end else begin
      clear_count <= clear_count + 8'd1;
      if (clear_count == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      corr_ready <= 1'b0;
    end else begin
      corr_ready <= ~clearing;
    end
  end

  assign lane_clear = clearing;
  assign clear_addr = clear_count;

  // input buffer, a gate for each slot's entry
  logic [23:0] buffer [24];
  logic [23:0] restart_flags;

  for (genvar s = 0; s < 24; s++) begin : g_buffer
    logic        entry_clk;
    logic [23:0] entry;
    logic        restart;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (stream_valid & (stream_slot == 5'(s))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {stream_i, stream_q};
      restart <= stream_restart;
    end

    assign buffer[s] = entry;
    assign restart_flags[s] = restart;
  end

  // step issue, two cycles before the lane's first read
  logic [4:0] arrived;
  logic [4:0] next_slot;
  logic [2:0] next_lane;
  logic [1:0] next_sub;
  logic       issue;
  logic       block_first;

  assign issue = corr_ready & (phase == 3'd3) & (next_slot < arrived);
  assign block_first = issue & (next_slot == 5'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      arrived <= '0;
      next_slot <= '0;
      next_lane <= '0;
      next_sub <= '0;
    end else begin
      if (stream_valid) begin
        arrived <= stream_block_start ? 5'd1 : arrived + 5'd1;
      end
      if (stream_valid & stream_block_start) begin
        next_slot <= '0;
        next_lane <= '0;
        next_sub <= '0;
      end else if (issue) begin
        next_slot <= next_slot + 5'd1;
        next_lane <= (next_lane == 3'd5) ? 3'd0 : next_lane + 3'd1;
        if (next_lane == 3'd5) begin
          next_sub <= next_sub + 2'd1;
        end
      end
    end
  end

  logic       issued;
  logic [4:0] issued_slot;
  logic       issued_restart;
  logic       issued_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= 1'b0;
      lane_start <= '0;
    end else begin
      issued <= issue;
      for (int l = 0; l < 6; l++) begin
        lane_start[l] <= issue & (next_lane == 3'(l));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      lane_slot <= next_sub;
      issued_slot <= next_slot;
      issued_restart <= (next_slot < 5'd24) & restart_flags[next_slot];
      issued_first <= next_slot == 5'd0;
    end
  end

  // steps in flight, one entry a grid slot
  logic [3:0]      step_valid;
  logic [3:0][4:0] step_slot;
  logic [3:0]      step_restart;
  logic [2:0]      step_first;

  logic            step_clk;

  clock_gate u_step_gate (
    .clk       (clk),
    .enable    (reset | step_cycle[4]),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (reset) begin
      step_valid <= '0;
    end else begin
      step_valid <= {step_valid[2:0], issued};
    end
  end

  always_ff @(posedge step_clk) begin
    step_slot <= {step_slot[2:0], issued_slot};
    step_restart <= {step_restart[2:0], issued_restart};
    step_first <= {step_first[1:0], issued_first};
  end

  // history position of the block, n mod 2688 as word and offset
  logic [5:0] position_word;
  logic [5:0] position_offset;
  logic [5:0] position_word_next;
  logic [5:0] position_offset_next;

  always_comb begin
    position_word_next = position_word;
    position_offset_next = position_offset;
    if (block_first) begin
      if (position_offset == 6'd41) begin
        position_offset_next = '0;
        position_word_next = position_word + 6'd1;
      end else begin
        position_offset_next = position_offset + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      position_word <= 6'd63;
      position_offset <= 6'd41;
    end else begin
      position_word <= position_word_next;
      position_offset <= position_offset_next;
    end
  end

  assign new_word = position_word;
  assign new_offset = position_offset;

  // Tap positions, one a cycle: lags 492, 508, 984, 2000 and 2508 as whole
  // words and samples. A lane reads tap j in the cycle after its word is
  // shown and extracts it three cycles after that.
  function automatic logic [5:0] lag_words(input logic [2:0] tap);
    case (tap)
      3'd0: lag_words = 6'd11;
      3'd1: lag_words = 6'd12;
      3'd2: lag_words = 6'd23;
      3'd3: lag_words = 6'd47;
      default: lag_words = 6'd59;
    endcase
  endfunction

  function automatic logic [5:0] lag_samples(input logic [2:0] tap);
    case (tap)
      3'd0: lag_samples = 6'd30;
      3'd1: lag_samples = 6'd4;
      3'd2: lag_samples = 6'd18;
      3'd3: lag_samples = 6'd26;
      default: lag_samples = 6'd30;
    endcase
  endfunction

  logic [2:0] read_tap;
  logic [2:0] extract_tap;
  logic [5:0] read_samples;
  logic [5:0] extract_samples;
  logic [6:0] extract_difference;

  assign read_tap = (phase_next == 3'd4) ? 3'd0 : phase_next + 3'd1;
  assign extract_tap = (phase_next >= 3'd2) ? phase_next - 3'd2 : phase_next + 3'd3;
  assign read_samples = lag_samples(read_tap);
  assign extract_samples = lag_samples(extract_tap);
  assign extract_difference = {1'b0, position_offset_next} - {1'b0, extract_samples};

  always_ff @(posedge clk) begin
    tap_word <= position_word_next - lag_words(read_tap) - {5'b0, position_offset_next < read_samples};
    extract_offset <= extract_difference[6] ? extract_difference[5:0] + 6'd42 : extract_difference[5:0];
  end

  // rotation phases of n and n - 492, as quadrant and remainder
  logic [1:0] quadrant_new;
  logic [8:0] remainder_new;
  logic [1:0] quadrant_old;
  logic [8:0] remainder_old;

  always_ff @(posedge clk) begin
    if (reset) begin
      quadrant_new <= 2'd3;
      remainder_new <= 9'd499;
      quadrant_old <= 2'd3;
      remainder_old <= 9'd7;
    end else if (block_first) begin
      if (remainder_new == 9'd499) begin
        remainder_new <= '0;
        quadrant_new <= quadrant_new + 2'd1;
      end else begin
        remainder_new <= remainder_new + 9'd1;
      end
      if (remainder_old == 9'd499) begin
        remainder_old <= '0;
        quadrant_old <= quadrant_old + 2'd1;
      end else begin
        remainder_old <= remainder_old + 9'd1;
      end
    end
  end

  // Four table look-ups a block give cos and sin of both phases. They go
  // straight into the factors, because blocks at least 128 cycles apart put
  // ten cycles or more between the last step of a block and the next first
  // step, so the last step has used the old factors by then.
  logic [2:0] lookup;
  logic [2:0] lookup_held;
  logic [8:0] table_index;
  logic [6:0] table_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup <= '0;
      lookup_held <= '0;
    end else begin
      lookup_held <= lookup;
      if (block_first) begin
        lookup <= 3'd1;
      end else if (lookup != 3'd0) begin
        lookup <= (lookup == 3'd4) ? 3'd0 : lookup + 3'd1;
      end
    end
  end

  logic index_clk;

  clock_gate u_index_gate (
    .clk       (clk),
    .enable    (lookup != 3'd0),
    .scan_en   (scan_en),
    .gated_clk (index_clk)
  );

  always_ff @(posedge index_clk) begin
    case (lookup)
      3'd1: table_index <= remainder_new;
      3'd2: table_index <= 9'd500 - remainder_new;
      3'd3: table_index <= remainder_old;
      default: table_index <= 9'd500 - remainder_old;
    endcase
  end

  corr_cos_table u_cos_table (
    .index (table_index),
    .value (table_value)
  );

  // by quadrant, cos is near, -far, -near, far and sin is far, near, -far, -near
  logic              table_negative;
  logic signed [7:0] factor;
  logic signed [7:0] cos_new;
  logic signed [7:0] sin_new;
  logic signed [7:0] cos_old;
  logic signed [7:0] sin_old;

  always_comb begin
    case (lookup_held)
      3'd1: table_negative = quadrant_new[1];
      3'd2: table_negative = quadrant_new[0] ^ quadrant_new[1];
      3'd3: table_negative = quadrant_old[1];
      default: table_negative = quadrant_old[0] ^ quadrant_old[1];
    endcase
    factor = table_negative ? -{1'b0, table_value} : {1'b0, table_value};
  end

  // each factor is written at one of two look-ups, by the quadrant
  logic cos_new_clk;
  logic sin_new_clk;
  logic cos_old_clk;
  logic sin_old_clk;

  clock_gate u_cos_new_gate (
    .clk       (clk),
    .enable    (((lookup_held == 3'd1) & ~quadrant_new[0]) | ((lookup_held == 3'd2) & quadrant_new[0])),
    .scan_en   (scan_en),
    .gated_clk (cos_new_clk)
  );

  clock_gate u_sin_new_gate (
    .clk       (clk),
    .enable    (((lookup_held == 3'd1) & quadrant_new[0]) | ((lookup_held == 3'd2) & ~quadrant_new[0])),
    .scan_en   (scan_en),
    .gated_clk (sin_new_clk)
  );

  clock_gate u_cos_old_gate (
    .clk       (clk),
    .enable    (((lookup_held == 3'd3) & ~quadrant_old[0]) | ((lookup_held == 3'd4) & quadrant_old[0])),
    .scan_en   (scan_en),
    .gated_clk (cos_old_clk)
  );

  clock_gate u_sin_old_gate (
    .clk       (clk),
    .enable    (((lookup_held == 3'd3) & quadrant_old[0]) | ((lookup_held == 3'd4) & ~quadrant_old[0])),
    .scan_en   (scan_en),
    .gated_clk (sin_old_clk)
  );

  always_ff @(posedge cos_new_clk) begin
    cos_new <= factor;
  end

  always_ff @(posedge sin_new_clk) begin
    sin_new <= factor;
  end

  always_ff @(posedge cos_old_clk) begin
    cos_old <= factor;
  end

  always_ff @(posedge sin_old_clk) begin
    sin_old <= factor;
  end

  // thresholds change when slot 0 of the next block reaches the multiplier
  logic [7:0] sync_threshold;
  logic [7:0] confirm_threshold;
  logic       setting_clk;

  clock_gate u_setting_gate (
    .clk       (clk),
    .enable    (step_cycle[3] & step_valid[1] & step_first[1]),
    .scan_en   (scan_en),
    .gated_clk (setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    sync_threshold <= sync_thr;
    confirm_threshold <= confirm_thr;
  end

  // Block time for the detector and records, taken when slot 0 nears the
  // detector; the stream still shows this block then.
  logic [31:0] block_time;
  logic        block_time_clk;

  clock_gate u_block_time_gate (
    .clk       (clk),
    .enable    (step_cycle[4] & step_valid[2] & step_first[2]),
    .scan_en   (scan_en),
    .gated_clk (block_time_clk)
  );

  always_ff @(posedge block_time_clk) begin
    block_time <= stream_time;
  end

  // context memory: read A at step cycle 4, read B at 16, write at 20
  always_ff @(posedge clk) begin
    if (reset) begin
      ctx_ce <= 1'b0;
      ctx_we <= 1'b0;
      ctx_addr <= '0;
    end else if (clearing) begin
      ctx_ce <= clear_count < 8'd24;
      ctx_we <= 1'b1;
      ctx_addr <= clear_count[5:0];
    end else begin
      ctx_ce <= 1'b0;
      ctx_we <= 1'b0;
      case (phase)
        3'd3: begin
          ctx_ce <= step_valid[0];
          ctx_addr <= {1'b0, step_slot[0]};
        end
        3'd0: begin
          ctx_ce <= step_valid[3];
          ctx_addr <= {1'b0, step_slot[3]};
        end
        3'd4: begin
          ctx_ce <= step_valid[3];
          ctx_we <= step_valid[3];
          ctx_addr <= {1'b0, step_slot[3]};
        end
        default: begin
        end
      endcase
    end
  end

  // Read A: level and running sums. Energy and C against A are updated in
  // place at step cycle 9, so that the squarer can start a cycle earlier.
  logic [17:0]        a_level;
  logic [13:0]        a_energy;
  logic signed [6:0] delta_pca_re;
  logic signed [6:0] delta_pca_im;
  logic signed [5:0] delta_energy;
  logic signed [15:0] a_pca_re;
  logic signed [15:0] a_pca_im;
  logic signed [15:0] a_pba_re;
  logic signed [15:0] a_pba_im;

  logic               context_clk;
  logic               running_a_clk;

  clock_gate u_context_gate (
    .clk       (clk),
    .enable    (step_cycle[0]),
    .scan_en   (scan_en),
    .gated_clk (context_clk)
  );

  clock_gate u_running_a_gate (
    .clk       (clk),
    .enable    (step_cycle[0] | step_cycle[4]),
    .scan_en   (scan_en),
    .gated_clk (running_a_clk)
  );

  always_ff @(posedge context_clk) begin
    {a_pba_im, a_pba_re} <= ctx_rdata[95:64];
    a_level <= ctx_rdata[17:0];
  end

  always_ff @(posedge running_a_clk) begin
    if (phase == 3'd0) begin
      {a_pca_im, a_pca_re, a_energy} <= ctx_rdata[63:18];
    end else begin
      a_energy <= a_energy + 14'(delta_energy);
      a_pca_re <= a_pca_re + 16'(delta_pca_re);
      a_pca_im <= a_pca_im + 16'(delta_pca_im);
    end
  end

  // slot sample
  logic        sign_i;
  logic        sign_q;
  logic [11:0] magnitude_i;
  logic [11:0] magnitude_q;
  logic [23:0] sample;

  logic        sample_clk;

  assign sample = (step_slot[0] < 5'd24) ? buffer[step_slot[0]] : 24'd0;

  clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (step_cycle[2]),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sign_i <= sample[23];
    sign_q <= sample[11];
    magnitude_i <= sample[23] ? -sample[23:12] : sample[23:12];
    magnitude_q <= sample[11] ? -sample[11:0] : sample[11:0];
  end

  // gain and level
  logic [3:0]  gain;
  logic [17:0] level_new;
  logic        level_clk;

  // the gain and the new level are read only in cycle 2 and at the next 0
  clock_gate u_level_gate (
    .clk       (clk),
    .enable    (step_cycle[1]),
    .scan_en   (scan_en),
    .gated_clk (level_clk)
  );

  always_ff @(posedge level_clk) begin
    casez (a_level[17:9])
      9'b1????????: gain <= 4'd0;
      9'b01???????: gain <= 4'd0;
      9'b001??????: gain <= 4'd1;
      9'b0001?????: gain <= 4'd2;
      9'b00001????: gain <= 4'd3;
      9'b000001???: gain <= 4'd4;
      9'b0000001??: gain <= 4'd5;
      9'b00000001?: gain <= 4'd6;
      9'b000000001: gain <= 4'd7;
      default: gain <= 4'd8;
    endcase
  end

  logic [12:0] magnitude_sum;
  logic        delta_clk;

  clock_gate u_delta_gate (
    .clk       (clk),
    .enable    (step_cycle[3]),
    .scan_en   (scan_en),
    .gated_clk (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    magnitude_sum <= {1'b0, magnitude_i} + {1'b0, magnitude_q};
  end

  always_ff @(posedge level_clk) begin
    level_new <= a_level - {6'b0, a_level[17:6]} + {5'b0, magnitude_sum};
  end

  // The magnitude shifted down by 8 - gain is compared with 1, 3 and 5, which
  // gives the rounded code of the shifted value without the shift up.
  function automatic logic [2:0] quantize(input logic negative, input logic [11:0] magnitude, input logic [3:0] shift_up);
    logic [11:0] scaled;
    logic [1:0]  level;
    scaled = magnitude >> (4'd8 - shift_up);
    if (scaled >= 12'd5) begin
      level = 2'd3;
    end else if (scaled >= 12'd3) begin
      level = 2'd2;
    end else if (scaled >= 12'd1) begin
      level = 2'd1;
    end else begin
      level = 2'd0;
    end
    quantize = negative ? -{1'b0, level} : {1'b0, level};
  endfunction

  logic [5:0] code;

  always_ff @(posedge sample_clk) begin
    code <= {quantize(sign_i, magnitude_i, gain), quantize(sign_q, magnitude_q, gain)};
  end

  assign new_sample = code;

  // taps, one a cycle, lag 492 first
  logic [4:0][5:0] taps;

  always_ff @(posedge clk) begin
    taps <= {tap_in, taps[4:1]};
  end

  // products of 3-bit samples, a * conj(b)
  function automatic logic [11:0] times_conj(input logic [5:0] a, input logic [5:0] b);
    logic signed [5:0] a_re;
    logic signed [5:0] a_im;
    logic signed [5:0] b_re;
    logic signed [5:0] b_im;
    logic signed [5:0] re;
    logic signed [5:0] im;
    a_re = 6'($signed(a[5:3]));
    a_im = 6'($signed(a[2:0]));
    b_re = 6'($signed(b[5:3]));
    b_im = 6'($signed(b[2:0]));
    re = a_re * b_re + a_im * b_im;
    im = a_im * b_re - a_re * b_im;
    times_conj = {re, im};
  endfunction

  function automatic logic [5:0] power(input logic [5:0] a);
    logic [5:0] re;
    logic [5:0] im;
    re = 6'($signed(a[5:3]));
    im = 6'($signed(a[2:0]));
    power = re * re + im * im;
  endfunction

  logic [11:0] new_far;
  logic [11:0] old_far;
  logic [11:0] new_near;
  logic [11:0] near_mid;
  logic [5:0]  new_power;
  logic [5:0]  old_power;

  assign new_far = times_conj(code, taps[3]);
  assign old_far = times_conj(taps[1], taps[4]);
  assign new_near = times_conj(code, taps[0]);
  assign near_mid = times_conj(taps[0], taps[2]);
  assign new_power = power(code);
  assign old_power = power(taps[1]);

  logic signed [5:0] early_re;
  logic signed [5:0] early_im;

  always_ff @(posedge delta_clk) begin
    delta_pca_re <= 7'($signed(new_far[11:6])) - 7'($signed(old_far[11:6]));
    delta_pca_im <= 7'($signed(new_far[5:0])) - 7'($signed(old_far[5:0]));
    delta_energy <= new_power - old_power;
    early_re <= near_mid[11:6];
    early_im <= near_mid[5:0];
  end

  // rotation of the late product, then of the early one
  logic signed [5:0]  rotate_re;
  logic signed [5:0]  rotate_im;
  logic signed [7:0]  rotate_cos;
  logic signed [7:0]  rotate_sin;
  logic signed [13:0] re_cos;
  logic signed [13:0] im_sin;
  logic signed [13:0] im_cos;
  logic signed [13:0] re_sin;

  // The late product is rotated from cycle 3 and taken at 0, the early one
  // from cycle 4 and taken at 1, so the operands and products are held in the
  // other cycles and the multipliers stay still.
  logic               rotate_clk;
  logic               product_clk;

  clock_gate u_rotate_gate (
    .clk       (clk),
    .enable    (step_cycle[3] | step_cycle[4]),
    .scan_en   (scan_en),
    .gated_clk (rotate_clk)
  );

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (step_cycle[4] | step_cycle[0]),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge rotate_clk) begin
    if (phase == 3'd3) begin
      rotate_re <= new_near[11:6];
      rotate_im <= new_near[5:0];
      rotate_cos <= cos_new;
      rotate_sin <= sin_new;
    end else begin
      rotate_re <= early_re;
      rotate_im <= early_im;
      rotate_cos <= cos_old;
      rotate_sin <= sin_old;
    end
  end

  always_ff @(posedge product_clk) begin
    re_cos <= rotate_re * rotate_cos;
    im_sin <= rotate_im * rotate_sin;
    im_cos <= rotate_im * rotate_cos;
    re_sin <= rotate_re * rotate_sin;
  end

  logic signed [14:0] rounded_re;
  logic signed [14:0] rounded_im;
  logic signed [8:0]  late_rotated_re;
  logic signed [8:0]  late_rotated_im;
  logic signed [8:0]  early_rotated_re;
  logic signed [8:0]  early_rotated_im;

  assign rounded_re = 15'(re_cos) + 15'(im_sin) + 15'sd32;
  assign rounded_im = 15'(im_cos) - 15'(re_sin) + 15'sd32;

  always_ff @(posedge context_clk) begin
    late_rotated_re <= rounded_re[14:6];
    late_rotated_im <= rounded_im[14:6];
  end

  always_ff @(posedge level_clk) begin
    early_rotated_re <= rounded_re[14:6];
    early_rotated_im <= rounded_im[14:6];
  end

  // second context stage, with B against A added at cycle 12
  logic [17:0]        s2_level;
  logic [13:0]        s2_energy;
  logic signed [15:0] s2_pca_re;
  logic signed [15:0] s2_pca_im;
  logic signed [15:0] s2_pba_re;
  logic signed [15:0] s2_pba_im;

  logic               second_pba_clk;

  clock_gate u_second_pba_gate (
    .clk       (clk),
    .enable    (step_cycle[0] | step_cycle[2]),
    .scan_en   (scan_en),
    .gated_clk (second_pba_clk)
  );

  always_ff @(posedge context_clk) begin
    s2_level <= level_new;
    s2_energy <= a_energy;
    s2_pca_re <= a_pca_re;
    s2_pca_im <= a_pca_im;
  end

  always_ff @(posedge second_pba_clk) begin
    if (phase == 3'd0) begin
      s2_pba_re <= a_pba_re;
      s2_pba_im <= a_pba_im;
    end else begin
      s2_pba_re <= s2_pba_re + 16'(late_rotated_re) - 16'(early_rotated_re);
      s2_pba_im <= s2_pba_im + 16'(late_rotated_im) - 16'(early_rotated_im);
    end
  end

  // Squarer, one square a cycle: energy, C against A, then B against A. The
  // magnitude is squared as byte products so that each stage holds half of it.
  logic [15:0] square_source;
  logic [15:0] square_in;
  logic [15:0] high_high;
  logic [15:0] high_low;
  logic [15:0] low_low;
  logic [31:0] square;
  logic [30:0] metric;

  always_comb begin
    case (phase)
      3'd0: square_source = {2'b0, a_energy};
      3'd1: square_source = s2_pca_re;
      3'd2: square_source = s2_pca_im;
      3'd3: square_source = s2_pba_re;
      default: square_source = s2_pba_im;
    endcase
  end

  always_ff @(posedge clk) begin
    square_in <= square_source[15] ? -square_source : square_source;
    high_high <= square_in[15:8] * square_in[15:8];
    high_low <= square_in[15:8] * square_in[7:0];
    low_low <= square_in[7:0] * square_in[7:0];
    square <= {high_high, 16'b0} + {7'b0, high_low, 9'b0} + {16'b0, low_low};
  end

  // mca at cycle 16, then mba at 18 and 19
  always_ff @(posedge clk) begin
    if ((phase == 3'd4) | (phase == 3'd1)) begin
      metric <= square[30:0];
    end else if ((phase == 3'd0) | (phase == 3'd2)) begin
      metric <= metric + square[30:0];
    end
  end

  // threshold products in four parts of the energy, confirm first
  logic [27:0]      energy_square;
  logic [7:0]       threshold_factor;
  logic [27:0]      threshold_energy;
  logic [3:0][14:0] threshold_part;
  logic [35:0]      threshold;

  always_ff @(posedge delta_clk) begin
    energy_square <= square[27:0];
  end

  assign threshold_factor = (phase == 3'd3) ? confirm_threshold : sync_threshold;
  assign threshold_energy = (phase == 3'd3) ? square[27:0] : energy_square;

  // the parts are summed only at step cycles 4 and 1, so they are taken only a cycle before
  logic             part_clk;
  logic             threshold_clk;

  clock_gate u_part_gate (
    .clk       (clk),
    .enable    (step_cycle[3] | step_cycle[0]),
    .scan_en   (scan_en),
    .gated_clk (part_clk)
  );

  clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (step_cycle[4] | step_cycle[1]),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  always_ff @(posedge part_clk) begin
    for (int k = 0; k < 4; k++) begin
      threshold_part[k] <= threshold_factor * threshold_energy[7*k +: 7];
    end
  end

  always_ff @(posedge threshold_clk) begin
    threshold <= {threshold_part[3], 21'b0} + {7'b0, threshold_part[2], 14'b0}
               + {14'b0, threshold_part[1], 7'b0} + {21'b0, threshold_part[0]};
  end

  // third context stage, held for the write-back
  logic [95:0] s3_sums;
  logic        held_clk;

  clock_gate u_held_gate (
    .clk       (clk),
    .enable    (reset | (corr_ready & step_cycle[0])),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (reset) begin
      s3_sums <= '0;
    end else begin
      s3_sums <= {s2_pba_im, s2_pba_re, s2_pca_im, s2_pca_re, s2_energy, s2_level};
    end
  end

  // Read B: detector and pending state, updated in place by the decision and
  // written back from here. It is zero while the contexts are cleared.
  logic        decide;
  logic [1:0]  w_state;
  logic [11:0] w_count;
  logic        w_confirmed;
  logic [29:0] w_peak;
  logic [24:0] w_since;
  logic        w_claim;
  logic        w_by_sync;
  logic [31:0] w_age;
  logic        w_started;
  logic [9:0]  w_ca_fresh;
  logic [9:0]  next_ca_age;
  logic [1:0]  next_state;
  logic [11:0] next_count;
  logic        next_confirmed;
  logic [29:0] next_peak;
  logic [24:0] next_since;
  logic        next_claim;
  logic        next_by_sync;
  logic [31:0] next_age;
  logic        next_started;

  logic        decision_clk;

  assign decide = (phase == 3'd4) & step_valid[3];

  clock_gate u_decision_gate (
    .clk       (clk),
    .enable    (clearing | step_cycle[2] | (step_cycle[4] & step_valid[3])),
    .scan_en   (scan_en),
    .gated_clk (decision_clk)
  );

  // ca_age is kept inverted, so that the cleared context holds 1023
  always_ff @(posedge decision_clk) begin
    if (clearing) begin
      {w_ca_fresh, w_started, w_age, w_by_sync, w_claim, w_since, w_peak, w_confirmed, w_count, w_state} <= '0;
    end else if (phase == 3'd2) begin
      {w_ca_fresh, w_started, w_age, w_by_sync, w_claim, w_since, w_peak, w_confirmed, w_count, w_state} <=
        ctx_rdata[210:96];
    end else begin
      {w_ca_fresh, w_started, w_age, w_by_sync, w_claim, w_since, w_peak, w_confirmed, w_count, w_state} <=
        {~next_ca_age, next_started, next_age, next_by_sync, next_claim, next_since, next_peak, next_confirmed,
         next_count, next_state};
    end
  end

  // detector and arbitration
  logic        first_valid;
  logic [44:0] first_record;
  logic        second_valid;
  logic [44:0] second_record;

  corr_detector u_detector (
    .clk            (clk),
    .reset          (reset),
    .confirm_compare (phase == 3'd2),
    .decide         (decide),
    .slot           (step_slot[3]),
    .restart        (step_restart[3]),
    .state          (w_state),
    .count          (w_count),
    .confirmed      (w_confirmed),
    .peak           (w_peak),
    .since          (w_since),
    .claim          (w_claim),
    .by_sync        (w_by_sync),
    .started        (w_started),
    .ca_age         (~w_ca_fresh),
    .age            (w_age),
    .metric         (metric),
    .threshold      (threshold),
    .block_time     (block_time),
    .pend_timeout   (pend_timeout),
    .next_state     (next_state),
    .next_count     (next_count),
    .next_confirmed (next_confirmed),
    .next_peak      (next_peak),
    .next_since     (next_since),
    .next_claim     (next_claim),
    .next_by_sync   (next_by_sync),
    .next_started   (next_started),
    .next_ca_age    (next_ca_age),
    .next_age       (next_age),
    .first_valid    (first_valid),
    .first_record   (first_record),
    .second_valid   (second_valid),
    .second_record  (second_record),
    .dec_busy       (dec_busy),
    .dec_ending     (dec_ending),
    .dec_start      (dec_start),
    .dec_abort      (dec_abort),
    .dec_slot       (dec_slot),
    .dec_sync_time  (dec_sync_time)
  );

  assign ctx_wdata = {45'b0, w_ca_fresh, w_started, w_age, w_by_sync, w_claim, w_since, w_peak, w_confirmed,
                      w_count, w_state, s3_sums};

  corr_event_fifo u_events (
    .clk           (clk),
    .reset         (reset),
    .first_valid   (first_valid),
    .first_record  (first_record),
    .second_valid  (second_valid),
    .second_record (second_record),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt_data      (evt_data)
  );

endmodule
