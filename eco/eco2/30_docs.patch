diff --git a/doc/integration.rst b/doc/integration.rst
index d08d379..d7555be 100644
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -48,7 +48,7 @@ Bring-up
 #. Release both resets, then poll ``STATUS`` until ``ready`` is set (about 270 ``clk`` cycles, so the first few polls over APB already see it).
 #. Load the 384 filter coefficients: for each branch, write ``COEF_DATA0`` to ``COEF_DATA11`` and ``COEF_BRANCH``, then write ``COEF_COMMIT``.
 #. Write the bin map and both thresholds, then write ``COMMIT``.
-#. Set ``CTRL.enable`` (and ``CTRL.irq_enable`` if the interrupt is used).
+#. Set ``CTRL.enable``, with ``CTRL.irq_enable`` for an interrupt while a record waits and ``CTRL.err_irq_enable`` for one while ``EVT_DROP`` or ``OVERRUN`` is not zero.
 
 Channel samples leave on the east port from the first full block. The correlator holds every slot off detection for 2,508 channel samples (418 us) after the reset.
 
diff --git a/doc/interface.rst b/doc/interface.rst
index 74ea268..4f713b3 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -108,7 +108,7 @@ Ports
      - out
      - 1
      - clk
-     - high while the queue holds a record and ``CTRL.irq_enable`` is set
+     - high while the queue holds a record and ``CTRL.irq_enable`` is set, or while ``CTRL.err_irq_enable`` is set and ``EVT_DROP`` or ``OVERRUN`` is not zero
 
 The capture and channel ports are valid-only. ``cap_valid`` may come at any spacing; a sample sooner than ``CAPTURE_SPACING`` (4 cycles) after the previous accepted one is dropped and counted.
 
@@ -131,13 +131,13 @@ Registers
    * - 0x000
      - ``ID``
      - RO
-     - 0x42535301
-     - block identifier
+     - 0x42535302
+     - block identifier, with the revision in bits 7:0 (0x01 in the base of release 2.1, 0x02 with ECO 2)
    * - 0x004
      - ``CTRL``
      - RW
      - 0
-     - bit 0 ``enable`` (accept capture), bit 1 ``irq_enable``
+     - bit 0 ``enable`` (accept capture), bit 1 ``irq_enable``, bit 2 ``err_irq_enable`` (ECO 2; the base of release 2.1 reads 0 there)
    * - 0x008
      - ``STATUS``
      - RO
@@ -201,6 +201,76 @@ Registers
 
 A read of a shadow register returns the shadow value. A write to ``COMMIT`` or ``COEF_COMMIT`` while the previous one is still pending is accepted only after the pending one completes, because ``apb_pready`` waits for it. Writes to ``COEF_DATA`` or ``COEF_BRANCH`` while a coefficient commit is pending likewise wait, so a commit always writes the values that were set when it was requested.
 
