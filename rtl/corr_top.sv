module corr_top (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              stream_valid,
  input  logic              stream_block_start,
  input  logic [4:0]        stream_slot,
  input  logic [11:0]       stream_i,
  input  logic [11:0]       stream_q,
  input  logic              stream_restart,
  input  logic [31:0]       stream_time,

  input  logic [7:0]        sync_thr,
  input  logic [7:0]        confirm_thr,
  input  logic [23:0]       pend_timeout,
  output logic              corr_ready,

  output logic              ctx_ce,
  output logic              ctx_we,
  output logic [5:0]        ctx_addr,
  output logic [255:0]      ctx_wdata,
  input  logic [255:0]      ctx_rdata,

  output logic [5:0]        dly_ce,
  output logic [5:0]        dly_we,
  output logic [5:0][7:0]   dly_addr,
  output logic [5:0][255:0] dly_wdata,
  input  logic [5:0][255:0] dly_rdata,

  output logic              dec_start,
  output logic              dec_abort,
  output logic [4:0]        dec_slot,
  output logic [31:0]       dec_sync_time,
  input  logic              dec_busy,
  input  logic              dec_ending,

  input  logic              hist_req,
  input  logic [2:0]        hist_lane,
  input  logic [7:0]        hist_addr,
  output logic              hist_ack,
  output logic              hist_valid,
  output logic [251:0]      hist_data,

  output logic              evt_valid,
  input  logic              evt_ready,
  output logic [63:0]       evt_data
);

  logic [5:0] lane_start;
  logic [1:0] lane_slot;
  logic [5:0] tap_word;
  logic [5:0] extract_offset;
  logic [5:0] new_word;
  logic [5:0] new_offset;
  logic [5:0] new_sample;
  logic       lane_clear;
  logic [7:0] clear_addr;
  logic [5:0] tap_in;

  corr_core u_core (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .stream_valid       (stream_valid),
    .stream_block_start (stream_block_start),
    .stream_slot        (stream_slot),
    .stream_i           (stream_i),
    .stream_q           (stream_q),
    .stream_restart     (stream_restart),
    .stream_time        (stream_time),
    .sync_thr           (sync_thr),
    .confirm_thr        (confirm_thr),
    .pend_timeout       (pend_timeout),
    .corr_ready         (corr_ready),
    .ctx_ce             (ctx_ce),
    .ctx_we             (ctx_we),
    .ctx_addr           (ctx_addr),
    .ctx_wdata          (ctx_wdata),
    .ctx_rdata          (ctx_rdata),
    .lane_start         (lane_start),
    .lane_slot          (lane_slot),
    .tap_word           (tap_word),
    .extract_offset     (extract_offset),
    .new_word           (new_word),
    .new_offset         (new_offset),
    .new_sample         (new_sample),
    .lane_clear         (lane_clear),
    .clear_addr         (clear_addr),
    .tap_in             (tap_in),
    .dec_start          (dec_start),
    .dec_abort          (dec_abort),
    .dec_slot           (dec_slot),
    .dec_sync_time      (dec_sync_time),
    .dec_busy           (dec_busy),
    .dec_ending         (dec_ending),
    .evt_valid          (evt_valid),
    .evt_ready          (evt_ready),
    .evt_data           (evt_data)
  );

  // delay-line lanes, one at each delay memory
  logic [5:0][5:0]   lane_tap;
  logic [5:0]        lane_ack;
  logic [5:0]        lane_valid;
  logic [5:0][251:0] lane_data;

  for (genvar l = 0; l < 6; l++) begin : g_lane
    corr_lane u_lane (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .start      (lane_start[l]),
      .start_slot (lane_slot),
      .tap_word   (tap_word),
      .extract_offset (extract_offset),
      .new_word   (new_word),
      .new_offset (new_offset),
      .new_sample (new_sample),
      .clear      (lane_clear),
      .clear_addr (clear_addr),
      .tap        (lane_tap[l]),
      .hist_req   (hist_req & (hist_lane == 3'(l))),
      .hist_addr  (hist_addr),
      .hist_ack   (lane_ack[l]),
      .hist_valid (lane_valid[l]),
      .hist_data  (lane_data[l]),
      .mem_ce     (dly_ce[l]),
      .mem_we     (dly_we[l]),
      .mem_addr   (dly_addr[l]),
      .mem_wdata  (dly_wdata[l]),
      .mem_rdata  (dly_rdata[l])
    );
  end

  // lanes drive zero taps and answer one request at a time
  always_comb begin
    tap_in = '0;
    hist_data = '0;
    for (int l = 0; l < 6; l++) begin
      tap_in = tap_in | lane_tap[l];
      hist_data = hist_data | (lane_data[l] & {252{lane_valid[l]}});
    end
  end

  assign hist_ack = |lane_ack;
  assign hist_valid = |lane_valid;

endmodule
