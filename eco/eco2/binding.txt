# the patch module's ports against the routed base
# in PORT pin CELL/PIN: the net on that pin, or a copy of it through buffers
# and inverters of the same polarity nearer the patch; gatepin NAME/PIN: the
# net on that pin of the gate ahead of output NAME's buffer
in req_sync_n pin u_host.u_regs.u_sync_req.stage2$*/QN
in armed_n pin u_host.u_regs.armed$*/QN
in ack_n pin u_host.u_regs.ack$*/QN
in held_write_n pin u_host.u_apb.held_write$*/QN
in held_addr_n[{i}] pin u_host.u_apb.held_addr[{i}]$*/QN 0..9
in held_wdata2_n pin u_host.u_apb.held_wdata[2]$*/QN
in reset pin u_sync_rst.stage2$*/QN
in evt_drop_n pin u_host.u_evtq.dropped$*/QN
in overrun_n pin u_chan.u_capture.overrun$*/QN
in queue_enable gatepin evt_irq/A
in queue_valid gatepin evt_irq/B
in read_data2 pin u_host.u_regs.held_rdata[2]$*/D

# outputs take over these sinks; drivegate NAME: the output drives the net
# ahead of output NAME's buffer, and the gate that drove it is left open
out evt_irq drivegate evt_irq
out read_data2_next pin u_host.u_regs.held_rdata[2]$*/D

# flop NAME D-PORT QN-PORT like CELL: a spare scan flop on the clock and
# scan enable nets of CELL, chained between two flops of that clock net
flop u_host.u_regs.err_irq_enable err_irq_enable_next err_irq_enable_n like u_host.u_regs.cfg_irq_enable$*
flop u_host.u_regs.drop_nonzero drop_nonzero_next drop_nonzero_n like u_host.u_regs.cfg_irq_enable$*
flop u_host.u_regs.overrun_nonzero overrun_nonzero_next overrun_nonzero_n like u_host.u_regs.cfg_irq_enable$*

# the revision that the tie cells give
revision u_host.u_regs.u_revision 0x02
