Run 37: the second release run of release 3.0, failed on a full disk
=====================================================================

Run 37 followed the README's release order on a clean clone of commit ``f18eb2a`` with an empty build folder and ``FLOW_THREADS=8``. ``make handoff`` took 6 minutes (10:13 to 10:19 UTC) and wrote the views; the manifest records commit ``f18eb2a`` and a clean checkout. ``make signoff SIGNOFF_FLAGS=--record`` ran sign-off from 10:19 to 12:20 UTC. Its layout is the one of run 36 (commit ``e3ce5ef``), DEF for DEF, since only fault files changed between the two commits, and sign-off's figures are the same to the last digit.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 3725 s
   PASS  gatesim      14 of 14 items passed, 5081 s
   PASS  drc          3 of 3 items passed, 5613 s
   PASS  mutants      2 of 2 items passed, 5978 s
   PASS  power        4 of 4 items passed, 6638 s
   PASS  ir           2 of 2 items passed, 6846 s
   ERROR faults       8 of 18 items passed, 302 s
           error quality_not_strict: the project could not be copied: [Errno 28] No space left on device: ...
           ... the same for nine more faults
   figures: ... synth_cells=48850 ... cell_area_um2=9223.4 wire_length_um=5.5488e+05 power_mw=76.686 period_ns=0.8333 setup_slack_ns=0.032967 hold_slack_ns=0.008053 ...
   SIGNOFF FAIL bss_top (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

The faults check copies the project once for each fault and runs the copies side by side. The machine's disk held the builds of runs 32, 36 and 37 and of the main checkout, and ten copies found no room. No fault was judged wrong: eight were caught, and ten were never applied. The builds of runs 27 and 36 were then deleted, which left 35 GB free. ``signoff run --only faults`` in the same clone, with its own output folder, then passed all 18 planted faults in 701 s, eight of the error interrupt among them, but only a whole run that passes signs the release off. Release 3.0 is therefore not signed off, and the next release run of ``f18eb2a`` needs only the room that the copies take.

Every own check that ``make signoff`` runs after sign-off passed: layers (no shape above M7), straps (M7 20.8%, M6 13.4%, M5 14.0%, M4 0%), SLVT share (4,628 of 55,112 standard cells, 8.4%), the floorplan check on the placed and the routed layout with its bad inputs (45 spare groups, 7 of them in the port strips, 914 spares), the outline, the scan shift through all eight chains of the final netlist, the four-state runs of the RTL and the final netlist, the path tables, the densest square and the power breakdown, and all 19 planted gating faults.

.. list-table:: Release 2.1's base (run 32, at 943.4 ps) against release 3.0 (run 37, at 833.3 ps); power is sign-off's, at TT on the workload's gate-level activity, from ``make power-breakdown``
   :header-rows: 1

   * -
     - run 32, release 2.1 base
     - run 37, release 3.0
   * - sign-off ``power_mw``
     - 70.58
     - 76.69
   * - registers (mW)
     - 7.37 (13,172 cells)
     - 8.32 (13,183)
   * - clock tree buffers (mW)
     - 3.73 (542)
     - 4.34 (545)
   * - clock gates (mW)
     - 0.27 (164)
     - 0.31 (164)
   * - hold buffers (mW)
     - 0.14 (2,310)
     - 0.04 (564)
   * - repair and port buffers (mW)
     - 0.84 (4,644)
     - 0.99 (4,959)
   * - combinational logic (mW)
     - 3.18 (34,579)
     - 3.86 (35,697)
   * - memories, sign-off's Liberty power and the estimate (mW)
     - 30.04 and 25.00
     - 33.84 and 25.00
   * - channelizer / correlator / decoder / host / top (mW)
     - 6.21 / 2.93 / 1.89 / 0.05 / 0.46
     - 7.13 / 3.29 / 2.19 / 0.07 / 0.53
   * - setup at SS, func / shift (ps)
     - +34.7 / +173.3
     - +33.0 / +144.3
   * - hold at SS / FF (ps)
     - +26.4 / +9.9
     - +22.8 / +8.1
   * - static drop, VDD / VSS
     - 1.70% / 2.18%
     - 1.73% / 2.36%
   * - densest 40 um square
     - 2.76 mW (budget 3.2)
     - 3.15 mW (budget 4.3), 12.1 / 14.6 mV in the square
   * - SLVT share
     - 0%
     - 8.4%
   * - cells after synthesis / cell area / wire
     - 47,332 / 9,299 um2 / 532,332 um
     - 48,850 / 9,223 um2 / 554,880 um

The workload takes the same cycles at 1.20 GHz as at 1.06 GHz, so the switching power of every class grows with the clock, 13.2%, and the memories' Liberty power with it (30.04 to 33.84 mW). The registers, the logic and the tree grow by 13 to 21%, the logic somewhat more for the repair's larger and SLVT cells. The hold buffers fall from 2,310 to 564 with the memory levels chosen again. Without the memories' fixed estimate of 25 mW, release 3.0 draws 51.69 mW against the plan's estimate of about 51.6 mW.

Not done in this run: a whole sign-off with the faults check, and the ECO stage on release 3.0's base, which has no ECO.
