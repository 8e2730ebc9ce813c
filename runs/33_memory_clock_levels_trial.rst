Run 33: where the spare base's hold buffers come from, and a trial of the memory clock levels
===========================================================================================

The base of release 2.1 carries 2,310 hold buffers, where release 2.0.1 (run 27) carries 1,170 with the same hold margins. Run 33 traces them on the routed database of the release base (commit ``627e576``, 8 threads; its base layout is the same, file for file, as that of ``5f6b145``) and tries the remedy on a copy. The trial's settings were not committed, and release 2.1 keeps the levels of release 2.0.1.

Trace
-----

``flow/trials/hold_ends.py`` read each final DEF, followed every hold buffer through buffers and logic (at most eight levels) to the registers, memories or ports that it feeds, and shared each buffer among those ends. The count by end, with shares rounded:

.. list-table:: Hold buffers by the end they feed (each buffer shared among its ends)
   :header-rows: 1

   * - end
     - run 27, release 2.0.1
     - release base of 2.1
   * - inputs of the six delay-line memories
     - 617 (of them ``u_dly_ram3`` 441)
     - 1,750 (``u_dly_ram0`` 570, ``u_dly_ram2`` 437, ``u_dly_ram4`` 421)
   * - inputs of the other four memories
     - 66
     - 110
   * - register data inputs
     - 312
     - 296
   * - register scan inputs
     - 174
     - 152
   * - all
     - 1,170
     - 2,310

The extra buffers sit almost wholly on the delay-line memories' inputs, and they were placed by the hold repair after the tree (1,569 buffers at 384 ends, against 536 at 146 ends in run 27). The clock stage's own report gives the cause. Each memory hangs on a branch that starts a set number of levels above the leaf buffer nearest to it (the clocking chapter, section Clock tree), and those levels were chosen on release 2.0's tree. The tree builder gave the spare base a different tree, of 520 buffers in 9 levels (run 27: 583 in 8). At the old levels, ``u_dly_ram0``, ``u_dly_ram2`` and ``u_dly_ram4`` all start on one leaf net, and their clocks arrive at 299 to 320 ps at SS in place of 246 to 312 ps. Before the repair their inputs missed hold at FF by up to 13.5 ps (``u_dly_ram0``), 10.0 and 6.5 ps (``u_dly_ram2``, ``u_dly_ram4``), and those of ``u_prev_ram`` by 5.8 ps, while ``u_dly_ram1`` and ``u_dly_ram3`` kept 0.2 and 4.3 ps, where the clocking chapter's rule asks for 10 ps of hold slack before the repair.

Trial
-----

The levels were chosen again by that rule, on a worktree with the release base's placement (the placed databases are the same, byte for byte), from the tree stage on, at 8 threads:

.. list-table::
   :header-rows: 1

   * - memories
     - release 2.0.1 levels
     - trial levels
   * - ``u_pfb_ram``
     - 1
     - 1
   * - ``u_ctx_ram``
     - 2
     - 2
   * - ``u_dly_ram0``, ``u_dly_ram2``
     - 1
     - 2
   * - ``u_dly_ram4``
     - 2
     - 3
   * - ``u_dly_ram5``, ``u_sym_ram``
     - 3
     - 3
   * - ``u_dly_ram1``, ``u_dly_ram3``
     - 2
     - 4
   * - ``u_prev_ram``
     - 3
     - 4

.. list-table:: The layout tool's figures; sign-off did not run on the trial
   :header-rows: 1

   * -
     - release base of 2.1
     - trial
   * - hold buffers after the tree / at global routing / in the ECO stage
     - 1,569 / 696 / 45
     - 150 / 508 / 69
   * - hold buffers in all
     - 2,310
     - 727
   * - worst memory input hold at FF before the repair
     - -13.5 ps
     - +9.1 ps (``u_dly_ram4``)
   * - clock buffers
     - 542
     - 544
   * - worst setup at SS / hold at FF after the ECO stage
     - +26.9 / +10.0 ps
     - +29.5 / +9.6 ps

A first trial at 4 threads, with ``u_dly_ram1`` and ``u_dly_ram3`` at 3 and ``u_dly_ram5`` at 4, left 1,002 hold buffers and two memories under the 10 ps of the rule (6.6 and 9.9 ps).

ECO 2 on the trial's base did not meet its own conditions: the metal-only mapping, with the span penalty of commit ``60bb700``, gave ``evt_irq`` +21.6 ps at SS and routed anew one net of the base that has wires on M5 and above (``net4447``, which gains a spare's input and found no free tap for a branch), which the frozen check of M5 to M7 would reject. On the release base the same mapping routes no such net and gives +51.2 ps. Release 2.1 therefore keeps the old levels, and the 1,583 extra hold buffers stand as a known cost of its base (about 0.1 mW by run 27's figure of 0.07 mW for 1,170).

A later base that takes the new levels must first give ECO 2, or the next metal-only ECO, a mapping that keeps every net with upper wires to a branch.
