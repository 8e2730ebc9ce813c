module chan_top #(
  parameter int PFB_MULTS = 6
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         cap_valid,
  input  logic [9:0]   cap_i,
  input  logic [9:0]   cap_q,
  input  logic         cfg_enable,
  input  logic         corr_ready,
  input  logic [119:0] shadow_bin_map,
  input  logic [7:0]   shadow_sync_thr,
  input  logic [7:0]   shadow_confirm_thr,
  input  logic         commit_req,
  output logic         commit_ack,
  output logic [7:0]   live_sync_thr,
  output logic [7:0]   live_confirm_thr,
  input  logic         coef_req,
  input  logic [4:0]   coef_branch,
  input  logic [215:0] coef_word,
  output logic         coef_ack,
  output logic         chan_ready,
  output logic         overrun,
  output logic         pfb_ce,
  output logic         pfb_we,
  output logic [5:0]   pfb_addr,
  output logic [255:0] pfb_wdata,
  input  logic [255:0] pfb_rdata,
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
  output logic [11:0]  ch_q,
  // clock gates open in shift; left unconnected it means functional mode
  input  logic         scan_en = 1'b0
);

  // the shortest capture spacing is the number of product cycles a sample
  localparam int CAPTURE_SPACING = (24 + PFB_MULTS - 1) / PFB_MULTS;

  logic        accept_enable;
  logic        block_accept;
  logic        feed_valid;
  logic        feed_first;
  logic [19:0] feed_sample;

  assign accept_enable = cfg_enable & chan_ready & corr_ready;

  chan_capture #(
    .SPACING (CAPTURE_SPACING)
  ) u_capture (
    .clk          (clk),
    .reset        (reset),
    .cap_valid    (cap_valid),
    .cap_i        (cap_i),
    .cap_q        (cap_q),
    .enable       (accept_enable),
    .overrun      (overrun),
    .block_accept (block_accept),
    .feed_valid   (feed_valid),
    .feed_first   (feed_first),
    .feed_sample  (feed_sample)
  );

  logic        branch_write;
  logic [4:0]  branch_index;
  logic [18:0] branch_i;
  logic [18:0] branch_q;

  chan_pfb #(
    .MULTS (PFB_MULTS)
  ) u_pfb (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .feed_valid   (feed_valid),
    .feed_first   (feed_first),
    .feed_sample  (feed_sample),
    .coef_req     (coef_req),
    .coef_branch  (coef_branch),
    .coef_word    (coef_word),
    .coef_ack     (coef_ack),
    .clear_done   (chan_ready),
    .pfb_ce       (pfb_ce),
    .pfb_we       (pfb_we),
    .pfb_addr     (pfb_addr),
    .pfb_wdata    (pfb_wdata),
    .pfb_rdata    (pfb_rdata),
    .branch_write (branch_write),
    .branch_index (branch_index),
    .branch_i     (branch_i),
    .branch_q     (branch_q)
  );

  logic [23:0] result_re;
  logic [23:0] result_im;
  logic        result_write;
  logic        sequence_start;

  chan_fft u_fft (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .block_accept    (block_accept),
    .branch_write    (branch_write),
    .branch_index    (branch_index),
    .branch_i        (branch_i),
    .branch_q        (branch_q),
    .result_re       (result_re),
    .result_im       (result_im),
    .result_write    (result_write),
    .sequence_start  (sequence_start)
  );

  chan_output u_output (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .result_re          (result_re),
    .result_im          (result_im),
    .result_write       (result_write),
    .sequence_start     (sequence_start),
    .shadow_bin_map     (shadow_bin_map),
    .shadow_sync_thr    (shadow_sync_thr),
    .shadow_confirm_thr (shadow_confirm_thr),
    .commit_req         (commit_req),
    .commit_ack         (commit_ack),
    .live_sync_thr      (live_sync_thr),
    .live_confirm_thr   (live_confirm_thr),
    .stream_valid       (stream_valid),
    .stream_block_start (stream_block_start),
    .stream_slot        (stream_slot),
    .stream_i           (stream_i),
    .stream_q           (stream_q),
    .stream_restart     (stream_restart),
    .stream_time        (stream_time),
    .ch_valid           (ch_valid),
    .ch_block_start     (ch_block_start),
    .ch_slot            (ch_slot),
    .ch_i               (ch_i),
    .ch_q               (ch_q)
  );

endmodule
