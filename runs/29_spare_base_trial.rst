Run 29: trial sign-off of the base with spare cells
===================================================

Release 2.1 gives the base 45 spare groups of 20 cells and a revision field of tie cells (the floorplan chapter, section Spare cells). The spare stage (``flow/spares.tcl``) fixes every spare on free row sites before global placement. Run 29 is the first layout of that base, at commit ``d0dda9c``, in the project's build folder at ``FLOW_THREADS=8``, followed by ``make signoff`` without ``--record``.

.. code-block:: text

   spares: 45 groups, 900 cells
   spares: 16 revision tie cells held
   check_floorplan: spare groups: 45 groups of 20 cells, 45 expected: PASS
   check_floorplan: spare reach: every one of 13082 registers within 26.7 um of a group (at most 40 um) ...: PASS
   check_floorplan: revision ties: 8 bits, tie pairs at most 2.38 um apart (at most 3.0 um): PASS
   FAIL  record       17 of 18 items passed, 0 s
           fail wire_length_um: 5.3307e+05, recorded as 5.4609e+05 (within 1.09e+04)
   SIGNOFF FAIL bss_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Every check of sign-off passed but the record check, which compares the run's figures with ``runs/signoff.csv`` (run 27) and found 2.4% less wire. That is the change of the layout, not a fault, and a release run renews the record with ``--record``. The equivalence proof of the placed netlist, with the spares in it, passed as well (``make flow-check``). Of the own checks that ``make signoff`` runs after sign-off, the layers, straps, SLVT share and the floorplan check on the routed layout ran and passed. The run was then stopped: a later commit had changed the spare stage, so make began to build the layout again, and the remaining own checks (outline, scan shift, four-state run, paths, densest square, power breakdown, gating faults) did not run on this layout.

.. list-table:: Release 2.0.1 (run 27) against the base with spares (run 29), sign-off's figures
   :header-rows: 1

   * -
     - run 27, release 2.0.1
     - run 29, base with spares
   * - cells after synthesis
     - 47,379
     - 47,332 (the revision's 16 tie cells in place of constants)
   * - placed cells, of them spares
     - 53,670, none
     - 55,024, 900 (1.6%)
   * - cell area, utilization
     - 9,142 um2, 51.0%
     - 9,271 um2, 51.2%
   * - clock tree buffers of ``clk``
     - 610
     - 540
   * - cells named as hold buffers
     - 1,170
     - 1,973
   * - sign-off ``power_mw`` at TT
     - 70.97
     - 70.83
   * - clock tree and gates, registers, logic, memories (mW)
     - 4.40, 7.38, 4.15, 55.04
     - 4.29, 7.36, 4.15, 55.03
   * - leakage (mW)
     - 1.309
     - 1.309
   * - setup at SS, func and shift (ps)
     - +36.5, +154.6
     - +32.1, +147.3
   * - hold at SS and FF (ps)
     - +28.4, +8.9
     - +30.2, +9.3
   * - static drop, worst rail
     - 2.20% (15.4 mV)
     - 2.19% (15.3 mV)
   * - clock latency, skew (ps)
     - 278, 32
     - 284, 26
   * - wire
     - 546,092 um
     - 533,072 um
   * - coverage, mutants
     - 98.7% and 98.1%, 30 of 30 and 19 of 20
     - 98.7% and 98.1%, 30 of 30 and 19 of 20

The spares cost nothing that sign-off measures: their leakage is lost in the rounding. The wire came out 2.4% shorter, for a reason that was not traced. The clock tree of ``clk`` came out with 540 buffers, fewer than the 575 of release 2.0 and the 610 of release 2.0.1, and drew 0.1 mW less, so this layout does not repeat the 43 extra buffers of release 2.0.1; why the tree differs between these layouts was again not traced. The hold repair placed about 800 more buffers than in run 27 while the hold margin stayed the same. Why was not traced either. The densest 40 um square was not measured in this run.

The layout of run 29 is not the one that release 2.1 will take. The first ECO routing on it left a short among abutting spares (run 30), so the spare stage now keeps two free sites on either side of each spare, and the base is built again.
