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
     - 943.4 ps (1.06 GHz)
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

Setup is timed at SS (0.63 V, 100 C) and hold at SS and at FF. The uncertainty is 30 ps for setup on ``clk``, 300 ps for setup on ``pclk``, and 8 ps for hold on both. Cells and nets take a derate of 5% early and late. The memories have a typical view only, so they take 10% more, which makes their derates 0.855 early and 1.155 late.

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

The synchronized clk reset is an ordinary one-cycle path. It reaches every register that has a reset, across the whole block, within one ``clk`` period, so the reset net is buffered like a data net and timed at the full clock rate. A clock gate whose registers take the reset has the reset in its enable, so that the reset reaches those registers while the gate would otherwise be closed. ``u_dec.u_gate`` is the only such gate.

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

Every path from ``pclk`` to ``clk``, from ``clk`` to ``pclk``, and from ``rst_n`` and ``presetn`` is bounded by ``set_max_delay`` of one ``clk`` period (943.4 ps) with ``-ignore_clock_latency``, and has no hold check (``set_false_path -hold``). No clock group or full false path is used, so every crossing path keeps a bound.

One ``clk`` period is enough for the held buses. The APB slave loads the held address and data in the same ``pclk`` cycle in which it raises ``req``, and the clk side uses them only after ``req`` has passed both stages of its synchronizer. That is at least two ``clk`` periods after the ``pclk`` edge, a full period later than the bound. In the other direction the read data and error settle within 943.4 ps, and ``ack`` reaches the APB slave two ``pclk`` periods (20 ns) after it rises.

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
   * - ``set_max_delay 943.4 -ignore_clock_latency`` from ``rst_n`` and ``presetn``
     - ``bss_top.crossings.sdc``
     - asynchronous inputs into synchronizers, bounded to one clk period
   * - ``set_false_path -hold`` from ``rst_n`` and ``presetn``
     - ``bss_top.crossings.sdc``
     - an asynchronous input has no hold relation
   * - ``set_max_delay 943.4 -ignore_clock_latency`` between ``pclk`` and ``clk``, both ways
     - ``bss_top.crossings.sdc``
     - handshake and held buses, bounded to one clk period
   * - ``set_false_path -hold`` between ``pclk`` and ``clk``, both ways
     - ``bss_top.crossings.sdc``
     - hold has no meaning between asynchronous clocks

Clock gates
-----------

Every clock gate is an ``ICGx1_ASAP7_75t_R`` behind the ``clock_gate`` wrapper, with its test enable on ``scan_en``. All ten memories are clocked by ``clk`` directly.

.. list-table::
   :header-rows: 1

   * - instance
     - gates
     - enable
   * - ``u_chan.u_fft.u_first_gate``
     - the FFT's store of the first half of a block
     - a branch output arrives
   * - ``u_chan.u_fft.u_sums_gate``
     - the FFT's store of first-stage sums
     - a sum is written or drained
   * - ``u_chan.u_fft.u_differences_gate``
     - the FFT's store of twiddled differences
     - a difference is written or drained
   * - ``u_chan.u_output.u_reorder_gate``
     - the reorder buffer of the output sequencer
     - an FFT result is written
   * - ``u_dec.u_gate``
     - every register of the decoder
     - reset, a decode start, a running decode, a waiting record or a history read

The four channelizer gates clock shift stores that have no reset. The gate's latch is open while its clock is low, so the enable must arrive before the rising edge at the gate. Because the gate sits above its registers in the tree, the enable path loses the latency between the gate and those registers. The gates are placed beside the registers that they feed to keep that latency short. Sign-off times the enables as gating checks.

The host's staged coefficients and shadow bin map are not gated. Each coefficient and map entry is a register of its own on ``clk``, loaded when a write selects it.

Clock tree
----------

The ``clk`` tree starts at the ``clk`` pin on the south edge below the core. From there it runs north into the core and spreads west to the lanes, the street and the channelizer, and east to the decoder, the event strip and the output strip. Each memory is clocked ahead of the registers that write it, through a branch of its own. The branch starts on an upper net of the register tree, one to three levels above the leaf buffer nearest to the memory, and reaches the memory's clock pin through buffers at most 60 um apart, the last one in front of the pin edge. Branches that start at the same pin of the tree share their first buffer, so that an upper net takes one load for them. Each memory's clock pin lies on its pin edge, beside its lane or its unit. The ``pclk`` tree starts at the ``pclk`` pin on the north edge and holds 78 registers in the host. Clock nets route on M4 to M7.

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

