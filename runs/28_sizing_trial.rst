Run 28: sizing and thresholds on the routed layout, a trial
===========================================================

Run 28 asked what smaller cells and the regular threshold would save on the routed layout of run 27 (commit ``5b13fcb``), where slack allows. ``make recover-power-trial FLOW_THREADS=2`` ran ``flow/trials/recover_power.tcl`` on that layout, with ``SWAP_SLACK=60`` and again with ``SWAP_SLACK=200``. It times the layout with extracted wires at SS, FF and TT, sets the workload's activity from the RTL simulation as ``make power-report`` does, and reports the layout tool's power at TT and the worst slack over the corners before and after each step. Cells are changed in memory only; no database is written and the layout of the release is untouched.

Steps:

1. The layout tool's own power recovery (``repair_timing -recover_power 100`` with the last repair's margins of 5 ps setup and 4 ps hold) changed no cell in either run.
2. A plain pass by slack then gave every logic cell whose output had more than ``SWAP_SLACK`` of setup slack at SS the regular threshold, and the smallest size of its kind that may be used. Registers, clock gates, clock tree cells and port buffers kept theirs. The pass does not time the cells one by one, so it shows what the saving could at most be.

.. list-table:: Power at TT on the RTL activity (the layout tool's analysis, memories at their Liberty figures) and worst slack over the corners
   :header-rows: 1

   * -
     - cells changed
     - total power (mW)
     - combinational (mW)
     - setup (ps)
     - hold (ps)
   * - routed layout of run 27
     - 0
     - 55.10
     - 12.00
     - +32.4
     - +9.1
   * - after the layout tool's power recovery
     - 0
     - 55.10
     - 12.00
     - +32.4
     - +9.1
   * - pass by slack, ``SWAP_SLACK=200``
     - 4,058 (3,519 smaller, 539 to RVT)
     - 55.02
     - not read
     - -15.9
     - +9.1
   * - pass by slack, ``SWAP_SLACK=60``
     - 7,389 (3,877 smaller, 3,512 to RVT)
     - 54.96
     - 11.87
     - -111.2
     - +9.1

Even the pass that took 7,389 cells, 13% of the layout, saved 0.14 mW (0.25%), and it broke setup at SS by 111 ps. The one that kept to cells with 200 ps of slack saved 0.08 mW and still broke setup by 16 ps, since the changed cells lie in series on the same paths. The saving is small because the cells' leakage is 0.02 mW at TT (the threshold changes almost nothing there), and most logic cells are already at the smallest size the library offers: 26,426 of the 36,040 combinational cells other than buffers are size 1, and many of the size 2 cells, such as ``AND2x2``, have no smaller twin in the library or only one of the fractional sizes that the flow bars. Sizing and thresholds on the routed layout are therefore not pursued: a timed version could at best save a few hundredths of a milliwatt of a 70.7 mW figure that meets its goal by 6.3 mW, at the cost of a new routed ECO and a whole sign-off run.

The RTL activity counts the filter bank's arithmetic about twice (the specification's power section), so these figures are upper bounds of what sign-off's gate-level power would show.
