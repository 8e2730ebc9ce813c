Run 11: scan chains end on flops with reset
============================================

On the run 10 layout, chains 0, 1, 3, 4, 5 and 6 ended on flops without reset (FFT differences, held read data, event queue entries), so those ``scan_out`` bits stayed X in functional mode. The four-state simulation of the run 10 placed netlist showed it at every checked edge:

.. code-block:: text

   BENCH FAIL: at 69.384 ns ch_valid 0 ch_block_start 0 evt_valid 0 evt_irq 0 scan_out 1xxxx1xx
   BENCH FAIL: 8107 unknown control outputs

The flow now lists the flops that a three-state simulation of the synthesized netlist finds known after the resets and while idle (1,667 of 13,011, ``flow/reset_flops.py``). The stitcher moves the last such unit of each chain's serpentine to its end, so the chain lengths and the synchronizer rule are unchanged. The flow was run again from global placement to the final database, with synthesis, floorplan and grid as in run 10.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 layout
     - run 11 layout
   * - chain ends known after reset
     - 2 of 8
     - 8 of 8
   * - ``scan_out`` in the four-state run
     - ``1xxxx1xx`` (placed netlist)
     - known at all 8,107 edges (placed and final netlists)
   * - scan shift, placed and final netlists
     - pass
     - pass
   * - equivalence with the RTL, placed and final netlists
     - equivalent
     - equivalent
   * - setup slack, func SS (ps)
     - 31.6
     - 33.0
   * - hold slack, func and shift FF (ps)
     - 7.3
     - -3.7
   * - hold buffers at route
     - 1,579
     - 1,269
   * - design area (um2)
     - 36,628
     - 36,545

The new chain ends are ``coef_data[4][6]``, ``z_exponent[0]`` of the first FFT twiddle, ``mem_we`` of lane 1, bits 23 and 20 of ``cfg_pend_timeout``, and the event queue's write and read pointers. Chain 7 still ends on the second stage of the ``presetn`` synchronizer.

The layout change moved cells enough that one hold path at FF now misses, from ``u_corr.g_lane[5].u_lane.mem_addr[5]`` to ``addr_in[5]`` of ``u_dly_ram5`` (one endpoint in each mode, 3.7 ps short, with the memory's typical-only view). It stands in ``signoff/pending``. On this layout only sign-off's slack, clock and electrical checks were run (``--only slack,clocks,electrical``), and the clock and electrical checks passed. DRC, LVS, antennas, gate-level simulation, power and drop were not run again, so run 09's whole-run figures and run 10's layout checks do not cover it.
