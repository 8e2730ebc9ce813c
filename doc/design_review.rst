Design review
=============

The plan was reviewed against the requirements before design work, and a second review added cases S1 to S5. Cases F1 to F3 were found after the RTL freeze, in the model, the scan chains and the four-state check. Each row gives the failing case, its severity, the fix that the specification and the RTL carry, and the testbench run or layout run that covers it. Runs are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After ``rst_n`` the contexts clear but the delay memories keep old contents, so the running sums subtract terms that were never added and keep a permanent error. After a reset in mid-traffic every slot detects on noise.
     - serious
     - The clk domain writes zeros to every word of the six delay memories, the 24 contexts and the 32 branch histories before ``STATUS.ready``.
     - ``resets``: ``rst_n`` in mid-traffic, then a bootstrap from the first block, channel samples and events compared exactly with the model. Gate-level runs from random starts.
   * - R2
     - ``rst_n`` held low during an APB access stalls the bus for the whole reset, and the request is then served late or dropped.
     - serious
     - ``rst_n`` also has a synchronizer into pclk. While it shows reset, accesses end at once with ``apb_pslverr``, a waiting request is withdrawn, and the clk side serves only a request that rises after its reset.
     - ``resets``: ``rst_n`` in each clk cycle of a write and of a read, an access in the first pclk cycle after each reset.
   * - R3
     - Two stations with colliding bootstraps: one takes the decoder every frame and the other is never decoded.
     - serious
     - Decodes have ages. A pending slot older than the running decode preempts it, and the preempted slot becomes pending. A pending slot without a sync for ``PEND_TIMEOUT`` is dropped.
     - ``collide``: pending, preemption and timeout.
   * - R4
     - A full bootstrap is about 1.9 million cycles, and sign-off repeats every run at gate level and for mutants.
     - serious
     - Cycle budgets for every run, capture at 4 cycles where the run allows, and only the workload holds full decodes.
     - The run table in the verification plan.
   * - R5
     - ``PFB_MULTS`` chosen only to reach an instance count would be logic added for size.
     - serious
     - ``PFB_MULTS`` sets the closest capture spacing that is accepted, and is chosen from 5, 6 and 8 with the cell count and placed timing as reasons.
     - ``overrun``: spacing 4 accepted, 3 counted as overruns.
   * - R6
     - A bin map written over several APB accesses is applied piecewise, so one block shows a channel twice.
     - minor
     - Shadow map and thresholds, applied together at a block boundary after one ``COMMIT`` write.
     - ``binswap``: a swap in mid-traffic checked block by block.
   * - R7
     - In shift mode the memory enables toggle and write random data into the coefficient words.
     - minor
     - The memory wrappers hold chip enable and write enable low while ``scan_en`` is high.
     - ``scan``: shift during traffic, then the output matches the case without reloading coefficients.
   * - R8
     - The latency estimate left out the FFT fill, and slot 0 may need the last bin.
     - minor
     - ``L_FIX`` = 108 cycles from the counted pipeline, 20 cycles under the requirement.
     - ``binswap``: the last bin sent to slot 0, latency measured on every block; ``workload`` prints ``latency_cycles``.
   * - R9
     - The symbol-0 copy spans 49 words in 28 of the 42 alignments.
     - minor
     - The copy reads up to 49 words from the word that holds sample ``ts - 2492``.
     - ``workload``: two decoded bootstraps at different alignments.
   * - R10
     - The stage budget left too little for scan flops, derates and the typical-only memory views.
     - minor
     - About 695 ps of logic between RVT flops and 725 ps between LVT flops; critical stages use LVT flops.
     - Placed timing at SS with scan flops, derates and uncertainty.
   * - R11
     - Hold into the memories at FF needs buffers that the estimate left out.
     - minor
     - About 3,000 hold buffers are allowed for in the cell estimate and the lane channel density.
     - Hold at FF after the clock tree.
   * - R12
     - Rows narrower than 14 um beside the memories get no taps, and the core edge overlapped two delay memories.
     - minor
     - ``u_ctx_ram`` abuts ``u_sym_ram``, the core starts at x 213.5, and slivers under 14 um are blocked.
     - The floorplan check in CI and the early sign-off run on the placed design.
   * - S1
     - A/321 multiplies the Zadoff-Chu sequence by a PN sequence that runs on across symbols. Without removing it, the cross spectrum of two symbols has random signs and the inverse FFT shows no peak.
     - serious
     - The decoder multiplies each active subcarrier of the cross spectrum by both symbols' PN signs. The stimulus is generated from the standard with PN.
     - ``workload``: decoded records against the bit-exact decoder, which must read B's sent bits. The model's decoder test shows wrong bits with PN removal switched off.
   * - S2
     - A false or silent pending slot keeps an idle decoder from every other station until it times out.
     - serious
     - Any sync starts an idle decoder. Only an older pending slot may preempt a running decode.
     - ``collide``: the idle decoder taken while another slot is pending.
   * - S3
     - Without per-slot scaling a station 20 dB below full scale rounds to zero in the 3-bit history and is never detected.
     - serious
     - Each slot has a power-of-two gain from its averaged level, kept in its context, and symmetric saturating rounding to three bits.
     - ``workload``: a station 20 dB below full scale is detected and decoded.
   * - S4
     - A bin map change during a decode reports bits mixed from two channels, and the slot's detector state passes to the new channel.
     - serious
     - A slot whose bin changes restarts: its decode is aborted without a record, its pending flag and detector are cleared and its fill count restarts.
     - ``collide``: a commit that moves the decoding slot's bin gives ``DECODE_ABORT`` with cause 2 and frees the decoder. ``binswap``: the changed slots restart.
   * - S5
     - Informational records fill the event queue while ``evt_ready`` is low, and a decoded wake-up is then dropped.
     - serious
     - The decoder holds its record until the queue accepts it, and one entry is kept for decoder records.
     - ``evtq``: correlator records limited to 7 entries and the rest counted.
   * - F1
     - A false sync peak on the slot that is being decoded. The RTL logs it and leaves the slot without a pending flag when the decode ends, while the model kept the slot pending, so the two would disagree at the slot's next sync or timeout.
     - minor
     - The specification takes the RTL's outcome: ``SYNC_PENDING`` with the slot's own number, the decode runs on, and the slot is not pending when it ends. The model follows it.
     - ``collide``: a lone sync of B during B's own decode. The model's own test and the correlator's unit testbench check the slot after the decode ends, which no top-level run reaches.
   * - F2
     - Six of the eight scan chains ended on flops without reset, so their ``scan_out`` bits stayed X in functional mode after reset and would spread X through a gate-level simulation of the chip.
     - minor
     - The stitcher ends every chain on a flop from a list of flops known after reset, which make regenerates from the synthesized netlist. Chain balance and the synchronizer rule are kept.
     - The floorplan check, and the four-state simulation of the final netlist (``scan_out`` read ``1xxxx1xx`` before the fix).
   * - F3
     - The four-state check ran on the RTL only, where an unknown reset or select takes a branch, so it could not see an X that the gates keep, such as F2.
     - minor
     - The check also runs on the final netlist in ``make signoff``, and the verification plan states what it covers.
     - ``make xprop-netlist``, which must fail on a netlist whose chain 0 ends on a flop without reset (``make xprop-netlist-bad``).
