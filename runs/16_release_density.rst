Run 16: release 1.0 at a placement density of 0.45
===================================================

Run 15 met every check of sign-off and of ``make signoff``, but ``make power-report`` found the densest 40 um square, in the filter bank just north of ``u_pfb_ram``, over the floorplan's budget of 3.2 mW: 3.63 mW on sign-off's gate-level activity and 9.95 mW on the RTL activity, and the layout tool's drop analysis on the RTL activity read 3.09% on VDD there. The placed cells filled 59% of that square, at the global placer's target density of 0.60, while the core as a whole holds 18.6% of its free area in cells. The filter bank's multipliers and sample registers had been packed to the target around the memory's pins.

Global placement now spreads to a target density of 0.45. In a trial the square's cell area fell to 43.5% at placement, setup at placement rose from +24.2 to +27.4 ps, and the layout tool's drop on the RTL activity fell from 3.08% to 2.64% on VDD. The wider spread left the westernmost scan strip with no flop known after reset, and the stitcher stopped, so a strip without such a flop now trades its easternmost single flop for the next endable one east of it, which keeps every chain within one flop of the others.

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8`` then ran once on a clean checkout of commit ``ac46318`` with an empty build folder, on an otherwise idle machine. The rebuild took 5 minutes, and the whole sign-off run 49 minutes. It ended in SIGNOFF PASS, every own check of ``make signoff`` passed, and ``--record`` renewed ``runs/signoff.csv``. This is release 1.0.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  design       14 of 14 items passed, 77 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  crossings    7 of 7 items passed, 127 s
   PASS  bench        11 of 11 items passed, 133 s
   PASS  coverage     3 of 3 items passed, 173 s
   PASS  placement    4 of 4 items passed, 361 s
   PASS  lvs          7 of 7 items passed, 393 s
   PASS  grid         7 of 7 items passed, 441 s
   PASS  rtl          7 of 7 items passed, 935 s
   PASS  electrical   13 of 13 items passed, 1153 s
   PASS  parasitics   3 of 3 items passed, 1154 s
   PASS  slack        36 of 36 items passed, 1155 s
   PASS  corners      14 of 14 items passed, 1155 s
   PASS  exceptions   3 of 3 items passed, 2114 s
   PASS  constrained  19 of 19 items passed, 2115 s
   PASS  clocks       16 of 16 items passed, 2115 s
   PASS  sdc          23 of 23 items passed, 2115 s
   PASS  power        4 of 4 items passed, 2249 s
   PASS  macros       15 of 15 items passed, 2335 s
   PASS  gatesim      14 of 14 items passed, 2354 s
   PASS  ir           2 of 2 items passed, 2461 s
   PASS  routing      6 of 6 items passed, 2469 s
   PASS  drc          3 of 3 items passed, 2520 s
   PASS  mutants      2 of 2 items passed, 2656 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 91 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bss_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - run 15 (density 0.60)
     - run 16 (density 0.45)
   * - setup slack, func SS / TT / FF (ps)
     - at least 0
     - 28.8 / 221.5 / 267.4
     - 32.6 / 239.1 / 285.2
   * - setup slack, shift SS (ps)
     - at least 0
     - 181.8
     - 171.1
   * - hold slack, func and shift SS / TT / FF (ps)
     - at least 0
     - 26.2 / 16.3 / 9.3
     - 29.1 / 17.7 / 9.2
   * - clock skew at SS, clock pin slew at TT (ps)
     -
     - 30.2, 31.9
     - 27.1, 34.7
   * - static IR drop, VDD / VSS (sign-off)
     - at most 3%
     - 1.95% / 2.52%
     - 1.74% (12.2 mV) / 2.39% (16.7 mV)
   * - power at TT on the workload (sign-off)
     -
     - 82.3 mW
     - 82.4 mW
   * - placed cells; hold buffers at tree and route; ECO cells
     -
     - 61,502; 2,843 and 1,400; 158
     - 60,332; 2,583 and 1,138; 93
   * - judged DRC markers (145 of 722 windows), router violations
     - 0
     - 0, 0
     - 0, 0
   * - mutants all / control, coverage lines / branches
     - 26 of 30, 14 of 20, 90%
     - 28, 18, 98.5%, 98.2%
     - 28, 18, 98.5%, 98.2%
   * - RTL simulation of the seven runs (s)
     - 
     - 32.2
     - 25.8

The deck's markers in the sampled windows lie only in the 13 rule classes that the stock block breaks too, which sign-off does not judge: V4.M5.AUX.2 (31,486), V5.M6.AUX.2 (20,448), V2.M3.AUX.2 (14,882), M1.S.2 (6,261), LIG.S.4-5 (5,900), V6.M7.AUX.2 (5,517), M4.S.5 (1,507), M5.S.5 (333), LIG.LISD.S.7 (220), M4.S.3 (69), V0.S.1 (58), GATE.S.1 (44) and M4.S.4 (24). The other 577 windows were not checked.

Worst paths
-----------

``make signoff`` wrote the ten worst endpoints of each class on this run's parasitics (``make paths``). The layout tool reads setup up to 3 ps worse than sign-off on the same parasitics (29.5 ps at ``product_b[36]``, where sign-off's worst is 32.6 ps at ``product_b[34]``), and hold within 0.1 ps.

.. list-table::
   :header-rows: 1

   * - class
     - slack (ps)
     - depth
     - paths
   * - setup, func, SS
     - 29.5 to 38.4
     - 20 to 25
     - channelizer FFT twiddle multiply (``u_chan.u_fft.u_twiddle2.operand_a`` and ``operand_b`` to ``product_a`` and ``product_b``), filter-bank multiply (``u_chan.u_pfb.coef_slot`` to ``product_high``), decoder cross-spectrum sum and multiply (``u_dec.u_spectrum.u_right.product`` to ``total``, ``u_left.high_q`` to ``product``); wire share at most 1%
   * - setup, shift, SS
     - 170.4 to 188.1
     - 12 to 15
     - APB register decode from ``u_host.u_apb.held_addr[3]`` to ``bin_map``, ``held_rdata``, ``armed`` and ``held_error``, under the crossing's maximum delay; wire share 1 to 5%
   * - hold, SS
     - 29.1 to 33.2
     - 0
     - scan shift paths (QN to the next SI) in the decoder's FFT butterfly, interpolator window and cross spectrum, and the filter bank
   * - hold, FF
     - 9.2 to 11.3
     - 0
     - the same scan shift paths

Not run in this run: DRC outside the sampled windows, power at SS and FF, and any check of the hand-off views by sign-off.

Hand-off and power
------------------

``make handoff`` on the same build wrote every view and its manifest, and its layer, abstract and read-back checks passed (read back in the layout tool: func SS, TT and FF and shift SS, with no path untimed). The manifest marks the checkout dirty, because ``--record`` had rewritten ``runs/signoff.csv`` in it. ``make power-report RUN=16 COMPARE=build/signoff/full/power/instances.tsv COMPARE_RUN=16`` gave 64.4 mW at TT on the RTL activity and 52.4 mW on sign-off's gate-level activity, with every cell matched. It failed on the densest 40 um square, which it judges on the RTL activity: 9.37 mW at (18, 46) um against the budget of 3.2 mW (run 15: 9.95 mW). On the gate-level activity that square draws 3.17 mW (run 15: 3.63 mW), within the budget. The layout tool's drop analysis on the RTL activity gave 2.70% on VDD and 2.64% on VSS (run 15: 3.09% and 2.86%). ``make integration-figures RUN=16 SIGNOFF_RUN=16`` wrote the tables of the integration notes.
