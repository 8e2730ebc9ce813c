Undercroft-BSS interface
========================

This is what is seen at the ports and registers of ``bss_top``. Function, arithmetic and timing are given in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - 1.20 GHz datapath clock (833.3 ps)
   * - ``rst_n``
     - in
     - 1
     -
     - clk-domain reset, active low, at least 40 ns
   * - ``pclk``
     - in
     - 1
     -
     - 100 MHz APB clock, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - pclk-domain reset, active low, at least 40 ns
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - clk, pclk
     - scan chains 0 to 6 on ``clk``, chain 7 on ``pclk``
   * - ``cap_valid``
     - in
     - 1
     - clk
     - one cycle for each capture sample
   * - ``cap_i``, ``cap_q``
     - in
     - 10
     - clk
     - capture sample, two's complement
   * - ``ch_valid``
     - out
     - 1
     - clk
     - one cycle for each channel sample
   * - ``ch_block_start``
     - out
     - 1
     - clk
     - with slot 0 of each block
   * - ``ch_slot``
     - out
     - 5
     - clk
     - slot 0 to 23
   * - ``ch_i``, ``ch_q``
     - out
     - 12
     - clk
     - channel sample, two's complement
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - pclk
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - pclk
     - APB response
   * - ``evt_valid``, ``evt_ready``
     - out, in
     - 1
     - clk
     - event handshake
   * - ``evt_data``
     - out
     - 64
     - clk
     - event record, as in the specification's section Events (``DECODE_ABORT`` cause 3 from release 1.1)
   * - ``evt_irq``
     - out
     - 1
     - clk
     - high while the queue holds a record and ``CTRL.irq_enable`` is set, or while ``CTRL.err_irq_enable`` is set and ``EVT_DROP`` or ``OVERRUN`` is not zero

The capture and channel ports are valid-only. ``cap_valid`` may come at any spacing; a sample sooner than ``CAPTURE_SPACING`` (4 cycles) after the previous accepted one is dropped and counted.

APB
---

Every access takes the ``apb_psel``/``apb_penable`` sequence of AMBA APB. All registers lie in the clk domain, so ``apb_pready`` stays low for the handshake, which takes about four ``pclk`` cycles. ``apb_pslverr`` is high for an address that holds no register and for an access that is still waiting for the clk domain when the pclk side sees that domain in reset. A read that ends with it returns zero. A write to an address without a register has no effect, and section Resets gives what a write that meets ``rst_n`` leaves. Writes to read-only registers are ignored without error.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x42535302
     - bits 31:8 the block's name (0x425353), bits 7:0 the revision (specification, section Revision)
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``enable`` (accept capture), bit 1 ``irq_enable``, bit 2 ``err_irq_enable``
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``ready`` (clearing done), bit 1 ``dec_busy``, bits 6:2 ``dec_slot``, bit 8 ``commit_pending``, bit 9 ``coef_pending``, bits 19:16 event queue count
   * - 0x00C
     - ``SYNC_THR``
     - RW, shadow
     - 77
     - bits 7:0, sync threshold in 1/256
   * - 0x010
     - ``CONFIRM_THR``
     - RW, shadow
     - 64
     - bits 7:0, confirm threshold in 1/256
   * - 0x014
     - ``COMMIT``
     - WO
     -
     - any write applies the shadow bin map and thresholds to a later block (below); reads return ``commit_pending`` in bit 0
   * - 0x018
     - ``PEND_TIMEOUT``
     - RW
     - 0xFFFFFF
     - bits 23:0, channel samples without a sync peak before a pending slot is dropped
   * - 0x01C
     - ``EVT_DROP``
     - RO, write clears
     - 0
     - bits 15:0, correlator records dropped on a full queue, saturating
   * - 0x020
     - ``OVERRUN``
     - RO, write clears
     - 0
     - bits 15:0, capture samples dropped as overruns, saturating
   * - 0x024
     - ``COEF_BRANCH``
     - RW
     - 0
     - bits 4:0, branch for the next coefficient commit
   * - 0x028
     - ``COEF_COMMIT``
     - WO
     -
     - any write commits ``COEF_DATA0`` to ``COEF_DATA11`` to branch ``COEF_BRANCH``; reads return 0
   * - 0x02C
     - ``QUALITY``
     - RW
     - 3
     - bits 3:0 ``quality_shift``, the decode quality check, 0 for off; the decoder reads it when a decode starts (added in release 1.1; release 1.0 has no register here)
   * - 0x040 + 4t
     - ``COEF_DATA0`` .. ``COEF_DATA11``
     - RW
     - 0
     - bits 17:0, coefficient ``g[COEF_BRANCH][t]``, two's complement; reads return it sign-extended to 32 bits
   * - 0x080 + 4s
     - ``BIN_MAP0`` .. ``BIN_MAP23``
     - RW, shadow
     - ``s``
     - bits 4:0, bin sent in slot ``s``

