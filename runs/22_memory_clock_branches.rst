Run 22: memory clock branches and the scan enable tree after placement
=======================================================================

On the base of release 2.0 (commit ``5a65c95``) the repairs placed 4,528 hold buffers: 3,246 after the clock tree, 1,203 at global routing and 79 in the last repair. Traced forward to the first register or memory, 2,710 of them drive memory inputs only and 781 drive memories and flops. Each memory was clocked through a buffer beside its clock pin, fed from the net of the nearest leaf buffer, so its clock arrived as late as its registers' or later (299 to 323 ps at SS on placement estimates, against 281 to 298 ps at the registers). A memory input needs 55 ps of hold with the derate, which a flop's clock-to-output and a gate or two do not give at FF. Before the hold repair every memory's inputs missed hold at FF, by 2 to 30 ps (table below).

Every memory had at least 190 ps of setup slack at its inputs and over 150 ps of hold at FF at its outputs, so each can be clocked well ahead of its registers. The clock stage now gives each memory a branch of its own that starts one to three levels above the nearest leaf buffer, at the pin of that net nearest to the memory, with a buffer at that pin, one in front of the memory's pin edge and the rest at most 60 um apart. The level of each memory is the lowest at which its inputs meet hold at FF by 10 ps before the hold repair, read from trials at each level on the placed design. The trials gave every branch its own first buffer. With shared first buffers the clock stage reads 7 to 31 ps at the chosen levels, for example:

.. code-block:: text

   cts: u_dly_ram4.u_macro on a branch of 2 buffers from clknet_2_2__f_clk, 49.7 um away
   cts: u_prev_ram.u_macro on a branch of 4 buffers from clknet_leaf_0_clk, 135.8 um away
   cts: u_dly_ram4.u_macro clock 241.1 ps at SS, 138.2 at FF; inputs setup 517.0 hold 23.4; outputs setup 607.4 hold 103.6
   cts: u_prev_ram.u_macro clock 261.1 ps at SS, 152.6 at FF; inputs setup 577.8 hold 6.8; outputs setup 647.6 hold 91.8

.. list-table::
   :header-rows: 1

   * - memory
     - hold at FF before repair, base / level 1 / 2 / 3 (ps)
     - level
     - clock at SS, base / now, routed (ps)
     - input setup at SS, routed (ps)
   * - ``u_pfb_ram``
     - -2.1 / 14.6 / 38.9 / 40.1
     - 1
     - 272 / 245
     - 143
   * - ``u_dly_ram0``
     - -12.4 / 18.0 / 39.0 / 48.9
     - 1
     - 287 / 252
     - 546
   * - ``u_dly_ram2``
     - -17.9 / 17.9 / 37.2 / 76.0
     - 1
     - 292 / 251
     - 551
   * - ``u_ctx_ram``
     - -13.1 / 4.5 / 27.9 / 37.9
     - 2
     - 275 / 223
     - 552
   * - ``u_dly_ram1``
     - -7.9 / 1.2 / 24.1 / 34.0
     - 2
     - 302 / 238
     - 482
   * - ``u_dly_ram3``
     - -12.0 / -0.7 / 22.7 / 31.9
     - 2
     - 302 / 239
     - 457
   * - ``u_dly_ram4``
     - -20.2 / 10.7 / 29.4 / 79.2
     - 2
     - 285 / 224
     - 495
   * - ``u_dly_ram5``
     - -9.5 / -11.4 / 3.7 / 19.2
     - 3
     - 281 / 236
     - 480
   * - ``u_sym_ram``
     - -21.2 / -7.1 / -4.8 / 30.0
     - 3
     - 286 / 217
     - 180
   * - ``u_prev_ram``
     - -29.9 / -29.8 / -17.1 / 7.5
     - 3
     - 285 / 239
     - 565

``u_dly_ram4`` passes 10 ps at level 1 by 0.7 ps and was given level 2. ``u_prev_ram`` reaches 7 ps at level 3, and a branch from the root gained it about 3 ps more in a trial with smaller buffers.

