Clocking
========

``bss_top`` has two clocks. ``clk`` runs the datapath, the ten memories, the event queue and the clk side of the register file. ``pclk`` runs only the APB slave and its side of the register handshake. The two are asynchronous, and the register handshake and the clk reset are the only signals that pass between them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period, func
     - period, shift
     - registers
     - contents
   * - ``clk``
     - south edge, below the core
     - 833.3 ps (1.20 GHz)
     - 10 ns
     - 13,163
     - channelizer, correlator, decoder, memories, event queue, register file
   * - ``pclk``
     - north edge, among the APB pins
     - 10 ns
     - 10 ns
     - 78
     - APB slave, its two synchronizers, the preset synchronizer

The register counts are those of the scan report of the first complete flow run.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ports
     - timed
   * - ``func``
     - 0, by case analysis
     - at the port budgets below
     - setup at SS with OCV, hold at SS and FF
   * - ``shift``
     - 1, by case analysis
     - every port at 4.5 ns
     - shift paths through every chain, setup and hold at SS and FF

Setup is timed at SS (0.63 V, 100 C) and hold at SS and at FF. The uncertainty is 30 ps for setup on ``clk``, 300 ps for setup on ``pclk``, and 8 ps for hold on both. Cells and nets take a derate of 5% early and late. The memories have a typical view only, so they take 10% more, which makes their derates 0.855 early and 1.155 late. Their setup and hold times take the same 10%, so a memory input's check grows from the 50 ps of its view to 55 ps.

In shift mode every clock gate is held open through its test enable, and the memory wrappers hold chip enable and write enable low. Both clocks run at 100 MHz there and stay asynchronous, so the crossing constraints below apply in both modes. In functional mode the scan ports are idle but keep a budget of 470 ps, so that no port is left unconstrained.

Resets
------

``rst_n`` and ``presetn`` are active low and asynchronous at the port. Inside, each passes a two-flop synchronizer (``sync_2ff``) and acts as a synchronous reset, because the library's scan flops have no asynchronous reset. What each reset does, and its minimum length, are given in the specification.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - clock
     - input
     - output used as
   * - ``u_sync_rst``
     - ``clk``
     - ``rst_n``
     - the reset of the clk domain
   * - ``u_sync_preset``
     - ``pclk``
     - ``presetn``
     - the reset of the APB slave
   * - ``u_host.u_sync_clk_reset``
     - ``pclk``
     - ``rst_n``
     - ``clk_in_reset``, on which the APB slave refuses every access

The synchronized clk reset is an ordinary one-cycle path. It reaches every register that has a reset, across the whole block, within one ``clk`` period, so the reset net is buffered like a data net and timed at the full clock rate. A clock gate whose registers take the reset has the reset in its enable, so that the reset reaches those registers while the gate would otherwise be closed. These are ``u_dec.u_gate``, the channelizer's live map, restart and block time gates, the correlator's clearing, step, held sums and lane schedule gates, and the host's configuration and count gates (section Clock gates).

Crossings
---------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - synchronizer
     - kind
   * - ``rst_n``
     - port
     - ``clk``
     - ``u_sync_rst``
     - reset
   * - ``presetn``
     - port
     - ``pclk``
     - ``u_sync_preset``
     - reset
   * - ``rst_n``
     - port
     - ``pclk``
     - ``u_host.u_sync_clk_reset``
     - synchronizer
   * - ``req``
     - ``pclk``, ``u_host.u_apb``
     - ``clk``
     - ``u_host.u_regs.u_sync_req``
     - synchronizer
   * - ``ack``
     - ``clk``, ``u_host.u_regs``
     - ``pclk``
     - ``u_host.u_sync_ack``
     - synchronizer
   * - ``held_write``, ``held_addr``, ``held_wdata``
     - ``pclk``, ``u_host.u_apb``
     - ``clk``
     - none
     - qualified by the synchronized ``req``
   * - ``held_rdata``, ``held_error``
     - ``clk``, ``u_host.u_regs``
     - ``pclk``
     - none
     - qualified by the synchronized ``ack``

Every path from ``pclk`` to ``clk``, from ``clk`` to ``pclk``, and from ``rst_n`` and ``presetn`` is bounded by ``set_max_delay`` of one ``clk`` period (833.3 ps) with ``-ignore_clock_latency``, and has no hold check (``set_false_path -hold``). No clock group or full false path is used, so every crossing path keeps a bound.

One ``clk`` period is enough for the held buses. The APB slave loads the held address and data in the same ``pclk`` cycle in which it raises ``req``, and the clk side uses them only after ``req`` has passed both stages of its synchronizer. That is at least two ``clk`` periods after the ``pclk`` edge, a full period later than the bound. In the other direction the read data and error settle within 833.3 ps, and ``ack`` reaches the APB slave two ``pclk`` periods (20 ns) after it rises.

