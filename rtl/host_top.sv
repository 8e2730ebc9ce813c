module host_top (
  input  logic         pclk,
  input  logic         preset,
  input  logic         rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  output logic         cfg_enable,
  output logic [119:0] shadow_bin_map,
  output logic [7:0]   shadow_sync_thr,
  output logic [7:0]   shadow_confirm_thr,
  output logic         commit_req,
  input  logic         commit_ack,
  output logic [23:0]  cfg_pend_timeout,
  output logic [3:0]   quality_shift,
  output logic         coef_req,
  output logic [4:0]   coef_branch,
  output logic [215:0] coef_word,
  input  logic         coef_ack,
  input  logic         chan_ready,
  input  logic         corr_ready,
  input  logic         overrun,
  input  logic         dec_busy,
  input  logic [4:0]   dec_slot,
  input  logic         corr_evt_valid,
  output logic         corr_evt_ready,
  input  logic [63:0]  corr_evt_data,
  input  logic         dec_evt_valid,
  output logic         dec_evt_ready,
  input  logic [63:0]  dec_evt_data,
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [63:0]  evt_data,
  output logic         evt_irq
);

  // clk reset as seen from pclk
  logic rst_n_pclk;
  logic clk_in_reset;

  sync_2ff u_sync_clk_reset (
    .clk (pclk),
    .d   (rst_n),
    .q   (rst_n_pclk)
  );

  assign clk_in_reset = ~rst_n_pclk;

  // register handshake
  logic        req;
  logic        held_write;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;
  logic        ack;
  logic        ack_pclk;
  logic [31:0] held_rdata;
  logic        held_error;

  host_apb u_apb (
    .pclk         (pclk),
    .preset       (preset),
    .clk_in_reset (clk_in_reset),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .req          (req),
    .held_write   (held_write),
    .held_addr    (held_addr),
    .held_wdata   (held_wdata),
    .ack          (ack_pclk),
    .held_rdata   (held_rdata),
    .held_error   (held_error)
  );

  sync_2ff u_sync_ack (
    .clk (pclk),
    .d   (ack),
    .q   (ack_pclk)
  );

  logic       irq_enable_next;
  logic       err_irq_next;
  logic       queue_irq_next;
  logic       evt_drop;
  logic [3:0] queue_count;

  host_regs u_regs (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .req                (req),
    .held_write         (held_write),
    .held_addr          (held_addr),
    .held_wdata         (held_wdata),
    .ack                (ack),
    .held_rdata         (held_rdata),
    .held_error         (held_error),
    .cfg_enable         (cfg_enable),
    .irq_enable_next    (irq_enable_next),
    .err_irq_next       (err_irq_next),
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
    .ready              (chan_ready & corr_ready),
    .overrun            (overrun),
    .evt_drop           (evt_drop),
    .dec_busy           (dec_busy),
    .dec_slot           (dec_slot),
    .queue_count        (queue_count)
  );

  host_evtq u_evtq (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .irq_enable_next (irq_enable_next),
    .corr_valid      (corr_evt_valid),
    .corr_ready      (corr_evt_ready),
    .corr_data       (corr_evt_data),
    .dec_valid       (dec_evt_valid),
    .dec_ready       (dec_evt_ready),
    .dec_data        (dec_evt_data),
    .evt_valid       (evt_valid),
    .evt_ready       (evt_ready),
    .evt_data        (evt_data),
    .irq_next        (queue_irq_next),
    .dropped         (evt_drop),
    .count           (queue_count)
  );

  // The interrupt leaves from a register, since the port budget leaves no
  // room for a gate and a wire across the host. Its input is the next
  // cycle's value of both terms, so its edges stay where the terms change.
  always_ff @(posedge clk) begin
    if (reset) begin
      evt_irq <= 1'b0;
    end else begin
      evt_irq <= queue_irq_next || err_irq_next;
    end
  end

endmodule
