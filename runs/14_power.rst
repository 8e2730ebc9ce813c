Run 14: workload power by unit, and the densest 40 um square
============================================================

Run 14 measured the power of the final layout at TT on the testbench's workload, by unit and rail, checked the densest 40 um square against the floorplan's budget, and wrote the tables of the integration notes (``make power-report RUN=14``, ``make integration-figures RUN=14 SIGNOFF_RUN=09``). The layout is that of run 10. Its stages reran once from synthesis during this run, because the first version of the simulator's activity options went into ``tools/tools.mk``, which every stage counts among its inputs. The rebuilt ``final.def`` is identical to run 10's (sha256 ``6aa3395e``), and the options now stand in ``tools/activity.mk``.

Activity
--------

The first attempt recorded the activity of every net of the final netlist in the simulator. That slowed the gate-level simulation about ninefold: the first reset sweep of the ``resets`` run took 101 s with the recording and 11 s without it, and the workload had not passed its first 534,000 cycles (the first ``SYNC_DECODE``) after 33 minutes. The same netlist built through the simulator's Verilator interface with SAIF tracing had given no result after 26 minutes, when it was stopped, and without tracing that build ran the ``resets`` run about half as fast as the simulator itself. The activity is therefore taken from the workload on the RTL (2 minutes) and mapped to the routed database by name, as the specification describes. Every register of the netlist found its RTL bit:

.. code-block:: text

   activity mapped: registers 13018
   activity mapped: unmapped_registers 0
   activity mapped: outputs 2131
   activity mapped: gated_clocks 5
   activity from propagated: 228061 pins
   activity from user: 20818 pins
   activity from clock: 8049 pins

The gate-level activity of the same workload on run 09's netlist, as sign-off's power check recorded it, serves as the reference (``COMPARE=build/signoff/full/power/instances.tsv COMPARE_RUN=09``). 2,403 cells of this layout, nearly all hold and repair buffers that run 10 added, have no match there.

.. list-table::
   :header-rows: 1

   * - group
     - RTL activity mapped by name (mW)
     - gate-level activity of run 09 (mW)
   * - channelizer
     - 19.99
     - 10.21
   * - correlator
     - 7.35
     - 6.01
   * - decoder
     - 4.28
     - 3.52
   * - host
     - 1.24
     - 1.27
   * - top level
     - 0.55
     - 0.54
   * - clock tree
     - 5.67
     - 4.34
   * - memories, at their estimates
     - 25.00
     - 25.00
   * - total
     - 64.09
     - 50.88
   * - densest 40 um square
     - 9.68
     - 3.46

By the timer's groups, the registers draw 16.7 mW against sign-off's 15.7 mW and the clock tree 5.7 mW against 5.4 mW, but the combinational logic 16.7 mW against 6.1 mW. The difference lies there: the timer propagates activity through each gate as if its inputs were independent, and the filter bank's multipliers and the FFT's adders double in the channelizer. The make target's figures are therefore an upper bound on the cells' power, about 13 mW above the gate-level reference.

Power density and drop
----------------------

Both activities put the densest square in the channelizer's filter bank, over the east edge of ``u_pfb_ram`` (south-west corners at (23, 42) and (23, 30) um), and both exceed the floorplan's budget of 3.2 mW. The check fails, and the miss stands in ``signoff/pending``.

.. code-block:: text

   densest 40 um square: 9.68 mW at (23, 42) um, budget 3.2 mW
   power: FAIL, the densest square is over its budget

The grid analysis of the layout tool on the make target's power (64.1 mW, memories at their estimates, sign-off's feed points) keeps the drop within the limit, and its worst point, at (39.8, 56.4) um on VDD, lies inside that square:

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 1.96e-02 V
   Percentage drop  : 2.80 %
   Net              : VSS
   Percentage drop  : 2.79 %

The floorplan's hand model predicts about 6.5 mV for each mW drawn in a square, or about 63 mV at 9.7 mW, against the 19.6 mV that the analysis finds. The model feeds the square from one feed point, where the mesh feeds it from the points around it, so it overstates the drop of a dense square about threefold. The budget stays as the floorplan derives it, as a conservative bound, until that model is redone.

Sign-off's power check adds each memory's estimate to its Liberty power (about 3.0 mW a macro whatever its size), which puts run 09's total at 82.2 mW, 30 mW above the memories' estimates. Its drop of 1.91% on VDD and 2.56% on VSS holds for that current, with sign-off's own layer resistances.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off, run 09 layout
     - run 14, run 10 layout
   * - total power (mW)
     - 82.2, memories counted twice
     - 64.1 (RTL activity), 50.9 (gate-level activity of run 09)
   * - memories (mW)
     - 55.1
     - 25.0
   * - static drop, VDD / VSS
     - 1.91% / 2.56%
     - 2.80% / 2.79%
   * - densest 40 um square (mW)
     - not measured
     - 9.68 (RTL activity), 3.46 (gate-level activity)

Integration figures
-------------------

The clock latency at the register clock pins, on the layout tool's extraction with both derates, is 214.9 to 294.4 ps (mean 246.8 ps) for ``clk`` and 100.1 to 118.9 ps (mean 109.5 ps) for ``pclk`` at SS, the same in both modes. Sign-off's extraction of the run 09 layout gave mean arrivals of 236 and 128 ps. The pins, port budgets, scan chains, strap shares, feed points and memory figures of the integration notes come from the same run. The grid's 38 M7 bundles leave 37 gaps of 8.056 um, and the block's own M7 wires or M6 to M7 vias lie in 35 of them, so no M7 channel over the block is free for the chip.

Not run
-------

No gate-level activity of this layout was recorded, so the gate-level column rests on run 09's netlist. Power at SS and FF, glitch power and the static drop with sign-off's resistances were not computed, and no whole sign-off run was made of the run 10 layout.