Each synchronizer's first stage feeds only its second stage. The scan chains keep the two stages next to each other, and no chain ends on a first stage.

Timing exceptions
-----------------

.. list-table::
   :header-rows: 1

   * - exception
     - file
     - reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - ``bss_top.func.sdc``
     - scan is off in functional mode
   * - ``set_case_analysis 1`` on ``scan_en``
     - ``bss_top.shift.sdc``
     - every scan flop takes its scan input in shift mode
   * - ``set_max_delay 833.3 -ignore_clock_latency`` from ``rst_n`` and ``presetn``
     - ``bss_top.crossings.sdc``
     - asynchronous inputs into synchronizers, bounded to one clk period
   * - ``set_false_path -hold`` from ``rst_n`` and ``presetn``
     - ``bss_top.crossings.sdc``
     - an asynchronous input has no hold relation
   * - ``set_max_delay 833.3 -ignore_clock_latency`` between ``pclk`` and ``clk``, both ways
     - ``bss_top.crossings.sdc``
     - handshake and held buses, bounded to one clk period
   * - ``set_false_path -hold`` between ``pclk`` and ``clk``, both ways
     - ``bss_top.crossings.sdc``
     - hold has no meaning between asynchronous clocks

Clock gates
-----------

Every clock gate is an ``ICGx1_ASAP7_75t_R`` behind the ``clock_gate`` wrapper, with its test enable on ``scan_en``. The block has 164 gates, the five of release 1.0 and 159 added in release 2.0. In the placed netlist of main at ``a5b50a7`` they clock 12,116 of the 13,004 ``clk`` registers. A register under a gate is written without a load enable, so it has no recirculating multiplexer. All ten memories are clocked by ``clk`` directly. Every decoder gate except ``u_dec.u_block_time_gate`` sits below ``u_dec.u_gate`` and takes the decoder's gated clock.

The gate's latch is open while its clock is low, so the enable must arrive before the rising edge at the gate. Because the gate sits a gate and a buffer above its registers in the tree, the enable path loses that latency, which is one to two cell delays at SS. The layout tool places each gate beside the registers that it feeds to keep the latency short. Sign-off times every enable as a gating check, for setup and for hold. ``make paths`` lists the worst setup path at SS and the worst hold path at FF into the enable pin of every gate, on the parasitics of a sign-off run, and its table lists every gate.

A group of registers is gated only where its enable comes from a register, or from registers through a few gates (design review, row P2). The deepest enables are the decoder's history gate, four to five levels with the correlator's ``hist_valid``, and the event queue entries and host configuration gates, three to four levels. The host's write enables decode ``held_addr``, a ``pclk`` register, so their longest path is a crossing path and is bounded by the 833.3 ps of the crossing constraints. Groups whose load enable is a late comparison keep their multiplexers on ``clk``:

* the correlator's two event entries (``u_corr.u_core.u_events.entry``, 90 registers), which load on the detector's decision together with ``evt_ready`` from the host in the same cycle,
* the detector's run registers (``run_valid``, ``run_slot``, ``run_ts``, ``run_age``, ``clear_valid``, ``clear_slot``, about 76), which load on ``run_change``, the same decision,
* the second pass's ``runner_up`` in ``u_dec.u_spectrum``, whose enable is ``total > runner_up``, and ``best``, ``peak`` and ``index``, whose enable holds ``total > best``.

These enables end the two worst setup paths of release 1.1 (+31 to +38 ps at SS), and a gate would take one to two cell delays more from them. They can be gated once their enable is computed a cycle earlier.

Every gate whose registers take the synchronous reset has the reset in its enable, because a reset that arrives while the gate is closed would otherwise never reach them (design review, row P1). The column "reset" below says which, and such a gate is also open while the reset is asserted. The correlator's decision registers are zeroed by the clearing that a reset starts, so their gate has ``clearing`` in its enable in place of the reset. The filter bank's sample slots have no reset, but their gates stay open through reset and until the history clearing ends, because the clearing writes the zeros that shift into the slots from the top.

The rules use these registers:

* ``tv[k]`` is the filter bank's ``track_valid[k]``, set ``k`` cycles after a sample is fed,
* a burst step is the FFT's burst count, step 0 being two cycles after the block's last capture sample,
* ``step_cycle[k]`` is the correlator's one-hot copy of its five-cycle step phase,
* ``phase`` is the decoder FFT's butterfly phase, which stays at 3 between transforms.

Register counts are those of the placed netlist. Synthesis removes register bits that are constant or never read, so the RTL declares a few more.

Channelizer
~~~~~~~~~~~

The channelizer has 32 gates over 5,364 registers. The 28 gates of release 2.0 clock 2,676 of them.