+Interrupt
+---------
+
+``evt_irq`` is the OR of two terms, each formed without a register from registers of the clk domain. The queue term is high while the queue holds a record and ``irq_enable`` is set. The error term is high while ``err_irq_enable`` is set and ``EVT_DROP`` or ``OVERRUN`` is not zero. Each term therefore follows its registers in the clk cycle after the edge at which they change. The error term is a level. A saturated count holds it as any other count that is not zero, and it falls only when both counts are cleared, bit 2 is cleared or ``rst_n`` resets the clk domain. With ``err_irq_enable`` clear, every port behaves cycle for cycle as in the base of release 2.1 in functional mode, and only the value of ``ID`` differs.
+
+In the table, clk edges are numbered from the edge named in the first column.
+
+.. list-table::
+   :header-rows: 1
+
+   * - event
+     - the register changes at
+     - error term
+   * - a capture strobe dropped as an overrun, ``cap_valid`` sampled at edge E
+     - ``OVERRUN`` counts at E + 2
+     - rises after E + 2 when both counts were zero and bit 2 is set
+   * - a correlator record dropped on a full queue, taken at edge T
+     - ``EVT_DROP`` counts at T + 1
+     - rises after T + 1 when both counts were zero and bit 2 is set
+   * - a write-clear of ``EVT_DROP`` or ``OVERRUN``, served at edge S
+     - the count is 0 after S, or 1 when an event of that count is counted at S
+     - falls after S when the other count is zero
+   * - a write of ``CTRL``, served at edge S
+     - bit 2 after S
+     - follows bit 2 after S when a count is not zero
+
+``evt_irq`` changes with the error term unless the queue term is high.
+
+The serving edge S of an access is normally the third clk edge after the ``pclk`` edge that samples the access's setup phase, or the fourth when the request's synchronizer resolves late, provided the acknowledge of the previous access has fallen. ``apb_pready`` rises at the third ``pclk`` edge after S (the fourth when the acknowledge's synchronizer resolves late), so the new level of ``evt_irq`` stands for more than two ``pclk`` periods before the access completes.
+
+A write-clear loads its count with 1 when an event of that count is counted at the serving edge, and with 0 otherwise. An event counted at S - 1 or earlier is cleared with the rest. An event counted at S leaves the count at 1, and ``evt_irq`` stays high without a gap. An event counted d edges after S (d of 1 or more) leaves the count at 0 from S until it is counted, so ``evt_irq`` is low for d cycles and then high again.
+
+Resets
+~~~~~~
+
+``rst_n`` alone clears bit 2, both counts and the queue at the third clk edge after ``rst_n`` falls (two edges of the reset synchronizer and the edge that clears them, or the fourth when the synchronizer resolves late). ``evt_irq`` falls there and stays low while ``rst_n`` is low. After the reset, bit 2 and both counts read 0, and the error term stays low until bit 2 is written again and a count is made.
+
+``presetn`` alone resets only the APB slave. Bit 2, both counts and ``evt_irq`` keep their values in every cycle of it, and the counts go on counting.
+
+A write that sets bit 2, with its setup phase in the first ``pclk`` cycle after a reset:
+
+.. list-table::
+   :header-rows: 1
+
+   * - reset
+     - outcome
+   * - ``rst_n`` alone
+     - the pclk side still sees the clk domain in reset for two more ``pclk`` edges, so the access ends at once with ``apb_pslverr`` and has no effect, and bit 2 stays 0
+   * - ``presetn`` alone
+     - the slave starts the request at the third ``pclk`` edge after ``presetn`` rises, when its reset synchronizer has released it, and the write takes effect
+   * - both together
+     - either outcome, depending on which synchronizer into pclk releases first, and which one is free; ``apb_pslverr`` shows which, because an access refused with it has no effect
+
+A reset that falls in any clk cycle of a write that sets bit 2:
+
+.. list-table::
+   :header-rows: 1
+
+   * - reset
+     - outcome
+   * - ``rst_n``
+     - bit 2 reads 0 after the reset in every case. The access either completes without error, when the write was served before the pclk side saw the reset (the reset then clears the bit), or ends with ``apb_pslverr``. A request that the reset withdrew is never served after it.
+   * - ``presetn``
+     - the write takes effect entirely or not at all, so ``CTRL`` reads its old or its new value, and ``evt_irq`` follows the value that stands. Which one is free.
+
+Scan
+----
+
+The ECO adds three scan flops to the ``clk`` chains: the bit-2 flop and the two nonzero flags of the error term. A chain that takes new flops is longer by as many flops as it takes, so every bit shifted in ahead of them reaches ``scan_out`` that many shifts later. The chains, their lengths and their polarities are those given by the scan description of the ECO's netlist.
+
 Requests that meet
 ------------------
 
@@ -231,3 +301,7 @@ Requests that meet
      - the cause-3 record waits for the register with ``dec_busy`` high; neither record is lost or overwritten
    * - write to ``QUALITY`` and the start of a decode
      - a write that lands in the cycle in which the decoder accepts ``dec_start`` applies from the next decode
+   * - write-clear of ``EVT_DROP`` or ``OVERRUN`` and an event of the same count
+     - the count ends at 1 when the event is counted at the serving edge, and at 0 when it is counted earlier; section Interrupt gives the cycles of ``evt_irq``
+   * - write of ``CTRL`` bit 2 and ``rst_n`` or ``presetn``
+     - as in section Resets above
diff --git a/doc/specification.rst b/doc/specification.rst
index b6847a2..f667036 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -490,7 +490,14 @@ Events
      - ``DECODE_ABORT``
      - cause in 4:0 (1: preempted, 2: bin map changed, 3: no code peak, from release 1.1), failing symbol in 9:8 for cause 3
 
-The event queue holds 8 records. One entry is kept for decoder records, so correlator records can fill 7. A correlator record that finds no free entry is dropped and counted in ``EVT_DROP``. The decoder's record waits in the decoder until an entry is free, so a decoded wake-up is never lost to informational records. When both offer a record in one cycle, the decoder's is taken first. ``evt_irq`` is high while the queue holds a record and ``CTRL.irq_enable`` is set.
+The event queue holds 8 records. One entry is kept for decoder records, so correlator records can fill 7. A correlator record that finds no free entry is dropped and counted in ``EVT_DROP``. The decoder's record waits in the decoder until an entry is free, so a decoded wake-up is never lost to informational records. When both offer a record in one cycle, the decoder's is taken first. ``evt_irq`` is high while the queue holds a record and ``CTRL.irq_enable`` is set, or while the error interrupt below is high.
+
+Error interrupt
+~~~~~~~~~~~~~~~
+
+The host learns of correlator records dropped on a full queue (``EVT_DROP``) and of capture overruns (``OVERRUN``) from these counts alone. With ``CTRL.err_irq_enable`` (bit 2) set, either count that is not zero raises ``evt_irq`` as well, and the interrupt stays high until the host has cleared both counts or the bit. It came with ECO 2, a change of the metal layers of release 2.1, which also sets the revision in ``ID`` to 0x02. Bit 2 resets to 0, so software of the base sees no other change.
+
+The error term is ``err_irq_enable && (EVT_DROP != 0 || OVERRUN != 0)``, ORed with the queue's term. Each count has a nonzero flag that is loaded at the same edges as the count, cleared by a reset, set to the event by a write-clear and set otherwise. Because a count saturates, it returns to zero only on a reset or a write-clear, so the flag equals ``count != 0`` at every edge and the term needs no wide compare ahead of the port. It follows a count in the cycle after the edge at which the count changes, and a write-clear that meets an event of its count leaves the count at 1 (interface description, section Interrupt). ``rst_n`` clears the bit, both counts and both flags. ``presetn`` changes none of them.
 
 Unit interfaces
 ---------------
@@ -531,6 +538,8 @@ Records
 
 ``evt_valid`` and ``evt_ready`` of each unit follow the valid/ready rule of the event port: the data holds while valid is high and ready is low, and a record moves in a cycle with both high. The correlator offers types 1, 2, 3, 4 and 6, and the decoder types 5 and 6 (cause 3 only).
 
+Within the host, the event queue drives the queue term of ``evt_irq`` and the one-cycle ``evt_drop`` that counts a dropped record, and the register file drives the error term ``err_irq``. ``host_top`` ORs the two terms onto ``evt_irq``. ``EVT_DROP`` and ``OVERRUN`` count at the edge that samples their one-cycle pulses (``evt_drop``, and ``overrun`` from the channelizer), so the error term follows in the cycle after the pulse.
+
 Power
 -----
 
diff --git a/doc/verification.rst b/doc/verification.rst
index 2db04d4..75ab755 100644
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -68,7 +68,7 @@ Every run powers up with both resets, reads ``ID`` in the first ``pclk`` cycle a
 * every channel sample of every block is compared with ``bins.hex`` through the bin map that the testbench programmed,
 * ``ch_block_start`` and ``ch_slot`` must follow the slot sequence, and every block must leave exactly ``L_FIX`` cycles after the ``cap_valid`` of its sample 31,
 * every record is compared with ``events.hex``, slot by slot in order, and a ``DECODED`` record must follow its ``SYNC_DECODE``,
-* a record must hold while ``evt_valid`` is high and ``evt_ready`` low, and ``evt_irq`` must equal a waiting record and ``CTRL.irq_enable``,
+* a record must hold while ``evt_valid`` is high and ``evt_ready`` low, and ``evt_irq`` must equal a waiting record and ``CTRL.irq_enable``, or ``CTRL.err_irq_enable`` and a count that is not zero (section Error interrupt),
 * ``ch_valid``, ``evt_valid`` and ``evt_irq`` must be low while ``rst_n`` is low,
 * ``STATUS`` is read every 40,000 cycles.
 
@@ -236,7 +236,7 @@ Each unit has a short testbench under ``tests/unit/``, run by its ``run.sh`` in
    * - decoder FFT (``dec_fft``)
      - the FFT engine's bit-exact model
    * - host (``host``)
-     - the specification's registers, commits, a clk reset during a transfer, refused accesses and the event queue
+     - the specification's registers, commits, a clk reset during a transfer, refused accesses, the event queue and the cycles of the error interrupt
 
 Until release 1.1 the correlator's ``run.sh`` ended with the simulation's exit status, which is 0 whether the records match or not, so a correlator mismatch failed neither the script nor ``make unit``. This was found while the correlator run with the decode ending was written. The script now requires the simulation's summary line ``1 passed, 0 failed``. The two runs of release 1.0 passed with it.
 
@@ -732,3 +732,121 @@ Not covered
 * Sign-off's mutant and coverage checks of the design with the check ran in release 1.1 only in ``make signoff``. Since the check is part of the block's own RTL they also run in ``make function``, which CI runs, but no such run is recorded yet.
 
 In run 19, sign-off's coverage and mutant checks of the patched design of release 1.1 passed. Its mutant check drew one new control survivor, in the check's logic: ``state == SCAN`` held at one in ``state == SCAN && total > best`` (``dec_spectrum.sv``, line 402), which lets ``best`` and ``peak`` follow the outputs in every state of a search. The second pass reads the outputs of the search that set ``best`` to their largest power, so none of them exceeds it, and both registers are cleared at the start of each pass, so the mutant changes no verdict and no record. The survivors 0 and 1 of release 1.0 were drawn again. On the gated RTL of release 2.0 (run 24) the mutant check caught 30 of 30 mutants over all modules and 19 of 20 in control logic, and the one survivor is this same mutant, now at line 416. A mutant that only opens a gate in more cycles changes no output, so the top-level testbench cannot catch it. Such faults are caught by the gate checks of the unit benches instead (``make gating-faults``).
+
+Error interrupt
+---------------
+
+The error interrupt of ECO 2 (specification, section Error interrupt, and interface description, section Interrupt) is tested on the patched copy of release 2.1 by the top-level testbench, the host unit testbench and planted faults. The model covers the data path and the records, and no case and no record changes with bit 2, so the model, its tests and the cases are unchanged.
+
+Top-level testbench
+~~~~~~~~~~~~~~~~~~~
+
+The event checker also knows bit 2 as the testbench wrote it and the edge from which a count is not zero, and compares ``evt_irq`` in every cycle with the OR of both terms, with the two-cycle allowance of the queue term. It records the edges at which ``evt_irq`` rises and falls, so that a check can require an edge exactly. The capture driver can send one extra strobe two cycles after a sample at the 4-cycle spacing. The block drops and counts it and accepts every sample as before, so the case's channel samples and records stand. The driver records the edge that samples the first dropped strobe. Every run expects ``ID`` at 0x42535302, and the runs keep their cases and budgets.
+
+.. list-table::
+   :header-rows: 1
+
+   * - run
+     - added checks
+   * - ``overrun``
+     - ``CTRL`` at 5 (bit 2 without the queue interrupt). ``evt_irq`` is low over the first 12,800 samples and rises exactly after edge E + 2, where edge E samples the first dropped sample. Bit 2 cleared 64 cycles later lowers it within that write, and it stays low for 4,000 cycles in which every second sample is dropped. Setting bit 2 again raises it within the write, and the write-clear of ``OVERRUN`` after the run lowers it within the access.
+   * - ``evtq``
+     - ``CTRL`` at 7 during the traffic, where the held records hide the drops. With 7 records held and 19 drops counted, ``CTRL`` at 1 lowers ``evt_irq``, at 5 raises it from ``EVT_DROP`` alone, and 3 and 7 keep it high. The records then leave one at a time, ``evt_irq`` stays high after the last, and the write-clear of ``EVT_DROP`` lowers it within the access.
+   * - ``resets``
+     - ``CTRL`` written with all ones reads 7. A write of 4 in the first ``pclk`` cycle after ``rst_n`` alone must end with ``apb_pslverr`` and leave 0, after ``presetn`` alone must take effect, and after both together may do either, with ``CTRL`` as ``apb_pslverr`` says. ``rst_n`` and then ``presetn`` fall in each of 72 clk cycles of a write from ``CTRL`` 2 to 4: after every ``rst_n`` ``CTRL`` reads 0, and after every ``presetn`` it reads 2 or 4. Of these, 22 accesses end with ``apb_pslverr`` under ``rst_n``, and all 72 writes take effect under ``presetn``, because the slave's reset acts two ``pclk`` edges after ``presetn`` falls, when the request has already risen. In the traffic, ``CTRL`` is 7 and an extra strobe 200 samples before ``rst_n`` alone must raise ``evt_irq`` exactly. After that reset ``CTRL`` and ``OVERRUN`` read 0 and ``evt_irq`` stays low until the case starts again. In the replay an extra strobe 50 blocks before ``presetn`` alone raises ``evt_irq`` exactly, ``evt_irq`` neither rises nor falls from the start of ``presetn`` to the reads after it, and ``CTRL`` reads 7 and ``OVERRUN`` 1 after it and at the end of the run.
+
+The other runs keep bit 2 clear. The additions lengthen ``resets`` by 57,309 cycles to 1,492,451 (budget 1,866,664) and ``evtq`` by 562 cycles to 881,879, and leave ``overrun`` at 153,743.
+
+Host unit testbench
+~~~~~~~~~~~~~~~~~~~
+
+The host unit testbench records ``evt_irq`` and the register file's acknowledge after every clk edge, so that each edge below is checked exactly. The serving edge of an access is the edge at which the acknowledge rises.
+
+* ``CTRL`` reads 0 after reset, and a write of 0xFFFFFFFC reads back 4.
+* With bit 2 clear an overrun and a dropped record leave ``evt_irq`` low in every cycle.
+* Setting bit 2 with both counts at 1 raises ``evt_irq`` at the serving edge. Clearing ``EVT_DROP`` leaves it high, and clearing ``OVERRUN`` lowers it at the serving edge, more than 20 ns before ``apb_pready`` rises.
+* A first overrun raises ``evt_irq`` at the edge that samples the ``overrun`` pulse, and a first dropped record at the edge after the one that takes it.
+* Each count is write-cleared 16 times with its next event moved by one cycle each time, which places the event from 5 or 6 edges before to 9 or 10 edges after the serving edge. The count and ``evt_irq`` must follow the interface description for the distance found, and the sweep must have met the distances -1, 0 and 1.
+* With ``irq_enable`` and bit 2 set and records held, a write-clear of ``EVT_DROP`` leaves ``evt_irq`` high, a drop made then holds it while the queue empties, and the write-clear after that lowers it at the serving edge.
+* ``rst_n`` alone with ``evt_irq`` high from an overrun lowers it at the third edge after ``rst_n`` falls. ``CTRL`` and ``OVERRUN`` then read 0.
+* ``presetn`` alone with ``evt_irq`` high leaves it high in every cycle, and ``CTRL`` and ``OVERRUN`` keep their values.
+
+Reset cases
+~~~~~~~~~~~
+
+.. list-table::
+   :header-rows: 1
+
+   * - case
+     - covered by
+   * - ``rst_n`` alone in mid-traffic, bit 2 back to 0
+     - ``resets``, with the error interrupt high at the reset; the edge at which it falls, host unit testbench
+   * - ``presetn`` alone while the error interrupt is high
+     - ``resets`` in the replay; every cycle, host unit testbench
+   * - a write that sets bit 2 in the first cycle after each reset
+     - ``resets``, for ``rst_n``, ``presetn`` and both
+   * - each reset in each cycle of that write
+     - ``resets``, 72 clk cycles for each reset
+
+Planted faults
+~~~~~~~~~~~~~~
+
+Each fault in ``eco/eco2/faults/`` applies to the patched copy. The ECO's sign-off configuration lists them, with the faults of the base rewritten for the copy. Sign-off judges the last fault by the host unit testbench and the others by the top-level testbench. The table gives every run that failed.
+
+.. list-table::
+   :header-rows: 1
+
+   * - fault
+     - change
+     - caught by
+   * - ``bit2_ignored``
+     - a write of ``CTRL`` never sets bit 2
+     - ``resets`` (``CTRL`` reads 3 for 7), ``overrun`` and ``evtq`` (``evt_irq`` low)
+   * - ``error_term_without_drops``
+     - the error term leaves ``EVT_DROP`` out
+     - ``evtq`` (``evt_irq`` low with ``CTRL`` at 5)
+   * - ``error_term_without_overruns``
+     - the error term leaves ``OVERRUN`` out
+     - ``overrun`` and ``resets`` (``evt_irq`` low after the first overrun)
+   * - ``interrupt_held_after_clear``
+     - the error term remembers a count until the next reset
+     - ``overrun`` and ``evtq`` (``evt_irq`` high after the write-clear)
+   * - ``old_revision``
+     - ``ID`` reads 0x42535301
+     - every run, at the first read of ``ID``
+   * - ``error_term_registered``
+     - the error term passes a register, one cycle late
+     - the host unit testbench (``evt_irq`` rises one edge after the write of bit 2 is served), and ``overrun`` (the rise one edge late)
+
+Not covered
+~~~~~~~~~~~
+
+* At top level the edge at which a drop raises ``evt_irq`` is not checked, because the correlator's offer of the record is not seen at the ports and the held records hide the drops in ``evtq``. The host unit testbench checks it.
+* A write-clear that meets an event of its count is checked only in the host unit testbench, because the serving edge is not seen at the ports.
+* No run saturates a count, so a count held at 65,535 is not shown holding the interrupt. ``overrun`` reaches 8,000.
+* The fourth-edge cases of the interface description, where a synchronizer resolves late, are not simulated, as no metastability is.
+* The longer scan chain is left to the scan shift simulation of the ECO's netlist in the layout stage.
+* Sign-off's gate-level, coverage and mutant checks were not run on the patched copy here. They need the ECO's netlists or run outside ``make eco-function``.
+
+Results
+~~~~~~~
+
+These checks ran on the patched copy of release 2.1 at commit ``500d333``, four threads at most, on a machine shared with other work (load about 10):
+
+.. list-table::
+   :header-rows: 1
+
+   * - check
+     - result
+   * - ``make eco-unit ECO=eco2``
+     - every unit testbench passed, the host's with 0 errors
+   * - ``make eco-function ECO=eco2``
+     - lock, design and testbench passed, all seven runs with ``BENCH PASS``
+   * - sign-off's faults check on the ECO's configuration
+     - 16 of 16 faults caught, the 10 of the base and the 6 of the ECO
+   * - ``make model-test`` in the patched copy
+     - 66 passed
+   * - ``make unit`` on the base, without the patches
+     - every unit testbench passed
+
+Sign-off's testbench check noted that the seven runs took 121 s of RTL simulation, against the 40 s that keep the gate-level and mutant checks short. The base's runs took 122 s in the same check at the same load, so the figure reflects the load. The ECO's runs hold 0.7% more cycles than the base's (8,751,574 against 8,693,703).
