Run 26: the release run of release 2.0
======================================

Run 26 followed the README's release order on a clean clone of commit ``503d879``, the first commit with ``patience = 3`` in the sign-off configuration and release 1.0's outline and pins, with an empty build folder and ``FLOW_THREADS=8``. No other job ran on the machine during sign-off. ``make handoff`` took 4 minutes (13:38 to 13:42 UTC), and its manifest records commit ``503d879`` and a clean checkout. ``make signoff SIGNOFF_FLAGS=--record`` took 103 minutes, of which sign-off itself took 94, and ended with exit status 0.

.. code-block:: text

   PASS  gatesim      14 of 14 items passed, 4986 s
   PASS  mutants      2 of 2 items passed, 5384 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       10 of 10 items passed, 281 s
   figures: bench_latency_cycles=108 bench_capture_msps=212 ... synth_cells=47379 die_area_um2=70628 ... power_mw=70.702 period_ns=0.9434 setup_slack_ns=0.037087 hold_slack_ns=0.010887 ...
   SIGNOFF PASS bss_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Sign-off gave SIGNOFF PASS with 29 checks passed and 5 not applicable, the power goal of at most 77.0 mW among them. The gate-level simulation passed every run on the synthesized and the final netlist. The four workload runs on the final netlist took 2,419 to 2,502 s of CPU each, under the 60 minutes that ``patience = 3`` allows; in run 25 two of them had been stopped at the 40 minutes of ``patience = 2``.

Every own check that ``make signoff`` runs passed: the layers, straps and SLVT share, the floorplan check on the placed and on the routed layout (macro places, pins, scan chains, scan enable tree at 32 loads at most; the routed check's bad-input case failed as it should), the outline, the scan shift through all eight chains of the final netlist, the four-state runs of the RTL and the final netlist, the path tables, the densest square, the power breakdown and all 19 planted gating faults.

The layout is the one of run 25: the commits between ``689c8ef`` and ``503d879`` changed the sign-off configuration's patience, two own scripts and documents only, and the layout tool's read-back of the hand-off views, sign-off's figures and the power breakdown are equal to run 25's to the last digit. The generated tables of the specification, floorplan and integration notes were made again on this run (``make power-report RUN=26``, ``make power-breakdown RUN=26`` with run 21's breakdown as the comparison, ``make power-density RUN=26``, ``make integration-figures RUN=26 SIGNOFF_RUN=26``) and the README's picture by ``make routed-picture``.

.. list-table:: Run 21 (the folded base) against run 26 (release 2.0), sign-off's power at TT on the workload's gate-level activity
   :header-rows: 1

   * -
     - run 21, base
     - run 26, release 2.0
   * - sign-off ``power_mw``
     - 82.56
     - 70.70
   * - registers (mW)
     - 15.69 (13,058)
     - 7.30 (13,082)
   * - clock tree buffers (mW)
     - 5.58 (319)
     - 3.81 (575)
   * - clock gates (mW)
     - 0.01 (5)
     - 0.26 (164)
   * - combinational logic (mW)
     - 4.79 (38,558)
     - 3.15 (33,978)
   * - repair and port buffers (mW)
     - 1.13 (4,922)
     - 0.94 (4,738)
   * - hold buffers (mW)
     - 0.32 (4,528)
     - 0.19 (3,730)
   * - memories, Liberty view and estimate (mW)
     - 55.04
     - 55.04
   * - channelizer / correlator / decoder / host / top (mW)
     - 10.54 / 6.06 / 3.52 / 1.26 / 0.54
     - 6.20 / 2.92 / 1.89 / 0.05 / 0.52
   * - cells after synthesis
     - 52,113
     - 47,379 (56,267 placed)
   * - setup, func mode, SS / TT / FF (ps)
     -
     - +37.1 / +230.9 / +294.5
   * - setup, shift mode, SS / TT / FF (ps)
     -
     - +131.3 / +381.4 / +523.7
   * - hold, both modes, SS / TT / FF (ps)
     -
     - +27.7 / +17.0 / +10.9
   * - densest 40 um square
     - 3.33 mW
     - 2.80 mW (12.4% under the budget of 3.2 mW)
   * - static drop, VDD / VSS
     - 13.2 / 17.4 mV
     - 13.1 / 15.2 mV (1.87% / 2.17%)

Run 21 implemented the base to sign-off's power check without timing, so its slack is not given. Sign-off's clock check read a port skew of at most 12.8 ps on ``clk`` (SS, limit 47.2 ps) and a clock slew of 34.7 ps at TT (limit 60 ps). Coverage was 98.7% of lines and 98.1% of branches; mutants 30 of 30 over all modules and 19 of 20 in control logic, the control survivor being the one of release 1.1 (``state == SCAN`` held at one in the peak search of ``dec_spectrum``). DRC ran its 258 rules on 145 of the die's 722 windows, with 0 judged markers.

Not done in this run: Vt and sizing on the routed database (the cells' leakage is 0.02 mW at TT, the memories' 1.29 mW), and a new choice of the memory branches' levels for the gated tree, which would lower the 3,730 hold buffers (0.19 mW).
