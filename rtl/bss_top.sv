module bss_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        cap_valid,
  input  logic [9:0]  cap_i,
  input  logic [9:0]  cap_q,

  output logic        ch_valid,
  output logic        ch_block_start,
  output logic [4:0]  ch_slot,
  output logic [11:0] ch_i,
  output logic [11:0] ch_q,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [63:0] evt_data,
  output logic        evt_irq
);

  // chains are stitched in the layout
  assign scan_out = 8'b0;

  // resets
  logic rst_n_clk;
  logic presetn_pclk;
  logic reset;
  logic preset;

  sync_2ff u_sync_rst (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_clk)
  );

  sync_2ff u_sync_preset (
    .clk (pclk),
    .d   (presetn),
    .q   (presetn_pclk)
  );

  assign reset = ~rst_n_clk;
  assign preset = ~presetn_pclk;

  // channel stream
  logic        stream_valid;
  logic        stream_block_start;
  logic [4:0]  stream_slot;
  logic [11:0] stream_i;
  logic [11:0] stream_q;
  logic        stream_restart;
  logic [31:0] stream_time;

  // configuration
  logic         cfg_enable;
  logic [119:0] shadow_bin_map;
  logic [7:0]   shadow_sync_thr;
  logic [7:0]   shadow_confirm_thr;
  logic         commit_req;
  logic         commit_ack;
  logic [7:0]   live_sync_thr;
  logic [7:0]   live_confirm_thr;
  logic [23:0]  cfg_pend_timeout;
  logic [3:0]   quality_shift;
  logic         coef_req;
  logic [4:0]   coef_branch;
  logic [215:0] coef_word;
  logic         coef_ack;

  // status
  logic chan_ready;
  logic corr_ready;
  logic overrun;

  // decoder control
  logic        dec_start;
  logic        dec_abort;
  logic [4:0]  dec_slot;
  logic [31:0] dec_sync_time;
  logic        dec_busy;
  logic        dec_ending;

  // symbol-0 copy
  logic         hist_req;
  logic [2:0]   hist_lane;
  logic [7:0]   hist_addr;
  logic         hist_ack;
  logic         hist_valid;
  logic [251:0] hist_data;

  // records
  logic        corr_evt_valid;
  logic        corr_evt_ready;
  logic [63:0] corr_evt_data;
  logic        dec_evt_valid;
  logic        dec_evt_ready;
  logic [63:0] dec_evt_data;

  // memory ports
  logic         pfb_ce;
  logic         pfb_we;
  logic [5:0]   pfb_addr;
  logic [255:0] pfb_wdata;
  logic [255:0] pfb_rdata;

  logic         ctx_ce;
  logic         ctx_we;
  logic [5:0]   ctx_addr;
  logic [255:0] ctx_wdata;
  logic [255:0] ctx_rdata;

  logic [5:0]        dly_ce;
  logic [5:0]        dly_we;
  logic [5:0][7:0]   dly_addr;
  logic [5:0][255:0] dly_wdata;
  logic [5:0][255:0] dly_rdata;

  logic         sym_ce;
  logic         sym_we;
  logic [10:0]  sym_addr;
  logic [38:0]  sym_wdata;
  logic [38:0]  sym_rdata;

  logic         prev_ce;
  logic         prev_we;
  logic [10:0]  prev_addr;
  logic [38:0]  prev_wdata;
  logic [38:0]  prev_rdata;

  chan_top u_chan (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .cap_valid          (cap_valid),
    .cap_i              (cap_i),
    .cap_q              (cap_q),
    .cfg_enable         (cfg_enable),
    .corr_ready         (corr_ready),
    .shadow_bin_map     (shadow_bin_map),
    .shadow_sync_thr    (shadow_sync_thr),
    .shadow_confirm_thr (shadow_confirm_thr),
    .commit_req         (commit_req),
    .commit_ack         (commit_ack),
    .live_sync_thr      (live_sync_thr),
    .live_confirm_thr   (live_confirm_thr),
    .coef_req           (coef_req),
    .coef_branch        (coef_branch),
    .coef_word          (coef_word),
    .coef_ack           (coef_ack),
    .chan_ready         (chan_ready),
    .overrun            (overrun),
    .pfb_ce             (pfb_ce),
    .pfb_we             (pfb_we),
    .pfb_addr           (pfb_addr),
    .pfb_wdata          (pfb_wdata),
    .pfb_rdata          (pfb_rdata),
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

  corr_top u_corr (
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
    .sync_thr           (live_sync_thr),
    .confirm_thr        (live_confirm_thr),
    .pend_timeout       (cfg_pend_timeout),
    .corr_ready         (corr_ready),
    .ctx_ce             (ctx_ce),
    .ctx_we             (ctx_we),
    .ctx_addr           (ctx_addr),
    .ctx_wdata          (ctx_wdata),
    .ctx_rdata          (ctx_rdata),
    .dly_ce             (dly_ce),
    .dly_we             (dly_we),
    .dly_addr           (dly_addr),
    .dly_wdata          (dly_wdata),
    .dly_rdata          (dly_rdata),
    .dec_start          (dec_start),
    .dec_abort          (dec_abort),
    .dec_slot           (dec_slot),
    .dec_sync_time      (dec_sync_time),
    .dec_busy           (dec_busy),
    .dec_ending         (dec_ending),
    .hist_req           (hist_req),
    .hist_lane          (hist_lane),
    .hist_addr          (hist_addr),
    .hist_ack           (hist_ack),
    .hist_valid         (hist_valid),
    .hist_data          (hist_data),
    .evt_valid          (corr_evt_valid),
    .evt_ready          (corr_evt_ready),
    .evt_data           (corr_evt_data)
  );

  dec_top u_dec (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .stream_valid       (stream_valid),
    .stream_slot        (stream_slot),
    .stream_i           (stream_i),
    .stream_q           (stream_q),
    .stream_restart     (stream_restart),
    .stream_time        (stream_time),
    .dec_start          (dec_start),
    .dec_abort          (dec_abort),
    .dec_slot           (dec_slot),
    .dec_sync_time      (dec_sync_time),
    .quality_shift      (quality_shift),
    .dec_busy           (dec_busy),
    .dec_ending         (dec_ending),
    .hist_req           (hist_req),
    .hist_lane          (hist_lane),
    .hist_addr          (hist_addr),
    .hist_ack           (hist_ack),
    .hist_valid         (hist_valid),
    .hist_data          (hist_data),
    .sym_ce             (sym_ce),
    .sym_we             (sym_we),
    .sym_addr           (sym_addr),
    .sym_wdata          (sym_wdata),
    .sym_rdata          (sym_rdata),
    .prev_ce            (prev_ce),
    .prev_we            (prev_we),
    .prev_addr          (prev_addr),
    .prev_wdata         (prev_wdata),
    .prev_rdata         (prev_rdata),
    .evt_valid          (dec_evt_valid),
    .evt_ready          (dec_evt_ready),
    .evt_data           (dec_evt_data)
  );

  host_top u_host (
    .pclk               (pclk),
    .preset             (preset),
    .rst_n              (rst_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .cfg_enable         (cfg_enable),
    .shadow_bin_map     (shadow_bin_map),
    .shadow_sync_thr    (shadow_sync_thr),
    .shadow_confirm_thr (shadow_confirm_thr),
    .commit_req         (commit_req),
    .commit_ack         (commit_ack),
    .cfg_pend_timeout   (cfg_pend_timeout),
    .quality_shift      (quality_shift),
    .coef_req           (coef_req),
    .coef_branch        (coef_branch),
    .coef_word          (coef_word),
    .coef_ack           (coef_ack),
    .chan_ready         (chan_ready),
    .corr_ready         (corr_ready),
    .overrun            (overrun),
    .dec_busy           (dec_busy),
    .dec_slot           (dec_slot),
    .corr_evt_valid     (corr_evt_valid),
    .corr_evt_ready     (corr_evt_ready),
    .corr_evt_data      (corr_evt_data),
    .dec_evt_valid      (dec_evt_valid),
    .dec_evt_ready      (dec_evt_ready),
    .dec_evt_data       (dec_evt_data),
    .evt_valid          (evt_valid),
    .evt_ready          (evt_ready),
    .evt_data           (evt_data),
    .evt_irq            (evt_irq)
  );

  // memories
  sram_64x256 u_pfb_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (pfb_ce),
    .we      (pfb_we),
    .addr    (pfb_addr),
    .wdata   (pfb_wdata),
    .rdata   (pfb_rdata)
  );

  sram_64x256 u_ctx_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ctx_ce),
    .we      (ctx_we),
    .addr    (ctx_addr),
    .wdata   (ctx_wdata),
    .rdata   (ctx_rdata)
  );

  sram_256x256 u_dly_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (dly_ce[0]),
    .we      (dly_we[0]),
    .addr    (dly_addr[0]),
    .wdata   (dly_wdata[0]),
    .rdata   (dly_rdata[0])
  );

  sram_256x256 u_dly_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (dly_ce[1]),
    .we      (dly_we[1]),
    .addr    (dly_addr[1]),
    .wdata   (dly_wdata[1]),
    .rdata   (dly_rdata[1])
  );

  sram_256x256 u_dly_ram2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (dly_ce[2]),
    .we      (dly_we[2]),
    .addr    (dly_addr[2]),
    .wdata   (dly_wdata[2]),
    .rdata   (dly_rdata[2])
  );

  sram_256x256 u_dly_ram3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (dly_ce[3]),
    .we      (dly_we[3]),
    .addr    (dly_addr[3]),
    .wdata   (dly_wdata[3]),
    .rdata   (dly_rdata[3])
  );

  sram_256x256 u_dly_ram4 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (dly_ce[4]),
    .we      (dly_we[4]),
    .addr    (dly_addr[4]),
    .wdata   (dly_wdata[4]),
    .rdata   (dly_rdata[4])
  );

  sram_256x256 u_dly_ram5 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (dly_ce[5]),
    .we      (dly_we[5]),
    .addr    (dly_addr[5]),
    .wdata   (dly_wdata[5]),
    .rdata   (dly_rdata[5])
  );

  sram_2048x39 u_sym_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sym_ce),
    .we      (sym_we),
    .addr    (sym_addr),
    .wdata   (sym_wdata),
    .rdata   (sym_rdata)
  );

  sram_2048x39 u_prev_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (prev_ce),
    .we      (prev_we),
    .addr    (prev_addr),
    .wdata   (prev_wdata),
    .rdata   (prev_rdata)
  );

endmodule
