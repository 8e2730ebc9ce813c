module corr_detector (
  input  logic         clk,
  input  logic         reset,

  input  logic         confirm_compare,
  input  logic         decide,
  input  logic [4:0]   slot,
  input  logic         restart,
  input  logic [1:0]   state,
  input  logic [11:0]  count,
  input  logic         confirmed,
  input  logic [29:0]  peak,
  input  logic [24:0]  since,
  input  logic         claim,
  input  logic         by_sync,
  input  logic         started,
  input  logic [9:0]   ca_age,
  input  logic [31:0]  age,
  input  logic [30:0]  metric,
  input  logic [35:0]  threshold,
  input  logic [31:0]  block_time,
  input  logic [23:0]  pend_timeout,

  output logic [1:0]   next_state,
  output logic [11:0]  next_count,
  output logic         next_confirmed,
  output logic [29:0]  next_peak,
  output logic [24:0]  next_since,
  output logic         next_claim,
  output logic         next_by_sync,
  output logic         next_started,
  output logic [9:0]   next_ca_age,
  output logic [31:0]  next_age,

  output logic         first_valid,
  output logic [44:0]  first_record,
  output logic         second_valid,
  output logic [44:0]  second_record,

  input  logic         dec_busy,
  input  logic         dec_ending,
  output logic         dec_start,
  output logic         dec_abort,
  output logic [4:0]   dec_slot,
  output logic [31:0]  dec_sync_time
);

  localparam logic [1:0] FILL = 2'd0;
  localparam logic [1:0] SEARCH = 2'd1;
  localparam logic [1:0] PEAK = 2'd2;

  localparam logic [2:0] SYNC_DECODE = 3'd1;
  localparam logic [2:0] SYNC_PENDING = 3'd2;
  localparam logic [2:0] CONFIRM_FAIL = 3'd3;
  localparam logic [2:0] PENDING_DROP = 3'd4;
  localparam logic [2:0] DECODE_ABORT = 3'd6;

  // running decode
  logic        run_valid;
  logic [4:0]  run_slot;
  logic [31:0] run_ts;
  logic [31:0] run_age;

  // a finished decode clears its slot's claim at that slot's next step
  logic       clear_valid;
  logic [4:0] clear_slot;

  // record times of the block
  logic [31:0] sync_time;
  logic [31:0] window_time;

  assign sync_time = block_time - 32'd16;
  assign window_time = block_time - 32'd3016;

  // Wide compares, a cycle ahead of their use. The metric against its
  // threshold is C against A at step cycle 16 and B against A at 18.
  logic hit;
  logic confirm_hit;
  logic above;
  logic older;
  logic timed_out;

  always_ff @(posedge clk) begin
    hit <= {metric, 8'b0} > {3'b0, threshold};
    if (confirm_compare) begin
      confirm_hit <= hit;
    end
    above <= metric > {1'b0, peak};
    older <= age - run_age > 32'h8000_0000;
    timed_out <= since >= {1'b0, pend_timeout};
  end

  // steps since confirm_hit, 1023 after reset and restart
  assign next_ca_age = confirm_hit ? 10'd0 : ((restart | (&ca_age)) ? 10'd1023 : ca_age + 10'd1);

  // detector
  logic        declared;
  logic        confirm_fail;
  logic        window_close;
  logic [11:0] count_step;

  assign count_step = count + 12'd1;

  always_comb begin
    declared = 1'b0;
    confirm_fail = 1'b0;
    window_close = 1'b0;
    next_state = state;
    next_count = count;
    next_confirmed = confirmed;
    next_peak = peak;
    if (restart) begin
      next_state = FILL;
      next_count = 12'd1;
      next_confirmed = 1'b0;
    end else begin
      case (state)
        FILL: begin
          next_count = count_step;
          if (count == 12'd2507) begin
            next_state = SEARCH;
            next_count = 12'd0;
          end
        end
        SEARCH: begin
          if (hit) begin
            next_state = PEAK;
            next_peak = metric[29:0];
            next_count = 12'd0;
          end
        end
        PEAK: begin
          if (above) begin
            next_peak = metric[29:0];
            next_count = 12'd0;
          end else begin
            next_count = count_step;
            if (count == 12'd15) begin
              if (next_ca_age < 10'd508) begin
                declared = 1'b1;
                next_state = 2'd3;
                next_confirmed = 1'b0;
              end else begin
                next_state = SEARCH;
                next_count = 12'd0;
              end
            end
          end
        end
        default: begin
          next_confirmed = confirmed | (confirm_hit & (count >= 12'd2983));
          next_count = count_step;
          if (count == 12'd3015) begin
            window_close = 1'b1;
            confirm_fail = ~(confirmed | confirm_hit);
            next_state = SEARCH;
            next_count = 12'd0;
            next_confirmed = 1'b0;
          end
        end
      endcase
    end
  end

  // arbitration
  logic        ending;
  logic        cleared_here;
  logic        claim_held;
  logic        by_sync_held;
  logic        running_here;
  logic        pending;
  logic        start_idle;
  logic        preempt;
  logic        log_pending;
  logic        fail_abort;
  logic        restart_abort;
  logic        drop;
  logic [31:0] start_age;

  // registered, because the decoder lies across the block
  always_ff @(posedge clk) begin
    if (reset) begin
      ending <= 1'b0;
    end else begin
      ending <= dec_ending;
    end
  end

  assign cleared_here = clear_valid & clear_slot == slot;
  assign claim_held = claim & ~cleared_here;
  assign by_sync_held = by_sync & ~cleared_here;
  assign running_here = run_valid & run_slot == slot;
  assign pending = claim_held & ~running_here;
  assign start_idle = declared & ~run_valid;

  // a decode that is about to store its record is left to finish
  assign preempt = declared & run_valid & pending & older & ~ending;
  assign log_pending = declared & ~start_idle & ~preempt;
  assign fail_abort = confirm_fail & running_here & started & ~ending;
  assign restart_abort = restart & running_here & ~ending;
  assign start_age = pending ? age : sync_time;

  always_comb begin
    next_claim = claim_held;
    next_by_sync = by_sync_held;
    next_started = started & ~window_close & ~restart;
    next_age = age;
    if (restart) begin
      next_claim = 1'b0;
      next_by_sync = 1'b0;
    end else if (start_idle | preempt) begin
      next_claim = 1'b1;
      next_by_sync = 1'b0;
      next_started = 1'b1;
      if (start_idle) begin
        next_age = start_age;
      end
    end else if (log_pending) begin
      next_started = 1'b0;
      if (~claim_held) begin
        next_claim = 1'b1;
        next_by_sync = 1'b1;
        next_age = sync_time;
      end
    end else if (window_close) begin
      if (fail_abort | (confirm_fail & by_sync_held)) begin
        next_claim = 1'b0;
      end
      next_by_sync = 1'b0;
    end
    drop = ~restart & ~declared & next_claim & ~running_here & timed_out;
    if (drop) begin
      next_claim = 1'b0;
      next_by_sync = 1'b0;
    end
  end

  assign next_since = declared ? 25'd16 : ((&since) ? since : since + 25'd1);

  // records: type, slot, time, bits
  always_comb begin
    first_valid = decide & (restart_abort | declared | confirm_fail | drop);
    second_valid = decide & (preempt | (confirm_fail & drop));
    if (restart_abort) begin
      first_record = {DECODE_ABORT, slot, run_ts, 5'd2};
    end else if (start_idle) begin
      first_record = {SYNC_DECODE, slot, sync_time, 5'd0};
    end else if (preempt) begin
      first_record = {DECODE_ABORT, run_slot, run_ts, 5'd1};
    end else if (log_pending) begin
      first_record = {SYNC_PENDING, slot, sync_time, run_slot};
    end else if (confirm_fail) begin
      first_record = {CONFIRM_FAIL, slot, window_time, 4'd0, fail_abort};
    end else begin
      first_record = {PENDING_DROP, slot, block_time, 5'd0};
    end
    if (preempt) begin
      second_record = {SYNC_DECODE, slot, sync_time, 5'd0};
    end else begin
      second_record = {PENDING_DROP, slot, block_time, 5'd0};
    end
  end

  // decoder requests
  logic abort_request;
  logic start_request;
  logic run_change;

  assign run_change = decide & (start_idle | preempt | fail_abort | restart_abort);

  always_ff @(posedge clk) begin
    if (reset) begin
      abort_request <= 1'b0;
      start_request <= 1'b0;
    end else begin
      abort_request <= decide & (preempt | fail_abort | restart_abort);
      start_request <= decide & (start_idle | preempt);
    end
  end

  // decoder handshake; a new slot starts only after an aborted one has let busy fall
  typedef enum logic [1:0] {
    DEC_IDLE,
    DEC_RUN,
    DEC_DRAIN
  } dec_state_t;

  dec_state_t dec_state;
  logic       want_start;
  logic       finished;
  logic       launch;

  assign finished = dec_state == DEC_RUN & ~dec_busy & ~dec_start;
  assign launch = dec_state == DEC_IDLE & ~abort_request & (want_start | start_request) & ~dec_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_state <= DEC_IDLE;
      want_start <= 1'b0;
      dec_start <= 1'b0;
      dec_abort <= 1'b0;
    end else begin
      dec_start <= launch;
      dec_abort <= abort_request & dec_state == DEC_RUN & ~finished;
      if (abort_request) begin
        want_start <= start_request;
        if (dec_state == DEC_RUN) begin
          dec_state <= finished ? DEC_IDLE : DEC_DRAIN;
        end
      end else if (launch) begin
        want_start <= 1'b0;
        dec_state <= DEC_RUN;
      end else begin
        want_start <= want_start | start_request;
        if (finished | (dec_state == DEC_DRAIN & ~dec_busy)) begin
          dec_state <= DEC_IDLE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_slot <= '0;
      dec_sync_time <= '0;
    end else if (launch) begin
      dec_slot <= run_slot;
      dec_sync_time <= run_ts;
    end
  end

  // logical decoder state; a decision outranks a decode that ends in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      run_valid <= 1'b0;
      run_slot <= '0;
      run_ts <= '0;
      run_age <= '0;
      clear_valid <= 1'b0;
      clear_slot <= '0;
    end else begin
      if (decide & cleared_here) begin
        clear_valid <= 1'b0;
      end
      if (run_change) begin
        run_valid <= start_idle | preempt;
        if (start_idle | preempt) begin
          run_slot <= slot;
          run_ts <= sync_time;
          run_age <= start_idle ? start_age : age;
        end
      end else if (finished & ~abort_request & run_valid) begin
        run_valid <= 1'b0;
        clear_valid <= 1'b1;
        clear_slot <= run_slot;
      end
    end
  end

endmodule
