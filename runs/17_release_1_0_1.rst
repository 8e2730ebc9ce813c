Run 17: release 1.0.1, the power density check on the gate-level activity
=========================================================================

Run 16 left one of the project's own checks open: ``make power-report`` judged the densest 40 um square on the activity of the workload's RTL run, which the timer propagates through the filter bank's multipliers and FFT as if every gate input were independent, and so found 9.37 mW against the floorplan's budget of 3.2 mW. On the gate-level activity of the same workload, which sign-off records on the final netlist for its power and drop checks, that square drew 3.17 mW.

The check now reads that gate-level activity. ``scripts/check_power_density.py`` takes the final DEF and a whole sign-off run's folder, sums each cell's power from the run's per-instance table at the cell's centre and each memory's estimate over its area, finds the densest 40 um square on a 1 um raster, and reads the run's static drop at every supply pin inside that square. It fails when the square is over the budget, and it cannot pass on a table that lacks a placed cell or on a missing or unparsed file. ``make signoff`` runs it (``make power-density``) on its own sign-off run. The script tests give it a layout whose cells are packed into one 20 um square (4 mW, exit 1), a spread layout (0.64 mW, exit 0), a table without one cell and a missing table (exit 2). ``make power-report`` stays as the table of power by unit on the RTL activity, marked as overstated, and judges nothing.

The release steps were reordered so that the hand-off views come from an unmodified checkout: ``make handoff`` first, then ``make signoff SIGNOFF_FLAGS=--record``. Both ran once on a clean clone of commit ``95b41e0`` with an empty build folder. The hand-off took 4 minutes and its manifest records the checkout as clean. The sign-off took 55 minutes. The machine was not idle: other work ran beside it at 2 to 8 threads, with a load average of 9 to 18 on 15 cores, and the checks took longer than in run 16 (crossings 915 s against 127 s, the whole run 55 minutes against 49). The layout is the one of run 16, byte for byte (same ``final.def`` and ``final.v``), so every sign-off figure equals run 16's and ``--record`` left ``runs/signoff.csv`` unchanged. This is release 1.0.1.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 361 s
   PASS  rtl          7 of 7 items passed, 1655 s
   PASS  power        4 of 4 items passed, 2046 s
   PASS  slack        36 of 36 items passed, 2124 s
   PASS  ir           2 of 2 items passed, 2589 s
   PASS  gatesim      14 of 14 items passed, 2652 s
   PASS  drc          3 of 3 items passed, 2965 s
   PASS  mutants      2 of 2 items passed, 3124 s
   PASS  faults       3 of 3 items passed, 110 s
   SIGNOFF PASS bss_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   densest 40 um square: 3.173 mW at (18, 46) um on the gate-level activity, budget 3.2 mW, margin 0.8%; mean square 1.333 mW
     VDD: 12.1 mV in the square, 12.2 mV over the block, limit 21 mV
     VSS: 15.3 mV in the square, 16.7 mV over the block, limit 21 mV
   power-density: PASS

Every other own check of ``make signoff`` passed as in run 16: layers, strap shares, Vt share, floorplan, outline, scan shift through all eight chains of the final netlist, both four-state runs and the path tables.

.. list-table::
   :header-rows: 1

   * - densest 40 um square at (18, 46) um
     - run 16
     - run 17
   * - check's activity
     - RTL, mapped by name
     - gate-level, sign-off's
   * - power in the square
     - 9.37 mW (over the budget)
     - 3.17 mW (0.8% under the budget)
   * - static drop in the square
     - 2.70% VDD, 2.64% VSS (layout tool, RTL activity)
     - 12.1 mV VDD, 15.3 mV VSS (sign-off, of 21 mV)
   * - ``make signoff``
     - passes, power-density open
     - passes, every own check included

The square has less than 1% to spare. The floorplan's hand model of the grid gives about 20.6 mV for it, against 12.1 and 15.3 mV analysed, so the budget stays as derived. ``signoff/pending`` is empty.

Not run here: ``make power-report`` and ``make integration-figures``, whose tables of run 16 stand for this layout, DRC outside the 145 sampled windows, and any check of the hand-off views by sign-off.
