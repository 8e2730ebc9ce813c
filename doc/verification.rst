Verification
============

``bss_top`` is verified against the specification with a reference model written before the RTL and a self-checking top-level testbench written from the specification by someone other than the RTL's author. Sign-off runs the testbench on the RTL, on the synthesized and the final netlists, and on mutants of the RTL, and measures its coverage. Each unit also has a testbench of its own. The layout is held to the targets that sign-off does not measure by a few scripts of the project's own.

Reference model
---------------

The model in ``model/`` is written in Python from the specification.

.. list-table::
   :header-rows: 1

   * - part
     - files
     - fidelity
   * - capture acceptance, filter bank, 32-point FFT, rounding, bin map
     - ``channelizer.py``
     - bit-exact
   * - gain, 3-bit samples, running sums, metrics, detector
     - ``correlator.py``
     - bit-exact
   * - decoder arbitration, pending ages, timeout, restart, records
     - ``correlator.py``
     - exact in order and time
   * - decoder arithmetic: interpolator, transforms, normalisation, cross spectrum, peak search
     - ``decoder.py``, ``fft2048.py``
     - bit-exact, and the bits of every ``DECODED`` record
   * - decoder timing
     - ``correlator.py``
     - a decode that starts at sync time ``ts`` ends at channel sample ``ts + 9000 + DECODE_TAIL``. ``DECODE_TAIL`` is 615 samples at a capture spacing of 5 cycles and 769 at 4 (700 and 800 in release 1.0). A quality abort on symbol ``k`` ends at ``ts + 3000*k + DECODE_TAIL``
   * - whole block
     - ``bss_model.py``
     - channel samples of all 32 bins and every event record, with bin-map commits and slot restarts

``model/bootstrap.py`` builds ATSC A/321 bootstraps (ATSC A/321, System Discovery and Signaling, section 5) with their Zadoff-Chu sequences, PN sequences and cyclic shifts, and ``model/capture.py`` builds a 192 Msps capture of several stations with noise, an echo off a moving reflector and a carrier beside a station. ``model/decode_float.py`` decodes a slot in floating point. The case generator stops unless the bit-exact decoder, the floating-point decoder and the floating-point decoder with symbol 0 taken from the 3-bit history all read the sent bits of every decoded bootstrap. A station that a case marks as marginal is exempt, but one of its symbols must then be decided by less than 10^-4 of the peak's search power, so that its record is set by the decoder's rounding.

``tests/test_model.py`` and ``tests/test_bootstrap.py`` check the model and the generator: the FFT against the written algorithm and against a floating-point FFT, the decoder's rotation against the 2048-point transform, its PN chips against the sequence, its normalisation, a clean bootstrap read with a wide margin, the workload's records against the bit-exact decoder and each of four datapath faults (``tests/decoder_faults.py``) changing the marginal record, branch sums, coefficient order, saturation, capture acceptance, gain and codes, running sums against window sums, the rotation table, detection and records of a clean bootstrap, each arbitration rule, fill and restart, the Gray mapping, the PN sequence across symbols, decoding of random fields (and its failure without PN removal), resampling accuracy, and that every case folder agrees with the model.

Test cases
----------

``model/make_cases.py`` writes each case into ``tests/cases/NAME/``, and a case is made at the capture spacing that its run uses, so that the model's times agree with the testbench's. The generator is deterministic, and every file it writes says so in its first line. Each folder's ``README.rst`` lists the stations, their bins, slots and levels, their bootstraps and the records that the model issues.

.. list-table::
   :header-rows: 1

   * - file
     - contents, one hex value a line
   * - ``capture.hex``
     - capture samples, ``cap_i`` in bits 19:10 and ``cap_q`` in bits 9:0
   * - ``coef.hex``
     - 384 coefficients, line ``12c + t`` holding ``g[c][t]``
   * - ``params.hex``
     - 0 sample count, 1 ``SYNC_THR``, 2 ``CONFIRM_THR``, 3 ``PEND_TIMEOUT``, 4 block count, 5 record count, 6 to 29 ``BIN_MAP0`` to ``BIN_MAP23``, 30 capture spacing, 31 a number of the case's own
   * - ``bins.hex``
     - the channel samples of all 32 bins of every block, ``y_i`` in bits 23:12 and ``y_q`` in bits 11:0
   * - ``events.hex``
     - the expected records in the order that the model issues them, with the event port always ready

Testbench
---------

``tb/bss_tb.sv`` instantiates ``bss_top`` once and drives it through four modules of its own: an APB master on ``pclk`` (``tb/apb_master.sv``), a capture driver (``tb/capture_driver.sv``), a channel checker (``tb/channel_checker.sv``) and an event checker (``tb/event_checker.sv``). ``clk`` takes its period from the ``+period_ns`` plusarg that sign-off appends (0.8333 ns since release 3.0, and 0.9434 ns when none is given), and ``pclk`` runs at 10 ns with a phase of 3.7 ns against it. A run is chosen by ``+test=NAME`` and reads the case folder of the same name.

Every run powers up with both resets, reads ``ID`` in the first ``pclk`` cycle after them, waits for ``STATUS.ready``, loads the coefficients, thresholds, ``PEND_TIMEOUT`` and bin map over APB, enables the block and plays the capture at the case's spacing. Throughout a run:

* every channel sample of every block is compared with ``bins.hex`` through the bin map that the testbench programmed,
* ``ch_block_start`` and ``ch_slot`` must follow the slot sequence, and every block must leave exactly ``L_FIX`` cycles after the ``cap_valid`` of its sample 31,
* every record is compared with ``events.hex``, slot by slot in order, and a ``DECODED`` record must follow its ``SYNC_DECODE``,
* a record must hold while ``evt_valid`` is high and ``evt_ready`` low, and ``evt_irq`` must equal a waiting record and ``CTRL.irq_enable``, or ``CTRL.err_irq_enable`` and a count that is not zero (section Error interrupt),
* ``ch_valid``, ``evt_valid`` and ``evt_irq`` must be low while ``rst_n`` is low,
* ``STATUS`` is read every 40,000 cycles.

At the end every expected record must have arrived, one block must have left for every 32 accepted samples, and ``OVERRUN`` and ``EVT_DROP`` must hold their expected counts. A run prints ``BENCH FAIL`` with the reason and raises ``$error`` at each mismatch, stops after 10 errors, and otherwise ends with ``BENCH PASS``. Each run has a watchdog at its cycle budget. The testbench builds and runs in Verilator, as sign-off runs it, and in the simulator.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - spacing (cycles)
     - capture samples
     - blocks
     - records
     - traffic (cycles)
     - budget (cycles)
   * - ``workload``
     - 5
     - 739,200
     - 23,100
     - 5
     - 3,696,000
     - 4,296,000
   * - ``resets``
     - 4
     - 200,000
     - 6,250
     - 3
     - 1,066,664
     - 1,866,664
   * - ``collide``
     - 4
     - 490,880
     - 15,340
     - 8
     - 1,963,520
     - 2,163,520
   * - ``overrun``
     - 4, then 3
     - 28,800
     - 650
     - 0
     - 99,196
     - 415,200
   * - ``binswap``
     - 4
     - 49,920
     - 1,560
     - 0
     - 199,680
     - 499,680
   * - ``scan``
     - 4
     - 23,040
     - 720
     - 0
     - 124,880
     - 522,880
   * - ``evtq``
     - 4
     - 203,520
     - 6,360
     - 27 (24 in release 1.0)
     - 814,080
     - 1,214,080
   * - total
     -
     -
     -
     -
     - 7,964,020
     - 10,978,024

Traffic is the capture as played, which for ``resets`` and ``scan`` includes a first third of the case before the case is played again in full, and for ``scan`` the 2,000 cycles of shift. The budget is the run's watchdog, the traffic plus a fixed allowance for set-up, coefficient loading and draining. A full bootstrap is 12,000 channel samples, or 1.92 million cycles at a spacing of 5. Only ``workload`` holds full bootstraps (two), and every other run is made at the accepted spacing of 4 cycles to save time.