Three trials shaped the branch. A single buffer placed at the tree's pin drove up to 140 um of wire and gave the memory 100 to 330 ps of clock slew. With the buffer beside the memory, as before, the long wire hung on the shared net instead. Buffers 15 to 30 um apart were slower than 45 to 60 um apart, because each stage costs more than the wire it saves. Ten branches starting on the net below the root buffer raised its slew from 50 to about 115 ps, so branches that start at one pin now share their first buffer. The upper nets still carry the branches' loads. On placement estimates ``clkbuf_2_2__f_clk`` switches 9.6 ps later at SS than in the base, and after routing the registers' clock arrives 6 ps later at SS, with the same 32 ps spread between them.

The scan enable tree held 706 nets of at most 32 loads after placement, and 671 nets of up to 44 loads after the clock stage. The clock stage's setup repair removes buffers, and the tree's nets carry no timing in functional mode, so nothing kept their fanout. In the clock stage with the memory branches the repair removed 42 of the tree's buffers, and with ``set_max_fanout`` at the placement's bound it removed none. The clock, route and last repair stages now set that bound too. Marking the tree's buffers ``dont_touch`` in the clock stage instead kept the tree as well, with sign-off slack 2.3 ps better in setup and 1.3 ps worse in hold at FF. The bound was kept because it holds every net, not only the tree's, to the rule that placement set. The floorplan check failed on a routed DEF, because it took the wiring's points for pins. It now reads the routed final layout (``make check-floorplan-final``) and fails on it at a fanout limit of 16 (``make check-floorplan-final-bad``). On the base's final layout it fails at 44 loads.

.. list-table::
   :header-rows: 1

   * - figure
     - base (``5a65c95``)
     - memory branches
     - and the fanout bound
   * - hold buffers after the tree / global routing / last repair
     - 3,246 / 4,449 / 4,528
     - 504 / 1,124 / 1,192
     - 493 / 1,135 / 1,202
   * - area of the hold buffers (um2)
     - 382.4
     - 97.3
     - 97.6
   * - cells before fillers; design area after global routing (um2)
     - 69,964; 36,630
     - 66,602; 36,341
     - 66,668; 36,349
   * - widest scan enable net after place / tree / route / last repair / finish
     - 32 / 44 / 44 / 44 / 44
     - 32 / 44 / 44 / 44 / 44
     - 32 / 32 / 32 / 32 / 32
   * - setup / hold after the last repair, layout tool (ps)
     - 32.2 / 10.4
     - 34.0 / 9.6
     - 30.0 / 10.3
   * - sign-off setup at SS, func and shift (ps)
     - 41.5, 103.5
     - not run
     - 36.4, 191.2
   * - sign-off hold at SS / TT / FF (ps)
     - 30.2 / 18.7 / 10.0
     - not run
     - 29.6 / 18.0 / 10.3
   * - sign-off clock skew, clock-pin slew at TT, port skew (ps)
     - 33.8, 35.8, 16.0
     - not run
     - 34.3, 35.3, 10.0
   * - router violations after route and last repair
     - 0, 0
     - 0, 0
     - 0, 0

The sign-off figures come from ``signoff run --only slack,electrical,clocks`` on each final layout, which passed all three groups on both. The worst setup path moved from the FFT twiddle (``sum_constants`` to ``k3_low``) to the decoder's cross-spectrum sum (``u_right.product`` to ``total``), inside the decoder's gated tree. Paths that touch the memories are estimates, because their models are typical only. The project's own proof of the final netlist against the RTL (``make equivalence-final``) passed. On the RTL activity, ``make power-report`` gives 64.57 mW at TT against 64.65 mW on the base. The units take 0.27 mW less without the hold buffers, and the clock tree 0.19 mW more with the branch buffers. No whole sign-off run was made, so sign-off's DRC, LVS, IR drop, power and function checks were not run on this layout, and sign-off's power at TT on the workload is not known.
