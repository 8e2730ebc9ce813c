Run 19: the first whole sign-off of ECO 1
=========================================

``make eco1-layout`` and then ``make eco1-signoff`` ran on a clean checkout of the ECO's layout stage merged with the main line (commit ``284f58e`` of the stage), with an empty build folder, to find what a whole run of ``bss_top_eco1`` fails before the release. The layout took 4 minutes. The sign-off ran beside the CI check of the main line, at a load average of 8 to 15 on 15 cores.

Every check that ran passed. The run was stopped by hand during the faults check, because the configuration it ran still judged the ECO's planted faults by the top-level runs, which do not reach six of them, and its successor judges them by the unit benches that catch them (10 of 10 caught with ``--only faults``). The own checks after the sign-off did not run, except the power density, which was run by hand on this run's activity.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 358 s
           note: placement: frozen.except allows 909 changes
           note: clock_tree: frozen.except allows 47 changes
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  bench        11 of 11 items passed, 176 s
   PASS  coverage     3 of 3 items passed, 292 s
   PASS  rtl          7 of 7 items passed, 992 s
   PASS  slack        36 of 36 items passed, 2375 s
   PASS  ir           2 of 2 items passed, 2974 s
   PASS  gatesim      14 of 14 items passed, 2978 s
   PASS  routing      6 of 6 items passed, 3115 s
   PASS  drc          3 of 3 items passed, 3267 s
   PASS  mutants      2 of 2 items passed, 3419 s
   PASS  goals        5 of 5 items passed, 0 s

   densest 40 um square: 3.180 mW at (18, 46) um on the gate-level activity, budget 3.2 mW, margin 0.6%; mean square 1.337 mW
     VDD: 12.1 mV in the square, 12.2 mV over the block, limit 21 mV
     VSS: 15.3 mV in the square, 16.7 mV over the block, limit 21 mV

The mutants check drew a new control survivor in the ECO's logic: ``state == SCAN`` stuck at 1 in ``state == SCAN && total > best`` of ``dec_spectrum``, which lets ``best`` follow the outputs in every state. In the second pass the outputs are those of the search that set ``best`` to their largest power, so none exceeds it, and ``best`` is cleared at the start of each search, so the mutant changes no verdict and no record. The two survivors of release 1.0 stay (verification plan).

The figures of the ECO's release are in run 20.