``workload``
   Seven stations on adjacent bins at -15 to -21 dBFS. Station A's full bootstrap is decoded. A also arrives over a second path off a moving reflector, 8 samples later, 1 dB weaker and Doppler-shifted by nearly 1 kHz, so its phase turns by about half a cycle from one symbol to the next and each symbol's correlation has three peaks of nearly equal height. A carrier 2.4 MHz above A, outside the bootstrap's band, sets the spectrum's normalisation, so that A's inverse transforms need no shift and a change in the last bit of the cross spectrum reaches the peak search. The decoder's rounding then decides A's record, which carries the bit-exact decoder's bits instead of those sent, and the generator checks that one symbol is decided by less than 10^-4 of its search power. Each of the four datapath faults of ``tests/decoder_faults.py`` gives A another record. Station B, at -20 dBFS, sends a shortened bootstrap while the decoder is busy with A, which is logged (``SYNC_PENDING``), and its next full bootstrap follows right after A's decode ends and is decoded. The two decodes take the symbol-0 copy from positions 0 and 41 of its first word. ``evt_ready`` is high in three cycles of four at random. The run prints ``FIGURE latency_cycles`` (the largest capture-to-output latency measured) and ``FIGURE capture_msps`` (accepted samples over the time from the first to the last, at ``+period_ns``), which sign-off holds to the bars below.

``resets``
   Register reset values, field widths, ignored address bits 1:0, ``apb_pslverr`` with zero data for every address without a register, writes to read-only registers ignored without error, and shadow registers read back before and after ``COMMIT``. ``rst_n`` is asserted at each of 72 successive ``clk`` cycles from the start of a write and of a read, and each transfer must end, either refused or correct, with the handshake working again afterwards. ``presetn`` is swept the same way, and a write caught by it must take effect entirely or not at all. While the clk domain is seen in reset, every access must end with ``apb_pslverr`` and no wait state. Both resets are applied together at their minimum length, and an access follows in the first ``pclk`` cycle after each reset. Then ``rst_n`` alone is asserted at its minimum length in mid-traffic. The registers must return to their reset values, the coefficients must stay, and the whole case is played again from sample 0, where station A's bootstrap starts at block 0 and every sample and record must match exactly. Last, ``presetn`` alone is asserted while a read waits, and the channel output must continue unchanged.

``collide``
   Station A's lone sync starts the decoder and fails to confirm (``CONFIRM_FAIL`` with the abort bit). B's sync meanwhile is logged as pending. A's next sync takes the idle decoder although B is pending. B's next sync, older, preempts A (``DECODE_ABORT`` with cause 1, then ``SYNC_DECODE``), and A becomes pending and is dropped after ``PEND_TIMEOUT`` (6,200 samples, ``PENDING_DROP``). A lone sync of B then arrives while B's own decode runs, and must give only ``SYNC_PENDING`` with B's slot in its bits. Last, a commit moves the decoding slot to another bin, which must give ``DECODE_ABORT`` with cause 2 and free the decoder. ``evt_ready`` is random.

``overrun``
   12,800 samples 4 cycles apart, checked exactly, then 16,000 samples 3 cycles apart, of which every second one is dropped. The testbench computes which samples are dropped, the channel output must match, ``OVERRUN`` must read 8,000 and clear on a write, and the latency must stay at ``L_FIX``.

``binswap``
   A bin map that sends bin 31, the last to leave the FFT, to slot 0 and bin 0 to slot 23. At block 195 slots 0 and 23 exchange bins in one commit, and every block must use wholly the old or wholly the new map, switching once. At block 390 the coefficients are loaded again with the same values, and no sample may change. At block 975 branch 7 gets other coefficients, which must change the output, and the old ones must restore it.

``scan``
   A third of the case is played, then ``scan_en`` is held high with random ``scan_in`` for 2,000 cycles while capture goes on, and both resets follow. The case is played again from sample 0 without loading the coefficients, and must match exactly, which it could not if shift had written a coefficient word.

``evtq``
   Twelve lone sync symbols on adjacent slots, 23 samples apart, at -19 to -32 dBFS so that the weaker ones are found only with their slot's own gain, with ``evt_ready`` held low. The queue must keep 7 correlator records and count the rest in ``EVT_DROP``, ``STATUS`` must show its count, ``evt_irq`` must follow ``CTRL.irq_enable``, and the records must leave one at a time, in order, when ``evt_ready`` is given. ``EVT_DROP`` must clear on a write.

   Since release 1.1 the case also holds a carrier without a frame in slot 17 (bin 20, 0.30 MHz below its centre, -20 dBFS), and the twelve sync symbols come 200 samples earlier. The carrier syncs at 2,509 and takes the decoder, so the twelve stations and the carrier's own next sync are logged as ``SYNC_PENDING`` and the stations end in ``CONFIRM_FAIL`` with bit 0 clear. The carrier's decode fails on symbol 1 and gives ``DECODE_ABORT`` with bits 0x103 at block 6,278, 209 blocks after the last correlator record and 82 blocks before the end of the case. Of the 27 records, 26 come from the correlator. The queue keeps 7 of them and counts 19 in ``EVT_DROP``, and the cause-3 record must take the reserved entry, so ``STATUS`` shows 8 records.

Simulation budget
-----------------

Sign-off runs all seven runs in Verilator within 40 seconds together. With the traffic above and an estimated 0.4 million cycles of set-up and APB sweeps, that is about 8 million cycles, which needs about 200,000 cycles a second. The gate-level check repeats every run on the synthesized and the final netlists, each from three random starts and from all ones, that is eight times, and the mutant check repeats the runs for each of 50 mutants until one run fails. The simulator's speed was to be measured on the first correlator RTL, and the runs' times are recorded with the runs.

Measured on the RTL on a loaded machine (load 6 to 14), the seven runs took 8.29 million cycles before ``collide`` gained the sync of the decoding slot, which added 0.40 million (2,035,110 cycles for that run in the simulator). Sign-off's testbench check (``-j 3``) then measured 37.4 s of RTL simulation for the seven runs, against its 40 s. Before that change the runs took 31 to 39 s of CPU in Verilator (190,000 to 300,000 cycles a second, set by the design, with the testbench at about 2% of the time) and 19 to 24 s in the simulator including compilation (0.5 to 0.75 million cycles a second on the long runs). On the final netlist the workload alone took 1,079 to 1,106 s of CPU in sign-off's gate-level run, within 10% of that check's limit of 20 minutes a run, so a slower machine can time it out. The configuration therefore sets ``patience = 2``, which doubles every tool's time-out. In the whole runs 15 and 16, on an otherwise idle machine, sign-off measured 32.2 s and 25.8 s of RTL simulation for the seven runs, and in run 15 each workload run on the final netlist took 17 to 27 minutes with eight runs side by side, so the gate-level check passed in both. In run 09, on a machine shared with other jobs, it had timed out. The clock gates of release 2.0 doubled the simulator's time on the final netlist: each workload run took 2,260 to 2,302 s of CPU in run 24 and 2,380 to 2,383 s in run 25, where two of the four timed out at the 40 minutes of ``patience = 2`` while a CI run shared the machine. The configuration now sets ``patience = 3``, and in the release run 26, on an idle machine, the four took 2,419 to 2,502 s and passed.

Sign-off bars
-------------

.. list-table::
   :header-rows: 1

   * - check
     - bar
     - from
   * - testbench on the RTL
     - every run ends with ``BENCH PASS``
     - first landing
   * - gate level
     - every run passes on the synthesized and the final netlist, from three random starts and from all ones
     - first netlist
   * - mutants
     - 26 of 30 mutants drawn over all modules and 14 of 20 drawn in control logic caught, with every run passing without a mutant
     - first landing whose testbench passes
   * - coverage
     - 90% of the RTL's lines and of its branches, over all runs together
     - RTL freeze
   * - latency and rate
     - ``latency_cycles`` at most 128, ``capture_msps`` at least 192
     - first landing

A mutant that survives is answered with a better test. CI runs the lock, design and testbench checks on every landing, with mutants and coverage as the table says, then the flow through global placement and an equivalence check of its last netlist against the RTL. ``make signoff`` rebuilds every level from a clean checkout and runs every check and the scripts below.

In run 12, and again in the whole runs 15 and 16, sign-off's coverage check passes with 98.5% of lines (2,433 of 2,469) and 98.2% of branches (1,403 of 1,429), and 6 points in constant code are not counted. Its mutant check catches 28 of 30 mutants drawn over all modules (93.3%, against 85%) and 18 of 20 in control logic (90%). The workload catches the three decoder datapath mutants in the interpolator, the twiddle table and the cross spectrum through station A's record, with exactly the records that the bit-exact model gives for them. Three planted faults (``tests/faults/``) are caught by the testbench under sign-off's fault check.

The two survivors over all modules can reach no output, and sign-off's proof leaves both undecided within its 20 s of CPU (its logs are empty):

