Run 13: chain ends known after reset, the scan enable's slew and the ECO stage
==============================================================================

The stitcher now ends every scan chain on a flop from the list of flops known after reset (1,667 of 13,011), which ``flow/reset_flops.py`` derives from the synthesized netlist. The layout was rebuilt from global placement on the run 11 outline.

On that layout sign-off's electrical check failed, although slack passed at +36.4 ps of setup and +9.0 ps of hold after a first ECO stage:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 38 pins over; worst rebuffer592/A 0.3782 ns (at most 0.32), rebuffer593/A 0.3778 ns (at most 0.32)
           fail slew/shift/SS: 38 pins over; worst rebuffer592/A 0.3782 ns (at most 0.32), rebuffer593/A 0.3778 ns (at most 0.32)

Every pin over the limit lay on one net of the scan enable tree: a BUFx2 driving 17 loads and 34 fF of wire from the lane channel at x = 131 um to the core at x = 224 um. The layout tool's repair and its own slew report pass over nets under case analysis, and both modes hold ``scan_en`` constant, so no stage had ever seen that net. Sign-off holds it to the limit in both modes. Each ``repair_design`` now lifts the case analysis on ``scan_en`` for its duration, and the ECO stage does the same and reports slew and capacitance violators before and after its repair.

The ECO stage (``flow/eco.tcl``) is new. It times the routed database on its own extracted wires at SS and FF (read back per corner, since the timer sees no wires until then), repairs slew, setup and hold with margins of 5 and 4 ps, places only new and resized cells with all others locked, removes the wires of every net whose pins changed or moved, and routes them again before the finish stage.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11 layout
     - first rebuild
     - run 13 layout
   * - slew violations, func and shift SS
     - 0
     - 38
     - 0
   * - setup slack, func SS (ps)
     - 33.1
     - 36.4
     - 28.8
   * - setup slack, shift SS (ps)
     - 167.5
     - not read
     - 181.8
   * - hold slack, func SS / FF (ps)
     - 22.3 / 7.9
     - 9.0 at FF
     - 26.2 / 9.3
   * - hold buffers, tree / route stage
     - 2,882 / 1,363
     - not read
     - 2,843 / 1,400
   * - ECO stage, by its own timing
     - none
     - 119 cells, 234 nets rerouted, hold 7.0 to 9.3 ps
     - 158 cells, 315 nets rerouted, hold 4.2 to 9.7 ps
   * - placed cells
     - 60,691
     - not read
     - 61,502

Sign-off ran ``--only slack,electrical,clocks,routing,placement`` on the run 13 layout and all of them passed. The other checks of this layout are those of the whole run that follows.
