module host_top_miter (
  input logic         clk,
  input logic         pclk,
  input logic         reset,
  input logic         preset,
  input logic         rst_n,
  input logic         scan_en,
  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pwrite,
  input logic [11:0]  apb_paddr,
  input logic [31:0]  apb_pwdata,
  input logic         commit_ack,
  input logic         coef_ack,
  input logic         chan_ready,
  input logic         corr_ready,
  input logic         overrun,
  input logic         dec_busy,
  input logic [4:0]   dec_slot,
  input logic         corr_evt_valid,
  input logic [63:0]  corr_evt_data,
  input logic         dec_evt_valid,
  input logic [63:0]  dec_evt_data,
  input logic         evt_ready
);

  // the ports of each version
  logic [31:0]  release_apb_prdata;
  logic         release_apb_pready;
  logic         release_apb_pslverr;
  logic         release_cfg_enable;
  logic [119:0] release_shadow_bin_map;
  logic [7:0]   release_shadow_sync_thr;
  logic [7:0]   release_shadow_confirm_thr;
  logic         release_commit_req;
  logic [23:0]  release_cfg_pend_timeout;
  logic [3:0]   release_quality_shift;
  logic         release_coef_req;
  logic [4:0]   release_coef_branch;
  logic [215:0] release_coef_word;
  logic         release_corr_evt_ready;
  logic         release_dec_evt_ready;
  logic         release_evt_valid;
  logic [63:0]  release_evt_data;
  logic         release_evt_irq;

  logic [31:0]  current_apb_prdata;
  logic         current_apb_pready;
  logic         current_apb_pslverr;
  logic         current_cfg_enable;
  logic [119:0] current_shadow_bin_map;
  logic [7:0]   current_shadow_sync_thr;
  logic [7:0]   current_shadow_confirm_thr;
  logic         current_commit_req;
  logic [23:0]  current_cfg_pend_timeout;
  logic [3:0]   current_quality_shift;
  logic         current_coef_req;
  logic [4:0]   current_coef_branch;
  logic [215:0] current_coef_word;
  logic         current_corr_evt_ready;
  logic         current_dec_evt_ready;
  logic         current_evt_valid;
  logic [63:0]  current_evt_data;
  logic         current_evt_irq;

  release_host_top u_release (
    .pclk               (pclk),
    .preset             (preset),
    .rst_n              (rst_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (release_apb_prdata),
    .apb_pready         (release_apb_pready),
    .apb_pslverr        (release_apb_pslverr),
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .cfg_enable         (release_cfg_enable),
    .shadow_bin_map     (release_shadow_bin_map),
    .shadow_sync_thr    (release_shadow_sync_thr),
    .shadow_confirm_thr (release_shadow_confirm_thr),
    .commit_req         (release_commit_req),
    .commit_ack         (commit_ack),
    .cfg_pend_timeout   (release_cfg_pend_timeout),
    .quality_shift      (release_quality_shift),
    .coef_req           (release_coef_req),
    .coef_branch        (release_coef_branch),
    .coef_word          (release_coef_word),
    .coef_ack           (coef_ack),
    .chan_ready         (chan_ready),
    .corr_ready         (corr_ready),
    .overrun            (overrun),
    .dec_busy           (dec_busy),
    .dec_slot           (dec_slot),
    .corr_evt_valid     (corr_evt_valid),
    .corr_evt_ready     (release_corr_evt_ready),
    .corr_evt_data      (corr_evt_data),
    .dec_evt_valid      (dec_evt_valid),
    .dec_evt_ready      (release_dec_evt_ready),
    .dec_evt_data       (dec_evt_data),
    .evt_valid          (release_evt_valid),
    .evt_ready          (evt_ready),
    .evt_data           (release_evt_data),
    .evt_irq            (release_evt_irq)
  );

  host_top u_current (
    .pclk               (pclk),
    .preset             (preset),
    .rst_n              (rst_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (current_apb_prdata),
    .apb_pready         (current_apb_pready),
    .apb_pslverr        (current_apb_pslverr),
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .cfg_enable         (current_cfg_enable),
    .shadow_bin_map     (current_shadow_bin_map),
    .shadow_sync_thr    (current_shadow_sync_thr),
    .shadow_confirm_thr (current_shadow_confirm_thr),
    .commit_req         (current_commit_req),
    .commit_ack         (commit_ack),
    .cfg_pend_timeout   (current_cfg_pend_timeout),
    .quality_shift      (current_quality_shift),
    .coef_req           (current_coef_req),
    .coef_branch        (current_coef_branch),
    .coef_word          (current_coef_word),
    .coef_ack           (coef_ack),
    .chan_ready         (chan_ready),
    .corr_ready         (corr_ready),
    .overrun            (overrun),
    .dec_busy           (dec_busy),
    .dec_slot           (dec_slot),
    .corr_evt_valid     (corr_evt_valid),
    .corr_evt_ready     (current_corr_evt_ready),
    .corr_evt_data      (corr_evt_data),
    .dec_evt_valid      (dec_evt_valid),
    .dec_evt_ready      (current_dec_evt_ready),
    .dec_evt_data       (dec_evt_data),
    .evt_valid          (current_evt_valid),
    .evt_ready          (evt_ready),
    .evt_data           (current_evt_data),
    .evt_irq            (current_evt_irq)
  );

  // Both clocks are free inputs of the solver, so every phase and ratio of
  // the two is tried. Edges are counted on the solver's own step.
  (* gclk *) logic step;

  logic       clk_before = 1'b0;
  logic       pclk_before = 1'b0;
  logic [1:0] clk_edges = 2'd0;
  logic [2:0] pclk_edges = 3'd0;

  always @(posedge step) begin
    clk_before <= clk;
    pclk_before <= pclk;
    if (clk && !clk_before && clk_edges != 2'd3) begin
      clk_edges <= clk_edges + 2'd1;
    end
    if (pclk && !pclk_before && clk_edges != 2'd0 && pclk_edges != 3'd4) begin
      pclk_edges <= pclk_edges + 3'd1;
    end
  end

  // Both domains start in reset, for three clk edges and four pclk edges
  // after the first clk edge, which flushes the synchronizers of rst_n and
  // of the acknowledge. Afterwards the resets are free as well.
  logic resetting;

  assign resetting = clk_edges != 2'd3 || pclk_edges != 3'd4;

  // functional mode only, since scan_en opens every clock gate and the
  // chains exist only in the netlist
  always @(*) begin
    assume (!scan_en);
    if (resetting) begin
      assume (reset);
      assume (preset);
      assume (!rst_n);
    end
  end

  // every port in every step after the reset, and evt_data while evt_valid
  // is high, where the interface defines it
  always @(*) begin
    if (!resetting) begin
      apb_prdata_equal: assert (current_apb_prdata == release_apb_prdata);
      apb_pready_equal: assert (current_apb_pready == release_apb_pready);
      apb_pslverr_equal: assert (current_apb_pslverr == release_apb_pslverr);
      cfg_enable_equal: assert (current_cfg_enable == release_cfg_enable);
      shadow_bin_map_equal: assert (current_shadow_bin_map == release_shadow_bin_map);
      shadow_sync_thr_equal: assert (current_shadow_sync_thr == release_shadow_sync_thr);
      shadow_confirm_thr_equal: assert (current_shadow_confirm_thr == release_shadow_confirm_thr);
      commit_req_equal: assert (current_commit_req == release_commit_req);
      cfg_pend_timeout_equal: assert (current_cfg_pend_timeout == release_cfg_pend_timeout);
      quality_shift_equal: assert (current_quality_shift == release_quality_shift);
      coef_req_equal: assert (current_coef_req == release_coef_req);
      coef_branch_equal: assert (current_coef_branch == release_coef_branch);
      coef_word_equal: assert (current_coef_word == release_coef_word);
      corr_evt_ready_equal: assert (current_corr_evt_ready == release_corr_evt_ready);
      dec_evt_ready_equal: assert (current_dec_evt_ready == release_dec_evt_ready);
      evt_valid_equal: assert (current_evt_valid == release_evt_valid);
      evt_data_equal: assert (!release_evt_valid || current_evt_data == release_evt_data);
      evt_irq_equal: assert (current_evt_irq == release_evt_irq);
    end
  end

`ifdef REACH
  // what the bound reaches, with the resets held off after the start
  logic error_seen = 1'b0;

  always @(posedge step) begin
    if (!resetting && current_evt_irq && !current_evt_valid) begin
      error_seen <= 1'b1;
    end
  end

  always @(*) begin
    if (!resetting) begin
      assume (!reset);
      assume (!preset);
      assume (rst_n);
      access_done: cover (current_apb_pready && !current_apb_pslverr);
      queue_irq: cover (current_evt_irq && current_evt_valid);
      error_irq: cover (current_evt_irq && !current_evt_valid);
      error_irq_cleared: cover (error_seen && !current_evt_irq);
    end
  end
`endif

endmodule