* Mutant 0, butterfly accumulator bit 23 held at one (``dec_fft_butterfly.sv``, line 201). The mutant sits on the register's hold input. The accumulator loads in phases 0 and 2 of each butterfly and is read only in the next cycle, phases 1 and 3, so the changed bit exists only in the cycles that follow those reads, and the next load replaces it.
* Mutant 1, correlator magnitude bit 11 inverted (``corr_core.sv``, line 453). This mutant also sits on the hold input, so ``magnitude_i`` is correct in step phases 3, 0 and 2 and inverted in phases 4 and 1. The level update reads it through ``magnitude_sum`` in phase 0 and the 3-bit code reads it in phase 2, and nothing reads it in phases 4 and 1.

The two control survivors (91 and 102) are one mutant of ``dec_top.sv`` line 133, which leaves the decoder in its state after an abort instead of draining it, so ``dec_busy`` stays high and no later decode starts. The correlator issues its records from its own account of the decoder, so every record stays right, and only the ``DECODED`` record of a decode that starts after an abort would be missing. No run finishes a decode after an abort: ``collide`` and ``evtq`` end before one could, and ``workload`` aborts nothing.

RTL freeze
----------

The RTL was frozen at commit ``dd53163``, after the first whole sign-off run of the routed block, in which the testbench, gate-level, equivalence and coverage checks passed on it. From then on CI runs sign-off's coverage check with the function checks, and an RTL change needs a reason from a sign-off report, a review finding or a failing test.

Unit testbenches
----------------

Each unit has a short testbench under ``tests/unit/``, run by its ``run.sh`` in Verilator. These are not part of sign-off.

.. list-table::
   :header-rows: 1

   * - unit
     - compared with
   * - channelizer (``chan``)
     - vectors from the specification's formulas, at a chosen number of filter-bank multipliers
   * - correlator (``corr``)
     - a Python reference of the specification's correlator and detector, on its own plan of bootstraps and on a second plan in which slot 5 syncs again during its own decode, which then ends (no ``PENDING_DROP`` may follow)
   * - decoder (``dec``)
     - three channels with two bootstraps each, at several copy positions and levels, including an abort, against the bit-exact model: every interpolator output, the symbol memory after every transform and cross spectrum, the previous-spectrum memory, both normalising shifts, each peak and the record (24 checks a decode). Vectors from the model with each of the four faults of ``tests/decoder_faults.py`` must fail a stage check
   * - decoder FFT (``dec_fft``)
     - the FFT engine's bit-exact model
   * - host (``host``)
     - the specification's registers, commits (a ``COMMIT`` while one is pending, with the acknowledge withheld, and at the copy edge), a clk reset during a transfer, refused accesses, the event queue and the cycles of the error interrupt

Until release 1.1 the correlator's ``run.sh`` ended with the simulation's exit status, which is 0 whether the records match or not, so a correlator mismatch failed neither the script nor ``make unit``. This was found while the correlator run with the decode ending was written. The script now requires the simulation's summary line ``1 passed, 0 failed``. The two runs of release 1.0 passed with it.

Commit checks
-------------

The host unit testbench gives ``commit_ack`` itself, so it can withhold it as a block that is never sent would. Every access of these checks must end within 8 ``pclk`` cycles of its setup phase, and ``COMMIT`` must read as the interface description gives it:

* ``BIN_MAP0`` = 7, ``COMMIT``, ``SYNC_THR`` = 90 and a second ``COMMIT`` all complete with no acknowledge. ``COMMIT`` reads 1 after each ``COMMIT`` and still 3,000 ``pclk`` cycles later, and the shadow bin map and threshold hold 7 and 90 until an acknowledge, after which ``COMMIT`` reads 0.
* A ``COMMIT`` served at the copy edge, with the acknowledge in the cycle after it, stays pending until a second acknowledge.
* A ``COMMIT`` served in the cycle of the acknowledge stays pending until a second acknowledge.

The longest access was 6 ``pclk`` cycles. Two planted faults in ``tests/faults/commit/`` fail these checks under sign-off's faults check: ``commit_waits_for_block`` holds a ``COMMIT`` written while one is pending until the next acknowledge and fails with ``COMMIT second COMMIT while one is pending: access to 0x014 not ended after 10 pclk cycles``. ``commit_lost_at_copy_edge`` lets the acknowledge clear a request that was served at the copy edge and fails with ``COMMIT after a COMMIT served at the copy edge``. No run of the top-level testbench writes ``COMMIT`` while one is pending, because its seven runs give the same ports as release 2.1 in every defined cycle.

Clock gate checks
-----------------

A clock gate whose enable stays high is invisible at the outputs, and a gate that misses a load shows only where the function reads the register in that cycle. The unit testbenches therefore check every gate of release 2.0 directly, in three ways:

.. list-table::
   :header-rows: 1

   * - check
     - requires
   * - hold
     - no register under a gate changes across an edge at which the gate's enable was low
   * - rule
     - the enable equals the gate's rule (clocking, section Clock gates) in every cycle after the first reset
   * - reset
     - ``rst_n`` alone, asserted while the gates are closed, puts every register under them at its reset value

The testbench computes each rule from events of its own wherever the ports show them, and from the RTL's own strobes where they do not.

.. list-table::
   :header-rows: 1

   * - unit
     - testbench
     - gates
     - rule taken from
     - reset check
   * - channelizer
     - ``tests/unit/chan/chan_tb.sv``, with one ``chan_gate_check`` a gate
     - 28
     - the testbench's own count of feeds, and of burst and output sequence steps, started by the RTL's ``block_accept`` and ``sequence_start``
     - every sequence commits another map and thresholds, the live map, thresholds, restart flags and block time are checked away from their reset values with their gates closed, and after a reset of 42 cycles at their reset values. This runs after power-up and again in mid-traffic. Every history word that the clearing writes must be zero.
   * - correlator
     - ``tests/unit/corr/corr_tb.sv``, with ``corr_gate_check``
     - 57
     - lane memory reads at the ports and the testbench's count of 256 clearing cycles (word gates), its own step grid (step cycle gates) and its stream inputs (buffer entries). The setting, block time, decision, index, factor and lane schedule gates use the RTL's ``step_valid``, ``step_first``, ``lookup_held``, quadrant and ``stage``.
     - the mid-run reset arrives in step cycle 2 after every lane schedule has emptied, with the step, held sums, clearing and lane schedule gates closed. After it ``clearing`` is 1, ``clear_count``, ``step_valid``, ``s3_sums`` and every lane schedule are 0, and the decision fields and every lane word are zeroed by the clearing.
   * - decoder FFT
     - ``tests/unit/dec_fft/dec_fft_tb.sv``
     - 7
     - a phase count kept from start, busy, abort and reset
     - none, no register under these gates has a reset
   * - decoder
     - ``tests/unit/dec/dec_tb.sv``
     - 17
     - ``evt_valid`` and ``dec_busy`` rising, slot 0 and other stream samples, ``fft_we`` and the interpolator's write at the ports, and the RTL's ``issue``, valid bits, ``word_left`` and source states. Every rule also requires a pulse of the decoder clock.
     - none, as above
   * - host
     - ``tests/unit/host/host_unit_tb.sv``
     - 50
     - a queue model from the ports, served writes (``ack`` rising with ``held_write`` and ``held_addr``), reset, ``evt_drop`` and ``overrun``
     - every gated configuration register and both counts are written away from their reset values, the gates are seen closed, and ``rst_n`` alone is asserted for 40 ns, the specification's minimum

``make unit`` runs all five. ``tests/unit/chan/run.sh`` and ``tests/unit/dec_fft/run.sh`` require the testbench's pass line, because Verilator's ``$finish`` exits with 0 whether the testbench passed or not.

Planted gating faults
~~~~~~~~~~~~~~~~~~~~~

Each of the 19 patches in ``tests/faults/gating/`` breaks one gate and says so in its first line. ``make gating-faults`` applies each to its own copy of ``rtl/``, ``tests/`` and ``model/`` in ``build/faults/gating/``, runs the unit testbench of the file that it changes, and fails when the testbench passes or fails without the expected error. The channelizer's and correlator's patches name that error on their second line (``caught by:``), and the decoder's and host's name the kind of check in their file name, which must appear as a ``GATE`` line. ``make signoff`` runs the target as well. The faults are not part of sign-off's own faults check, which runs the top-level testbench.