.. list-table::
   :header-rows: 1
   :widths: 24 20 24 8 24

   * - gates
     - registers
     - enable, from
     - reset
     - open in
   * - ``u_chan.u_pfb.u_hold_gate``
     - sample hold and load word (40)
     - ``feed_valid | tv[1]``, registers through one gate
     - no
     - the feed cycle and the next
   * - ``u_chan.u_pfb.g_sample[0..4].u_sample_gate``, 5 gates
     - sample slots, 6 a gate (60 each, 300)
     - ``reset | ~clear_done | tv[2]`` to ``tv[6-g]`` (``tv[3]`` to ``tv[6]`` for group 0), registers through an OR tree
     - yes, and the clearing
     - from the sample load until the group's last chunk reaches the multipliers, and in reset and clearing
   * - ``u_chan.u_pfb.g_coef[0..3].u_coef_gate``, 4 gates
     - coefficient slots, 3 a gate (54 each, 216)
     - ``tv[3]`` to ``tv[6-g]``, registers through an OR tree
     - no
     - from the coefficient load until the group reaches the multipliers
   * - ``u_chan.u_pfb.u_product_gate``
     - products (228)
     - ``tv[4]`` to ``tv[7]``, registers through an OR
     - no
     - the four product cycles of a sample
   * - ``u_chan.u_pfb.u_lane_gate``
     - lane sums (84)
     - ``tv[5]`` to ``tv[8]``, as above
     - no
     - the four lane-sum cycles
   * - ``u_chan.u_pfb.u_acc_gate``
     - accumulators (90)
     - ``tv[6]`` to ``tv[9]``, as above
     - no
     - the four accumulation cycles
   * - ``u_chan.u_fft.u_first_gate`` (1.0)
     - store of the first half of a block (608)
     - ``branch_write``, register
     - no
     - a branch output arrives
   * - ``u_chan.u_fft.u_arrival_gate``
     - stage 0 operands and partner (83)
     - ``branch_write``, register
     - no
     - a branch output arrives
   * - ``u_chan.u_fft.u_sums_gate`` (1.0)
     - store of first-stage sums (640)
     - ``stage0_twiddle | drain_sums``, registers through a compare of the burst count
     - no
     - a sum is written or drained
   * - ``u_chan.u_fft.u_differences_gate`` (1.0)
     - store of twiddled differences (672)
     - ``difference_valid[3] | drain_differences``, as above
     - no
     - a difference is written or drained
   * - ``u_chan.u_fft.u_burst_gate``
     - burst registers (42)
     - ``burst_open``, register
     - no
     - burst steps 13 to 44
   * - ``u_chan.u_fft.u_butterfly1..4.u_delay_gate``, 4 gates
     - each butterfly's delay line (352, 184, 96, 48)
     - ``stage_open[1..4]``, registers
     - no
     - the stage's inputs and drain, steps 14 to 53, 26 to 61, 34 to 67 and 38 to 70
   * - ``u_chan.u_fft.u_twiddle.u_operand_gate``
     - twiddle operands (48)
     - ``(arrival & arrival_second) | twiddle_open``, registers through an AND-OR
     - no
     - a stage 0 difference, and steps 22 to 53
   * - ``u_chan.u_fft.u_twiddle.u_sum_gate``, ``u_product_gate``, ``u_out_gate``
     - twiddle sums (115), products (177) and outputs (44)
     - ``twiddle_stage[1..3]``, registers
     - no
     - one, two and three cycles after the operand stage
   * - ``u_chan.u_fft.u_twiddle2.u_pipeline_gate``
     - eighth-turn twiddle (206)
     - ``twiddle2_open``, register
     - no
     - steps 30 to 64
   * - ``u_chan.u_fft.u_tail_gate``
     - quarter turn, third twiddle and results (131)
     - ``tail_open``, register
     - no
     - steps 36 to 70
   * - ``u_chan.u_output.u_reorder_gate`` (1.0)
     - reorder buffer (768)
     - ``result_write``, register
     - no
     - an FFT result is written
   * - ``u_chan.u_output.u_live_gate``
     - live bin map and both live thresholds (136)
     - ``reset | (commit_point & commit_req)``, registers through two gates
     - yes
     - the commit point of a sequence when a commit is requested
   * - ``u_chan.u_output.u_restart_gate``
     - restart flags (24)
     - ``reset | commit_point``, registers
     - yes
     - the commit point of every sequence
   * - ``u_chan.u_output.u_time_gate``
     - block time, ``stream_time`` (32)
     - ``reset | last_point``, registers
     - yes
     - the last step of every sequence

``commit_point`` and ``last_point`` are registers set a cycle ahead from the output sequencer's step count, so that the output gates' enables start at a register.

Correlator
~~~~~~~~~~

