module dec_top (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         stream_valid,
  input  logic [4:0]   stream_slot,
  input  logic [11:0]  stream_i,
  input  logic [11:0]  stream_q,
  input  logic         stream_restart,
  input  logic [31:0]  stream_time,

  input  logic         dec_start,
  input  logic         dec_abort,
  input  logic [4:0]   dec_slot,
  input  logic [31:0]  dec_sync_time,
  input  logic [3:0]   quality_shift,
  output logic         dec_busy,
  output logic         dec_ending,

  output logic         hist_req,
  output logic [2:0]   hist_lane,
  output logic [7:0]   hist_addr,
  input  logic         hist_ack,
  input  logic         hist_valid,
  input  logic [251:0] hist_data,

  output logic         sym_ce,
  output logic         sym_we,
  output logic [10:0]  sym_addr,
  output logic [38:0]  sym_wdata,
  input  logic [38:0]  sym_rdata,

  output logic         prev_ce,
  output logic         prev_we,
  output logic [10:0]  prev_addr,
  output logic [38:0]  prev_wdata,
  input  logic [38:0]  prev_rdata,

  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [63:0]  evt_data
);

  localparam logic [2:0] DECODED = 3'd5;
  localparam logic [2:0] DECODE_ABORT = 3'd6;
  localparam logic [4:0] NO_PEAK = 5'd3;
  localparam logic [1:0] COPY = 2'd0;
  localparam logic [1:0] CROSS = 2'd1;
  localparam logic [1:0] SEARCH = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    FILL,
    FORWARD,
    SPECTRUM,
    INVERSE,
    PEAK,
    FINISH,
    DRAIN
  } state_t;

  // datapath clock
  logic gated_clk;
  logic gate_enable;
  logic hist_pending;
  logic record_valid;

  assign gate_enable = reset | dec_start | dec_busy | record_valid | hist_pending;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // sequence
  state_t      state;
  logic [1:0]  symbol;
  logic [4:0]  slot;
  logic [31:0] sync_time;
  logic        abort;
  logic        kick;
  logic        fft_start;
  logic        fft_inverse;
  logic        fft_owner;
  logic        spectrum_start;
  logic [1:0]  spectrum_mode;
  logic [7:0]  bits [2];
  logic [7:0]  word;
  logic [3:0]  quality;
  logic        rejected;
  logic [1:0]  settle;

  logic        farrow_done;
  logic        spectrum_done;
  logic [10:0] peak;
  logic        passed;
  logic        fft_busy;
  logic        fft_done;
  logic [10:0] shift;

  // registered, because the abort fans out to every control register of the unit
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      abort <= 1'b0;
    end else begin
      abort <= dec_abort & dec_busy;
    end
  end

  // X conj(P) peaks at minus the relative shift, and the bits are the Gray code of shift / 8,
  // ATSC A/321, System Discovery and Signaling, section 5.3
  assign shift = 11'd0 - peak;
  assign word = shift[10:3] ^ {1'b0, shift[10:4]};

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      state <= IDLE;
      dec_busy <= 1'b0;
      symbol <= 2'd0;
      kick <= 1'b0;
      fft_start <= 1'b0;
      fft_inverse <= 1'b0;
      fft_owner <= 1'b0;
      spectrum_start <= 1'b0;
      spectrum_mode <= COPY;
      record_valid <= 1'b0;
      slot <= 5'd0;
      rejected <= 1'b0;
      dec_ending <= 1'b0;
      settle <= 2'd0;
    end else begin
      kick <= 1'b0;
      fft_start <= 1'b0;
      spectrum_start <= 1'b0;

      if (evt_valid & evt_ready) begin
        record_valid <= 1'b0;
      end

      if (abort && state != IDLE) begin
        dec_ending <= 1'b0;
        settle <= 2'd0;
        state <= DRAIN;
      end else begin
        case (state)
          IDLE: begin
            dec_ending <= 1'b0;
            if (dec_start) begin
              slot <= dec_slot;
              rejected <= 1'b0;
              symbol <= 2'd0;
              kick <= 1'b1;
              dec_busy <= 1'b1;
              state <= FILL;
            end
          end

          FILL: begin
            if (farrow_done) begin
              fft_start <= 1'b1;
              fft_inverse <= 1'b0;
              fft_owner <= 1'b1;
              state <= FORWARD;
            end
          end

          FORWARD: begin
            if (fft_done) begin
              fft_owner <= 1'b0;
              spectrum_start <= 1'b1;
              spectrum_mode <= (symbol == 2'd0) ? COPY : CROSS;
              state <= SPECTRUM;
            end
          end

          SPECTRUM: begin
            if (spectrum_done) begin
              if (symbol == 2'd0) begin
                symbol <= 2'd1;
                kick <= 1'b1;
                state <= FILL;
              end else begin
                fft_start <= 1'b1;
                fft_inverse <= 1'b1;
                fft_owner <= 1'b1;
                state <= INVERSE;
              end
            end
          end

          INVERSE: begin
            if (fft_done) begin
              fft_owner <= 1'b0;
              spectrum_start <= 1'b1;
              spectrum_mode <= SEARCH;
              state <= PEAK;
            end
          end

          // a failing symbol ends the decode and keeps its number for the record
          PEAK: begin
            if (spectrum_done) begin
              if (!passed) begin
                rejected <= 1'b1;
                state <= FINISH;
              end else if (symbol == 2'd3) begin
                state <= FINISH;
              end else begin
                bits[symbol[1]] <= word;
                symbol <= symbol + 2'd1;
                kick <= 1'b1;
                state <= FILL;
              end
            end
          end

          // The record register may still hold the last decode's record. Once it is free,
          // dec_ending is high for the three cycles before dec_busy falls and the first cycle
          // after, so that the correlator, which registers it, aborts only a decode that can
          // still drop its record. An abort up to the cycle of the store drops the new record.
          FINISH: begin
            if (!dec_abort) begin
              if (!dec_ending) begin
                dec_ending <= !record_valid;
              end else if (settle != 2'd2) begin
                settle <= settle + 2'd1;
              end else begin
                record_valid <= 1'b1;
                dec_busy <= 1'b0;
                settle <= 2'd0;
                state <= IDLE;
              end
            end
          end

          DRAIN: begin
            fft_owner <= 1'b0;
            if (!fft_busy) begin
              dec_busy <= 1'b0;
              state <= IDLE;
            end
          end

          default: state <= IDLE;
        endcase
      end
    end
  end

  assign evt_valid = record_valid;

  // start parameters and the record, a gate each, open in the cycle of their load
  logic start_clock;
  logic record_clock;
  logic take_start;
  logic store;

  assign take_start = !reset && state == IDLE && dec_start;
  assign store = !reset && !abort && state == FINISH && !dec_abort && dec_ending && settle == 2'd2;

  clock_gate u_start_gate (
    .clk       (gated_clk),
    .enable    (take_start),
    .scan_en   (scan_en),
    .gated_clk (start_clock)
  );

  always_ff @(posedge start_clock) begin
    sync_time <= dec_sync_time;
    quality <= quality_shift;
  end

  clock_gate u_record_gate (
    .clk       (gated_clk),
    .enable    (store),
    .scan_en   (scan_en),
    .gated_clk (record_clock)
  );

  always_ff @(posedge record_clock) begin
    if (rejected) begin
      evt_data <= {DECODE_ABORT, slot, sync_time, 14'd0, symbol, 3'd0, NO_PEAK};
    end else begin
      evt_data <= {DECODED, slot, sync_time, bits[0], bits[1], word};
    end
  end

  // symbol source and interpolator
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        sample_ready;
  logic        farrow_we;
  logic [10:0] farrow_addr;
  logic [38:0] farrow_wdata;

  // history position of the latest block, counted as the correlator counts
  // it; the 32-bit time wraps at a multiple of 256, not of 2688
  logic [11:0] block_position;
  logic [31:0] block_time;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_position <= 12'd2687;
    end else if (stream_valid && stream_slot == 5'd0) begin
      block_position <= (block_position == 12'd2687) ? 12'd0 : block_position + 12'd1;
    end
  end

  logic block_time_clock;

  clock_gate u_block_time_gate (
    .clk       (clk),
    .enable    (stream_valid && stream_slot == 5'd0),
    .scan_en   (scan_en),
    .gated_clk (block_time_clock)
  );

  always_ff @(posedge block_time_clock) begin
    block_time <= stream_time;
  end

  dec_source u_source (
    .clk           (gated_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .clear         (abort),
    .start         (kick),
    .symbol        (symbol),
    .slot          (slot),
    .sync_time     (sync_time),
    .stream_valid  (stream_valid),
    .stream_slot   (stream_slot),
    .stream_i      (stream_i),
    .stream_q      (stream_q),
    .stream_time   (stream_time),
    .block_position (block_position),
    .block_time    (block_time),
    .hist_req      (hist_req),
    .hist_lane     (hist_lane),
    .hist_addr     (hist_addr),
    .hist_ack      (hist_ack),
    .hist_valid    (hist_valid),
    .hist_data     (hist_data),
    .hist_pending  (hist_pending),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .sample_ready  (sample_ready)
  );

  dec_farrow u_farrow (
    .clk          (gated_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .clear        (abort),
    .start        (kick),
    .phase        ((symbol == 2'd0) ? 7'd104 : 7'd0),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_ready (sample_ready),
    .mem_we       (farrow_we),
    .mem_addr     (farrow_addr),
    .mem_wdata    (farrow_wdata),
    .done         (farrow_done)
  );

  // transform engine
  logic        fft_ce;
  logic        fft_we;
  logic [10:0] fft_addr;
  logic [38:0] fft_wdata;
  logic [4:0]  fft_exponent;

  dec_fft u_fft (
    .clk       (gated_clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .start     (fft_start),
    .inverse   (fft_inverse),
    .abort     (abort),
    .busy      (fft_busy),
    .done      (fft_done),
    .exponent  (fft_exponent),
    .mem_ce    (fft_ce),
    .mem_we    (fft_we),
    .mem_addr  (fft_addr),
    .mem_wdata (fft_wdata),
    .mem_rdata (sym_rdata)
  );

  // a restart of the slot reaches the decoder as an abort from the correlator
  logic unused;
  assign unused = stream_restart | (|fft_exponent);

  // spectrum passes and peak search
  logic        spectrum_ce;
  logic        spectrum_we;
  logic [10:0] spectrum_addr;
  logic [38:0] spectrum_wdata;

  dec_spectrum u_spectrum (
    .clk        (gated_clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .clear      (abort),
    .seed       (kick & (symbol == 2'd0)),
    .start      (spectrum_start),
    .mode       (spectrum_mode),
    .quality_shift (quality),
    .fft_start  (fft_start),
    .fft_we     (fft_we),
    .fft_wdata  (fft_wdata),
    .sym_ce     (spectrum_ce),
    .sym_we     (spectrum_we),
    .sym_addr   (spectrum_addr),
    .sym_wdata  (spectrum_wdata),
    .sym_rdata  (sym_rdata),
    .prev_ce    (prev_ce),
    .prev_we    (prev_we),
    .prev_addr  (prev_addr),
    .prev_wdata (prev_wdata),
    .prev_rdata (prev_rdata),
    .done       (spectrum_done),
    .peak       (peak),
    .passed     (passed)
  );

  // the transform engine drives the memory from its own registers while it owns it
  always_comb begin
    if (fft_owner) begin
      sym_ce = fft_ce;
      sym_we = fft_we;
      sym_addr = fft_addr;
      sym_wdata = fft_wdata;
    end else if (farrow_we) begin
      sym_ce = 1'b1;
      sym_we = 1'b1;
      sym_addr = farrow_addr;
      sym_wdata = farrow_wdata;
    end else begin
      sym_ce = spectrum_ce;
      sym_we = spectrum_we;
      sym_addr = spectrum_addr;
      sym_wdata = spectrum_wdata;
    end
  end

endmodule