.. list-table::
   :header-rows: 1

   * - fault
     - check
     - change
   * - ``chan_result_ungated``
     - hold
     - the FFT's result registers stay on ``clk``
   * - ``chan_stage2_late_close``
     - rule
     - the second butterfly's gate stays open one step past its drain
   * - ``chan_product_missed_step``
     - rule, then function
     - the product gate misses the last product cycle of a sample
   * - ``chan_live_without_reset``
     - reset
     - the live map's gate enable lacks the reset
   * - ``chan_sample_closed_in_clearing``
     - clearing
     - the sample slot gates close during reset and clearing
   * - ``corr_level_ungated``
     - hold
     - the level registers are clocked in every cycle
   * - ``corr_word_misses_clear``
     - rule
     - the lane word gate misses the clearing cycles
   * - ``corr_threshold_extra_cycle``
     - rule
     - the threshold gate also opens in step cycle 2
   * - ``corr_held_without_reset``
     - reset
     - the held sums' gate enable lacks the reset
   * - ``corr_step_without_reset``
     - reset
     - the gate of the steps in flight lacks the reset
   * - ``dec_fft_hold_top``
     - hold
     - the butterfly's top registers take the decoder clock
   * - ``dec_fft_rule_read``
     - rule
     - the butterfly's read gate opens in phases 2 and 3
   * - ``dec_hold_record``
     - hold
     - the record register takes the decoder clock
   * - ``dec_rule_history``
     - rule
     - the history gate misses the load of each new word
   * - ``dec_rule_write``
     - rule
     - the interpolator's write gate also opens on the I step
   * - ``host_hold_sync_thr``
     - hold
     - the sync threshold is clocked by ``clk``
   * - ``host_rule_read_gate``
     - rule
     - the read data gate opens while the request is seen
   * - ``host_rule_entry_corr``
     - rule
     - the event queue entry gates miss the correlator's records
   * - ``host_reset_coef``
     - reset
     - the coefficient gates lack the reset in their enable

``chan_result_ungated``, ``chan_stage2_late_close``, ``corr_step_without_reset``, ``corr_threshold_extra_cycle`` and ``dec_rule_write`` leave the function unchanged, so only the gate checks catch them. With the RTL and tests of ``a5b50a7``, ``make gating-faults`` caught all 19 faults in about 5.5 minutes.

Not covered
~~~~~~~~~~~