Every bit outside a register's fields reads 0, apart from the sign of ``COEF_DATA``. A read of a shadow register returns the shadow value.

The channelizer copies the shadow registers to its live ones at one clk edge of each block, five edges before the edge that samples the block's slot 0 on ``ch_*``, and only while a ``COMMIT`` is pending. A ``COMMIT`` served at edge S therefore applies to the first block whose slot 0 is sampled on ``ch_*`` at edge S + 6 or later, with the shadow values written up to six edges before that sample. A ``COMMIT`` or shadow write served at the copy edge itself goes to the following block. A write to ``COMMIT`` never waits for a pending one. It completes within the usual handshake and joins the pending one, so the one copy applies every shadow value written up to it. ``commit_pending`` (bit 0 of ``COMMIT``, bit 8 of ``STATUS``) is set at the serving edge of a ``COMMIT`` and cleared at the edge after the copy that applies it.

A write to ``COEF_COMMIT``, ``COEF_DATA`` or ``COEF_BRANCH`` while a coefficient commit is pending waits for it with ``apb_pready`` low, so a coefficient commit always writes the values that were set when it was requested. Once ``STATUS.ready`` is set, the filter bank writes a coefficient commit and clears ``coef_pending`` within 6 clk edges of the commit's serving edge whatever the capture does, because every accepted sample leaves the coefficient memory a free cycle.

Interrupt
---------

``evt_irq`` is the OR of two terms. The queue term is high while the queue holds a record and ``irq_enable`` is set. The error term is high while ``err_irq_enable`` is set and ``EVT_DROP`` or ``OVERRUN`` is not zero. ``evt_irq`` leaves from a register that each clk edge loads with both terms as they stand after that edge. It therefore takes its new level at the same edge as the registers that form its terms, and holds it in the clk cycle after that edge. The error term is a level. A saturated count holds it as any other count that is not zero, and it falls only when both counts are cleared, bit 2 is cleared or ``rst_n`` resets the clk domain. With ``err_irq_enable`` clear, ``evt_irq`` is the queue term alone, which equals ``evt_valid`` after every edge while ``irq_enable`` is set.

In the table, clk edges are numbered from the edge named in the first column.

.. list-table::
   :header-rows: 1

   * - event
     - the register changes at
     - term
   * - a record stored in the empty queue at edge T
     - the queue count is 1 after T
     - the queue term rises after T when ``irq_enable`` is set
   * - the last record taken (``evt_valid`` and ``evt_ready`` high) at edge T
     - the queue count is 0 after T
     - the queue term falls after T
   * - a capture strobe dropped as an overrun, ``cap_valid`` sampled at edge E
     - ``OVERRUN`` counts at E + 2
     - the error term rises after E + 2 when both counts were zero and bit 2 is set
   * - a correlator record dropped on a full queue, taken at edge T
     - ``EVT_DROP`` counts at T + 1
     - the error term rises after T + 1 when both counts were zero and bit 2 is set
   * - a write-clear of ``EVT_DROP`` or ``OVERRUN``, served at edge S
     - the count is 0 after S, or 1 when an event of that count is counted at S
     - the error term falls after S when the other count is zero
   * - a write of ``CTRL``, served at edge S
     - bits 1 and 2 after S
     - each term follows its bit after S

``evt_irq`` changes with one term only while the other term is low.

