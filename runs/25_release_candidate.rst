Run 25: the release run of the 2.0 candidate
============================================

Run 25 followed the README's release order on a clean clone of commit ``689c8ef``, which keeps release 1.0's outline and pins (run 24), with an empty build folder and ``FLOW_THREADS=8``. ``make handoff`` took 4 minutes, and its manifest records the checkout as clean. ``make signoff SIGNOFF_FLAGS=--record`` ran sign-off for 83 minutes. A CI run of commit ``7e7cec8`` shared the machine for its first 15 minutes.

.. code-block:: text

   FAIL  gatesim      8 of 14 items passed, 3725 s
           fail final/test=workload: fails from seed2, seed3: no verdict after 20 minutes; ...
           fail final/test=collide: fails from ones: not run, since test=workload.seed2 had timed out
   figures: ... synth_cells=47379 die_area_um2=70628 ... power_mw=70.702 ...
   SIGNOFF FAIL bss_top (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed, the power goal among them, and the outline, pins, memory places and grid are those of release 1.0. The gate-level check failed on time alone. Each workload run on the final netlist took 2,380 to 2,383 s of CPU where it finished (seed 1 and the all-ones start), and the runs of seeds 2 and 3 were stopped at the time-out, which ``patience = 2`` sets at 40 minutes, so the runs after them were not started. In run 24 the same runs took 2,260 to 2,302 s and passed, and in release 1.1 they took 1,053 to 1,175 s. The clock gates doubled the simulator's time on the final netlist, and the margin under the time-out was gone. The configuration now sets ``patience = 3`` (commit ``9b0b27f``). Release 2.0 is therefore not signed off, and the release run is to be made again on an idle machine at the commit that holds that setting.

Of the own checks, the layers, straps, SLVT share, outline, floorplan checks on the placed and the routed layout (with the routed check's bad-input case failing as it should), the scan shift through all eight chains of the final netlist, the four-state runs of the RTL and the final netlist and the densest square passed. The power breakdown stopped on a power figure of -3.9e-19 W in sign-off's table, a rounding error that it took for a negative power. It now takes such a figure as zero (commit ``91ec265``), and the breakdown below was made with that version on this run's tables.

.. list-table::
   :header-rows: 1

   * -
     - run 21, base
     - run 25
   * - sign-off ``power_mw``
     - 82.56
     - 70.70
   * - registers (mW)
     - 15.69 (13,058)
     - 7.30 (13,082)
   * - clock tree buffers (mW)
     - 5.58 (319)
     - 3.81 (575)
   * - clock gates (mW)
     - 0.01 (5)
     - 0.26 (164)
   * - combinational logic (mW)
     - 4.79 (38,558)
     - 3.15 (33,978)
   * - repair and port buffers (mW)
     - 1.13 (4,922)
     - 0.94 (4,738)
   * - hold buffers (mW)
     - 0.32 (4,528)
     - 0.19 (3,730)
   * - channelizer / correlator / decoder / host / top (mW)
     - 10.54 / 6.06 / 3.52 / 1.26 / 0.54
     - 6.20 / 2.92 / 1.89 / 0.05 / 0.52
   * - setup at SS, func / shift (ps)
     -
     - +37.1 / +131.3
   * - hold at SS / FF (ps)
     -
     - +27.7 / +10.9
   * - densest 40 um square
     - 3.33 mW
     - 2.80 mW (12.4% under budget)
   * - static drop, VDD / VSS
     - 13.2 / 17.4 mV
     - 13.1 / 15.2 mV (2.17%)

Run 21 ran no timing, so its slack is not given. Coverage (98.7% of lines, 98.1% of branches) and mutants (30 of 30, 19 of 20) passed, the control survivor being the one of release 1.1. Clock skew was 35.9 ps, port skew 12.8 ps and clock slew 34.7 ps. Measured on run 24's layout, each clock gate lies within 2 um of the centre of its registers (median), and the farthest, ``u_dec.u_gate`` with 1,330 registers, 45 um from theirs.

The hold buffers fell from 4,528 to 3,730, not to the 1,202 of run 22. With the gates in the tree three memories miss hold at FF before repair by up to 12 ps where run 22 left 10 ps, and about 2,000 buffers drive loads in several units or on scan paths alone, which points at shift paths between flops on differently gated branches. The memory branches' levels were not chosen again for the gated tree.
