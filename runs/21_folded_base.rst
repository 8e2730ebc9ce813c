Run 21: the folded base, implemented from synthesis
====================================================

Release 2.0 starts from the RTL of release 1.1, now held in the project's own files, implemented anew from synthesis in the outline, pins, memory placement and grid of release 1.0. ``make gds FLOW_THREADS=8`` built the layout from commit ``5a65c95`` in about 4 minutes, and ``signoff run signoff/bss_top.toml -j 6 --only power,ir,faults --out build/signoff/base`` ran sign-off's power, drop and planted-fault checks on it (SIGNOFF PARTIAL, all three passing). ``make power-density`` and ``make power-breakdown RUN=21`` read that run.

.. code-block:: text

   PASS  power        4 of 4 items passed, 2027 s
   PASS  ir           2 of 2 items passed, 2294 s
   PASS  faults       10 of 10 items passed, 322 s
   figures: power_mw=82.562

Synthesis gave 52,113 cells, 13,058 of them registers. The last repair of the layout tool read setup at +32.2 ps and hold at +10.4 ps, with 4,528 hold buffers.

Power
-----

The base draws what release 1.1 drew (82.58 mW on run 20's data). The breakdown by class shows where the 27.5 mW of logic and clock tree go:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - mW
   * - registers
     - 13,058
     - 15.69
   * - clock tree buffers
     - 319
     - 5.58
   * - combinational logic
     - 38,558
     - 4.79
   * - repair and port buffers
     - 4,922
     - 1.13
   * - hold buffers
     - 4,528
     - 0.32
   * - clock gates
     - 5
     - 0.01
   * - memories, Liberty views
     - 10
     - 30.04
   * - memories, estimates
     - 10
     - 25.00

By unit, the channelizer draws 10.54 mW, the correlator 6.06, the decoder 3.52, the host 1.26, the top level 0.54 and the clock tree 5.59. Only the 5,449 registers under the five clock gates of 1.0 are gated. An idle register at full clock rate draws about 1.2 to 1.3 uW, while the FFT's stores behind their gates, open one cycle in 5.08, draw 0.40 uW. Of the registers with a load enable, 2,864 are not gated (3.56 mW), and 2,281 of them change less than once in 100 cycles. The 4,745 ungated registers without an enable draw 8.09 mW, most of them the channelizer's sample-rate stores, which carry a new sample once in five cycles but are clocked in every cycle. The largest groups:

.. list-table::
   :header-rows: 1

   * - register group
     - registers
     - mW
     - change rate
   * - ``u_corr.g_lane[].u_lane.word[]``
     - 1,512
     - 2.03
     - 0.057
   * - ``u_corr.u_core.buffer[][]``
     - 576
     - 0.68
     - 0.003
   * - ``u_host.u_evtq.entries[][]``
     - 512
     - 0.65
     - 0.000
   * - ``u_chan.u_pfb.sample_slot[]``
     - 300
     - 0.62
     - 0.373
   * - ``u_chan.u_pfb.coef_slot[]``
     - 216
     - 0.45
     - 0.375
   * - ``u_chan.u_fft.u_butterfly1.delay_re[]``, ``delay_im[]``
     - 352
     - 0.56
     - 0.219
   * - ``u_host.u_regs.coef_data[][]``
     - 216
     - 0.28
     - 0.000

The hold buffers draw 0.32 mW in all, so fewer of them saves little power. The ungated part of the ``clk`` tree draws about 4 mW, and gating takes its leaf buffers' power along with the registers'.

Power density
-------------

.. code-block:: text

   densest 40 um square: 3.331 mW at (15, 44) um on the gate-level activity, budget 3.2 mW, margin -4.1%; mean square 1.334 mW
     VDD: 13.0 mV in the square, 13.2 mV over the block, limit 21 mV
     VSS: 15.7 mV in the square, 17.4 mV over the block, limit 21 mV
   power-density: FAIL, the densest square is over its budget

The new placement packs the filter bank over the east edge of ``u_pfb_ram`` more tightly than release 1.0 did (3.17 mW there), and the square is 4.1% over its budget. The drop in it stays well within the limit. The filter bank's sample-rate stores are the first registers that release 2.0 gates, which lowers the square's power.

Not run
-------

Only the power, drop and fault checks ran. Timing, equivalence, DRC, LVS and the rest of sign-off were not run on this layout, and its figures are not recorded in ``runs/signoff.csv``.