The correlator has 57 gates over 3,026 registers, all of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 24 20 24 8 24

   * - gates
     - registers
     - enable, from
     - reset
     - open in
   * - ``u_corr.g_lane[0..5].u_lane.u_word_gate``, 6 gates
     - lane memory word (252 each, 1,512)
     - ``read_arrives | clear``, registers through one gate
     - no, the clearing zeroes the word and is in the enable
     - the cycle after every read of the lane's memory, and every clearing cycle
   * - ``u_corr.g_lane[0..5].u_lane.u_stage_gate``, 6 gates
     - lane step schedule (9 each, 54)
     - ``reset | start | (|stage)``, registers through an OR tree
     - yes
     - a step start, and while a step is in the schedule
   * - ``u_corr.u_core.g_buffer[0..23].u_entry_gate``, 24 gates
     - input buffer entry and restart flag of one slot (25 each, 600)
     - ``stream_valid & (stream_slot == s)``, the channelizer's output registers through two gates
     - no
     - the cycle in which the stream carries slot ``s``
   * - ``u_corr.u_core.u_clear_gate``
     - ``clearing``, ``clear_count`` (9)
     - ``reset | clearing``, registers
     - yes
     - the 256 clearing cycles
   * - ``u_corr.u_core.u_step_gate``
     - steps in flight (31)
     - ``reset | step_cycle[4]``, registers
     - yes
     - step cycle 4
   * - ``u_corr.u_core.u_held_gate``
     - third context stage, ``s3_sums`` (96)
     - ``reset | (corr_ready & step_cycle[0])``, registers
     - yes
     - step cycle 0 once the correlator is ready
   * - ``u_corr.u_core.u_decision_gate``
     - detector and pending state of read B (115)
     - ``clearing | step_cycle[2] | (step_cycle[4] & step_valid[3])``, registers through two gates
     - clearing
     - the clearing, step cycle 2, and a decision
   * - ``u_corr.u_core.u_context_gate``
     - read A, second stage, late rotated product (132)
     - ``step_cycle[0]``, register
     - no
     - step cycle 0
   * - ``u_corr.u_core.u_running_a_gate``
     - running energy and sums of read A (46)
     - ``step_cycle[0] | step_cycle[4]``
     - no
     - step cycles 0 and 4
   * - ``u_corr.u_core.u_second_pba_gate``
     - second stage's sums against A (32)
     - ``step_cycle[0] | step_cycle[2]``
     - no
     - step cycles 0 and 2
   * - ``u_corr.u_core.u_sample_gate``
     - sign, magnitude and code of the slot sample (32)
     - ``step_cycle[2]``
     - no
     - step cycle 2
   * - ``u_corr.u_core.u_level_gate``
     - new level, gain, early rotated product (40)
     - ``step_cycle[1]``
     - no
     - step cycle 1
   * - ``u_corr.u_core.u_delta_gate``
     - sum updates, early product, energy square, magnitude sum (73)
     - ``step_cycle[3]``
     - no
     - step cycle 3
   * - ``u_corr.u_core.u_part_gate``
     - threshold products (53)
     - ``step_cycle[3] | step_cycle[0]``
     - no
     - step cycles 3 and 0
   * - ``u_corr.u_core.u_threshold_gate``
     - threshold (28)
     - ``step_cycle[4] | step_cycle[1]``
     - no
     - step cycles 4 and 1
   * - ``u_corr.u_core.u_rotate_gate``
     - rotation operands (28)
     - ``step_cycle[3] | step_cycle[4]``
     - no
     - step cycles 3 and 4
   * - ``u_corr.u_core.u_product_gate``
     - rotation products (56)
     - ``step_cycle[4] | step_cycle[0]``
     - no
     - step cycles 4 and 0
   * - ``u_corr.u_core.u_setting_gate``
     - sync and confirm thresholds (16)
     - ``step_cycle[3] & step_valid[1] & step_first[1]``, registers through one gate
     - no
     - once a block, as its first slot reaches the multiplier
   * - ``u_corr.u_core.u_block_time_gate``
     - block time (32)
     - ``step_cycle[4] & step_valid[2] & step_first[2]``, as above
     - no
     - once a block, as its first slot nears the detector
   * - ``u_corr.u_core.u_index_gate``
     - cosine table index (9)
     - ``lookup != 0``, a register through one gate
     - no
     - the four table look-ups of a block
   * - ``u_corr.u_core.u_cos_new_gate``, ``u_sin_new_gate``, ``u_cos_old_gate``, ``u_sin_old_gate``
     - one rotation factor each (8 each, 32)
     - ``lookup_held`` and bit 0 of the quadrant, registers through two levels
     - no
     - the look-up that writes the factor

Decoder
~~~~~~~

The decoder has 25 gates over 2,773 registers. ``u_dec.u_gate`` of release 1.0 clocks 1,307 of them directly and the 23 gates below it. The 24 gates of release 2.0 clock 1,466.

