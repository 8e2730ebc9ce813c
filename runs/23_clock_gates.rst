Run 23: the clock gates of release 2.0 on sign-off's power
===========================================================

Run 23 judged the clock gating of release 2.0 on sign-off's power check. The RTL holds 159 new gates: 28 in the channelizer over 2,676 registers, 57 in the correlator over 3,041, 24 in the decoder over 1,513 and 50 in the host over 953 (clocking chapter, section Clock gates). The layout adds the memory clock branches and the scan enable tree's fanout bound of run 22. ``make gds FLOW_THREADS=6`` built the layout from the merge of those changes (its RTL and flow equal those of commit ``85d1b07``), and ``signoff run signoff/bss_top.toml -j 5 --only power,ir --out build/signoff/integ`` ran the power and drop checks on it. ``make power-breakdown`` set its figures beside run 21's.

.. code-block:: text

   PASS  power        4 of 4 items passed, 3068 s
   PASS  ir           2 of 2 items passed
   figures: power_mw=70.878

Sign-off's power fell from 82.56 to 70.88 mW, 6.1 mW under the goal of 77.0 mW.

.. list-table::
   :header-rows: 1

   * -
     - run 21, base
     - run 23, gated
   * - registers (mW)
     - 15.69
     - 7.40
   * - clock tree buffers (mW)
     - 5.58 (319 cells)
     - 3.81 (543 cells)
   * - clock gates (mW)
     - 0.01 (5)
     - 0.27 (164)
   * - combinational logic (mW)
     - 4.79 (38,558 cells)
     - 3.21 (33,972 cells)
   * - repair and port buffers (mW)
     - 1.13 (4,922 cells)
     - 0.92 (4,716 cells)
   * - hold buffers (mW)
     - 0.32 (4,528 cells)
     - 0.23 (3,110 cells)
   * - channelizer / correlator / decoder / host (mW)
     - 10.54 / 6.06 / 3.52 / 1.26
     - 6.37 / 2.89 / 1.91 / 0.05
   * - memories, Liberty and estimates (mW)
     - 55.04
     - 55.04
   * - total, sign-off ``power_mw``
     - 82.56
     - 70.88
   * - cells after synthesis
     - 52,113
     - 47,389
   * - setup / hold after the last repair, layout tool (ps)
     - +32.2 / +10.4
     - +38.8 / +9.1
   * - densest 40 um square
     - 3.33 mW (fails its 3.2 mW budget)
     - 2.85 mW (11.1% under it)
   * - static drop, VDD / VSS
     - 13.2 / 17.4 mV
     - 11.6 / 15.5 mV

The registers' power halved. The six lane words of the correlator draw 0.55 mW in place of 2.03 mW, open 14.8% of the cycles, and the groups that load on a rare write (the event queue's entries, the host's coefficients and bin map, the correlator's input buffer) draw almost nothing. The clock tree lost 1.8 mW, although it has 224 more buffers below the gates, because the leaf buffers behind a closed gate stop switching. The recirculating multiplexers left with the gated enables, which took 4,724 cells out of synthesis and 1.6 mW out of the logic, together with the multiplier inputs that now hold still between samples. The densest square, in the filter bank, now passes its budget with 11% to spare.

The hold buffers fell from 4,528 to 3,110. The memory branches of run 22 were placed for the tree of the base, and with the gates in the tree three memories (``u_dly_ram2``, ``u_pfb_ram``, ``u_prev_ram``) reach hold at FF before repair by -12 to -1 ps in place of 10 ps. Of the 3,110 buffers, 1,972 drive loads in several units or on scan paths alone, most of them added at global route (1,827), which points at shift paths between flops on differently gated branches. That was not traced further, because all hold buffers together draw 0.23 mW.

Only the power and drop checks ran on this layout. Timing, equivalence and the rest of sign-off run in the release run that follows.
