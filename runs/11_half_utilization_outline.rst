Run 11: the outline at 50% starting utilization
===============================================

The outline had kept the plan size of 384 x 192 um, which was set before the first synthesis, so the frozen RTL started at 47.2% against the specification's 50%. The floorplan stage now derives the outline from the synthesized area alone, at 50% and 2:1, with the height rounded up to a 2.16 um step. The macro columns keep their widths and the free columns between them shrink by a factor of 0.954. The street between the delay-memory rows narrows from 24.2 to 19.9 um, and the east strip keeps 14.9 um of rows, just above the 14 um under which rows get no taps. The east column of VDD feed points falls outside the die, which leaves 45 VDD and 40 VSS feed points.

The layout was judged at placement first. Placement reached +24.2 ps at SS (run 04: +29.6 ps on the plan outline) and its global route ended without overflow, so the flow was taken to the GDS with no setting changed.

Sign-off ran on this layout in two parts: ``--only slack,electrical,clocks,placement,macros,grid,routing,antenna,power,ir,goals,parasitics,corners,equiv,structure,crossings`` and ``--only drc,lvs,sdc,constrained,exceptions,size,rtl``. Every check in them passed except goals, which failed only because the bench figures were not measured in a partial run. The bench, gate-level simulation, mutants, coverage and fault checks were not run on this layout.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 layout
     - run 11 layout
   * - outline (um)
     - 384.048 x 192.240
     - 375.840 x 187.920
   * - die area (um2)
     - 73,829
     - 70,628
   * - starting utilization, cells, taps and macros
     - 47.2%
     - 49.3%
   * - placed cells (with hold and clock buffers, without taps)
     - 61,495
     - 60,691
   * - setup slack, func SS (ps)
     - 31.6
     - 33.1
   * - hold slack, func SS / FF (ps)
     - 7.3 at FF
     - 22.3 / 7.9
   * - hold buffers, tree stage and route stage
     - 1,579 at route
     - 2,882 and 1,363
   * - global route overflow
     - 0
     - 0
   * - judged DRC markers (windows)
     - 0 (156 of 780)
     - 0 (145 of 722)
   * - strap shares M5 / M6 / M7
     - 14.1 / 13.4 / 20.9%
     - 14.0 / 13.4 / 20.8%
   * - static IR drop, worst rail
     - 2.56% (run 09)
     - 2.55% (17.8 mV)
   * - power, workload at TT
     - 82.2 mW (run 09)
     - 82.0 mW

Global route used 8.5% of the tracks over all, with no gcell edge short after the third extra pass. The deck's markers in the sampled windows lie only in the 13 rules that the stock block breaks too, which sign-off does not judge: V4.M5.AUX.2 (31,064), V5.M6.AUX.2 (22,523), V2.M3.AUX.2 (14,414), M1.S.2 (7,251), LIG.S.4-5 (6,947), V6.M7.AUX.2 (5,502), M4.S.5 (2,084), M5.S.5 (502), LIG.LISD.S.7 (212), M4.S.3 (82), V0.S.1 (55), GATE.S.1 (55) and M4.S.4 (32). V1.S.3 stays at zero.

Worst paths
-----------

``make paths PATHS_FROM=build/signoff/r11`` read the ten worst endpoints of each class on sign-off's parasitics of this run. Depth counts the cells after the launching register, and the wire share is the part of the data path's delay spent in wire RC. The wires' capacitance shows in the cell delays instead, so the wire share stays at or under 1% on every setup path and up to 8% in shift mode.

.. list-table::
   :header-rows: 1

   * - class
     - slack (ps)
     - depth
     - paths
   * - setup, func, SS
     - 32.2 to 39.0
     - 17 to 24
     - channelizer FFT twiddle multiply (``u_chan.u_fft.u_twiddle2.operand_b`` to ``product_b``), decoder cross-spectrum sum (``u_dec.u_spectrum.u_right.product`` to ``total``) and products (``u_left.low_q`` to ``product``), filter-bank multiply (``u_chan.u_pfb.coef_slot`` to ``product_low`` and ``product_high``)
   * - setup, shift, SS
     - 167.3 to 191.3
     - 14 to 15
     - APB register decode from ``u_host.u_apb.held_addr`` to ``held_rdata``, ``coef_data`` and ``shadow_sync_thr``, under the crossing's maximum delay
   * - hold, func and shift, SS
     - 22.2 to 30.6
     - 0
     - scan shift paths, one register's QN to the next one's SI, in the lanes (``u_corr.g_lane[0].u_lane.word``), the channelizer FFT and the filter bank
   * - hold, func and shift, FF
     - 7.9 to 9.9
     - 0
     - scan shift paths in the channelizer FFT twiddles, its output reorder, the decoder's Farrow window and cross-spectrum registers, and lane 0

The shift paths bind hold in both modes, because sign-off times the scan input's hold check whatever the scan enable holds.

All eight scan chains of the final netlist shift correctly (make scan-shift). Not run on this layout: the bench and the gate-level simulation, mutants, coverage, the planted faults and the record check.
