Run 20: release 1.1, ECO 1 signed off beside release 1.0
=========================================================

Release 1.1 is ECO 1, the decode quality check, on the routed database of release 1.0 (specification, section ECO 1; runs 18 and 19). Following the release order of the README, ``make handoff`` and then ``make signoff SIGNOFF_FLAGS=--record`` ran once on a clean clone of commit ``806d524`` with an empty build folder, on an otherwise idle machine (``FLOW_THREADS=8``). ``make handoff`` rebuilt release 1.0's layout and views, then the ECO's layout and the views of release 1.1, in 7 minutes, and both manifests record the checkout as clean. ``make signoff`` then ran sign-off and the own checks on ``bss_top`` and on ``bss_top_eco1`` in 133 minutes (64 and 65 for the two sign-off runs) and ended with exit status 0. ``--record`` added the figures of ``bss_top_eco1`` to ``runs/signoff.csv``, and those of ``bss_top`` did not change.

.. code-block:: text

   SIGNOFF PASS bss_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   PASS  frozen       5 of 5 items passed, 442 s
   PASS  equiv        6 of 6 items passed, 217 s
   PASS  bench        11 of 11 items passed, 195 s
   PASS  coverage     3 of 3 items passed, 356 s
   PASS  rtl          7 of 7 items passed, 2281 s
   PASS  slack        36 of 36 items passed, 1377 s
   PASS  routing      6 of 6 items passed, 2945 s
   PASS  ir           2 of 2 items passed, 3360 s
   PASS  drc          3 of 3 items passed, 3499 s
   PASS  mutants      2 of 2 items passed, 3614 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       10 of 10 items passed, 300 s
   SIGNOFF PASS bss_top_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Every own check passed on both levels. On the ECO's database: layers (no shape above M7), straps (M7 20.8%, M6 13.4%, M5 14.0%, M4 0%), Vt share (0 SLVT of 61,168 cells), the floorplan check with chains 0 to 6 of 1,854 and 1,855 flops and no scan enable net over the released layout's loads, and its bad-input target failing against the released placement, the outline, the scan shift through all eight chains of the ECO's netlist, the four-state run of that netlist, the equivalence proof of that netlist against the patched RTL, the path tables through the ECO's logic, and the power density:

.. code-block:: text

   densest 40 um square: 3.180 mW at (18, 46) um on the gate-level activity, budget 3.2 mW, margin 0.6%; mean square 1.337 mW
     VDD: 12.1 mV in the square, 12.2 mV over the block, limit 21 mV
     VSS: 15.3 mV in the square, 16.7 mV over the block, limit 21 mV
   power-density: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - ``bss_top`` (release 1.0.1)
     - ``bss_top_eco1`` (release 1.1)
   * - setup slack, func SS / TT / FF (ps)
     - at least 0
     - 32.6 / 239.1 / 285.2
     - 35.7 / 237.9 / 284.1
   * - setup slack, shift SS (ps)
     - at least 0
     - 171.1
     - 110.2
   * - hold slack, both modes, SS / TT / FF (ps)
     - at least 0
     - 29.1 / 17.7 / 9.2
     - 30.5 / 17.7 / 9.8
   * - clock skew (ps)
     -
     - 27.1
     - 26.6
   * - static IR drop, VSS (sign-off)
     - at most 3%
     - 2.39% (16.7 mV)
     - 2.39% (16.7 mV)
   * - power at TT on the workload (sign-off)
     -
     - 82.4 mW
     - 82.6 mW
   * - cells after synthesis; placed cells
     -
     - 51,862; 60,332
     - 52,103; 61,168
   * - cells added, removed, resized, moved; nets rerouted
     - added at most 2,572, moved 0
     - 
     - 1,745, 909, 0, 0; 4,181
   * - mutants all / control, coverage lines / branches
     - 26 of 30, 14 of 20, 90%
     - 28, 18, 98.5%, 98.2%
     - 28, 19, 98.7%, 98.3%
   * - judged DRC markers in the sampled windows
     - 0
     - 0
     - 0

The worst setup path through the ECO's logic is the runner-up register of the second pass, at +37.8 ps at SS (``u_dec.u_spectrum.total[0]`` to ``runner_up[3]``); the worst of the whole block, at +30.9 ps in the layout tool's reading, is in the correlator's event registers, which the ECO's cone copy rebuilt.

Not run here: DRC outside the sampled windows, sign-off of the hand-off views, ``make power-report`` and ``make integration-figures`` on the ECO's layout.