.. list-table::
   :header-rows: 1
   :widths: 24 20 24 8 24

   * - gates
     - registers
     - enable, from
     - reset
     - open in
   * - ``u_dec.u_gate`` (1.0)
     - the decoder's registers without a gate of their own (1,307)
     - ``reset | dec_start | dec_busy | record_valid | hist_pending``
     - yes
     - reset, a decode start, a running decode, a waiting record or a history read
   * - ``u_dec.u_block_time_gate``, on ``clk``
     - latest block's time (12)
     - ``stream_valid && stream_slot == 0``, the channelizer's output registers through two levels
     - no
     - every stream sample of slot 0
   * - ``u_dec.u_start_gate``
     - sync time and quality shift of a decode (36)
     - ``take_start``, the state register and ``dec_start`` through two levels
     - no
     - the cycle in which a start is taken
   * - ``u_dec.u_record_gate``
     - event record, ``evt_data`` (64)
     - ``store``, registers and the correlator's ``dec_abort`` through about two levels
     - no
     - the cycle that stores the record
   * - ``u_dec.u_source.u_stream_gate``
     - registered stream sample (61)
     - ``stream_valid``, register
     - no
     - every stream sample
   * - ``u_dec.u_source.u_history_gate``
     - history word (252)
     - ``history_load || history_shift``, the source's registers, the interpolator's ``running`` and ``have`` and the correlator's ``hist_valid`` through four to five levels
     - no
     - a new history word, and each 6-bit step
   * - ``u_dec.u_source.u_target_gate``
     - target time (32)
     - state ``TARGET`` outside reset and clear, two levels
     - no
     - the source's target step
   * - ``u_dec.u_source.u_distance_gate``
     - distance to the last block (12)
     - state ``MODULO`` with ``count == 0``, two levels
     - no
     - the first cycle of the modulo step
   * - ``u_dec.u_farrow.u_window_gate``
     - four-sample window (96)
     - ``accept``, two levels
     - no
     - every accepted sample
   * - ``u_dec.u_farrow.u_terms_gate``
     - first coefficient stage (95)
     - ``issue``, two levels
     - no
     - every issued component
   * - ``u_dec.u_farrow.u_coefficient_gate``
     - second coefficient stage (71)
     - ``valid[1]``, register
     - no
     - the cycle after an issue
   * - ``u_dec.u_farrow.g_hold[0..1].u_hold_gate``, 2 gates
     - coefficient holds of I or Q (47 each, 94)
     - ``valid[2] && is_q_2 == index``, one level
     - no
     - the load of that component's coefficients
   * - ``u_dec.u_farrow.u_product_gate``
     - Horner product stage (71)
     - ``valid[2] | (loop_valid & loop_step != 3)``, two levels
     - no
     - every cycle that sets ``product_valid``
   * - ``u_dec.u_farrow.u_loop_gate``
     - Horner loop stage (28)
     - ``product_valid``, register
     - no
     - every cycle with ``product_valid``
   * - ``u_dec.u_farrow.u_y_gate``
     - I output (19)
     - ``last_step & ~product_q``, two levels
     - no
     - the last step of an I component
   * - ``u_dec.u_farrow.u_write_gate``
     - write word and address (50)
     - ``last_step & product_q``, two levels
     - no
     - the last step of a Q component, the cycle before its write
   * - ``u_dec.u_fft.u_address_gate``
     - write address delay (33)
     - ``running && phase == 2``, one level
     - no
     - phase 2 while a transform runs
   * - ``u_dec.u_fft.u_butterfly.u_sum_gate``
     - sums, rotations and their delays (158)
     - ``phase == 0``, one level
     - no
     - phase 0
   * - ``u_dec.u_fft.u_butterfly.u_result_gate``
     - real result (19)
     - ``phase == 1``
     - no
     - phase 1
   * - ``u_dec.u_fft.u_butterfly.u_top_gate``
     - top operand (38)
     - ``phase == 2``
     - no
     - phase 2
   * - ``u_dec.u_fft.u_butterfly.u_bottom_gate``
     - bottom operand and held results (76)
     - ``phase == 3``
     - no
     - phase 3, and while the decoder clock runs between transforms
   * - ``u_dec.u_fft.u_butterfly.u_read_gate``
     - read and write words (78)
     - ``phase[1] ^ phase[0]``
     - no
     - phases 1 and 2
   * - ``u_dec.u_fft.u_butterfly.u_accumulator_gate``
     - accumulator (35)
     - ``!phase[0]``
     - no
     - phases 0 and 2
   * - ``u_dec.u_spectrum.u_snoop_gate``
     - copy of the transform's write word (36)
     - ``fft_we``, register
     - no
     - every transform write

No register under the decoder's new gates takes a reset.

Host
~~~~

