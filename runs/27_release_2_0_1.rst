Run 27: the release run of release 2.0.1, scan chains kept by clock branch
=========================================================================

Release 2.0 (run 26) left 3,730 hold buffers, about as many as release 1.0. A trace of its routed database from each hold buffer chain to the flops at its ends found 1,607 chains on shift paths, from one flop's output to the next flop's scan input, between flops on different clock branches: the stitcher ran each chain up its strip in bands, across the clock gates' branches, which the gated tree clocks apart. Commit ``5b13fcb`` keeps the flops of one branch together within each chain (the clocking chapter, section Scan chain order). A layout of that commit on the same flow was made first as a trial, and gave the same database, bit for bit, as this run.

Run 27 followed the README's release order on a clean clone of commit ``5b13fcb`` with an empty build folder and ``FLOW_THREADS=8``. ``make handoff`` took 4 minutes (15:38 to 15:42 UTC), and its manifest records commit ``5b13fcb`` and a clean checkout. ``make signoff SIGNOFF_FLAGS=--record`` took 112 minutes and ended with exit status 0. A CI run of commit ``bb544f2`` and the trial of run 28 (two threads) shared the machine during its first 40 minutes.

.. code-block:: text

   PASS  gatesim      14 of 14 items passed, 5868 s
   PASS  faults       10 of 10 items passed, 314 s
   figures: bench_latency_cycles=108 bench_capture_msps=212 ... synth_cells=47379 die_area_um2=70628 core_area_um2=70628 cell_area_um2=9142.3 wire_length_um=5.4609e+05 power_mw=70.969 period_ns=0.9434 setup_slack_ns=0.036503 hold_slack_ns=0.008919 ...
   SIGNOFF PASS bss_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Sign-off gave SIGNOFF PASS with 29 checks passed and 5 not applicable. The four workload runs on the final netlist took 2,529 to 2,565 s of CPU each. Every own check that ``make signoff`` runs passed: layers, straps, SLVT share, the floorplan check on the placed and the routed layout (the routed check's bad-input case failing as it should), the outline, the scan shift through all eight chains of the final netlist, the four-state runs of the RTL and the final netlist, the path tables, the densest square, the power breakdown and all 19 planted gating faults.

.. list-table:: Release 2.0 (run 26) against release 2.0.1 (run 27), sign-off's power at TT on the workload's gate-level activity
   :header-rows: 1

   * -
     - run 26, release 2.0
     - run 27, release 2.0.1
   * - sign-off ``power_mw``
     - 70.70
     - 70.97
   * - hold buffers (mW)
     - 0.19 (3,730)
     - 0.07 (1,170)
   * - clock tree buffers (mW)
     - 3.81 (575)
     - 4.11 (610)
   * - clock gates (mW)
     - 0.26 (164)
     - 0.29 (164)
   * - registers (mW)
     - 7.30 (13,082)
     - 7.38 (13,082)
   * - combinational logic (mW)
     - 3.15 (33,978)
     - 3.17 (33,957)
   * - repair and port buffers (mW)
     - 0.94 (4,738)
     - 0.91 (4,687)
   * - channelizer / correlator / decoder / host / top (mW)
     - 6.20 / 2.92 / 1.89 / 0.05 / 0.52
     - 6.22 / 2.88 / 1.91 / 0.05 / 0.47
   * - cells placed; cell area
     - 56,267; 9,328 um2
     - 53,670; 9,142 um2
   * - wire
     - 541,428 um
     - 546,091 um
   * - setup, func mode, SS / TT / FF (ps)
     - +37.1 / +230.9 / +294.5
     - +36.5 / +245.3 / +302.9
   * - setup, shift mode, SS / TT / FF (ps)
     - +131.3 / +381.4 / +523.7
     - +154.6 / +400.4 / +528.2
   * - hold, both modes, SS / TT / FF (ps)
     - +27.7 / +17.0 / +10.9
     - +28.4 / +14.9 / +8.9
   * - densest 40 um square
     - 2.80 mW (12.4% under the budget)
     - 2.93 mW (8.6% under the budget)
   * - static drop, VDD / VSS
     - 13.1 / 15.2 mV (1.87% / 2.17%)
     - 11.4 / 15.4 mV (1.63% / 2.20%)
   * - port skew on ``clk`` at SS; clock slew at TT
     - 12.8 ps; 34.7 ps
     - 9.9 ps; 37.2 ps

The hold buffers fell from 3,730 to 1,170 (536 after the tree, 591 at global routing, 43 in the ECO stage, against 1,956, 1,585 and 189), and 86 shift paths between branches kept buffers. Placement, the tree, routing and sign-off run on 2,597 fewer cells. The hold margin of the repairs is unchanged (5 ps, 4 ps in the ECO stage), and sign-off's hold at FF is +8.9 ps.

The power rose by 0.27 mW, within the goal of at most 77.0 mW by 6.0 mW. The hold buffers saved 0.12 mW, but the clock tree drew 0.29 mW more: the tree builder made 574 buffers for ``clk`` where it had made 531, on a placement that differs from run 26's only after the chains are stitched (global placement is the same, and the placement stage then places the new scan nets). The tree has 288 um less wire and 17.4 ps of skew in place of 20.2. Why the builder chose 43 more buffers, larger ones among them, was not traced, and no setting of the tree was changed for this release. The densest square, in the filter bank, drew 0.12 mW more and keeps 8.6% of its budget.

Coverage was 98.7% of lines and 98.1% of branches; mutants 30 of 30 over all modules and 19 of 20 in control logic, the control survivor being the one of release 1.1. DRC ran its 258 rules on 145 of the die's 722 windows, with 0 judged markers.

The generated tables of the specification, floorplan and integration notes and the README's picture were made again on this run: ``make power-report RUN=27``, ``make power-breakdown RUN=27`` with run 21's breakdown as the comparison, ``make power-density RUN=27``, ``make integration-figures RUN=27 SIGNOFF_RUN=27`` and ``make routed-picture``.
