Run 32: the release run of release 2.1, the spare base and ECO 2
================================================================

Run 32 followed the README's release order on a clean clone of commit ``627e576`` with an empty build folder and ``FLOW_THREADS=8``. ``make handoff`` took 11 minutes (01:41 to 01:52 UTC) and wrote the views of both levels; each manifest records commit ``627e576`` and a clean checkout. ``make signoff SIGNOFF_FLAGS=--record`` ran from 01:52 to 05:57 UTC, the base's sign-off and own checks first and then ECO 2's, and ended with exit status 0. A CI run of commit ``627e576`` shared the machine from 01:52 to 02:13, and one of commit ``6630799`` from 03:11 to 03:43, both at a lower priority.

A first release run of commit ``5f6b145`` was stopped 42 minutes into its sign-off. Its hand-off had made ECO 2's layout, and the ECO's timing step, run on a copy, failed on slew: the metal-only mapping had left a 129 um net from an AOI22x1 spare without a buffer (330 ps against 320 ps at SS). Commit ``60bb700`` makes the mapping shun such nets and report them. The base layout of that run and of this one are the same, file for file, as the base does not depend on the ECO stage.

The base, ``bss_top``
---------------------

.. code-block:: text

   PASS  ir           2 of 2 items passed, 6552 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       10 of 10 items passed, 366 s
   figures: ... synth_cells=47332 die_area_um2=70628 core_area_um2=70628 cell_area_um2=9298.8 wire_length_um=5.3233e+05 power_mw=70.582 period_ns=0.9434 setup_slack_ns=0.034653 hold_slack_ns=0.009913 ...
   SIGNOFF PASS bss_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Sign-off gave SIGNOFF PASS with 29 checks passed and 5 not applicable, in 110 minutes. Every own check that ``make signoff`` runs on the base passed: layers, straps, SLVT share, the floorplan check on the placed and the routed layout (45 groups of 20 spares, every register within 27.6 um of a group, the revision pairs at most 2.05 um apart; the routed check's bad-input case failing as it should), the outline, the scan shift through all eight chains of the final netlist, the four-state runs of the RTL and the final netlist, the path tables, the densest square, the power breakdown and all 19 planted gating faults.

.. list-table:: Release 2.0.1 (run 27) against the base of release 2.1 (run 32); power is sign-off's, at TT on the workload's gate-level activity
   :header-rows: 1

   * -
     - run 27, release 2.0.1
     - run 32, release 2.1 base
   * - sign-off ``power_mw``
     - 70.97
     - 70.58
   * - clock tree buffers (mW)
     - 4.11 (610)
     - 3.73 (542)
   * - clock gates (mW)
     - 0.29 (164)
     - 0.27 (164)
   * - hold buffers (mW)
     - 0.07 (1,170)
     - 0.14 (2,310)
   * - registers (mW)
     - 7.38 (13,082)
     - 7.37 (13,172, of them 90 spare flops)
   * - combinational logic (mW)
     - 3.17 (33,957)
     - 3.18 (34,579, of them 810 spare gates and 16 revision ties)
   * - repair and port buffers (mW)
     - 0.91 (4,687)
     - 0.84 (4,644)
   * - memories, sign-off's Liberty power and the estimate (mW)
     - 30.04 and 25.00
     - 30.04 and 25.00
   * - channelizer / correlator / decoder / host / top (mW)
     - 6.22 / 2.88 / 1.91 / 0.05 / 0.47
     - 6.21 / 2.93 / 1.89 / 0.05 / 0.46
   * - cells placed; spare share; cell area; utilization
     - 53,670; none; 9,142 um2; 50.7% (from its cell and macro areas)
     - 55,411; 900 spares, 1.6% of the cells; 9,299 um2; 51.2%
   * - cells after synthesis
     - 47,379
     - 47,332
   * - wire
     - 546,091 um
     - 532,332 um
   * - setup, func mode, SS / TT / FF (ps)
     - +36.5 / +245.3 / +302.9
     - +34.7 / +232.2 / +277.2
   * - setup, shift mode, SS / TT / FF (ps)
     - +154.6 / +400.4 / +528.2
     - +173.3 / +409.7 / +540.1
   * - hold, both modes, SS / TT / FF (ps)
     - +28.4 / +14.9 / +8.9
     - +26.4 / +16.4 / +9.9
   * - densest 40 um square
     - 2.93 mW (8.6% under the budget)
     - 2.76 mW (13.9% under the budget)
   * - static drop, VDD / VSS
     - 11.4 / 15.4 mV (1.63% / 2.20%)
     - 11.9 / 15.3 mV (1.70% / 2.18%)
   * - port skew on ``clk`` at SS; clock slew
     - 9.9 ps; 37.2 ps
     - 18.3 ps; 41.0 ps

The spares draw almost nothing, as their inputs are tied: the registers class, with 90 spare flops more, is 0.01 mW lower, and logic 0.01 mW higher with 622 more cells. The power fell by 0.39 mW, almost all in the clock tree. The tree builder made 520 buffers for the two clocks in 9 levels where release 2.0.1 had 583 in 8, and the memory branches took 22 where they took 27; the placement differs from release 2.0.1 from the spare stage on, since every spare is fixed before global placement. Release 2.0.1's 43 extra clock buffers against release 2.0 were never traced, and this layout gives 68 fewer than 2.0.1 and 33 fewer than 2.0. The hold buffers doubled, and run 33 traces them to the delay-line memories' clock branches, whose levels were chosen on release 2.0's tree. Port skew rose from 9.9 to 18.3 ps, within sign-off's limit.

Coverage was 98.7% of lines and 98.1% of branches; mutants 30 of 30 over all modules and 19 of 20 in control logic. DRC found 0 judged markers.

ECO 2, ``bss_top_eco2``
-----------------------

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 371 s
   PASS  slack        36 of 36 items passed, 956 s
   PASS  gatesim      14 of 14 items passed, 5760 s
   PASS  drc          3 of 3 items passed, 5901 s
   PASS  mutants      2 of 2 items passed, 6204 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       16 of 16 items passed, 704 s
   figures: ... synth_cells=47372 ... cell_area_um2=9298.8 wire_length_um=5.3459e+05 power_mw=70.588 period_ns=0.9434 setup_slack_ns=0.034653 hold_slack_ns=0.009913 timed_endpoints=57158 ...
   SIGNOFF PASS bss_top_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

Sign-off of the ECO's level gave SIGNOFF PASS with 30 checks passed and 4 not applicable, in about 115 minutes. Every own check of ``eco-checks`` passed on the signed layout: layers, straps, SLVT share, the floorplan and chain check (65 spares taken, chain 3 with the ECO's 3 flops, every register within 27.6 um of a group; its bad-input run, without the list of spares taken, failing on 188 faults as it should), the ECO's timing step (and ``eco-timing-bad`` failing with output budgets 300 ps short), the outline, the scan shift through all eight chains of the ECO's netlist (chain 3 with 1,861 flops), the four-state run of that netlist, the equivalence proof against the patched RTL (EQUIVALENT, with the new flops named as synthesis names their registers in the proof's copy), the paths through the ECO's cells and the densest square (2.76 mW, as the base). Coverage was 98.7% of lines and 98.1% of branches, mutants 30 of 30 and 19 of 20, and DRC found 0 judged markers.

.. list-table:: ECO 2 on the routed base (run 32): the ECO's own figures
   :header-rows: 1

   * - figure
     - value
   * - cells added / removed / moved / resized (sign-off's frozen check)
     - 3 / 0 / 0 / 0; the 3 are the spare flops that join the clock tree as registers, and both netlists hold the same cells; every base layer, port, pin, the pin order and the outline unchanged, and no change on M5, V5, M6, V6, M7 or V4
   * - spares used
     - 65 of 900: AOI21x1 8, AOI22x1 4, BUFx2 9, BUFx4 5, INVx1 8, INVx2 5, NAND2x1 6, NOR2x1 8, OAI21x1 9, SDFHx1 3 (48 patch cells, 14 buffers on long nets, 3 flops)
   * - revision
     - bit 0 joined to its TIELO cell and bit 1 to its TIEHI cell (0x01 to 0x02), one load moved each
   * - nets touched; new; rerouted (sign-off)
     - 106 touched, of them 67 new and 23 that gained a branch; 106 rerouted by the frozen check's count
   * - layers changed (``make eco-layers``; shapes only in the base / only in the ECO)
     - M2 170 / 350, M3 115 / 455, M4 0 / 197; VIA12 103 / 176, VIA23 115 / 427, VIA34 0 / 390; M1 and M5 to M7 and their vias unchanged
   * - ``evt_irq`` port path at SS against its 420 ps budget
     - +53.2 ps on sign-off's parasitics (``make eco-paths``), from ``spare_g22_sdfh_0``; +43.3 ps on the layout tool's extraction (the ECO's timing step)
   * - setup, func mode, SS / TT / FF (ps)
     - +34.7 / +214.9 / +276.8 (the base's worst path at SS)
   * - setup, shift mode, SS / TT / FF (ps)
     - +68.9 / +331.3 / +479.9 (the read data path into ``held_rdata[2]`` through the spares at SS)
   * - hold, both modes, SS / TT / FF (ps)
     - +26.4 / +16.4 / +9.9
   * - sign-off ``power_mw``
     - 70.59 (the base 70.58)
   * - static drop, VDD / VSS
     - 11.9 / 15.3 mV (1.70% / 2.18%), as the base
   * - chain 3
     - 1,861 flops (1,858 in the base), the ECO's three flops stitched next to flops of the same clock branch

The mapping left seven patch nets of 40 to 85 um without a spare buffer, as the buffers near their drivers were taken; every slew and capacitance limit was met. The three flops joined chain 3 between flops of ``u_chan.u_output.step`` and of ``u_corr.u_core.next_sub`` and ``next_lane``, and each hangs on the leaf net of its chain neighbours (``clknet_leaf_93_clk``, ``clknet_leaf_64_clk``), leaves of the ungated ``clk`` tree that also clocks ``CTRL`` (whose bits sit on ``clknet_leaf_89_clk`` and ``clknet_leaf_66_clk``).

Figures made from this run
--------------------------

The generated tables of the specification, floorplan and integration notes and the README's picture were made again from this run's base, in a second clone of ``627e576`` with copies of the run's layout and sign-off folders (whose final DEF it left byte for byte the same): ``make power-report RUN=32``, ``make power-breakdown RUN=32`` with run 27's breakdown as the comparison, ``make power-density RUN=32``, ``make integration-figures RUN=32 SIGNOFF_RUN=32``, ``make spare-table RUN=32`` and ``make routed-picture``. The layer counts come from ``make eco-layers``' script on the run's two final DEFs.
