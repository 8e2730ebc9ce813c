`timescale 1ns/1ps
module host_unit_tb;

  logic pclk = 0;
  logic clk = 0;
  logic preset_n = 0;
  logic rst_n = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic reset;
  logic preset;
  logic cfg_enable;
  logic [119:0] shadow_bin_map;
  logic [7:0] shadow_sync_thr;
  logic [7:0] shadow_confirm_thr;
  logic commit_req;
  logic commit_ack = 0;
  logic [23:0] cfg_pend_timeout;
  logic [3:0] quality_shift;
  logic coef_req;
  logic [4:0] coef_branch;
  logic [215:0] coef_word;
  logic coef_ack = 0;
  logic corr_evt_valid = 0;
  logic corr_evt_ready;
  logic [63:0] corr_evt_data = 0;
  logic dec_evt_valid = 0;
  logic dec_evt_ready;
  logic [63:0] dec_evt_data = 0;
  logic evt_valid;
  logic evt_ready = 0;
  logic [63:0] evt_data;
  logic evt_irq;
  int errors = 0;

  initial begin
    #2000000;
    $display("watchdog state=%0d req=%b ack=%b ackp=%b reset=%b preset=%b armed=%b reqsync=%b", dut.u_apb.state, dut.req, dut.ack, dut.ack_pclk, reset, preset, dut.u_regs.armed, dut.u_regs.req_sync);
    $finish;
  end

  always #5 pclk = ~pclk;
  always #0.4717 clk = ~clk;

  logic [1:0] rsync;
  logic [1:0] psync;
  always_ff @(posedge clk) rsync <= {rsync[0], rst_n};
  always_ff @(posedge pclk) psync <= {psync[0], preset_n};
  assign reset = ~rsync[1];
  assign preset = ~psync[1];

  host_top dut (
    .pclk(pclk), .preset(preset), .rst_n(rst_n),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .clk(clk), .reset(reset), .scan_en(1'b0),
    .cfg_enable(cfg_enable), .shadow_bin_map(shadow_bin_map),
    .shadow_sync_thr(shadow_sync_thr), .shadow_confirm_thr(shadow_confirm_thr),
    .commit_req(commit_req), .commit_ack(commit_ack), .cfg_pend_timeout(cfg_pend_timeout),
    .quality_shift(quality_shift),
    .coef_req(coef_req), .coef_branch(coef_branch), .coef_word(coef_word), .coef_ack(coef_ack),
    .chan_ready(1'b1), .corr_ready(1'b1), .overrun(1'b0), .dec_busy(1'b0), .dec_slot(5'd0),
    .corr_evt_valid(corr_evt_valid), .corr_evt_ready(corr_evt_ready), .corr_evt_data(corr_evt_data),
    .dec_evt_valid(dec_evt_valid), .dec_evt_ready(dec_evt_ready), .dec_evt_data(dec_evt_data),
    .evt_valid(evt_valid), .evt_ready(evt_ready), .evt_data(evt_data), .evt_irq(evt_irq)
  );

  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] data,
                     output logic [31:0] rdata, output logic err);
    @(posedge pclk);
    apb_psel <= 1;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= data;
    apb_penable <= 0;
    @(posedge pclk);
    apb_penable <= 1;
    do @(posedge pclk); while (!apb_pready);
    rdata = apb_prdata;
    err = apb_pslverr;
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  logic [31:0] value;
  logic err;

  initial begin
    #100;
    rst_n = 1;
    preset_n = 1;
    #100;
    apb(0, 12'h000, 0, value, err);
    if (value !== 32'h42535301 || err) begin errors++; $display("id %h %b", value, err); end
    apb(1, 12'h00C, 32'd99, value, err);
    apb(0, 12'h00C, 0, value, err);
    if (value !== 32'd99) begin errors++; $display("thr %h", value); end
    apb(1, 12'h084, 32'd31, value, err);
    apb(0, 12'h084, 0, value, err);
    if (value !== 32'd31 || shadow_bin_map[9:5] !== 5'd31) begin errors++; $display("map %h", value); end
    apb(0, 12'h088, 0, value, err);
    if (value !== 32'd2) begin errors++; $display("map2 %h", value); end
    apb(1, 12'h048, 32'h3FFFF, value, err);
    apb(0, 12'h048, 0, value, err);
    if (value !== 32'hFFFFFFFF) begin errors++; $display("coef %h", value); end
    apb(0, 12'h300, 0, value, err);
    if (!err) begin errors++; $display("unmapped no error"); end

    // quality shift: reset value, the field alone, and the decoder's copy
    apb(0, 12'h02C, 0, value, err);
    if (value !== 32'd3 || err || quality_shift !== 4'd3) begin errors++; $display("quality %h %b %h", value, err, quality_shift); end
    apb(1, 12'h02C, 32'hFFFFFFF9, value, err);
    apb(0, 12'h02C, 0, value, err);
    if (value !== 32'd9 || err || quality_shift !== 4'd9) begin errors++; $display("quality %h %b %h", value, err, quality_shift); end
    $display("regs done %0d", errors);
    // commit handshake
    apb(1, 12'h014, 1, value, err);
    if (!commit_req) begin errors++; $display("no commit req"); end
    fork
      begin
        repeat (50) @(posedge clk);
        commit_ack <= 1;
        @(posedge clk);
        commit_ack <= 0;
      end
      apb(1, 12'h014, 1, value, err);
    join
    $display("commit done %0d", errors);
    // reset of clk domain during a transfer
    for (int offset = 0; offset < 60; offset += 7) begin
      fork
        apb(1, 12'h004, 32'd1, value, err);
        begin
          repeat (offset) @(posedge clk);
          rst_n = 0;
          #40;
          rst_n = 1;
        end
      join
      #200;
      apb(0, 12'h004, 0, value, err);
      if (err) begin errors++; $display("offset %0d err after reset", offset); end
    end
    $display("offsets done %0d", errors);
    apb(0, 12'h02C, 0, value, err);
    if (value !== 32'd3 || quality_shift !== 4'd3) begin errors++; $display("quality after reset %h %h", value, quality_shift); end
    // access while clk in reset
    rst_n = 0;
    #60;
    apb(0, 12'h000, 0, value, err);
    if (!err || value !== 0) begin errors++; $display("no error in reset"); end
    rst_n = 1;
    #100;
    // events: corr fills 7, then dropped
    evt_ready = 0;
    for (int k = 0; k < 10; k++) begin
      @(negedge clk);
      corr_evt_valid <= 1;
      corr_evt_data <= 64'(k);
    end
    @(negedge clk);
    corr_evt_valid <= 0;
    dec_evt_valid <= 1;
    dec_evt_data <= 64'hDEC;
    @(negedge clk);
    dec_evt_valid <= 0;
    apb(0, 12'h01C, 0, value, err);
    if (value !== 3) begin errors++; $display("drop %0d", value); end
    @(negedge clk);
    evt_ready = 1;
    for (int k = 0; k < 8; k++) begin
      if (!evt_valid || evt_data !== (k < 7 ? 64'(k) : 64'hDEC)) begin errors++; $display("evt %0d %h", k, evt_data); end
      @(negedge clk);
    end
    if (evt_valid) begin errors++; $display("queue not empty"); end
    $display("host unit errors %0d", errors);
    $finish;
  end

endmodule
