module port_recorder (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        ch_valid,
  input logic        ch_block_start,
  input logic [4:0]  ch_slot,
  input logic [11:0] ch_i,
  input logic [11:0] ch_q,
  input logic        pclk,
  input logic        presetn,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [31:0] apb_prdata,
  input logic        apb_pready,
  input logic        apb_pslverr,
  input logic        evt_valid,
  input logic [63:0] evt_data,
  input logic        evt_irq
);

  // A reset clears its domain at the third edge after it falls, or the
  // fourth when the synchronizer resolves late, so recording starts at the
  // edge after the fourth. Nothing is recorded from a scan shift until both
  // resets have cleared the state that it leaves.
  localparam int CLEARING_EDGES = 4;

  int file = 0;
  string path = "";
  longint clk_edge = 0;
  longint pclk_edge = 0;
  int clk_reset_edges = 0;
  int pclk_reset_edges = 0;
  bit clk_defined = 0;
  bit pclk_defined = 0;
  bit known = 0;
  string last_channel = "";
  string last_event = "";
  string last_irq = "";

  initial begin
    if ($value$plusargs("port_record=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) begin
        $error("port recorder: cannot write %s", path);
      end
    end
  end

  // Ports are sampled at the rising edge, as a register behind them would
  // take them. The testbench drives its inputs on falling edges.
  always @(posedge clk) begin
    clk_edge++;
    if (scan_en !== 1'b0) begin
      if ((clk_defined || pclk_defined) && file != 0) begin
        $fdisplay(file, "off %0d", clk_edge);
      end
      clk_defined = 0;
      pclk_defined = 0;
      clk_reset_edges = 0;
    end else if (clk_defined && file != 0) begin
      record_clk();
    end

    if (rst_n === 1'b0 && scan_en === 1'b0) begin
      clk_reset_edges++;
      if (clk_reset_edges == CLEARING_EDGES && !clk_defined) begin
        clk_defined = 1;
        known = 0;
        if (file != 0) begin
          $fdisplay(file, "on clk %0d", clk_edge + 1);
        end
      end
    end else begin
      clk_reset_edges = 0;
    end
  end

  // Each group is written as a change list, with a line at the first
  // recorded edge and at every edge whose value differs from the edge before.
  task automatic record_clk();
    string channel;
    string event_record;
    string irq;

    // ch_valid in every cycle, ch_block_start, ch_slot, ch_i and ch_q while it is high
    channel = ch_valid === 1'b0 ? "0" : $sformatf("%b %b %h %h %h", ch_valid, ch_block_start, ch_slot, ch_i, ch_q);

    // evt_valid in every cycle, evt_data while it is high
    event_record = evt_valid === 1'b0 ? "0" : $sformatf("%b %h", evt_valid, evt_data);

    // evt_irq in every cycle
    irq = $sformatf("%b", evt_irq);

    if (!known || channel != last_channel) begin
      $fdisplay(file, "ch %0d %s", clk_edge, channel);
    end
    if (!known || event_record != last_event) begin
      $fdisplay(file, "evt %0d %s", clk_edge, event_record);
    end
    if (!known || irq != last_irq) begin
      $fdisplay(file, "irq %0d %s", clk_edge, irq);
    end
    last_channel = channel;
    last_event = event_record;
    last_irq = irq;
    known = 1;
  endtask

  // APB by the protocol, on pclk: apb_pready in every cycle of the access
  // phase, apb_pslverr with apb_pready, and apb_prdata with apb_pready on a read
  always @(posedge pclk) begin
    pclk_edge++;
    if (pclk_defined && clk_defined && file != 0 && apb_psel === 1'b1 && apb_penable === 1'b1) begin
      if (apb_pready !== 1'b1) begin
        $fdisplay(file, "apb %0d %0d %b", pclk_edge, clk_edge, apb_pready);
      end else if (apb_pwrite === 1'b1) begin
        $fdisplay(file, "apb %0d %0d %b %b", pclk_edge, clk_edge, apb_pready, apb_pslverr);
      end else begin
        $fdisplay(file, "apb %0d %0d %b %b %h", pclk_edge, clk_edge, apb_pready, apb_pslverr, apb_prdata);
      end
    end

    if (presetn === 1'b0 && scan_en === 1'b0) begin
      pclk_reset_edges++;
      if (pclk_reset_edges == CLEARING_EDGES && !pclk_defined) begin
        pclk_defined = 1;
        if (file != 0) begin
          $fdisplay(file, "on pclk %0d", pclk_edge + 1);
        end
      end
    end else begin
      pclk_reset_edges = 0;
    end
  end

  // scan_out is not recorded, since the interface defines it only in shift,
  // by the chains of the netlist, and the RTL ties it low
  final begin
    if (file != 0) begin
      $fdisplay(file, "end %0d %0d", clk_edge, pclk_edge);
      $fclose(file);
    end
  end

endmodule

bind bss_top port_recorder u_port_recorder (.*);
