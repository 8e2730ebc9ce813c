Run 18: the ECO 1 layout stage on the routed database of release 1.0
=====================================================================

ECO 1 adds the decoder's quality check (specification, section ECO 1) as a functional change to the routed database of release 1.0. No tool computes a functional patch, so the stage synthesizes the patched RTL with the released script, dumps both netlists with the database's names, and lets ``eco/eco1/patch_cones.py`` find every sink (register input, clock-gate enable, memory input, output port) whose cone changed. Register names match between the netlists, gate and net names do not. A sink counts as changed when its signature over random patterns differs, when its set of input leaves differs, or when a new register lies in its cone. The changed cones are copied into a copy of ``build/flow/final.odb`` as ``eco1_*`` cells, gates that drive nothing afterwards are removed, the 47 new flops go into the shortest chains of ``clk``, and the stage places, routes, repairs and finishes the copy (``make eco1-layout``, about 4 minutes from a clean checkout).

Cones
-----

The first build took uniform random patterns and left 178 registers with the released cone. Sign-off's equivalence check of the ECO's final netlist against the resynthesized netlist listed them: register decodes and counters whose changed terms only act on rare values of their buses. The patterns now also give every bus small and sparse values, the input leaves are compared as well, and a new register in a cone marks it changed. One register, ``u_dec.u_spectrum.done``, still escapes every pattern and is named in ``eco/eco1/also_changed.txt``. Equivalence then passed, in sign-off (equiv) and in the project's own proof of the final netlist against the patched RTL.

.. code-block:: text

   sinks changed: 477
   registers added: 47
   registers removed: 0
   gates copied: 1239
   gates swept: 909
   chain lengths: 1854 1855 1855 1854 1854 1854 1854 78

Repair
------

Repaired only after the route, with extracted wires, the new logic stayed 64 ps short of setup at SS, because the layout tool's repair on a routed database changes a few cells at a time. The stage now repairs the new logic first on placement estimates, with every released cell held (``setDoNotTouch``), and returns any cell that the repair moved to its place before the new cells are legalized. The worst setup slack went from -810.7 to +22.3 ps there. After the route the second repair, with the released cells still held, added or resized 26 cells, mostly hold buffers:

.. code-block:: text

   eco1 before SS: setup 19.5 ps, hold 25.7 ps
   eco1 before TT: setup 219.8 ps, hold 14.0 ps
   eco1 before FF: setup 271.5 ps, hold 5.1 ps
   eco1 after SS: setup 19.5 ps, hold 30.5 ps
   eco1 after TT: setup 219.8 ps, hold 18.0 ps
   eco1 after FF: setup 271.5 ps, hold 10.2 ps

These are the layout tool's figures on its own extraction. Sign-off's slack on the same layout is in run 19.

Scan enable loads
-----------------

The floorplan check found a net of the scan enable tree with 45 loads in the ECO's layout, against the placement setting of 32. The released final layout holds the same net: the scan enable tree has 687 nets of at most 32 loads after placement and 633 nets of up to 45 loads after routing, so the tree lost 54 buffers between placement and the final layout, and only the placement stage sets the fanout limit (``flow/place.tcl``). Which later step removed them was not traced. Release 1.0 runs the check on its placed design only, where it passes. The ECO's check now allows a net the loads that it has in the released final layout and fails on any other net over 32 (``--fanout-reference``), and ``make eco1-check-floorplan-bad`` shows it failing against the released placement, where the same three nets are over. The ECO's new flops join scan enable nets under the limit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1
   * - cells added, removed, resized, moved (sign-off frozen)
     - 1,745, 909, 0, 0
   * - nets rerouted (sign-off frozen)
     - 4,181
   * - synthesized cells, 1.0 and patched
     - 51,872 and 52,375 in one rebuild (the difference moves by some hundreds between rebuilds)
   * - flops added
     - 47, spread over chains 0 to 6

The plan put the ECO at 300 to 500 cells, which is the growth of the synthesized netlist. The cells added are larger, because every changed cone is copied whole and its released gates are removed. The goal bounds the cells added at twice the 1,286 cells that the cone copy gives before repair (2,572), and the cells moved at 0.

Before the whole run, these groups of sign-off passed on the layout with ``--only``: lock, design, structure, placement, electrical, slack, clocks, routing, frozen, equiv and goals, and faults with 10 of 10 caught. The own checks passed: equivalence of the final netlist with the patched RTL, scan shift through the eight chains, the four-state run of the final netlist, layers, straps, Vt share, outline and floorplan. The hand-off views of release 1.1 were built and read back.
