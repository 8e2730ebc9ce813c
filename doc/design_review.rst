Design review
=============

The plan was reviewed against the requirements before design work, and a second review added cases S1 to S5. Cases F1 to F3 were found after the RTL freeze, in the model, the scan chains and the four-state check. Cases E1 to E8 come from the review of the plan of ECO 1 (release 1.1), before its work began. Cases P1 and P2 come from the review of the plan of release 2.0, the power recovery, before its work began, and cases S21-1 to S21-5 from the review of the plan of release 2.1, spare cells in the base and ECO 2 on the metal layers only. Cases F30-1 to F30-5 come from the review of the plan of release 3.0, the 1.20 GHz speed grade, before its work began. The runs of S21-3 and S21-4 were first ECO 2's, on its patched copy, and are the block's own since release 3.0, whose locked testbench is ECO 2's. Each row gives the failing case, its severity, the fix that the specification and the RTL carry, and the testbench run or layout run that covers it. Runs are named by their ``+test`` plusarg, and the decoder unit testbench's runs by the names that its script prints. The unit runs, planted faults and model tests of E1 to E8 ran on a patched copy in release 1.1 and are now part of the project's own tests.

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
     - About 695 ps of logic between RVT flops and 725 ps between LVT flops at 943.4 ps, and 589 and 622 ps at the 833.3 ps of release 3.0 (clocking, section Stage budget); critical stages use LVT flops.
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
   * - E1
     - A noise-free DC offset interpolates to a constant whose only bin (0) is not an active subcarrier, so the inverse transform is all zeros. Peak and runner-up are 0, ``0 << s >= 0`` passes, and the slot gets ``DECODED``.
     - serious
     - The comparison is strict (``peak_power > runner_up << quality_shift``), so an all-zero output fails at every shift but 0.
     - Decoder unit testbench ``quality_dc``, the verdict bit for bit against the model. Planted fault ``quality_not_strict`` (the comparison made non-strict) fails the quality runs. Model tests of the DC offset and of the strict comparison.
   * - E2
     - A station with a tone 8 dB under it on one active subcarrier has a peak near 0.016 of the total output power, below any shift that still fails noise, so a check against the total would reject a wake-up that release 1.0 decodes.
     - serious
     - A second pass judges the peak against the largest output outside a guard of 520 outputs on each side of it, not against the total.
     - Decoder unit testbench ``quality_tone`` and ``quality_echo`` (an echo at the guard's edge). Planted fault ``guard_short`` (one output short) fails ``quality_echo``. The specification's derivation passes 16 tone positions by a factor of 2.02 or more at the reset value. Model test of the guard.
   * - E3
     - APB has no byte strobes, and the testbench and a release 1.0 driver write ``CTRL`` whole, so a field there is set to 0 (off) by every enable and the derived reset value never acts.
     - serious
     - A register of its own, ``QUALITY`` at 0x02C, read by the decoder when a decode starts.
     - The register checks of ``resets`` (reset value, write and read back, bits above 3:0 read 0), and every run passing with the check at its reset value. Decoder unit testbench ``quality_start_cycle_on`` and ``quality_start_cycle_off``: the shift is taken in the cycle of ``dec_start``. Planted fault ``shift_taken_live`` fails both.
   * - E4
     - With the queue full, a station's ``DECODED`` record waits in the decoder's record register, the idle decoder starts on a carrier, and a quality abort that ended at once would overwrite the wake-up or drop itself.
     - serious
     - The cause-3 record leaves by the same rule as ``DECODED``: it waits for the record register, and ``dec_busy`` stays high until it is stored.
     - Decoder unit testbench ``quality_held``. Planted fault ``held_record_overwritten`` fails it. ``evtq``: the cause-3 record enters the reserved entry with ``evt_ready`` held low.
   * - E5
     - A carrier in the workload either blocks station A's decode or reaches no verdict in its window, and a new run with a carrier and a decoded station would break the testbench's 40 s budget.
     - serious
     - The carrier goes into ``evtq``, whose 6,360 blocks are long enough for a verdict on symbol 1, and that run's records are derived again from the model. A station decoded after a carrier's abort is covered in the model and the unit testbenches.
     - ``evtq``: ``DECODE_ABORT`` cause 3 on symbol 1 at block 6,278. The other six runs keep the records of release 1.0 at the reset value, checked by running the model with the check on every case. Model test of a pending slot decoded after a quality abort.
   * - E6
     - The verdict on symbol 1 comes about 3,700 samples after the sync, not 1 ms, and every second sync of a carrier falls within its own decode, so the plan overstated the gain.
     - minor
     - The plan and the specification give 0.6 ms and about three fifths of the decoder's time.
     - The specification's figures: 3,615 samples at a capture spacing of 5, measured in the decoder unit testbench, and 59.3% of the time for a carrier alone in the model.
   * - E7
     - A preemption or bin-map abort in the cycle before, of or after a quality abort gives two ``DECODE_ABORT`` records for one decode, and a preempted slot stays pending.
     - minor
     - One record. A ``dec_abort`` up to the cycle of the store drops the decoder's record, and the correlator decides no abort while ``dec_ending`` is high. The specification gives the outcome in each cycle.
     - Decoder unit testbench ``quality_abort_-1``, ``_0``, ``_1`` and ``quality_preempt_-1``, ``_0``, ``_1``, with ``dec_abort`` in the cycle before, of and after the store. Planted fault ``abort_at_store_ignored`` fails ``quality_abort_0`` and ``quality_preempt_0``. On the correlator's side, the correlator unit testbench's run with ``--ending-blocks 3000`` raises ``dec_ending`` over the last 3,000 blocks of each decode, not for the decoder's four cycles, and checks that a preemption, a failed confirmation and a restart in that window abort nothing. Planted fault ``preempt_while_ending`` fails it.
   * - E8
     - Tens of new flops joined to the nearest chain leave it far longer than the others, where the floorplan check allows a difference of two.
     - minor
     - The new flops are spread over chains 0 to 6. Since the check is part of the block's own RTL, its flops are stitched with every other flop, and the finding applies to any later functional ECO.
     - The floorplan check and the scan shift simulation through every chain of the ECO's netlist, and of the block's own netlist since.
   * - P1
     - The memory-clearing sequencer loads only while ``clearing`` is high, so the plan would gate it. After the clearing its gate is closed, a ``rst_n`` alone in mid-traffic never reaches the flag, the clearing never runs, and every running sum keeps a permanent error. The block time counters likewise keep their values.
     - serious
     - Every gate whose registers take the synchronous reset has the reset in its enable, as ``u_dec.u_gate`` has had since release 1.0. The correlator's decision registers, which the clearing zeroes, have ``clearing`` in their gate's enable.
     - The channelizer, correlator and host unit testbenches (``tests/unit/chan``, ``corr`` and ``host``) assert ``rst_n`` alone while the gates are closed and expect every register under them at its reset value. No register under the decoder's new gates takes a reset. Planted faults ``chan_live_without_reset``, ``chan_sample_closed_in_clearing``, ``corr_held_without_reset``, ``corr_step_without_reset`` and ``host_reset_coef`` take the reset or the clearing out of an enable and fail their unit testbench (``make gating-faults``). The locked top-level run ``resets``, which asserts ``rst_n`` alone in mid-traffic and then replays the case exactly.
   * - P2
     - The two worst setup paths of release 1.1 (+31 to +38 ps at SS) end on rarely loaded registers, the correlator's event registers and the second pass's ``runner_up``, whose enable is a late comparison. As a gate enable it must arrive before the edge at the gate, a gate and a buffer above the registers, which costs one to two cell delays and puts both paths at or below zero.
     - serious
     - A group is gated only where its enable comes from a register or from registers through a few gates. The correlator's event entries, the detector's run registers and the second pass's ``runner_up``, ``best``, ``peak`` and ``index`` keep their multiplexers until their enable is computed a cycle earlier.
     - Sign-off's setup at SS and its gating check on every enable. ``make paths``, with the worst setup path at SS and hold path at FF into every gate's enable. The groups kept on multiplexers are listed in the clocking chapter, section Clock gates. In runs 25 and 26 sign-off's setup at SS was +37.1 ps with every gating check met, and the worst gate enable had +174 ps at SS in run 24.
   * - S21-1
     - One spare group for each 40 um square that holds standard cells gives about 46 groups, not 30, and with 30 on a regular grid the narrow strips (lane channel, street, decoder strip, north and east strips) lie more than 40 um from a group.
     - minor
     - One group for each square of a 40 um lattice that holds at least 100 um2 of free rows, at the centre of those rows: 45 groups of 20 cells, on the lattice in the wide regions and one a square, about 40 um apart, along each strip (the floorplan chapter, section Spare cells). The 900 spares are 1.6% of the routed cells.
     - The floorplan check counts the groups and each group's mix, ties and places, and measures every register's distance to the nearest group's centre against 40 um: 26.7 um at most on the placed layout of run 29, and 27.6 um on the placed and the routed layout of release 2.1 (run 32), where the ECO 2 level's check also passed. ``make check-floorplan-bad`` must see it fail with group g10 removed.
   * - S21-2
     - Groups dropped after global placement and left free are moved by legalization, so the stated reach describes places that the routed layout does not keep, and CI would not see it.
     - minor
     - The spare stage places every spare on free row sites, found by query, as a fixed instance before global placement, with two free sites on either side.
     - The same floorplan check on the placed layout in CI (``make ci``) and on the routed layout in ``make signoff`` (``check-floorplan-final``), with the same groups and places in both.
   * - S21-3
     - With bit 2 clear, ``ID`` reads the new revision, and the chain that takes the new flop is longer, with its upstream bits later by as many shifts.
     - minor
     - The interface description of ECO 2 stated both exceptions. As built, ECO 2 added three flops (the bit and a nonzero flag for each count), all to chain 3. Since release 3.0 these flops and ``ID`` 0x42535302 are part of the block's own RTL and chains, so neither is an exception.
     - ECO 2's testbench, the locked testbench since release 3.0, expects ``ID`` 0x42535302 in every run, and planted fault ``old_revision`` failed all seven in release 2.1. The scan description and the scan shift simulation of each netlist take its own chains.
   * - S21-4
     - Bit 2 crosses the pclk-to-clk handshake, and the plan tested a ``rst_n`` alone only.
     - minor
     - The interface description gives the outcome of a ``presetn`` alone while the error interrupt is high, of a write of bit 2 in the first cycle after each reset, and of each reset in each cycle of that write.
     - The locked top-level testbench, which is ECO 2's: ``rst_n`` alone in mid-traffic, ``presetn`` alone with the error interrupt high, a ``CTRL`` write in the first pclk cycle after each reset, and each reset in each of 72 clk cycles of such a write. The host unit testbench checks the edges exactly. Planted fault ``bit2_ignored`` failed ``resets``, ``overrun`` and ``evtq`` in release 2.1.
   * - S21-5
     - With eight filter-bank multipliers the capture spacing would be 3 cycles and a 32-sample block 96 cycles, shorter than the correlator's 120 cycles for 24 slot steps, and the overrun counter would not count the loss.
     - not applicable
     - The block has six multipliers and a capture spacing of 4 cycles (128 cycles a block), so nothing changes. A derivative with more multipliers keeps the spacing at 4 cycles or more.
     - None needed. The specification derives the spacing from the filter bank's multipliers (section Capture), and the locked testbench's ``overrun`` run drives samples closer than it.
   * - F30-1
     - At 833.3 ps the second pass's ``runner_up`` compare, +31 to +38 ps at 943.4 ps in release 1.1, falls to about -75 ps. Compared on registered operands without taking the cycle back, the verdict comes one cycle late, and a preemption decided three cycles after the old verdict then gives ``DECODE_ABORT`` with cause 1 where release 2.1 gives cause 3. The locked testbench compares records by content and order, and each equivalence proof compares a netlist with the changed RTL, so no check fails.
     - serious
     - Every output port is recorded in every cycle of the seven locked runs on release 2.1's ECO 2 RTL and on release 3.0's RTL, and a difference in any cycle where the interface defines the output fails. A retimed module is also proved against its release 2.1 version by a bounded sequential proof where the proof closes.
     - ``make port-compare`` in CI, which must fail when one event record moves by one cycle (``make port-compare-bad``), and ``make port-proof``, the bounded proof of ``host_top`` against release 2.1, 100 steps (verification plan, section Comparison with release 2.1).
   * - F30-2
     - The densest 40 um square drew 2.76 mW in release 2.1 and scales with the clock to about 3.12 mW before any faster cell is used, just under the floorplan's budget of 3.2 mW. That budget comes from a hand model of the grid that already reads 20.6 mV of the 21 mV limit in that square, so a budget derived again from the same model leaves no room.
     - minor
     - The budget is derived again from sign-off's analysed drop in that square at the new power, and the filter bank's placement density is lowered where the square still exceeds it.
     - ``make power-density`` and sign-off's static IR check.
   * - F30-3
     - The rule that sets each memory's clock level asks for hold at FF only. Two delay lines clocked two levels early, about 60 ps at SS, leave the tightest memory inputs about 30 ps of setup at 833.3 ps before any other loss.
     - minor
     - The rule also requires setup slack at SS at 833.3 ps on every input and output path of a memory at its chosen level. Where hold and setup cannot both be met, the memory keeps its level and its hold buffers.
     - The clock stage's print of each memory's arrival and the worst setup slack of its inputs and outputs, and sign-off's setup at SS.
   * - F30-4
     - Release 2.1's routed base clocks the delay lines on levels chosen for another tree, with 1,750 hold buffers on their inputs, so its memory paths look slower than they will be on release 3.0's tree, and a memory moved on those figures would move for nothing.
     - minor
     - The baseline times the memory class on the trial layout of run 33, whose levels follow the rule, or on release 3.0's own tree. No memory is moved on release 2.1's figures.
     - The baseline's run record (run 34).
   * - F30-5
     - ECO 2's metal path into ``evt_irq`` met its budget by 53 ps at 943.4 ps and would miss by about 57 ps at 833.3 ps, so the spare mix cannot carry a later port change that ends in a gate.
     - minor
     - Each spare group in the north and east strips, beside the port registers, gains a spare flop and a ``BUFx4``, so that a later port change can end in a register.
     - The floorplan check, which counts the mix of the north and east groups.