The host has 50 gates over 953 registers, all of release 2.0. The ``pclk`` registers of the APB slave are not gated.

.. list-table::
   :header-rows: 1
   :widths: 24 20 24 8 24

   * - gates
     - registers
     - enable, from
     - reset
     - open in
   * - ``u_host.u_evtq.g_entry[0..7].u_entry_gate``, 8 gates
     - one event queue entry (64 each, 512)
     - ``push && write_pointer == i``, the count and write pointer registers and both units' event valids through about four levels
     - no
     - the cycle in which an event is stored in entry ``i``
   * - ``u_host.u_regs.g_coef[0..11].u_coef_gate``, 12 gates
     - one staged coefficient (18 each, 216)
     - ``reset`` or a served write to the coefficient, ``write_strobe`` and the ``held_addr`` decode
     - yes
     - a write to it
   * - ``u_host.u_regs.g_bin[0..23].u_bin_gate``, 24 gates
     - one bin map entry (5 each, 120)
     - ``reset`` or a served write to the entry, as above
     - yes
     - a write to it
   * - ``u_host.u_regs.u_sync_thr_gate``, ``u_confirm_thr_gate``, ``u_timeout_gate``
     - shadow sync and confirm thresholds (8 each), ``cfg_pend_timeout`` (24)
     - ``reset`` or a served write to the register, as above
     - yes
     - a write to it
   * - ``u_host.u_regs.u_drop_gate``, ``u_overrun_gate``
     - ``drop_count`` and ``overrun_count`` (16 each)
     - ``reset``, a write to the count, or ``evt_drop`` and ``overrun``, registers
     - yes
     - a write to the count, and each dropped event or overrun
   * - ``u_host.u_regs.u_read_gate``
     - held read data and error (33)
     - ``serve``, the synchronized request, ``armed`` and ``ack`` through three to four levels
     - no
     - every served request

Clock tree
----------

The ``clk`` tree starts at the ``clk`` pin on the south edge below the core. From there it runs north into the core and spreads west to the lanes, the street and the channelizer, and east to the decoder, the event strip and the output strip. Each memory is clocked ahead of the registers that write it, through a branch of its own. The branch starts on the net that feeds the leaf buffer nearest to the memory (level 0), or on a net up to four levels above it, and reaches the memory's clock pin through buffers at most 60 um apart, the last one in front of the pin edge. Branches that start at the same pin of the tree share their first buffer, so that an upper net takes one load for them. Each memory's clock pin lies on its pin edge, beside its lane or its unit. The ``pclk`` tree starts at the ``pclk`` pin on the north edge and holds 78 registers in the host. Clock nets route on M4 to M7.

.. list-table::
   :header-rows: 1

   * - target
     - value
     - where it comes from
   * - skew at SS between registers that talk
     - 30 ps
     - the stage budget below
   * - registers on port paths, from the mean arrival
     - within 30 ps
     - the tighter of the sign-off bounds for this kit (5% of the period, or 30 ps)
   * - clock-pin slew at the typical corner
     - at most 60 ps
     - sign-off bound for this kit
   * - ``clk`` insertion delay at SS
     - about 300 ps
     - estimate: about 430 um of repeated wire from the root to the far corner of the channelizer, at 50 to 60 ps per 100 um, and two leaf levels

No budget inside the block depends on the insertion delay, because the port budgets count from the mean clock arrival and the crossing bounds ignore clock latency. The chip's clock tree must balance it, and the block's timing views carry it.

Hold into the memories sets the memories' clock arrival. A memory input needs 50 ps of hold in its typical view, 55 ps with the derate, plus 8 ps of uncertainty. A scan flop's clock-to-output at FF is 28 to 48 ps, so a memory clocked with its registers needs up to two hold buffers on each of its inputs that switch. Each memory's branch therefore starts at the lowest level at which every input of the memory meets hold at FF by 10 ps, twice the repair's hold margin, before the hold repair. The early clock takes time from the setup of the memory's inputs and gives it to its outputs, so the level must also leave every input and output path of the memory with setup slack at SS at the period. Where both can't be met, the memory keeps the level that meets setup and its inputs keep their hold buffers. The levels stand in the clock tree settings (``clock_memory_levels``), and the clock stage prints each memory's arrival, the worst setup and hold slack of its inputs and the same of its outputs.