The serving edge S of an access is normally the third clk edge after the ``pclk`` edge that samples the access's setup phase, or the fourth when the request's synchronizer resolves late, provided the acknowledge of the previous access has fallen. A read returns the registers as they stand before S. ``apb_pready`` rises at the third ``pclk`` edge after S (the fourth when the acknowledge's synchronizer resolves late), so the new level of ``evt_irq`` stands for more than two ``pclk`` periods before the access completes.

A write-clear loads its count with 1 when an event of that count is counted at the serving edge, and with 0 otherwise. An event counted at S - 1 or earlier is cleared with the rest. An event counted at S leaves the count at 1, and ``evt_irq`` stays high without a gap. An event counted d edges after S (d of 1 or more) leaves the count at 0 from S until it is counted, so ``evt_irq`` is low for d cycles and then high again.

Resets
~~~~~~

``rst_n`` alone clears bit 2, both counts and the queue at the third clk edge after ``rst_n`` falls (two edges of the reset synchronizer and the edge that clears them, or the fourth when the synchronizer resolves late). ``evt_irq`` falls there and stays low while ``rst_n`` is low. After the reset, bit 2 and both counts read 0, and the error term stays low until bit 2 is written again and a count is made.

A write that ``rst_n`` meets may have been served before the reset. It then ends with ``apb_pslverr`` unless its acknowledge reached the pclk side first, because the slave gives the clk domain's reset priority over the acknowledge. The reset returns every register to its reset value but keeps the coefficients, so a ``COEF_COMMIT`` that meets ``rst_n`` may have written its branch whatever its response, and the host must load that branch again after such a reset.

``presetn`` alone resets only the APB slave. Bit 2, both counts and ``evt_irq`` keep their values in every cycle of it, and the counts go on counting.

A write that sets bit 2, with its setup phase in the first ``pclk`` cycle after a reset:

.. list-table::
   :header-rows: 1

   * - reset
     - outcome
   * - ``rst_n`` alone
     - the pclk side still sees the clk domain in reset for two more ``pclk`` edges, so the access ends at once with ``apb_pslverr`` and has no effect, and bit 2 stays 0
   * - ``presetn`` alone
     - the slave starts the request at the third ``pclk`` edge after ``presetn`` rises, when its reset synchronizer has released it, and the write takes effect
   * - both together
     - either outcome, depending on which synchronizer into pclk releases first, and which one is free; ``apb_pslverr`` shows which, because here it refuses the access before the clk side sees it

A reset that falls in any clk cycle of a write that sets bit 2:

.. list-table::
   :header-rows: 1

   * - reset
     - outcome
   * - ``rst_n``
     - bit 2 reads 0 after the reset in every case. The access completes without error when its acknowledge reached the pclk side before the reset, and otherwise ends with ``apb_pslverr``, served or not. The reset clears the bit either way. A request that the reset withdrew is never served after it.
   * - ``presetn``
     - the write takes effect entirely or not at all, so ``CTRL`` reads its old or its new value, and ``evt_irq`` follows the value that stands. Which one is free.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - coefficient commit and the filter bank on ``u_pfb_ram``
     - the commit takes a free memory cycle within one capture spacing; a sample processed then uses the old or the new word entirely, and which one is free
   * - bin map and threshold commit and the block boundary
     - applied together to one block, with the cut-off of section Registers; every slot of a block uses one map
   * - correlator step and symbol-0 copy on a delay memory
     - the step has priority; the copy uses the free cycles and always finishes before the history is overwritten
   * - correlator and decoder records at the event queue
     - the decoder's record is taken first; the correlator's waits one cycle
   * - correlator record and a full queue
     - dropped and counted in ``EVT_DROP``; one entry stays reserved for the decoder
   * - sync peak and a busy decoder
     - the arbitration rule of the specification (decode, preempt or pending)
   * - APB access and ``rst_n``
     - while the pclk side sees the clk domain in reset the access ends at once with ``apb_pslverr``; an access already handed over is served entirely or not at all, and which is free. It can end with ``apb_pslverr`` after it was served, as section Resets gives.
   * - APB access and ``presetn``
     - the access is abandoned; a write already handed over may or may not take effect, entirely
   * - quality abort and a preemption or bin-map abort of the same decode
     - one record: the correlator's ``DECODE_ABORT`` (cause 1 or 2) when the correlator decides up to 2 cycles after the verdict, else the cause-3 record, with a would-be preempting sync logged as ``SYNC_PENDING`` and a restart without a record; the cycles are given in the specification's section Decode quality check
   * - quality abort and a ``DECODED`` record held in the decoder's record register
     - the cause-3 record waits for the register with ``dec_busy`` high; neither record is lost or overwritten
   * - write to ``QUALITY`` and the start of a decode
     - the decode takes a write served at the edge that opens the cycle in which the decoder accepts ``dec_start``, or earlier, and a later one from the next decode; for a start of the idle decoder that edge is ``T + 21 + 5s + j`` of the specification's section Correlator
   * - write-clear of ``EVT_DROP`` or ``OVERRUN`` and an event of the same count
     - the count ends at 1 when the event is counted at the serving edge, and at 0 when it is counted earlier; section Interrupt gives the cycles of ``evt_irq``
   * - write of ``CTRL`` bit 2 and ``rst_n`` or ``presetn``
     - as in section Resets above
