Run 38: the memories' derated checks, the COMMIT repair and the memory levels again
===================================================================================

Run 38 built release 3.0's layout from synthesis in the main build, at 8 threads, with three repairs: a ``COMMIT`` written while one is pending joins it instead of waiting for the next block (commit ``743a306``), the memories' setup and hold checks take the 10% derate of their typical-only views (``de992ae``), and the route and ECO stages fail on any violation in the detailed router's whole-die report (``1de632c``). The memory clock levels were then chosen again (``bf226f3``). The whole flow takes about 3 minutes a run, so each trial below is a full run from the stage that changed.

The memories' checks
--------------------

Timed on the layout of commit ``095bd88`` with the four derate lines of that commit, a flop into ``u_dly_ram0``'s ``we_in`` reported "library hold time 50.00" and "library setup time -50.00" at TT. With ``set_timing_derate -early -cell_check 1.1`` and ``-late -cell_check 1.1`` on the ``fakeram7`` cells, the same path reported 55.00 and -55.00, and its slack fell by 5.0 ps in each check. An early factor of 0.9 gave a hold time of 45.00, so the timer derates the hold check by the early factor and the setup check by the late one, and both must be 1.1 to make each requirement grow.

Layout with the old levels
--------------------------

Synthesis gave 48,304 cells, 13,087 of them registers, and again estimated the correlator's threshold product 165 ps short of the clock. With the new constraints and RTL the placement moved, and with it every memory's branch point. At the levels of run 35 the clock stage's print read, before the hold repair, -8.4 ps at the inputs of ``u_dly_ram0``, -22.4 ps at ``u_dly_ram1``, -9.1 ps at ``u_dly_ram3``, -12.5 ps at ``u_prev_ram`` and -8.8 ps at ``u_sym_ram``, against the rule's 10 ps. The routed layout carried 2,736 hold buffers (``flow/trials/hold_ends.py``), 1,749 of them on memory inputs and 519 on ``u_corr``'s flop inputs, which ``u_ctx_ram``'s outputs reached with -30.1 ps of hold at level 3.

Memory levels
-------------

The levels were chosen again by the clocking chapter's rule, reading the clock stage's print after each change. Two trial builds ran side by side at 4 threads each, two rounds of the clock stage alone and one to the GDS, each trial taking several memories one or two levels up or down. A level does not move a memory's clock by a fixed step: a higher level starts the branch farther up the tree, and its longer wire takes more buffers.

.. list-table:: Inputs' hold at FF before the hold repair, by level, in the trials of run 38 (ps; each with the other memories at their trial levels)
   :header-rows: 1

   * - memory
     - run 35
     - trials
     - chosen
     - final layout
   * - ``u_ctx_ram``
     - 3
     - 72.8 at 3, 64.6 at 2, 39.2 at 1, 29.8 at 0
     - 0
     - 29.7
   * - ``u_pfb_ram``
     - 2
     - 37.3 at 2, 33.4 at 1, 17.6 at 0
     - 0
     - 17.6
   * - ``u_dly_ram0``
     - 1
     - -8.4 at 1, 14.6 to 20.5 at 2
     - 2
     - 20.5
   * - ``u_dly_ram2``
     - 2
     - -4.7 at 1, 11.1 to 18.8 at 2
     - 2
     - 11.1
   * - ``u_dly_ram4``
     - 3
     - 0.2 at 2, 23.4 to 28.2 at 3
     - 3
     - 28.2
   * - ``u_dly_ram5``
     - 3
     - -15.9 at 2, 12.3 to 17.9 at 3
     - 3
     - 13.0
   * - ``u_sym_ram``
     - 2
     - -8.8 at 2, 6.6 to 6.7 at 3, 8.7 and 15.5 at 4, 30.2 at 5
     - 4
     - 15.5
   * - ``u_dly_ram1``
     - 1
     - -22.4 at 1, -6.8 at 2, 7.4 at 3, 7.7 at 4, 35.9 to 39.2 at 5
     - 5
     - 35.5
   * - ``u_dly_ram3``
     - 2
     - -9.1 at 2, -9.6 to -3.7 at 3, 3.8 and 11.7 at 4, 36.9 to 40.2 at 5
     - 5
     - 36.5
   * - ``u_prev_ram``
     - 2
     - -12.5 at 2, -11.4 at 3, 3.3 at 4, 23.1 to 26.9 at 5
     - 5
     - 26.9

``u_sym_ram`` read 8.7 ps at level 4 in the first trial and 15.5 ps in the next, and ``u_dly_ram3`` 11.7 ps and then 3.8 ps, because the other memories' levels change the tree. Each memory took the lowest level that met 10 ps in the last trial that had it. No memory needed to give up the hold term for setup: the tightest setup at SS is 77.1 ps at ``u_sym_ram``'s inputs, and the outputs' hold at FF stays above 43 ps.

Result
------

The final layout of the main build (commit ``bf226f3``, 8 threads):

.. list-table::
   :header-rows: 1

   * -
     - old levels (``1de632c``)
     - chosen levels (``bf226f3``)
   * - hold buffers (memory inputs)
     - 2,736 (1,749)
     - 684 (220)
   * - setup / hold after the ECO stage, the layout tool's extraction (ps)
     - +24.2 / +6.8
     - +30.7 / +7.9
   * - global route overflow after the repairs
     - 0
     - 0
   * - router's whole-die report after detailed routing and after the ECO stage
     - 0 and 0 violations
     - 0 and 0 violations
   * - SLVT share
     -
     - 12.3% (6,763 of 54,763 standard cells)

The tree builder made 664 buffers for ``clk`` in 8 levels, with 27.6 ps of skew in its own estimate, where release 3.0's first placement (runs 36 and 37) had 510. ``pclk`` has 7 buffers in 2 levels again, as in release 2.1, where runs 36 and 37 had 11 in 4. Neither change was traced.

``signoff run --only slack,sdc,electrical`` on this layout (its own output folder, 653 s) passed all three: 36 of 36 slack items with setup +35.6 ps at SS and hold +7.7 ps, 23 of 23 constraint items with the new ``-cell_check`` lines, and 13 of 13 electrical items:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 406 s
   PASS  slack        36 of 36 items passed, 407 s
   PASS  sdc          23 of 23 items passed, 652 s
   figures: period_ns=0.8333 setup_slack_ns=0.035612 hold_slack_ns=0.007674

The COMMIT repair
-----------------

The host unit testbench's new commit checks failed on the RTL before the repair, at the second ``COMMIT`` ("access to 0x014 not ended after 10 pclk cycles"), and pass after it, with every access within 6 ``pclk`` cycles while the acknowledge is withheld for 3,000 cycles. A variant that lets the acknowledge clear a request served at the copy edge fails "after a COMMIT served at the copy edge"; both stand as planted faults in ``tests/faults/commit/``. All seven runs of the testbench give the same output ports as release 2.1's ECO 2 RTL in every cycle that the interface defines (``make port-compare``), so no run of the testbench writes ``COMMIT`` while one is pending. The queue-term check of the host unit testbench missed an edge of ``evt_valid`` at the start of its window once the new checks had shifted the ``pclk`` phase, and now counts it; its planted fault ``queue_term_registered`` is still caught.

Not run here: the rest of sign-off, which run 39 gives on the release commit.