.. list-table:: Memory branch levels at 833.3 ps, and the clock stage's print of release 3.0's layout (runs 38 and 39) before the hold repair (ps)
   :header-rows: 1

   * - memory
     - level
     - clock at SS
     - inputs, hold at FF
     - inputs, setup at SS
     - outputs, setup at SS
     - outputs, hold at FF
   * - ``u_ctx_ram``
     - 0
     - 231.0
     - 29.7
     - 309.3
     - 475.1
     - 66.6
   * - ``u_pfb_ram``
     - 0
     - 266.3
     - 17.6
     - 163.7
     - 450.4
     - 104.5
   * - ``u_dly_ram0``
     - 2
     - 262.4
     - 20.5
     - 415.6
     - 480.3
     - 117.2
   * - ``u_dly_ram2``
     - 2
     - 270.5
     - 11.1
     - 414.9
     - 474.6
     - 111.2
   * - ``u_dly_ram4``
     - 3
     - 237.0
     - 28.2
     - 377.1
     - 482.2
     - 75.6
   * - ``u_dly_ram5``
     - 3
     - 267.8
     - 13.0
     - 311.0
     - 480.6
     - 104.4
   * - ``u_sym_ram``
     - 4
     - 254.5
     - 15.5
     - 77.1
     - 533.9
     - 79.7
   * - ``u_dly_ram1``
     - 5
     - 210.2
     - 35.5
     - 289.4
     - 522.9
     - 46.7
   * - ``u_dly_ram3``
     - 5
     - 207.0
     - 36.5
     - 299.8
     - 530.2
     - 43.6
   * - ``u_prev_ram``
     - 5
     - 230.1
     - 26.9
     - 422.9
     - 556.5
     - 54.2

One level lower, each memory missed the hold term in the clock stage's print of the trials of run 38, each taken with the other memories at their trial levels: ``u_dly_ram0`` read -8.4 ps and ``u_dly_ram2`` -4.7 ps at level 1, ``u_dly_ram4`` 0.2 ps and ``u_dly_ram5`` -15.9 ps at level 2, ``u_sym_ram`` 6.7 ps at level 3, and ``u_dly_ram1`` 7.7 ps, ``u_dly_ram3`` 3.8 ps and ``u_prev_ram`` 3.3 ps at level 4. ``u_ctx_ram`` and ``u_pfb_ram`` start at the leaf buffer itself. A level does not move a memory's clock by a fixed step, because a higher level starts the branch farther up the tree but its longer wire takes more buffers: ``u_prev_ram`` was 4.5 ps later at level 3 than at level 2, and ``u_dly_ram3`` read 11.7 ps at level 4 on one tree and 3.8 ps on another. No memory needed to give up the hold term for setup. The tightest setup is at the inputs of ``u_sym_ram``, the decoder's symbol store, at 77.1 ps. The outputs' hold at FF stays above 43 ps, because the memory's clock-to-output is 186 ps with the early derate (218 x 0.855). On this tree the routed layout carries 684 hold buffers, 220 of them on memory inputs, where release 2.1 carried 2,310 with 1,750 on the delay-line memories' inputs (``flow/trials/hold_ends.py``).

The tree builder made 664 buffers for ``clk`` in 8 levels and 27.6 ps of skew in its own estimate (runs 38 and 39): the ungated registers sit 6 or 7 buffers below the port and the gated ones 5 to 7 buffers and a gate. Release 2.1 had 513 buffers in 9 levels and 19.1 ps, with ungated registers 6 to 8 buffers deep and gated ones 5 to 8. With the memory branches (31 buffers) and ``pclk`` (7 buffers in 2 levels) the layout holds 702 tree buffers, against 542 in release 2.1. Release 2.1's ninth level was a single BUFx12 between the upper tree and the event queue's four entry gates, whose 256 registers then sat 8 buffers and a gate below the port. Why the builder made 154 more buffers for ``clk`` on this placement than on release 3.0's first one (510, with the same settings) was not traced, because its choices are not reported. ``flow/trials/tree_depth.py`` gives these depths from a final DEF.

In the whole sign-off run of the release layout (run 16) the mean clock arrival at the ``clk`` registers is 258 ps at SS, 197 ps at TT and 163 ps at FF, and 127, 93 and 74 ps at the ``pclk`` registers. Sign-off measures 27.1 ps of skew at SS and 34.7 ps of clock-pin slew at TT, and repair placed 2,583 hold buffers after the tree and 1,138 more at global routing, before the ECO stage added 93 cells.

Scan chain order
----------------

