Run 31: trial sign-off of ECO 2 on the metal layers
===================================================

Run 31 is the first whole sign-off of ``bss_top_eco2``. The base is the layout of commit ``9609b67`` (two free sites beside each spare), built in a second worktree at ``FLOW_THREADS=6``, and the ECO's layout, equivalence proof, sign-off and own checks ran there with ``make eco-signoff ECO=eco2 FLOW_THREADS=6`` at commit ``3b00d8b``, without ``--record``. The ECO's layout was therefore routed at 6 threads, where run 30's last trial used 8, and its ``evt_irq`` port path came out at +44.1 ps at SS in place of +48.8 ps. The base itself has not been signed off in this form.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 398 s
   PASS  equiv        6 of 6 items passed, 843 s
   PASS  slack        36 of 36 items passed, 1140 s
   PASS  gatesim      14 of 14 items passed, 6537 s
   PASS  drc          3 of 3 items passed, 7024 s
   PASS  mutants      2 of 2 items passed, 7437 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       16 of 16 items passed, 720 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for bss_top_eco2: run once with --record, and commit it
   SIGNOFF FAIL bss_top_eco2 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

Every check of sign-off passed but the record check, which has no row for ``bss_top_eco2`` in ``runs/signoff.csv`` until a run with ``--record``, as the release run will make. Sign-off's figures of the ECO's level: power 70.59 mW at TT on the workload, setup +34.7 ps at SS (+124.1 ps in shift mode), hold +26.4 ps at SS and +9.9 ps at FF, static drop 2.18%, 0 judged DRC markers, coverage 98.7% of lines and 98.1% of branches, mutants 30 of 30 and 19 of 20, and all 16 planted faults caught, the ECO's six among them.

The frozen check kept the base layers (every cell of the base, fill included, in its place), the ports, pins, pin order and outline, and found no change on M5, M6, M7, V4, V5 or V6. It counted 0 cells removed, moved or resized, 103 nets rerouted, and 3 cells added, which are the three spare flops that join the clock tree as registers: both netlists hold the same cells. The ECO's goal on that figure is therefore at most 3.

The project's own equivalence proof of the ECO's final netlist against the patched RTL first gave no answer: under the spares' own names the search found no relation between the new registers in 1,200 s. With the three spare flops named as synthesis names the registers that they carry, in the proof's copy of the netlist, the proof passed (``flow/eco/rename_flops.py``). The ECO's hand-off views were made (``make eco-handoff``) and read back with +26.9 ps of setup at SS and +10.0 ps of hold at FF, after the read-back learned to take the spare flops' tied clock pins as the one allowed kind of unclocked register.

The ECO's own checks (``eco-checks``) did not run on the signed layout. While sign-off ran, a hand-off test in the same worktree rebuilt the base's last stages at 4 threads, and newer copies of two layout scripts made the ECO's stages run again after sign-off, so the own checks ran on a new ECO layout of that rebuilt base, which sign-off did not see. There every own check passed: layers, straps, SLVT share, the floorplan and chain check (61 spares taken, the ECO's 3 flops in chain 3, its bad-input run failing on the spare groups), the outline, the scan shift through all eight chains of the ECO's netlist (chain 3 with 1,861 flops), the four-state run of that netlist, the equivalence proof, the paths through the ECO's cells and the densest square. The make target still failed, on sign-off's record check. The release run will make the ECO's layout, sign-off and own checks in one build.