Hold into the memories sets the memories' clock arrival. A memory input needs 50 ps of hold in its typical view, 55 ps with the derate, plus 8 ps of uncertainty. A scan flop's clock-to-output at FF is 28 to 48 ps, so a memory clocked with its registers needs up to two hold buffers on each of its inputs that switch. Each memory's branch therefore starts at the lowest level at which every input of the memory meets hold at FF by 10 ps, twice the repair's hold margin, before the hold repair. The levels stand in the clock tree settings (``clock_memory_levels``), and the clock stage prints each memory's arrival and the worst slack of its inputs and outputs.

.. list-table::
   :header-rows: 1

   * - level
     - memories
   * - 1
     - ``u_pfb_ram``, ``u_dly_ram0``, ``u_dly_ram2``
   * - 2
     - ``u_ctx_ram``, ``u_dly_ram1``, ``u_dly_ram3``, ``u_dly_ram4``
   * - 3
     - ``u_dly_ram5``, ``u_sym_ram``, ``u_prev_ram``

The early clock takes time from the setup of a memory's inputs and gives it to its outputs. The inputs of ``u_pfb_ram`` keep the least setup slack, about 140 ps at SS. The outputs' hold at FF, which the early clock also costs, stays above 100 ps, because the memory's clock-to-output is 186 ps with the early derate (218 x 0.855). ``u_prev_ram`` lies farthest from the upper nets and meets hold by 7 ps at level 3, so a few of its inputs keep hold buffers. A branch from the root gained it about 3 ps more in a trial.

In the whole sign-off run of the release layout (run 16) the mean clock arrival at the ``clk`` registers is 258 ps at SS, 197 ps at TT and 163 ps at FF, and 127, 93 and 74 ps at the ``pclk`` registers. Sign-off measures 27.1 ps of skew at SS and 34.7 ps of clock-pin slew at TT, and repair placed 2,583 hold buffers after the tree and 1,138 more at global routing, before the ECO stage added 93 cells.

Stage budget
------------

At SS a ``clk`` stage between two flops has 943.4 ps, less 30 ps of setup uncertainty and 30 ps of skew, which leaves 883.4 ps. The scan flop's clock-to-output and setup take about 120 ps for LVT flops and 155 ps for RVT flops. The logic and wire must then fit with the 5% late derate, so what is left is divided by 1.05.

.. list-table::
   :header-rows: 1

   * - stage
     - fixed parts (ps)
     - left for logic and wire (ps)
   * - LVT flop to LVT flop
     - 30 + 30 + 120
     - (943.4 - 180) / 1.05, about 725
   * - RVT flop to RVT flop
     - 30 + 30 + 155
     - (943.4 - 215) / 1.05, about 695
   * - memory output to an LVT flop
     - 30 + 30 + 252 (memory) + about 35 (setup)
     - (943.4 - 347) / 1.05, about 570
   * - LVT flop to memory input
     - 30 + 30 + about 85 (clock-to-output) + 55 (memory setup)
     - (943.4 - 200) / 1.05, about 710

The memory's clock-to-output is 218 ps in its typical view and 252 ps with the 10% derate for a typical-only view and the 5% OCV (218 x 1.155). Critical stages use LVT flops. Every memory output is registered at the memory, multipliers take two stages, and a net longer than about 150 um crosses a register. Placed timing at SS, with scan flops, clock gates, derates and uncertainty, must be within 5% of the period (WNS no worse than -47 ps) before routing is tried.

Placed, with ideal clocks, WNS at SS was +29.6 ps (run 04). In sign-off on the routed layout of the release it is +32.6 ps at SS, with hold +29.1 ps at SS and +9.2 ps at FF (run 16). TNS is zero in both modes at every corner.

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
     - (943.4 - 380 - 30 - 30 - 35) / 1.05, about 445
   * - channel samples, east
     - ``ch_*``
     - ``clk``
     - output 470 ps
     - (943.4 - 470 - 30 - 30 - 85) / 1.05, about 310
   * - events, north
     - ``evt_ready``
     - ``clk``
     - input 420 ps
     - (943.4 - 420 - 30 - 30 - 35) / 1.05, about 410
   * - events, north
     - ``evt_valid``, ``evt_data``, ``evt_irq``
     - ``clk``
     - output 420 ps
     - (943.4 - 420 - 30 - 30 - 85) / 1.05, about 360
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

In each row the subtracted terms are the outside delay, the setup uncertainty, the port register's skew from the mean, and the flop's setup (inputs) or clock-to-output (outputs). Every input and output gets a buffer at its pin. The output budget of the channel bus is the tightest, so its registers stand in the east strip right at the pins. Every input delay has a minimum of 0, so each clocked port keeps its hold check. Drivers are ``BUFx4_ASAP7_75t_R`` and loads 4 fF on every port.