The flow times the shift paths in functional mode with ``scan_en`` free, so the hold repair sees every path from one flop's output to the next flop's scan input. Between two flops on different clock branches, where a clock gate or the memory branches of the tree clock them apart, such a path needs hold buffers. The stitcher therefore keeps the flops of one branch (the net at their clock pins before the tree is built: a clock gate's output or ``clk`` itself) together within each chain. Each chain still takes a strip of the die cut by x, its branches follow each other from south to north by their mean y, and each branch's flops run up the strip in bands, back and forth. Chain lengths, chain ends and the synchronizer pairs are as before.

With the chains run in bands across branches, as in releases 1.0 to 2.0, 1,607 of the hold buffer chains of the release layout (run 26) sat on shift paths between different branches, and the repairs placed 3,730 hold buffers. Kept by branch, the same flow placed 1,170 (run 27: 536 after the tree, 591 at global routing, 43 in the ECO stage), 86 shift paths between branches kept buffers, and the wire grew by 0.9%.

Stage budget
------------

At SS a ``clk`` stage between two flops has 833.3 ps, less 30 ps of setup uncertainty and 30 ps of skew, which leaves 773.3 ps. The scan flop's clock-to-output and setup take about 120 ps for LVT flops and 155 ps for RVT flops. The logic and wire must then fit with the 5% late derate, so what is left is divided by 1.05.

.. list-table::
   :header-rows: 1

   * - stage
     - fixed parts (ps)
     - left for logic and wire (ps)
   * - LVT flop to LVT flop
     - 30 + 30 + 120
     - (833.3 - 180) / 1.05, about 622
   * - RVT flop to RVT flop
     - 30 + 30 + 155
     - (833.3 - 215) / 1.05, about 589
   * - memory output to an LVT flop
     - 30 + 30 + 252 (memory) + about 35 (setup)
     - (833.3 - 347) / 1.05, about 463
   * - LVT flop to memory input
     - 30 + 30 + about 85 (clock-to-output) + 55 (memory setup)
     - (833.3 - 200) / 1.05, about 603

The memory's clock-to-output is 218 ps in its typical view and 252 ps with the 10% derate for a typical-only view and the 5% OCV (218 x 1.155). Critical stages use LVT flops. Every memory output is registered at the memory, multipliers take two stages, and a net longer than about 150 um crosses a register. Placed timing at SS, with scan flops, clock gates, derates and uncertainty, must be within 5% of the period (WNS no worse than -42 ps) before routing is tried.

At 943.4 ps (1.06 GHz), the period of releases up to 2.1, every stage had about 105 ps more. Placed, with ideal clocks, WNS at SS was then +29.6 ps (run 04), and in sign-off on the routed layout of release 1.0 +32.6 ps at SS, with hold +29.1 ps at SS and +9.2 ps at FF and TNS zero in both modes at every corner (run 16). Release 2.1 met setup at SS by 34.7 ps (run 32), so its worst path takes 908.7 ps. At 833.3 ps that path misses by 75.4 ps, and every path of release 2.1 with less than 110.1 ps of slack fails.

Port budgets
------------

A port budget is the time that the outside takes, counted from the mean clock arrival at the block's registers. The SDC gets that reference from sign-off's ``at_mean_arrival`` procedure. Before the clock tree it is the clock itself. After the tree the SDC is read again, and the reference becomes the register whose arrival lies nearest the mean. The clock's insertion delay therefore does not eat into a port budget, and the skew between a port register and the mean does, within its 30 ps target.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside
     - inside, for buffer and wire (ps)
   * - capture, west
     - ``cap_*``
     - ``clk``
     - input 380 ps
     - (833.3 - 380 - 30 - 30 - 35) / 1.05, about 341
   * - channel samples, east
     - ``ch_*``
     - ``clk``
     - output 470 ps
     - (833.3 - 470 - 30 - 30 - 85) / 1.05, about 208
   * - events, north
     - ``evt_ready``
     - ``clk``
     - input 420 ps
     - (833.3 - 420 - 30 - 30 - 35) / 1.05, about 303
   * - events, north
     - ``evt_valid``, ``evt_data``, ``evt_irq``
     - ``clk``
     - output 420 ps
     - (833.3 - 420 - 30 - 30 - 85) / 1.05, about 256
   * - APB, north
     - ``apb_*`` inputs
     - ``pclk``
     - input 4.5 ns
     - (10000 - 4500 - 300 - 30 - 35) / 1.05, about 4,890
   * - APB, north
     - ``apb_*`` outputs
     - ``pclk``
     - output 4.5 ns
     - (10000 - 4500 - 300 - 30 - 85) / 1.05, about 4,840
   * - scan, south, func
     - ``scan_in``, ``scan_out``
     - ``clk``, ``pclk`` (chain 7)
     - 470 ps
     - idle in functional mode
   * - every port, shift
     - all
     - ``clk`` or ``pclk``
     - 4.5 ns
     - about 5 ns at 10 ns

In each row the subtracted terms are the outside delay, the setup uncertainty, the port register's skew from the mean, and the flop's setup (inputs) or clock-to-output (outputs). Every input and output gets a buffer at its pin. The output budget of the channel bus is the tightest, so its registers stand in the east strip right at the pins. The 256 ps of the event outputs leave no room for a gate and a wire across the host, so ``evt_irq`` leaves from a register (specification, section Error interrupt). Every input delay has a minimum of 0, so each clocked port keeps its hold check. Drivers are ``BUFx4_ASAP7_75t_R`` and loads 4 fF on every port.
