Run 36: the first release run of release 3.0, failed on the fault files
=======================================================================

Run 36 followed the README's release order on a clean clone of commit ``e3ce5ef`` with an empty build folder and ``FLOW_THREADS=8``. ``make handoff`` took 6 minutes (08:08 to 08:14 UTC) and wrote the views; the manifest records the commit and a clean checkout. ``make signoff SIGNOFF_FLAGS=--record`` ran sign-off from 08:14 UTC, and a CI check of commit ``8ff1384`` shared the machine from 09:21 to 10:01.

.. code-block:: text

   ERROR faults       11 of 17 items passed, 410 s
           error bit2_ignored: tests/faults/error_irq/bit2_ignored.patch must say in its first lines that it is a deliberate test bug
           ... the same for error_term_without_drops, error_term_without_overruns,
           interrupt_held_after_clear, error_term_registered and queue_term_registered
   figures: ... synth_cells=48850 ... cell_area_um2=9223.4 wire_length_um=5.5488e+05 power_mw=76.686 period_ns=0.8333 setup_slack_ns=0.032967 hold_slack_ns=0.008053 ...
   SIGNOFF FAIL bss_top (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed, among them slack at 833.3 ps (setup +33.0 ps at SS, hold +8.1 ps at FF), power (76.69 mW against at most 80.0), static drop (1.73% on VDD, 2.36% on VSS), DRC, LVS, the gate-level runs on both netlists and the mutants. The faults check failed before it applied a fault. The planted faults of the error interrupt had been written again for release 3.0's RTL from plain diffs, and six of them lost the first line that names a patch a deliberate test bug, which sign-off requires. The fault of ``old_revision``, copied as it was, kept it. The first lines were added (commit ``f18eb2a``, which also lists the fault ``irq_register_without_reset`` of run 35), and ``signoff run --only faults`` on the main build then passed all 18 faults (1,018 s).

The own checks of ``make signoff`` ran until the run was stopped for the next release run, during the planted gating faults: layers, straps, SLVT share (4,628 of 55,112 cells, 8.4%), the floorplan check on the placed and the routed layout, the outline, the scan shift, both four-state runs, the path tables and the densest square (3.149 mW against the budget of 4.3 mW) passed, and the power breakdown was written. Run 37 repeats the release from ``f18eb2a``, whose layout is the same as this one's.