* Where a rule is written from the RTL's own strobes, as listed above, the check shows that the enable matches the register's load condition in the RTL, not that the condition is right. It catches a wrong window, phase or reset term. A wrong event definition shared by both is left to the bit-exact checks of the function.
* The reset term of the correlator's lane schedule gates has no functional effect, because a non-zero schedule opens the gate anyway. No fault can catch its removal, so none is planted.
* The host's bin map gates clock 5 registers each, below the 8 that a gate should carry, because each map entry has an address of its own.
* The decoder's history gate has an enable four to five levels deep, which is not computed a cycle earlier. Its gating check in sign-off holds it.
* Sign-off's mutant check runs the top-level testbench only, so the gate checks do not count there. A mutant of an enable that changes only power is proved equivalent and replaced, and survives only if that proof times out.
* The decoder's nested gates are two gate levels below ``clk``. Sign-off's clock and slack checks passed with them in runs 24, 25 and 26 (clock skew 31.8 and 35.9 ps in runs 24 and 25, every gating check met; run 26 has run 25's layout).

Own scripts
-----------

These hold the design to the targets that sign-off does not measure. Each prints one verdict a figure and exits 0 on a pass, 1 on a miss and 2 when it cannot run. A check that cannot run fails.

.. list-table::
   :header-rows: 1

   * - check
     - holds
     - limit
     - reads
   * - ``scripts/check_layers.py``
     - shapes on M8, M9, V7 and above, by the kit's layer map
     - none
     - final GDS
   * - ``scripts/check_straps.py``
     - share of M4 to M7 tracks taken by the supply straps
     - as in the floorplan description, Track shares
     - final DEF
   * - ``scripts/check_vt.py``
     - SLVT cells over all standard cells (taps, fill, decap and memories left out)
     - 32%
     - final netlist or DEF
   * - ``scripts/check_outline.py``
     - starting utilization and outline shape
     - 45% to 55%, and width over height 1.8 to 2.2
     - floorplan DEF
   * - floorplan check (CI)
     - the placed design and the flow's settings against the floorplan and scan targets: utilization, keep-outs, pin sides, memory orientations, chains, routing layers
     - as in the floorplan and test descriptions
     - placed DEF and flow settings
   * - scan shift simulation
     - a pattern shifted through each of the eight chains with ``scan_en`` high must arrive at its ``scan_out`` after as many cycles as the chain has flops, inverted where that count is odd, because every scan flop has only an inverted output
     - every chain
     - final netlist
   * - four-state simulation
     - the control outputs are never X or Z from 60 ns after power-up on, as the next section gives
     - none
     - RTL, and the final netlist

The block is one flat level, so no timing across a hierarchy is needed.

On the final netlist of the layout of main at ``a5b50a7`` the chains hold 1,858 flops (chains 0, 2, 3, 4 and 6), 1,857 flops (chains 1 and 5) and 78 flops (chain 7, on ``pclk``), 13,082 in all, and every chain passes with about 2,051 bits checked (``make scan-shift``). The shift must fail when two chains of equal length cross at one flop and when a chain is given one flop short (``make scan-shift-bad``). Every chain ends on a flop that is known after a reset. The layout flow takes these flops from ``flow/reset_flops.py``, which runs the synthesized netlist in three states from an unknown start through four cycles of reset and 300 idle cycles, with every data input and memory output unknown, and lists the flops that stay known (3,174 of 13,082 on the same layout). The floorplan check fails a chain that ends on any other flop.

Four-state simulation
---------------------

``tb/xprop_tb.sv`` starts ``bss_top`` with every register and memory word unknown, holds ``rst_n`` and ``presetn`` low for 100 ns (106 ``clk`` and 10 ``pclk`` cycles), and releases them together. After 3,000 idle ``clk`` cycles it reads ``ID``, loads zero coefficients into every branch, enables the block and sends three blocks of capture samples. From 60 ns on, when both reset synchronizers have passed the resets, it holds these outputs:

.. list-table::
   :header-rows: 1

   * - outputs
     - held to 0 or 1
   * - ``ch_valid``, ``ch_block_start``, ``evt_valid``, ``evt_irq``, ``scan_out[7:0]``
     - at every ``clk`` edge
   * - ``apb_pready``, ``apb_pslverr``
     - at every ``pclk`` edge
   * - ``apb_prdata``
     - in the cycle in which a read completes

``make xprop`` runs it on the RTL, and ``make xprop-netlist`` on a netlist (``XPROP_NETLIST``, by default ``build/flow/final.v``) with the same cell models as the scan shift simulation and the memories' behavioral models. ``make signoff`` runs both, the netlist run on the final netlist. CI runs the RTL run only, because it stops at placement, and holds the chain ends through the floorplan check.

The RTL run alone is optimistic. While a synchronized reset or a select is still X, ``if`` takes its else branch and ``case`` its default, so a register can look known in the RTL that is X in gates. The RTL also ties ``scan_out`` low, since the chains exist only in the layout. The netlist run has no such optimism in the logic, because a gate with an unknown input that matters gives X. It is the run that showed the ``scan_out`` fault: on the placed netlist of the run 10 layout, from before the chain ends were chosen, ``scan_out`` read ``1xxxx1xx`` at all 8,107 checked edges, and on the placed and final netlists of the current layout it reads known values throughout.

The check does not cover:

* the data outputs (``ch_i``, ``ch_q``, ``evt_data``, and ``apb_prdata`` outside a read), which carry registers without reset and memory contents until the first valid data,
* a reset of one domain alone, resets at their minimum length, or a reset in mid-traffic, since only one power-up sequence is run,
* scan mode, in which ``scan_out`` shows the chains' contents,
* the decoder, which no sync starts in this run, so its memories, which are never cleared, are not read,
* the memory and clock-gate models, which are behavioral in both runs, and timing, since the gates have no delays.

The RTL run fails on a copy whose event count has no reset (``make xprop-bad``). The netlist run fails when the flop at the end of chain 0 takes its own output in place of its reset value (``make xprop-netlist-bad``, with ``scan_out[0]`` X from the first checked edge).

Review findings
---------------

Each finding of the design review maps to the run or layout step that would fail if the fix were undone. Findings E1 to E8 are mapped in the section Decode quality check.

.. list-table::
   :header-rows: 1

   * - finding
     - covered by
     - what fails without the fix
   * - R1
     - ``resets``, and gate level from random starts
     - the case replayed after ``rst_n`` in mid-traffic gives other samples or records
   * - R2
     - ``resets``
     - a transfer caught by ``rst_n`` does not end, or ends late, or the next access fails
   * - R3
     - ``collide``, ``workload``
     - the pending slot is never decoded, or never dropped
   * - R4
     - the run table above
     - the runs exceed their budgets or the 40 seconds
   * - R5
     - ``overrun``
     - samples at 4 cycles are dropped, or samples at 3 cycles are not counted
   * - R6
     - ``binswap``
     - a block uses part of each map
   * - R7
     - ``scan``
     - the replayed case differs after shift
   * - R8
     - every run, and ``binswap`` with bin 31 in slot 0
     - a block leaves at another latency than ``L_FIX``
   * - R9
     - ``workload``
     - a decode with its copy at word position 41 reads wrong bits
   * - R10
     - placed timing at SS
     - WNS worse than -42 ps, 5% of 833.3 ps (-47 ps at 943.4 ps up to release 2.1)
   * - R11
     - hold at FF after the clock tree
     - hold misses at memory inputs, or an overfull lane channel
   * - R12
     - the floorplan check, and the early sign-off run on the placed design
     - rows without taps, or a memory overlap
   * - S1
     - ``workload``
     - B's decoded bits differ from the bit-exact decode of the bits sent
   * - S2
     - ``collide``
     - A's second sync waits for B instead of taking the idle decoder
   * - S3
     - ``workload``
     - station B at -20 dBFS is not detected
   * - S4
     - ``collide``, ``binswap``
     - a commit during a decode leaves the decode running, or a slot whose bin changed keeps its detector state
   * - S5
     - ``evtq``
     - more than 7 correlator records are kept, or a decoder record is lost
   * - F1
     - ``collide``, the model's own test and the correlator's unit testbench
     - a sync of the decoding slot aborts or restarts its decode, or leaves the slot pending after it
   * - F2
     - the floorplan check, and the four-state simulation of the final netlist
     - a chain ends on a flop without reset, and its ``scan_out`` bit is X after reset
   * - F3
     - the four-state simulation of the final netlist in ``make signoff``
     - an X that the RTL's branches hide reaches a control output of the netlist
   * - P1
     - the reset checks of the channelizer, correlator and host unit testbenches, the five reset and clearing faults of ``make gating-faults``, and ``resets``
     - a register under a closed gate keeps its value after ``rst_n`` alone
   * - P2
     - sign-off's setup at SS and its gating checks, and ``make paths``
     - an enable arrives after the edge at its gate, or a late-decision path falls below zero

Not covered
-----------

* No top-level run lets a decode end normally after a sync of its own slot. That sync comes at least 6,000 samples into the decode, the decode ends 3,769 samples later (3,800 in release 1.0), and only a further sync or a timeout after that would show whether the slot is pending, which the ``collide`` budget does not allow. The model's own test and the correlator's unit testbench (second plan, with a shortened timeout) check that the slot is then not pending, and ``collide`` covers the sync itself and the abort of the decode after it.
* The cycle at which a coefficient commit takes effect is free, and no run checks it. ``binswap`` checks only that the output changes.
* At top level the decoder's arithmetic is checked through the records of two decodes, and value by value only in the unit testbench. The time at which a ``DECODED`` record leaves is not checked, because the model of the decoder's timing is not cycle-exact.
* Scan capture cycles are not simulated. The scan shift simulation covers shift only.
* Metastability is not simulated. The crossing check of sign-off covers the synchronizer structure.
* Station A of ``workload``, whose record the decoder's rounding decides, rests on a margin of 0.0078% of its search power in one symbol. The committed case and the tests that read it agree, but regenerating the cases with another numerical library or processor could move the capture's rounding and with it the record.
* Sign-off's DRC runs the deck on 145 of the die's 722 windows, and the other windows were not checked.

Decode quality check
--------------------

The decoder's quality check came with release 1.1 (specification, section Decode quality check). Its tests are part of the model tests, the unit testbenches, the top-level testbench and the planted faults, and run with them. ``make unit`` runs the host unit testbench, the channelizer's, three correlator runs (the two of release 1.0 and the run with the decode ending), the decoder FFT's and the whole decoder unit testbench. The check's planted faults lie in ``tests/faults/quality/``. Sign-off's faults check applies each of them, and ``make quality-faults`` runs them outside sign-off.

In release 1.1 these tests ran on a patched copy of the project. On two threads its unit runs (host, the three correlator runs and the decoder) took about 3 minutes and passed every run: the host unit testbench with 0 errors, each correlator run with ``1 passed, 0 failed``, and the decoder unit testbench with 26 passed and 0 failed. The seven planted faults took about 5.5 minutes and were all caught. These figures were not measured again on the project's own files.

Model
~~~~~

The model computes the second pass bit for bit. ``decoder.py`` keeps each symbol's ``peak_power`` and ``runner_up``, and its ``decode`` takes ``quality_shift``, stops at the first failing symbol and reports it. ``bss_model.run`` takes ``quality_shift`` (3 by default), and the arbiter of ``correlator.py`` asks for each symbol's verdict when the decoder would give it. A failing symbol ends the decode with ``DECODE_ABORT``, cause 3 and the symbol in bits 9:8. Regenerated at the reset value, every case kept the records of release 1.0 except ``evtq``. The workload's README moved its two ``DECODED`` records 85 blocks earlier, which the testbench does not check.

``tests/test_model.py`` checks the quality check as follows:

* the guard holds 1,041 outputs for peaks at 0, 7, 1024 and 2047, with distance 520 guarded and 521 judged on both sides,
* the comparison is strict at shifts 3 and 15, all-zero outputs fail at every shift but 0, and shift 0 passes anything,
* a clean station passes with a factor of two to spare, and the workload's decodes pass at the reset value with their bits unchanged,
* a carrier fails on symbol 1 and decodes with the check off as in release 1.0, a noise-free DC offset fails with ``peak_power`` and ``runner_up`` both 0, and an empty slot fails at forced sync times,
* a quality abort on symbol 1, 2 or 3 ends the decode and frees the decoder for a pending slot, a preempted or restarted decode gives its own record and no verdict, and the whole-block model's verdicts equal the decoder's,
* the layout of a cause-3 record, the ``DECODED`` record of a clean bootstrap at ``ts + 9615``, and ``evtq`` ending in its single quality abort with bits 0x103.

``model/quality_table.py`` derives the reset value of ``quality_shift``. It builds each input of the specification's derivation as a capture, runs the whole-block model with the check off, and judges the symbols of each decode. It prints a row per decode, the summary that the specification gives, the share of the decoder's time that a carrier takes at shifts 0 and 3, both margins at every shift, and the chosen shift, and it exits with 1 when no shift meets a factor of two on both sides. It covers the test cases' decoded bootstraps over the symbols that each case holds, 16 tone positions at 8 dB under a station at -20 dBFS, three carriers, a noise-free DC offset, noise and frame stand-ins at forced sync times, and the empty slots beside a station at -14 dBFS. It varies neither the tone's level nor the station's. The script is run by hand (``python3 model/quality_table.py``), not by make or CI.

Decoder unit testbench
~~~~~~~~~~~~~~~~~~~~~~

At each symbol's verdict the decoder unit testbench compares four values with the model's vectors: ``peak_power``, the runner-up as the RTL holds it, the overflow bit, and the verdict. The RTL doubles the runner-up in place ``quality_shift`` times before the verdict, so the testbench compares ``runner_up << quality_shift`` in 32 bits, and the overflow bit, which is set when any bit is shifted out. It also checks that no symbol runs after a failing one, that every decode gives its record (``DECODE_ABORT`` with cause 3 and the failing symbol, or ``DECODED``), that ``dec_busy`` falls only once the record is stored unless the decode was aborted, and that a record held in the register never changes. A decode has 3 stage checks for symbol 0 and 11 for each later symbol that runs. The six runs of release 1.0 keep their stimulus and also check the second pass at shift 3 on their stations. The longest time from the interpolator's done strobe of a live symbol to its verdict is 98,169 cycles, within the testbench's budget of 100,000.

Each run has two decodes on slot 13. Unless the table says otherwise, the shift is 3 and held for the whole run.

.. list-table::
   :header-rows: 1

   * - run
     - decodes
     - expected
   * - ``quality_stations``
     - two stations, -20 and -32 dBFS
     - every symbol passes, with ratios of 2,187 to 43,965
   * - ``quality_tone``
     - stations at -20 and -30 dBFS with a tone 8 dB under each on active subcarrier 300
     - every symbol passes, with ratios of 23.0 to 39.2
   * - ``quality_echo``
     - stations at -20 and -24 dBFS with a second path 6 dB weaker and exactly 520 outputs late, at the guard's edge
     - every symbol passes, with ratios of 34.8 to 39.3
   * - ``quality_carrier``
     - a carrier at -20 dBFS, 21 kHz from the slot's centre, then a station at -26 dBFS
     - the carrier fails on symbol 1 (ratio 1.00, with the shifted runner-up overflowing) and gives cause 3 with bits 0x103, and the station is decoded
   * - ``quality_dc``
     - a noise-free DC offset (412 - 263j) in both
     - all outputs are 0, and both decodes fail on symbol 1
   * - ``quality_noise``
     - noise at -18 and -24 dBFS
     - both decodes fail on symbol 1, with ratios of 1.06 to 1.60
   * - ``quality_off_carrier``
     - as ``quality_carrier``, shift 0
     - the carrier runs all three symbols and gives ``DECODED`` as in release 1.0
   * - ``quality_start_cycle_on``
     - as ``quality_carrier``, shift 3 in the cycle of ``dec_start`` only and 0 otherwise
     - the carrier fails on symbol 1
   * - ``quality_start_cycle_off``
     - as ``quality_carrier``, shift 0 in the cycle of ``dec_start`` only and 15 otherwise
     - the carrier gives ``DECODED``
   * - ``quality_abort_-1``, ``_0``, ``_1``
     - as ``quality_carrier``, with ``dec_abort`` for one cycle before, in or after the cycle in which the carrier's record is stored
     - before and in that cycle the record is dropped, after it the record stands, and the station is decoded in every run
   * - ``quality_preempt_-1``, ``_0``, ``_1``
     - as the three runs above, with a new decode of the carrier started as soon as ``dec_busy`` falls after ``dec_abort`` (a preemption)
     - as above, and the new decode gives its own cause-3 record
   * - ``quality_held``
     - a station at -22 dBFS, then a carrier at -20 dBFS, with ``evt_ready`` low from the first decode on
     - the carrier's decode fails on symbol 1 and waits busy behind the held ``DECODED`` record, which does not change, and both records leave in order once ``evt_ready`` rises

The cycle of the store is taken from a run of the carrier without an abort. The ratios in the table are ``peak_power / runner_up`` as the model's vectors give them.

Correlator and host unit testbenches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two correlator runs of release 1.0 hold ``dec_ending`` low and give the records of release 1.0. A third run (``--ending-blocks 3000``) raises ``dec_ending`` over the last 3,000 of each decode's 3,400 blocks, and the Python reference then neither preempts nor aborts a decode in that window. Against the first run of the same plan it must give these records:

.. list-table::
   :header-rows: 1

   * - event
     - ``dec_ending`` low
     - ``dec_ending`` high
   * - slot 8, decoding, fails its confirmation
     - ``CONFIRM_FAIL`` with bit 0 set, and the decode ends
     - ``CONFIRM_FAIL`` with bit 0 clear, and the decode runs on
   * - slot 17, pending and older, syncs during slot 3's decode
     - ``DECODE_ABORT`` cause 1 for slot 3, then ``SYNC_DECODE`` for slot 17
     - ``SYNC_PENDING`` for slot 17 with slot 3 in its bits, and slot 17 is later dropped (``PENDING_DROP``)
   * - slot 20, decoding, restarts at a bin-map commit
     - ``DECODE_ABORT`` cause 2, and slot 11's sync then starts the idle decoder
     - no record, and the decode runs on, so slot 11's sync is logged as ``SYNC_PENDING``
   * - records in all
     - 14
     - 12

The host unit testbench reads ``QUALITY`` as 3 after reset, both on APB and at ``quality_shift``, writes 0xFFFFFFF9 and reads 9 in both places, and reads 3 again after a reset of the clk domain.

Top-level testbench
~~~~~~~~~~~~~~~~~~~

Since release 1.1 the testbench checks the quality check as below, with the seven runs, their cases' lengths and their budgets unchanged:

* ``resets`` reads ``QUALITY`` at its reset value among the reset values, writes 0xFFFFFFFF and reads 0xF, writes 0xFFFFFFF0 and reads 0, and writes 0x5A5A5A5A to byte address 0x02F and reads 0xA. ``QUALITY`` must read 3 after the sweep of ``rst_n``, keep a written 5 over the sweeps of ``presetn``, and return to 3 after each reset of the clk domain. The refused-access check moves from 0x02C, which is now mapped, to 0x030.
* The event checker takes ``DECODE_ABORT`` with cause 3 as a decoder record, which, like ``DECODED``, may arrive at any time after the sync record of its decode. With ``evt_ready`` held low it counts every correlator record after the seventh as dropped, and a decoder record takes the eighth entry.
* ``+cases=FOLDER/`` gives the folder of the case files, ``tests/cases/`` by default.
* ``evtq`` plays the case with the carrier and its 27 records, as given under Runs above.

At the reset value of ``QUALITY`` the other six runs expect the records of release 1.0. All seven runs passed on the patched copy of release 1.1.

Planted faults
~~~~~~~~~~~~~~

Each fault in ``tests/faults/quality/`` is a patch of the project's files. ``make quality-faults`` applies each to its own copy of ``rtl/``, ``tests/`` and ``model/`` in ``build/faults/``, runs the decoder's quality runs for a decoder fault and the correlator run with the decode ending for a correlator fault, and fails when the testbench passes or does not run. Sign-off's faults check runs the same commands, except for ``later_symbol_runs``, which it judges by the top-level testbench. The runs that catch each fault below are those that the same target gave on the patched copy of release 1.1.

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - caught by
   * - ``quality_not_strict``
     - the verdict compares with ``>=``, so all-zero outputs pass
     - ``quality_dc``
   * - ``guard_short``
     - the judged outputs start at distance 520 on the late side of the peak
     - ``quality_echo``
   * - ``held_record_overwritten``
     - the decoder stores its record without waiting for the record register
     - ``quality_held``
   * - ``abort_at_store_ignored``
     - a ``dec_abort`` in the cycle of the store no longer drops the record
     - ``quality_abort_0``, ``quality_preempt_0``
   * - ``shift_taken_live``
     - the verdict uses ``quality_shift`` as it is at the verdict, not as it was at the start
     - ``quality_start_cycle_on``, ``quality_start_cycle_off``
   * - ``later_symbol_runs``
     - a failing symbol ends the decode only when it is symbol 3
     - ``quality_carrier``, ``quality_dc``, ``quality_noise``, ``quality_start_cycle_on``, ``quality_held`` and the six abort and preemption runs
   * - ``preempt_while_ending``
     - the correlator preempts a decode while ``dec_ending`` is high
     - the correlator run with the decode ending (10 errors)

Review findings E1 to E8
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - finding
     - covered by
     - what fails without the fix
   * - E1
     - ``quality_dc``, fault ``quality_not_strict``
     - a noise-free DC offset passes
   * - E2
     - ``quality_tone``, ``quality_echo``, fault ``guard_short``
     - a station with an in-band tone, or with an echo at the guard's edge, fails
   * - E3
     - ``resets``, ``quality_start_cycle_on`` and ``_off``, fault ``shift_taken_live``
     - ``QUALITY`` is missing or changes a running decode
   * - E4
     - ``quality_held``, ``evtq``, fault ``held_record_overwritten``
     - a held ``DECODED`` record is overwritten, or the cause-3 record is lost
   * - E5
     - ``evtq``, and the other six runs at the reset value
     - no top-level run gives a cause-3 record
   * - E6
     - the verdict times measured in the decoder unit testbench, and the carrier run of ``model/quality_table.py``
     - the specification's figures differ from the measured ones
   * - E7
     - ``quality_abort_*`` and ``quality_preempt_*``, the correlator run with the decode ending, faults ``abort_at_store_ignored`` and ``preempt_while_ending``
     - a decode gives two records, or a preempted slot stays pending
   * - E8
     - the floorplan check and the scan shift simulation of the ECO's netlist in release 1.1, and of the block's own netlist since
     - the chains differ in length by more than two

Not covered
~~~~~~~~~~~

* The runner-up itself is compared only in the two shift-0 runs (``quality_off_carrier`` and ``quality_start_cycle_off``). Every other run compares it after the RTL's in-place shift, in 32 bits with the overflow bit.
* No run has a symbol whose verdict the overflow bit decides. The bit is set and compared on the carrier's symbol 1 at shift 3 and on one symbol of ``quality_noise``, but there the truncated shifted runner-up already exceeds ``peak_power``. The carrier's symbols 2 and 3 would need the bit, and the decode ends before them.
* The correlator run holds ``dec_ending`` high for 3,000 blocks, not the decoder's four cycles, so the correlator's side of the rule is checked per decision and not cycle by cycle around the store. The decoder's side is checked in each cycle around the store by the decoder unit testbench.
* No top-level run has a correlator decision meet the end of a decode. In ``evtq`` the cause-3 record comes 209 blocks after the last correlator record.
* At top level the time at which the cause-3 record leaves is not checked, as for ``DECODED``.
* Sign-off's mutant and coverage checks of the design with the check ran in release 1.1 only in ``make signoff``. Since the check is part of the block's own RTL they also run in ``make function``, which CI runs, but no such run is recorded yet.

In run 19, sign-off's coverage and mutant checks of the patched design of release 1.1 passed. Its mutant check drew one new control survivor, in the check's logic: ``state == SCAN`` held at one in ``state == SCAN && total > best`` (``dec_spectrum.sv``, line 402), which lets ``best`` and ``peak`` follow the outputs in every state of a search. The second pass reads the outputs of the search that set ``best`` to their largest power, so none of them exceeds it, and both registers are cleared at the start of each pass, so the mutant changes no verdict and no record. The survivors 0 and 1 of release 1.0 were drawn again. On the gated RTL of release 2.0 (run 24) the mutant check caught 30 of 30 mutants over all modules and 19 of 20 in control logic, and the one survivor is this same mutant, now at line 416. A mutant that only opens a gate in more cycles changes no output, so the top-level testbench cannot catch it. Such faults are caught by the gate checks of the unit benches instead (``make gating-faults``).

On the RTL of release 3.0 (run 35, ``make function``) the check caught 29 of 30 mutants over all modules and 19 of 20 in control logic, with coverage at 98.7% of lines and 98.1% of branches. The control survivor is the one above. The new survivor over all modules, 27, holds ``rst_n``'s synchronized reset off at the ``evt_irq`` register alone (``host_top.sv``, the register's reset branch). The register then takes the next value of its terms in the edge at which the registers behind them are reset, so after a ``rst_n`` that meets a high interrupt, ``evt_irq`` falls one edge late and equals its terms again from the edge after. The locked testbench checks ``evt_irq`` exactly only at the edges of its error interrupt runs, none of which meets a reset, so it cannot see that edge. The host unit testbench's ``rst_n`` check does: the planted fault ``irq_register_without_reset`` in ``tests/faults/error_irq/`` makes this mutant's change and fails it (``IRQ rst_n with the error interrupt high``). The release run of 3.0 (run 39) drew the same two survivors.

