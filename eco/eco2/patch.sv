// ECO 2 as a gate-level patch on the routed base, written from the RTL
// patch in terms of the base's own nets: each input is a register output
// (QN, so inverted) or a net named in binding.txt, and each output drives
// a new flop or takes over a pin of the base. The final netlist is proved
// equal to the patched RTL.
module eco2_patch (
  input  logic        req_sync_n,
  input  logic        armed_n,
  input  logic        ack_n,
  input  logic        held_write_n,
  input  logic [9:0]  held_addr_n,
  input  logic        held_wdata2_n,
  input  logic        reset,
  input  logic        evt_drop_n,
  input  logic        overrun_n,
  input  logic        err_irq_enable_n,
  input  logic        drop_nonzero_n,
  input  logic        overrun_nonzero_n,
  input  logic        queue_enable,
  input  logic        queue_valid,
  input  logic        read_data2,
  output logic        err_irq_enable_next,
  output logic        drop_nonzero_next,
  output logic        overrun_nonzero_next,
  output logic        evt_irq,
  output logic        read_data2_next
);

  logic [9:0] held_addr;
  logic write_strobe;
  logic err_irq_enable;

  assign held_addr = ~held_addr_n;
  assign write_strobe = ~req_sync_n & ~armed_n & ack_n & ~held_write_n;
  assign err_irq_enable = ~err_irq_enable_n;

  // CTRL bit 2, in the clock branch of the other CTRL bits
  assign err_irq_enable_next = ~reset & (write_strobe && held_addr == 10'h001 ? ~held_wdata2_n : err_irq_enable);
  assign read_data2_next = read_data2 | (held_write_n & held_addr == 10'h001 & err_irq_enable);

  // each count's nonzero flag: a write-clear leaves it set only with an
  // event in the same cycle, as the count, and an event sets it
  assign drop_nonzero_next = ~reset & (write_strobe && held_addr == 10'h007 ? ~evt_drop_n
                                       : ~evt_drop_n | ~drop_nonzero_n);
  assign overrun_nonzero_next = ~reset & (write_strobe && held_addr == 10'h008 ? ~overrun_n
                                          : ~overrun_n | ~overrun_nonzero_n);

  // The error term is one gate from the three flags, and the queue's term,
  // which the base's gate ahead of the port buffer made, joins it in the
  // last gate: the port path is short enough only when written as cells.
  logic error_term;
  logic evt_irq_n;

  AOI21x1_ASAP7_75t_R u_error_term (
    .A1 (drop_nonzero_n),
    .A2 (overrun_nonzero_n),
    .B  (err_irq_enable_n),
    .Y  (error_term)
  );

  AOI21x1_ASAP7_75t_R u_irq_gate (
    .A1 (queue_enable),
    .A2 (queue_valid),
    .B  (error_term),
    .Y  (evt_irq_n)
  );

  INVx2_ASAP7_75t_R u_irq_drive (
    .A (evt_irq_n),
    .Y (evt_irq)
  );

endmodule
