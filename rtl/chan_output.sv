module chan_output (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [23:0]  result_re,
  input  logic [23:0]  result_im,
  input  logic         result_write,
  input  logic         sequence_start,
  input  logic [119:0] shadow_bin_map,
  input  logic [7:0]   shadow_sync_thr,
  input  logic [7:0]   shadow_confirm_thr,
  input  logic         commit_req,
  output logic         commit_ack,
  output logic [7:0]   live_sync_thr,
  output logic [7:0]   live_confirm_thr,
  output logic         stream_valid,
  output logic         stream_block_start,
  output logic [4:0]   stream_slot,
  output logic [11:0]  stream_i,
  output logic [11:0]  stream_q,
  output logic         stream_restart,
  output logic [31:0]  stream_time,
  output logic         ch_valid,
  output logic         ch_block_start,
  output logic [4:0]   ch_slot,
  output logic [11:0]  ch_i,
  output logic [11:0]  ch_q
);

  // steps of the sequence; slot 0 reaches the stream 106 cycles after the last capture sample
  localparam int COMMIT_STEP = 29;
  localparam int LOOKUP_STEP = 30;
  localparam int LAST_STEP = 55;

  // rounding and saturation
  function automatic logic [11:0] channel_sample(input logic [23:0] bin);
    logic [15:0] rounded;
    rounded = 16'((bin + 24'd128) >> 8);
    if (rounded[15] && (rounded[14:11] != 4'hf)) begin
      channel_sample = 12'h800;
    end else if (!rounded[15] && (rounded[14:11] != 4'h0)) begin
      channel_sample = 12'h7ff;
    end else begin
      channel_sample = rounded[11:0];
    end
  endfunction

  // reorder buffer on a gated clock; output position p of the transform ends in entry
  // 31 - p, and holds bin bitreverse(p). Odd entries hold the complement, which saves an
  // inverter between stages.
  logic              reorder_clk;
  logic [31:0][23:0] reorder;

  clock_gate u_reorder_gate (
    .clk       (clk),
    .enable    (result_write),
    .scan_en   (scan_en),
    .gated_clk (reorder_clk)
  );

  always_ff @(posedge reorder_clk) begin
    reorder[0] <= {channel_sample(result_re), channel_sample(result_im)};
    for (int k = 1; k < 32; k++) begin
      reorder[k] <= ~reorder[k - 1];
    end
  end

  // sequence
  logic       sequence_active;
  logic [5:0] step;

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_active <= 1'b0;
      step <= 6'd0;
    end else if (sequence_start) begin
      sequence_active <= 1'b1;
      step <= 6'd0;
    end else if (sequence_active) begin
      sequence_active <= step != 6'(LAST_STEP);
      step <= step + 6'd1;
    end
  end

  // commit point and sequence end, registered from the step before
  logic commit_point;
  logic last_point;

  always_ff @(posedge clk) begin
    if (reset | sequence_start | ~sequence_active) begin
      commit_point <= 1'b0;
      last_point <= 1'b0;
    end else begin
      commit_point <= step == 6'(COMMIT_STEP - 1);
      last_point <= step == 6'(LAST_STEP - 1);
    end
  end

  // live map and thresholds, committed before the block's first lookup; the gates
  // take the reset so that a reset alone restores the map between commits
  logic                  live_clk;
  logic                  restart_clk;
  logic [23:0][4:0]      live_map;
  logic [23:0][4:0]      shadow_map;
  logic [23:0]           restart;

  assign shadow_map = shadow_bin_map;

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_ack <= 1'b0;
    end else begin
      commit_ack <= commit_point & commit_req;
    end
  end

  clock_gate u_live_gate (
    .clk       (clk),
    .enable    (reset | (commit_point & commit_req)),
    .scan_en   (scan_en),
    .gated_clk (live_clk)
  );

  always_ff @(posedge live_clk) begin
    if (reset) begin
      for (int s = 0; s < 24; s++) begin
        live_map[s] <= 5'(s);
      end
      live_sync_thr <= 8'd77;
      live_confirm_thr <= 8'd64;
    end else begin
      live_map <= shadow_map;
      live_sync_thr <= shadow_sync_thr;
      live_confirm_thr <= shadow_confirm_thr;
    end
  end

  clock_gate u_restart_gate (
    .clk       (clk),
    .enable    (reset | commit_point),
    .scan_en   (scan_en),
    .gated_clk (restart_clk)
  );

  always_ff @(posedge restart_clk) begin
    if (reset) begin
      restart <= '0;
    end else begin
      for (int s = 0; s < 24; s++) begin
        restart[s] <= commit_req & (shadow_map[s] != live_map[s]);
      end
    end
  end

  // bin lookup
  logic       lookup_valid;
  logic [4:0] lookup_slot;
  logic [4:0] lookup_bin;
  logic [4:0] lookup_step;

  assign lookup_step = 5'(step - 6'(LOOKUP_STEP));

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= sequence_active & (step >= 6'(LOOKUP_STEP)) & (step < 6'(LOOKUP_STEP + 24));
    end
  end

  always_ff @(posedge clk) begin
    lookup_slot <= lookup_step;
    lookup_bin <= (lookup_step < 5'd24) ? live_map[lookup_step] : 5'd0;
  end

  // stream to the correlator and the decoder
  logic [4:0]  lookup_entry;
  logic [23:0] lookup_sample;

  assign lookup_entry = ~{lookup_bin[0], lookup_bin[1], lookup_bin[2], lookup_bin[3], lookup_bin[4]};
  assign lookup_sample = reorder[lookup_entry] ^ {24{lookup_entry[0]}};

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_valid <= 1'b0;
      stream_block_start <= 1'b0;
      stream_restart <= 1'b0;
    end else begin
      stream_valid <= lookup_valid;
      stream_block_start <= lookup_valid & (lookup_slot == 5'd0);
      stream_restart <= lookup_valid & (lookup_slot < 5'd24) & restart[lookup_slot];
    end
  end

  // block time, one count a sequence
  logic time_clk;

  clock_gate u_time_gate (
    .clk       (clk),
    .enable    (reset | last_point),
    .scan_en   (scan_en),
    .gated_clk (time_clk)
  );

  always_ff @(posedge time_clk) begin
    if (reset) begin
      stream_time <= 32'd0;
    end else begin
      stream_time <= stream_time + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    stream_slot <= lookup_slot;
    stream_i <= lookup_sample[23:12];
    stream_q <= lookup_sample[11:0];
  end

  // two registers east
  logic        east_valid;
  logic        east_block_start;
  logic [4:0]  east_slot;
  logic [11:0] east_i;
  logic [11:0] east_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      east_valid <= 1'b0;
      east_block_start <= 1'b0;
      ch_valid <= 1'b0;
      ch_block_start <= 1'b0;
    end else begin
      east_valid <= stream_valid;
      east_block_start <= stream_block_start;
      ch_valid <= east_valid;
      ch_block_start <= east_block_start;
    end
  end

  always_ff @(posedge clk) begin
    east_slot <= stream_slot;
    east_i <= stream_i;
    east_q <= stream_q;
    ch_slot <= east_slot;
    ch_i <= east_i;
    ch_q <= east_q;
  end

endmodule
