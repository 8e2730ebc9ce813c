Run 39: release 3.0 signed off at bf226f3
=========================================

Run 39 followed the README's release order on a clean clone of commit ``bf226f3`` with an empty build folder and ``FLOW_THREADS=8``. ``make handoff`` took 3.5 minutes (20:10 to 20:13 UTC), built the layout from synthesis and wrote the views; the manifest records commit ``bf226f3`` and a clean checkout. ``make signoff SIGNOFF_FLAGS=--record`` ran from 20:13 to 21:51 UTC, with a CI check of the same commit on the machine from 20:11 to 20:37. The layout is the one of run 38 in the main build, DEF for DEF.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2055 s
   PASS  power        4 of 4 items passed, 4590 s
   PASS  gatesim      14 of 14 items passed, 4665 s
   PASS  drc          3 of 3 items passed, 4669 s
   PASS  ir           2 of 2 items passed, 4797 s
   PASS  mutants      2 of 2 items passed, 4999 s
   PASS  faults       20 of 20 items passed, 391 s
   figures: ... synth_cells=48294 ... cell_area_um2=9227.1 wire_length_um=5.496e+05 power_mw=76.932 period_ns=0.8333 setup_slack_ns=0.035612 hold_slack_ns=0.007674 ...
   SIGNOFF PASS bss_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own check that ``make signoff`` runs after sign-off passed: layers (0 shapes above M7), straps (M7 20.8%, M6 13.4%, M5 14.0%, M4 0%), SLVT share (6,763 of 54,763 standard cells, 12.3%), the floorplan check on the placed and the routed layout with its bad inputs (45 spare groups, 7 of them in the port strips with 22 cells each, every register within 30.3 um of a group, revision pairs at most 1.03 um apart), the outline (48.8%), the scan shift through all eight chains of the final netlist (1,858 or 1,859 flops in chains 0 to 6, 78 in chain 7), the four-state runs of the RTL and the final netlist, the path tables, the densest square (3.007 mW at (20, 46) um against 4.3 mW, 30.1% under it) and the power breakdown, and all 19 planted gating faults.

The detailed router's whole-die report listed 0 violations after routing and 0 after the ECO stage (``build/flow/route_drc.txt`` and ``eco_drc.txt``), and sign-off's own figure ``router_violations`` is 0. Sign-off's DRC deck judged 145 of the 722 windows and found 0 markers outside the 13 rules that stock blocks break too. The faults check applied all 20 planted faults, the two new commit faults among them, and each was caught.

.. list-table:: Release 3.0's first layout (run 37, commit ``f18eb2a``) against the signed-off one (run 39); power is sign-off's, at TT on the workload's gate-level activity, from ``make power-breakdown``
   :header-rows: 1

   * -
     - run 37
     - run 39
   * - sign-off ``power_mw``
     - 76.69
     - 76.93
   * - registers (mW)
     - 8.32 (13,183 cells)
     - 8.49 (13,184)
   * - clock tree buffers (mW)
     - 4.34 (545)
     - 4.30 (701)
   * - clock gates (mW)
     - 0.31 (164)
     - 0.29 (164)
   * - hold buffers (mW)
     - 0.04 (564)
     - 0.05 (684)
   * - repair and port buffers (mW)
     - 0.99 (4,959)
     - 1.02 (4,971)
   * - combinational logic (mW)
     - 3.86 (35,697)
     - 3.93 (35,059)
   * - memories, sign-off's Liberty power and the estimate (mW)
     - 33.84 and 25.00
     - 33.86 and 25.00
   * - channelizer / correlator / decoder / host / top (mW)
     - 7.13 / 3.29 / 2.19 / 0.07 / 0.53
     - 7.33 / 3.39 / 2.22 / 0.07 / 0.49
   * - setup at SS, func / shift (ps)
     - +33.0 / +144.3
     - +35.6 / +157.2
   * - hold at SS / FF (ps)
     - +22.8 / +8.1, memory checks at 50 ps
     - +19.8 / +7.7, memory checks at 55 ps
   * - static drop, VDD / VSS
     - 1.73% / 2.36%
     - 1.71% (11.9 mV) / 2.36% (16.5 mV)
   * - densest 40 um square (mW)
     - 3.149
     - 3.007
   * - SLVT share
     - 8.4%
     - 12.3%
   * - placed standard cells (spares)
     - 55,112 (914)
     - 54,763 (914)
   * - mutants, all / control; coverage, lines / branches
     - 29 of 30 / 19 of 20; 98.7% / 98.1%
     - 29 of 30 / 19 of 20; 98.7% / 98.1%

The power rose by 0.24 mW on the new placement, the channelizer by 0.20 mW and the correlator by 0.10 mW, while the tree, with 156 more buffers, draws 0.04 mW less. The mutant check's survivors are the two of run 37: 27 over all modules (the ``evt_irq`` register without its reset, which the host unit testbench's planted fault ``irq_register_without_reset`` covers) and 106 in control logic.

Not run here: the port proof (``make port-proof``, in the main checkout on commit ``8205c40``: proved for 100 steps in 19 s, the queue term's fault failed it at step 18 and every cover was reached) and the functional ECO stage, which release 3.0 does not use.
