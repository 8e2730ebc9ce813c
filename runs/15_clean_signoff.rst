Run 15: the whole sign-off from a clean checkout
================================================

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8`` ran once on a clean checkout of commit ``e85a817`` with an empty build folder, on an otherwise idle machine. It rebuilt the stack cut, synthesis, the floorplan, grid, scan, placement, clock tree, routing, the ECO stage, fill and the GDS in 5 minutes, and the rebuilt ``final.def`` is identical to that of run 13. The whole sign-off run then took 56 minutes and ended in SIGNOFF PASS, and every own check of ``make signoff`` passed (``make signoff`` exited 0). ``--record`` renewed ``runs/signoff.csv``. The power report that followed found the densest 40 um square over its budget, which run 16 answered.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  design       14 of 14 items passed, 68 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 113 s
   PASS  bench        11 of 11 items passed, 134 s
   PASS  crossings    7 of 7 items passed, 137 s
   PASS  coverage     3 of 3 items passed, 162 s
   PASS  placement    4 of 4 items passed, 334 s
   PASS  lvs          7 of 7 items passed, 478 s
   PASS  rtl          7 of 7 items passed, 773 s
   PASS  grid         7 of 7 items passed, 871 s
   PASS  parasitics   3 of 3 items passed, 1368 s
   PASS  electrical   13 of 13 items passed, 1368 s
   PASS  slack        36 of 36 items passed, 1370 s
   PASS  corners      14 of 14 items passed, 1370 s
   PASS  constrained  19 of 19 items passed, 2418 s
   PASS  clocks       16 of 16 items passed, 2418 s
   PASS  exceptions   3 of 3 items passed, 2419 s
   PASS  sdc          23 of 23 items passed, 2419 s
   PASS  power        4 of 4 items passed, 2527 s
   PASS  routing      6 of 6 items passed, 2572 s
   PASS  macros       15 of 15 items passed, 2592 s
   PASS  gatesim      14 of 14 items passed, 2635 s
   PASS  ir           2 of 2 items passed, 2768 s
   PASS  drc          3 of 3 items passed, 2930 s
   PASS  mutants      2 of 2 items passed, 3048 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 92 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bss_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The gate-level runs of the workload on the final netlist, which had no verdict within 20 minutes in run 09 on a shared machine, took 17 to 27 minutes each here with eight runs side by side, within the time-out that ``patience = 2`` doubles to 40 minutes. The mutant check caught 28 of 30 mutants over all modules and 18 of 20 in control logic. The two survivors of each draw are those that run 12 explains (a held register bit that no cycle reads, and a decode that would have to end after an abort).

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - run 15
   * - setup slack, func SS / TT / FF (ps)
     - at least 0
     - 28.8 / 221.5 / 267.4
   * - setup slack, shift SS (ps)
     - at least 0
     - 181.8
   * - hold slack, func and shift SS / TT / FF (ps)
     - at least 0
     - 26.2 / 16.3 / 9.3
   * - clock skew, insertion delay at SS, clock pin slew at TT
     -
     - 30.2 ps, 265 ps, 31.9 ps
   * - static IR drop, VDD / VSS
     - at most 3%
     - 1.95% (13.7 mV) / 2.52% (17.7 mV)
   * - power at TT on the workload
     -
     - 82.3 mW, with each memory at its Liberty power and its estimate
   * - die area
     - goal at most 70,700 um2
     - 70,628 um2 (375.84 x 187.92 um)
   * - cells after synthesis / placed
     - about 50,000
     - 51,862 / 61,502, and 8,564 taps
   * - judged DRC markers (145 of 722 windows)
     - 0
     - 0
   * - router violations, LVS
     - none
     - 0, pass
   * - coverage, lines / branches
     - 90%
     - 98.5% / 98.2%
   * - mutants, all / control
     - 26 of 30 / 14 of 20
     - 28 / 18
   * - strap shares M4 / M5 / M6 / M7
     - 15 / 15 / 15 / 25%
     - 0.0 / 14.0 / 13.4 / 20.8%
   * - SLVT share
     - at most 32%
     - 0%
   * - starting utilization
     - 50%
     - 49.3%

The deck's markers in the sampled windows lie only in the 13 rule classes that the stock block breaks too, which sign-off does not judge: V4.M5.AUX.2 (31,050), V5.M6.AUX.2 (23,190), V2.M3.AUX.2 (14,485), M1.S.2 (7,153), LIG.S.4-5 (6,970), V6.M7.AUX.2 (5,487), M4.S.5 (2,283), M5.S.5 (495), LIG.LISD.S.7 (212), M4.S.3 (69), GATE.S.1 (66), V0.S.1 (55) and M4.S.4 (29). The deck ran on 145 of the die's 722 windows, so the other windows were not checked.

Worst paths
-----------

``make signoff`` wrote the ten worst endpoints of each class on this run's parasitics (``make paths``). The worst setup and hold figures equal sign-off's within 0.1 ps.

.. list-table::
   :header-rows: 1

   * - class
     - slack (ps)
     - depth
     - paths
   * - setup, func, SS
     - 28.7 to 36.6
     - 17 to 24
     - decoder cross-spectrum multiply (``u_dec.u_spectrum.u_left.high_q`` to ``product``), decoder FFT butterfly multiply (``u_dec.u_fft.u_butterfly.twiddle`` to ``slice_product``), channelizer FFT twiddle sums and multiply (``u_chan.u_fft.u_twiddle.sum_constants`` to ``k1``, ``k2`` and ``k3``, ``u_twiddle2.operand_a`` and ``operand_b`` to ``product_a`` and ``product_b``); wire share at most 1%
   * - setup, shift, SS
     - 181.6 to 197.5
     - 12 to 15
     - APB register decode from ``u_host.u_apb.held_addr`` to ``held_rdata``, ``shadow_sync_thr`` and ``drop_count``, under the crossing's maximum delay; wire share 1 to 9%
   * - hold, SS
     - 26.3 to 30.7
     - 0 to 2
     - scan shift paths (QN to the next SI) in the filter bank, the channelizer FFT twiddles and the correlator core, and the APB write data inputs ``apb_pwdata[21:23]`` into ``u_host.u_apb.held_wdata``
   * - hold, FF
     - 9.3 to 10.7
     - 0 to 2
     - the same scan shift paths, the correlator's ``arrived`` to ``buffer`` shift path and ``apb_pwdata[21]``

Hold is the same in both modes, because sign-off times the scan input's hold check whatever the scan enable holds.

Not run in this run: the bench on other seeds than the configuration's, DRC outside the sampled windows, power at SS and FF, and any check of the hand-off views by sign-off.

Hand-off and power
------------------

``make handoff`` on the same build wrote every view and its manifest in about 3 minutes, and its layer, abstract and read-back checks passed (read back in the layout tool: func SS, TT and FF and shift SS, with no path untimed). The manifest marks the checkout dirty, because ``--record`` had rewritten ``runs/signoff.csv`` in it. ``make power-report RUN=15 COMPARE=build/signoff/full/power/instances.tsv COMPARE_RUN=15`` gave 64.26 mW at TT on the RTL activity (52.29 mW on sign-off's gate-level activity), and failed on the densest 40 um square: 9.95 mW on the RTL activity and 3.63 mW on the gate-level activity, at (18, 46) um, against the floorplan's budget of 3.2 mW. Its drop analysis on the RTL activity gave 21.6 mV (3.09%) on VDD and 20.0 mV (2.86%) on VSS, an upper bound, against sign-off's 1.95% and 2.52%. ``make integration-figures RUN=15 SIGNOFF_RUN=15`` wrote the tables of the integration notes.