Error interrupt
---------------

The error interrupt (specification, section Error interrupt, and interface description, section Interrupt) is tested by the top-level testbench, the host unit testbench and planted faults. The model covers the data path and the records, and no case and no record changes with bit 2, so the model, its tests and the cases do not take part. The tests came with ECO 2 of release 2.1, and the top-level testbench with them is the locked testbench since release 3.0.

Top-level testbench
~~~~~~~~~~~~~~~~~~~

The event checker also knows bit 2 as the testbench wrote it and the edge from which a count is not zero, and compares ``evt_irq`` in every cycle with the OR of both terms, with the two-cycle allowance of the queue term. It records the edges at which ``evt_irq`` rises and falls, so that a check can require an edge exactly. The capture driver can send one extra strobe two cycles after a sample at the 4-cycle spacing. The block drops and counts it and accepts every sample as before, so the case's channel samples and records stand. The driver records the edge that samples the first dropped strobe. Every run expects ``ID`` at 0x42535302, and the runs keep their cases and budgets.

.. list-table::
   :header-rows: 1

   * - run
     - added checks
   * - ``overrun``
     - ``CTRL`` at 5 (bit 2 without the queue interrupt). ``evt_irq`` is low over the first 12,800 samples and rises exactly after edge E + 2, where edge E samples the first dropped sample. Bit 2 cleared 64 cycles later lowers it within that write, and it stays low for 4,000 cycles in which every second sample is dropped. Setting bit 2 again raises it within the write, and the write-clear of ``OVERRUN`` after the run lowers it within the access.
   * - ``evtq``
     - ``CTRL`` at 7 during the traffic, where the held records hide the drops. With 7 records held and 19 drops counted, ``CTRL`` at 1 lowers ``evt_irq``, at 5 raises it from ``EVT_DROP`` alone, and 3 and 7 keep it high. The records then leave one at a time, ``evt_irq`` stays high after the last, and the write-clear of ``EVT_DROP`` lowers it within the access.
   * - ``resets``
     - ``CTRL`` written with all ones reads 7. A write of 4 in the first ``pclk`` cycle after ``rst_n`` alone must end with ``apb_pslverr`` and leave 0, after ``presetn`` alone must take effect, and after both together may do either, with ``CTRL`` as ``apb_pslverr`` says. ``rst_n`` and then ``presetn`` fall in each of 72 clk cycles of a write from ``CTRL`` 2 to 4: after every ``rst_n`` ``CTRL`` reads 0, and after every ``presetn`` it reads 2 or 4. At 943.4 ps, 22 of these accesses ended with ``apb_pslverr`` under ``rst_n``, and all 72 writes took effect under ``presetn``, because the slave's reset acts two ``pclk`` edges after ``presetn`` falls, when the request has already risen. In the traffic, ``CTRL`` is 7 and an extra strobe 200 samples before ``rst_n`` alone must raise ``evt_irq`` exactly. After that reset ``CTRL`` and ``OVERRUN`` read 0 and ``evt_irq`` stays low until the case starts again. In the replay an extra strobe 50 blocks before ``presetn`` alone raises ``evt_irq`` exactly, ``evt_irq`` neither rises nor falls from the start of ``presetn`` to the reads after it, and ``CTRL`` reads 7 and ``OVERRUN`` 1 after it and at the end of the run.

