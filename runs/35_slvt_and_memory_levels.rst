Run 35: closing 833.3 ps with SLVT repairs, memory levels and the port spares
=============================================================================

Run 35 built the layout of release 3.0 from synthesis in the main build, at 8 threads, in three steps: SLVT as a third threshold for setup repair (commit ``734cf23``), the memory clock levels chosen again (``e575e5d``), and the spare groups of the north and east strips (``5266af7``) with the levels chosen once more on the tree that they give (``43753f8``). Each step reran the flow from the stage that changed, and the clock stage from the tree on while the levels were chosen.

Synthesis and placement
-----------------------

Synthesis at 833.3 ps gave 48,860 cells, 13,086 of them registers (47,332 cells in release 2.1). Its own estimate of the layout missed the clock by 165 ps on the correlator's threshold product (``u_corr.u_core.phase`` to ``threshold_part``), and it then relaxed the whole clock to what it could reach. Placement with SLVT cells open to the setup repair alone met setup at SS with ideal clocks, scan flops, clock gates, OCV and uncertainty by +26.5 ps, within the -42 ps that the clocking chapter asks before routing. The repair took 3,381 SLVT cells, 6.3% of 54,053 standard cells (``scripts/check_vt.py``), and left 9,433 LVT and 41,239 RVT.

Routed, with the memory levels of release 2.1, the ECO stage left +28.3 ps of setup and +7.3 ps of hold on the layout tool's extraction, but the clock stage's print showed that the levels no longer met their rule: before the hold repair the inputs of ``u_dly_ram0`` missed hold at FF by 9.1 ps, ``u_dly_ram2`` by 2.8 ps and ``u_dly_ram3`` by 1.7 ps, and ``u_prev_ram`` met it by 7.4 ps against the rule's 10 ps. The finish stage first stopped, because the rows had no SLVT filler (``DPL-0050``). The SLVT fillers were added.

Memory levels
-------------

The levels were then chosen again by the rule, now with its setup term (clocking chapter, section Clock tree), by reading the clock stage's print after each change. Every memory was tried one level below its chosen level, and the chosen level is the lowest that gave 10 ps of hold at FF with setup slack at SS on every input and output. The layout of these levels (``e575e5d``) was timed by sign-off's slack, electrical and clocks checks on its own parasitics (``signoff run --only slack,electrical,clocks``), which passed: setup +29.2 ps at SS, hold +8.35 ps at FF, clock-pin slew and skew within their limits.

The spare groups of the north and east strips changed the placement, and with it the tree: at those levels the print showed ``u_ctx_ram`` at -19.0 ps, ``u_pfb_ram`` at -15.7 ps and ``u_dly_ram4`` at -8.2 ps, and the layout carried 3,206 hold buffers. The levels were chosen once more by the same reading, in four runs of the clock stage:

.. list-table:: Memory levels and the clock stage's print before the hold repair (ps); the level below the chosen one in brackets
   :header-rows: 1

   * - memory
     - release 2.1
     - run 35, last
     - inputs, hold at FF
     - inputs, setup at SS
     - outputs, setup at SS
   * - ``u_dly_ram0``
     - 1
     - 1 (0: 1.3)
     - 14.9
     - 430.7
     - 473.5
   * - ``u_dly_ram1``
     - 2
     - 1 (0: 2.4)
     - 17.2
     - 417.8
     - 487.7
   * - ``u_dly_ram2``
     - 1
     - 2 (1: -7.9)
     - 15.9
     - 439.2
     - 466.6
   * - ``u_dly_ram3``
     - 2
     - 2 (1: 6.0)
     - 37.2
     - 307.7
     - 551.3
   * - ``u_pfb_ram``
     - 1
     - 2 (1: 2.9)
     - 26.0
     - 196.0
     - 435.3
   * - ``u_prev_ram``
     - 3
     - 2 (1: -12.9)
     - 20.0
     - 438.5
     - 553.1
   * - ``u_sym_ram``
     - 3
     - 2 (1: 8.6)
     - 27.3
     - 26.4
     - 529.0
   * - ``u_ctx_ram``
     - 2
     - 3 (2: 6.0)
     - 21.3
     - 406.3
     - 463.5
   * - ``u_dly_ram4``
     - 2
     - 3 (2: 6.1)
     - 45.3
     - 385.5
     - 515.1
   * - ``u_dly_ram5``
     - 3
     - 3 (2: 6.1)
     - 22.1
     - 400.7
     - 497.2

No memory had to give up the hold term for setup. The tightest setup is at the inputs of ``u_sym_ram``, 26.4 ps. The figures of one level down come from the runs in which that level was tried, whose other branches differed, so they are a few picoseconds apart from a print with every other level as chosen.

Result
------

.. list-table:: The layout tool's figures at SS (setup) and over SS and FF (hold)
   :header-rows: 1

   * -
     - release 2.1 (run 32)
     - run 35, SLVT and first levels (``e575e5d``)
     - run 35, port spares and last levels (``43753f8``)
   * - placed setup, ideal clocks
     - +28.2 ps at 943.4 ps
     - +26.5 ps at 833.3 ps
     - +24.0 ps at 833.3 ps
   * - setup / hold after the ECO stage
     - +26.9 / +10.0 ps at 943.4 ps
     - +24.7 / +9.0 ps
     - +25.1 / +8.2 ps
   * - SLVT cells in the final netlist
     - 0
     - not read
     - 4,628 of 55,112 standard cells, 8.4%
   * - hold buffers
     - 2,310 (1,750 on delay-line memory inputs)
     - 910 (270 on memory inputs)
     - 564 (64 on memory inputs)
   * - spares
     - 900 in 45 groups
     - 900
     - 914 in 45 groups, 7 of them with 22 cells

``flow/trials/hold_ends.py`` traced the 564 hold buffers of the last layout: 335 sit on register data inputs, 165 on scan inputs, and 64 on memory inputs (``u_prev_ram`` 41, ``u_dly_ram1`` 15, ``u_sym_ram`` 5, ``u_dly_ram0`` 3).

The release run (run 36) signs off this layout from a clean checkout. Not done in run 35: a whole sign-off run, so power, static drop, the density budget, DRC, LVS and the gate-level runs were not measured on it.
