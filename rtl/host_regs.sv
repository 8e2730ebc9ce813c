module host_regs (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         req,
  input  logic         held_write,
  input  logic [9:0]   held_addr,
  input  logic [31:0]  held_wdata,
  output logic         ack,
  output logic [31:0]  held_rdata,
  output logic         held_error,
  output logic         cfg_enable,
  output logic         irq_enable_next,
  output logic         err_irq_next,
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
  input  logic         ready,
  input  logic         overrun,
  input  logic         evt_drop,
  input  logic         dec_busy,
  input  logic [4:0]   dec_slot,
  input  logic [3:0]   queue_count
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_SYNC_THR = 10'h003;
  localparam logic [9:0] ADDR_CONFIRM_THR = 10'h004;
  localparam logic [9:0] ADDR_COMMIT = 10'h005;
  localparam logic [9:0] ADDR_PEND_TIMEOUT = 10'h006;
  localparam logic [9:0] ADDR_EVT_DROP = 10'h007;
  localparam logic [9:0] ADDR_OVERRUN = 10'h008;
  localparam logic [9:0] ADDR_COEF_BRANCH = 10'h009;
  localparam logic [9:0] ADDR_COEF_COMMIT = 10'h00A;
  localparam logic [9:0] ADDR_QUALITY = 10'h00B;
  // ID: the block's name in bits 31:8, and the revision in bits 7:0 from
  // tie cells that a metal-only change can rejoin
  localparam logic [23:0] BLOCK_NAME = 24'h42_5353;
  localparam logic [7:0] REVISION = 8'h02;
  localparam logic [3:0] QUALITY_RESET = 4'd3;

  logic [7:0] revision;

  revision_id #(
    .REVISION (REVISION)
  ) u_revision (
    .revision (revision)
  );

  // request synchronizer
  logic req_sync;
  logic armed;
  logic serve;
  logic blocked;

  sync_2ff u_sync_req (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // address decode
  logic is_coef_data;
  logic is_bin_map;
  logic [3:0] coef_index;
  logic [4:0] bin_index;
  logic mapped;

  assign coef_index = held_addr[3:0];
  assign bin_index = held_addr[4:0];
  assign is_coef_data = (held_addr[9:4] == 6'h01) && (coef_index < 4'd12);
  assign is_bin_map = (held_addr[9:5] == 5'h01) && (bin_index < 5'd24);
  assign mapped = (held_addr <= ADDR_QUALITY) || is_coef_data || is_bin_map;

  // read data of the arrays, zero out of range
  logic [17:0] coef_read;
  logic [4:0]  bin_read;

  assign coef_read = is_coef_data ? coef_data[coef_index] : 18'd0;
  assign bin_read = is_bin_map ? bin_map[bin_index] : 5'd0;

  // A coefficient commit and its words wait for the previous commit, which the
  // filter bank writes within a few cycles whatever the capture does. A COMMIT
  // never waits: one written while another is pending joins it.
  assign blocked = held_write && (
    (held_addr == ADDR_COEF_COMMIT || held_addr == ADDR_COEF_BRANCH || is_coef_data) && coef_req);

  assign serve = req_sync && armed && !ack && !blocked;

  // handshake: serve only a request seen to rise after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      ack <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
      ack <= 1'b0;
    end else if (serve) begin
      armed <= 1'b0;
      ack <= 1'b1;
    end
  end

  // configuration written by the host, one register an entry
  logic       write_strobe;
  logic [17:0] coef_data [12];
  logic [4:0]  bin_map [24];

  assign write_strobe = serve && held_write;

  // one gate an address, open in the cycle of its write and while reset is high
  logic [11:0] coef_clock;
  logic [23:0] bin_clock;

  for (genvar tap = 0; tap < 12; tap++) begin : g_coef
    clock_gate u_coef_gate (
      .clk       (clk),
      .enable    (reset | (write_strobe && is_coef_data && coef_index == 4'(tap))),
      .scan_en   (scan_en),
      .gated_clk (coef_clock[tap])
    );

    logic [17:0] coefficient;

    always_ff @(posedge coef_clock[tap]) begin
      if (reset) begin
        coefficient <= 18'd0;
      end else begin
        coefficient <= held_wdata[17:0];
      end
    end

    assign coef_data[tap] = coefficient;
  end

  for (genvar slot = 0; slot < 24; slot++) begin : g_bin
    clock_gate u_bin_gate (
      .clk       (clk),
      .enable    (reset | (write_strobe && is_bin_map && bin_index == 5'(slot))),
      .scan_en   (scan_en),
      .gated_clk (bin_clock[slot])
    );

    logic [4:0] bin;

    always_ff @(posedge bin_clock[slot]) begin
      if (reset) begin
        bin <= 5'(slot);
      end else begin
        bin <= held_wdata[4:0];
      end
    end

    assign bin_map[slot] = bin;
  end

  always_comb begin
    for (int tap = 0; tap < 12; tap++) begin
      coef_word[18*tap +: 18] = coef_data[tap];
    end
    for (int slot = 0; slot < 24; slot++) begin
      shadow_bin_map[5*slot +: 5] = bin_map[slot];
    end
  end

  // the thresholds and the timeout, a gate each
  logic sync_thr_clock;
  logic confirm_thr_clock;
  logic timeout_clock;

  clock_gate u_sync_thr_gate (
    .clk       (clk),
    .enable    (reset | (write_strobe && held_addr == ADDR_SYNC_THR)),
    .scan_en   (scan_en),
    .gated_clk (sync_thr_clock)
  );

  always_ff @(posedge sync_thr_clock) begin
    if (reset) begin
      shadow_sync_thr <= 8'd77;
    end else begin
      shadow_sync_thr <= held_wdata[7:0];
    end
  end

  clock_gate u_confirm_thr_gate (
    .clk       (clk),
    .enable    (reset | (write_strobe && held_addr == ADDR_CONFIRM_THR)),
    .scan_en   (scan_en),
    .gated_clk (confirm_thr_clock)
  );

  always_ff @(posedge confirm_thr_clock) begin
    if (reset) begin
      shadow_confirm_thr <= 8'd64;
    end else begin
      shadow_confirm_thr <= held_wdata[7:0];
    end
  end

  clock_gate u_timeout_gate (
    .clk       (clk),
    .enable    (reset | (write_strobe && held_addr == ADDR_PEND_TIMEOUT)),
    .scan_en   (scan_en),
    .gated_clk (timeout_clock)
  );

  always_ff @(posedge timeout_clock) begin
    if (reset) begin
      cfg_pend_timeout <= 24'hFFFFFF;
    end else begin
      cfg_pend_timeout <= held_wdata[23:0];
    end
  end

  // The interrupt enables' next values also feed the evt_irq register in
  // host_top, which must change in the same cycle as they do.
  logic cfg_irq_enable;
  logic err_irq_enable;
  logic err_irq_enable_next;
  logic ctrl_write;

  assign ctrl_write = write_strobe && held_addr == ADDR_CTRL;
  assign irq_enable_next = ctrl_write ? held_wdata[1] : cfg_irq_enable;
  assign err_irq_enable_next = ctrl_write ? held_wdata[2] : err_irq_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_irq_enable <= 1'b0;
      err_irq_enable <= 1'b0;
    end else begin
      cfg_irq_enable <= irq_enable_next;
      err_irq_enable <= err_irq_enable_next;
    end
  end

  // fields too narrow for a gate of their own
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_enable <= 1'b0;
      quality_shift <= QUALITY_RESET;
      coef_branch <= 5'd0;
    end else if (write_strobe) begin
      case (held_addr)
        ADDR_CTRL: cfg_enable <= held_wdata[0];
        ADDR_QUALITY: quality_shift <= held_wdata[3:0];
        ADDR_COEF_BRANCH: coef_branch <= held_wdata[4:0];
        default: begin
        end
      endcase
    end
  end

  // commit requests. The channelizer copies the shadow registers at the edge
  // before its acknowledge, so a COMMIT served at that same edge is not in the
  // copy: the acknowledge then leaves the request pending for the next block.
  logic commit_served;

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_served <= 1'b0;
    end else begin
      commit_served <= write_strobe && held_addr == ADDR_COMMIT;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_req <= 1'b0;
    end else if (write_strobe && held_addr == ADDR_COMMIT) begin
      commit_req <= 1'b1;
    end else if (commit_ack && !commit_served) begin
      commit_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      coef_req <= 1'b0;
    end else if (write_strobe && held_addr == ADDR_COEF_COMMIT) begin
      coef_req <= 1'b1;
    end else if (coef_ack) begin
      coef_req <= 1'b0;
    end
  end

  // counters; a write clears, and a count in the same cycle survives
  logic clear_drop;
  logic clear_overrun;
  logic [15:0] drop_count;
  logic [15:0] overrun_count;

  assign clear_drop = write_strobe && held_addr == ADDR_EVT_DROP;
  assign clear_overrun = write_strobe && held_addr == ADDR_OVERRUN;

  logic drop_clock;
  logic overrun_clock;

  clock_gate u_drop_gate (
    .clk       (clk),
    .enable    (reset | clear_drop | evt_drop),
    .scan_en   (scan_en),
    .gated_clk (drop_clock)
  );

  always_ff @(posedge drop_clock) begin
    if (reset) begin
      drop_count <= 16'd0;
    end else if (clear_drop) begin
      drop_count <= {15'd0, evt_drop};
    end else if (drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  clock_gate u_overrun_gate (
    .clk       (clk),
    .enable    (reset | clear_overrun | overrun),
    .scan_en   (scan_en),
    .gated_clk (overrun_clock)
  );

  always_ff @(posedge overrun_clock) begin
    if (reset) begin
      overrun_count <= 16'd0;
    end else if (clear_overrun) begin
      overrun_count <= {15'd0, overrun};
    end else if (overrun_count != 16'hFFFF) begin
      overrun_count <= overrun_count + 16'd1;
    end
  end

  // Each count's nonzero flag changes at the edges at which the count does,
  // so it follows the count edge for edge: a saturating count returns to
  // zero only on a reset or a write-clear. The error term then needs no wide
  // compare ahead of the port.
  logic drop_nonzero;
  logic overrun_nonzero;
  logic drop_nonzero_next;
  logic overrun_nonzero_next;

  always_comb begin
    drop_nonzero_next = drop_nonzero;
    if (clear_drop) begin
      drop_nonzero_next = evt_drop;
    end else if (evt_drop) begin
      drop_nonzero_next = 1'b1;
    end
  end

  always_comb begin
    overrun_nonzero_next = overrun_nonzero;
    if (clear_overrun) begin
      overrun_nonzero_next = overrun;
    end else if (overrun) begin
      overrun_nonzero_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_nonzero <= 1'b0;
      overrun_nonzero <= 1'b0;
    end else begin
      drop_nonzero <= drop_nonzero_next;
      overrun_nonzero <= overrun_nonzero_next;
    end
  end

  // the error term of the next cycle
  assign err_irq_next = err_irq_enable_next && (drop_nonzero_next || overrun_nonzero_next);

  // read data, held for the pclk side until the acknowledge falls
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'b0;
    if (is_coef_data) begin
      read_value = {{14{coef_read[17]}}, coef_read};
    end else if (is_bin_map) begin
      read_value = {27'b0, bin_read};
    end else begin
      case (held_addr)
        ADDR_ID: read_value = {BLOCK_NAME, revision};
        ADDR_CTRL: read_value = {29'b0, err_irq_enable, cfg_irq_enable, cfg_enable};
        ADDR_STATUS: read_value = {12'b0, queue_count, 6'b0, coef_req, commit_req, 1'b0, dec_slot, dec_busy, ready};
        ADDR_SYNC_THR: read_value = {24'b0, shadow_sync_thr};
        ADDR_CONFIRM_THR: read_value = {24'b0, shadow_confirm_thr};
        ADDR_COMMIT: read_value = {31'b0, commit_req};
        ADDR_PEND_TIMEOUT: read_value = {8'b0, cfg_pend_timeout};
        ADDR_EVT_DROP: read_value = {16'b0, drop_count};
        ADDR_OVERRUN: read_value = {16'b0, overrun_count};
        ADDR_COEF_BRANCH: read_value = {27'b0, coef_branch};
        ADDR_QUALITY: read_value = {28'b0, quality_shift};
        default: read_value = 32'b0;
      endcase
    end
  end

  logic read_clock;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (serve),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    held_rdata <= held_write ? 32'b0 : read_value;
    held_error <= !mapped;
  end

endmodule