The other runs keep bit 2 clear. At 943.4 ps the additions lengthened ``resets`` by 57,309 cycles to 1,492,451 (budget 1,866,664) and ``evtq`` by 562 cycles to 881,879, and left ``overrun`` at 153,743. An APB access takes more ``clk`` cycles at 833.3 ps, so these counts grow with the clock.

Host unit testbench
~~~~~~~~~~~~~~~~~~~

The host unit testbench records ``evt_irq`` and the register file's acknowledge after every clk edge, so that each edge below is checked exactly. The serving edge of an access is the edge at which the acknowledge rises.

* ``CTRL`` reads 0 after reset, and a write of 0xFFFFFFFC reads back 4.
* With bit 2 clear an overrun and a dropped record leave ``evt_irq`` low in every cycle.
* Setting bit 2 with both counts at 1 raises ``evt_irq`` at the serving edge. Clearing ``EVT_DROP`` leaves it high, and clearing ``OVERRUN`` lowers it at the serving edge, more than 20 ns before ``apb_pready`` rises.
* A first overrun raises ``evt_irq`` at the edge that samples the ``overrun`` pulse, and a first dropped record at the edge after the one that takes it.
* Each count is write-cleared 16 times with its next event moved by one cycle each time, which places the event from 5 or 6 edges before to 9 or 10 edges after the serving edge. The count and ``evt_irq`` must follow the interface description for the distance found, and the sweep must have met the distances -1, 0 and 1.
* With ``irq_enable`` and bit 2 set and records held, a write-clear of ``EVT_DROP`` leaves ``evt_irq`` high, a drop made then holds it while the queue empties, and the write-clear after that lowers it at the serving edge.
* With bit 1 alone set, a record enters the empty queue and leaves again, and ``evt_irq`` must equal ``evt_valid`` after every edge of that span, in which ``evt_valid`` must rise and fall (queue term alone). A queue term taken from the present count in place of the next one trails by one edge and fails here.
* ``rst_n`` alone with ``evt_irq`` high from an overrun lowers it at the third edge after ``rst_n`` falls. ``CTRL`` and ``OVERRUN`` then read 0.
* ``presetn`` alone with ``evt_irq`` high leaves it high in every cycle, and ``CTRL`` and ``OVERRUN`` keep their values.

Reset cases
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - covered by
   * - ``rst_n`` alone in mid-traffic, bit 2 back to 0
     - ``resets``, with the error interrupt high at the reset; the edge at which it falls, host unit testbench
   * - ``presetn`` alone while the error interrupt is high
     - ``resets`` in the replay; every cycle, host unit testbench
   * - a write that sets bit 2 in the first cycle after each reset
     - ``resets``, for ``rst_n``, ``presetn`` and both
   * - each reset in each cycle of that write
     - ``resets``, 72 clk cycles for each reset

Planted faults
~~~~~~~~~~~~~~

Each fault in ``tests/faults/error_irq/`` is a patch of the project's RTL, and sign-off's faults check applies each one, as its configuration lists them. It judges five faults by the top-level testbench and the three that move an edge of ``evt_irq`` by one cycle by the host unit testbench, where it expects the message named below. Each patch opens with a line that names it a deliberate test bug, as sign-off requires. Only the host unit testbench can catch ``queue_term_registered``, because the top-level testbench allows the queue term its two cycles.

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - judged by
     - top-level runs that failed in release 2.1
   * - ``bit2_ignored``
     - a write of ``CTRL`` never sets bit 2
     - top-level testbench
     - ``resets`` (``CTRL`` reads 3 for 7), ``overrun`` and ``evtq`` (``evt_irq`` low)
   * - ``error_term_without_drops``
     - the error term leaves ``EVT_DROP`` out
     - top-level testbench
     - ``evtq`` (``evt_irq`` low with ``CTRL`` at 5)
   * - ``error_term_without_overruns``
     - the error term leaves ``OVERRUN`` out
     - top-level testbench
     - ``overrun`` and ``resets`` (``evt_irq`` low after the first overrun)
   * - ``interrupt_held_after_clear``
     - a write-clear of ``EVT_DROP`` leaves its nonzero flag set, so the error term remembers the count until the next reset
     - top-level testbench
     - ``overrun`` and ``evtq`` (``evt_irq`` high after the write-clear)
   * - ``old_revision``
     - ``ID`` reads 0x42535301
     - top-level testbench
     - every run, at the first read of ``ID``
   * - ``error_term_registered``
     - the error term is taken from the flags and bit 2 as they stand, one edge late
     - host unit testbench, ``IRQ bit 2 set at edge``
     - ``overrun`` (the rise one edge late)
   * - ``queue_term_registered``
     - the queue term is taken from the present count, one edge late
     - host unit testbench, ``IRQ queue term alone``
     - none, the fault is new in release 3.0
   * - ``irq_register_without_reset``
     - the ``evt_irq`` register has no reset, so it falls one edge late after a ``rst_n``
     - host unit testbench, ``IRQ rst_n with the error interrupt high``
     - none, the fault is new in release 3.0 (mutant survivor 27)

The last column gives the runs that failed on ECO 2's patched copy of release 2.1, with the fault of the same name written for that copy. The top-level runs of release 3.0's RTL are left to sign-off's faults check.

Not covered
~~~~~~~~~~~

* At top level the edge at which a drop raises ``evt_irq`` is not checked, because the correlator's offer of the record is not seen at the ports and the held records hide the drops in ``evtq``. The host unit testbench checks it.
* At top level the queue term has its allowance, so its edges are checked exactly only in the host unit testbench.
* A write-clear that meets an event of its count is checked only in the host unit testbench, because the serving edge is not seen at the ports.
* No run saturates a count, so a count held at 65,535 is not shown holding the interrupt. ``overrun`` reaches 8,000.
* The fourth-edge cases of the interface description, where a synchronizer resolves late, are not simulated, as no metastability is.

Results
~~~~~~~

On the RTL and tests of commit ``d296005`` the host unit testbench passes with ``irq errors 0`` and ``host unit errors 0``. Applied one at a time to a copy of ``rtl/`` and ``tests/``, each of the seven faults fails it:

.. list-table::
   :header-rows: 1

   * - fault
     - first failure of the host unit testbench, and its ``host unit errors`` count
   * - ``bit2_ignored``
     - ``IRQ CTRL bit 2 alone: 0x004 reads 00000000``, 62 errors
   * - ``error_term_without_drops``
     - ``IRQ first drop``, 29 errors
   * - ``error_term_without_overruns``
     - ``IRQ EVT_DROP cleared, OVERRUN left``, 30 errors
   * - ``interrupt_held_after_clear``
     - ``IRQ OVERRUN cleared``, 33 errors
   * - ``old_revision``
     - ``id 42535301``, 1 error
   * - ``error_term_registered``
     - ``IRQ bit 2 set at edge 7349, evt_irq rose at 7350``, 54 errors
   * - ``queue_term_registered``
     - ``IRQ queue term alone``, 1 error

The last fault was added with run 35 and fails the host unit testbench on ``IRQ rst_n with the error interrupt high``. In the release run of 3.0 (run 39) sign-off's faults check caught all 20 planted faults of the project, these eight and the two commit faults among them.

Comparison with release 2.1
---------------------------

Release 3.0 must keep the cycle behaviour of release 2.1 with ECO 2 at every port, also where paths are retimed for the faster clock. The locked testbench compares records by content and order and checks exact cycles only for the latency and the error interrupt, so a retimed decision that moved a record or an outcome by one cycle would still pass it. Two checks compare the releases directly:

* ``make port-compare`` records every output port in every cycle of all seven runs of the locked testbench on release 3.0's RTL, compares the records with those of release 2.1's ECO 2 RTL (commit ``627e576`` with the RTL patch in ``eco/eco2/``), and fails on any difference in a cycle in which the interface description defines the output. CI runs it with ``make port-compare-bad``, which moves one event record of ``workload`` by one cycle and must see the comparison fail.
* ``make port-proof`` compares ``host_top`` with its release 2.1 version, with release 3.0's change of ``COMMIT`` applied to both, by a bounded sequential proof, from reset, over every input sequence up to its bound. An undecided proof fails.

A recorder bound into ``bss_top`` (``tests/ports/port_recorder.sv``) writes the records. ``ch_valid``, ``evt_valid`` and ``evt_irq`` are recorded in every cycle, the channel bus's other outputs while ``ch_valid`` is high, ``evt_data`` while ``evt_valid`` is high, and ``apb_pready`` in every cycle of an access phase with ``apb_pslverr`` and, on reads, ``apb_prdata`` beside it. ``scan_out`` is not recorded, because the interface defines it only in shift mode by the netlist's chains. Recording starts at the fourth ``clk`` edge after a reset and pauses while ``scan_en`` is high. Release 2.1's records are kept in ``tests/ports/release_2_1/``, generated by ``make port-records`` from its commit: the event, interrupt and APB records as exact lists of changes, and the channel samples as a digest of each window of 1,024 cycles. Where the checkout holds the release's commit, a failing comparison records release 2.1 again to name the exact cycle of a channel difference.

.. list-table:: The comparison with release 2.1 on the RTL of release 3.0 (``make port-compare``, seed 1)
   :header-rows: 1

   * - run
     - ``clk`` cycles
     - records compared
     - result
   * - ``workload``
     - 3,760,976
     - 579,853
     - equal
   * - ``resets``
     - 1,507,702
     - 251,601
     - equal
   * - ``collide``
     - 2,039,429
     - 385,718
     - equal
   * - ``overrun``
     - 157,882
     - 18,243
     - equal
   * - ``binswap``
     - 240,316
     - 42,937
     - equal
   * - ``scan``
     - 202,666
     - 26,122
     - equal
   * - ``evtq``
     - 886,144
     - 161,126
     - equal

``make port-compare-bad`` moves the event record of ``workload`` at ``clk`` cycle 537,892 one cycle later, and the comparison fails there on ``evt_valid``. On a copy of the RTL with the planted fault ``queue_term_registered``, which the locked testbench passes in all seven runs, the comparison fails ``workload``, ``resets`` and ``evtq`` on ``evt_irq``.

Release 3.0 changes one behaviour of ``host_top`` at its ports on purpose: a ``COMMIT`` written while one is pending joins it and completes at once, where release 2.1 held it until the next block's acknowledge (interface description, section Registers). Against release 2.1's RTL alone the proof fails on ``commit_req`` at step 20. The proof therefore applies that change (``tests/ports/proof/commit_join.patch``, the change of ``host_regs.sv`` alone) to release 2.1's RTL, so it compares everything else, and the host unit testbench's commit checks cover the change. The proof (``tests/ports/proof/``) builds a miter of both versions of ``host_top`` with shared inputs, ``clk`` and ``pclk`` free on every solver step, both versions held in reset for the first 3 ``clk`` and 4 ``pclk`` edges from registers at zero, and ``scan_en`` at 0. It asserts that every port is equal after the reset, ``evt_data`` while ``evt_valid`` is high. The solver first merges the registers that it proves equal by induction and then checks 100 steps by bounded model checking, which passed. Covers in the same bound reach an access that completes (step 23), both interrupt terms (step 18) and an error interrupt set and cleared by two writes (step 38). The same proof fails on the ``queue_term_registered`` fault at step 18 on ``evt_irq``, and by hand also on ``error_term_registered``, ``bit2_ignored``, ``interrupt_held_after_clear`` and ``error_term_without_drops``. The proof is bounded and starts from registers at zero, so a count that would need more steps to saturate is not covered. It reads release 2.1's RTL from its commit, so it runs where the checkout holds that commit and not in CI.
