Floorplan
=========

``bss_top`` is one flat block on ASAP7, built with seven metal layers. Its data flows from west to east, and the floorplan follows that flow. The channelizer and its history memory sit at the west edge. The six delay memories stand in three columns across the middle, with their lanes at their pin edges. The correlator core and the host lie between the delay memories and the context memory, and the decoder with its two tall memories sits at the east edge beside the channel output.

Metal stack
-----------

The kit has nine metal layers. The block uses M1 to M7 only, to save the masks of the two top layers. ``flow/cut_stack.tcl`` reads the kit's platform at build time and writes a reduced copy into ``build/platform/``.

.. list-table::
   :header-rows: 1

   * - file
     - what the script removes
   * - ``asap7_tech_m7.lef``
     - the layers V7, M8, V8, M9, V9 and Pad, and every via and via rule that names one of them
   * - ``rcx_patterns.rules``
     - every extraction section on M8 or M9 or with a neighbour layer above M7. The layer count becomes 7.
   * - ``make_tracks.tcl``
     - the M8 and M9 tracks
   * - ``setRC.tcl``
     - the resistance and capacitance of M8, M9 and their vias

V9 and the Pad layer lie on M9, so they cannot stay either. The script stops with an error if a removed layer is still named in the new LEF. Synthesis, the layout flow, extraction and sign-off all read this copy. The kit's DRC and LVS decks apply unchanged, and no file of the kit is copied into the repository.

Signals route on M2 to M7 and clocks on M4 to M7. The power grid shares M4 to M7 with them, within the track shares given below. The GDS must hold no shape above M7, and ``scripts/check_layers.py`` checks that on the final GDS.

Outline
-------

The memory area follows from the sizes in the kit's LEF.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - ``fakeram7_256x256``
     - 33.25 x 84.0
     - 6
     - 16,758.0
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 2
     - 3,112.2
   * - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - 2
     - 6,774.0
   * - total
     -
     - 10
     - 26,644.2

The starting utilization is the area of the standard cells, taps and memories over the core area, and the target is 50%. At RTL freeze synthesis gives 51,862 cells with 7,913 um2 of standard-cell area. At 50% the cells and memories need (7,913 + 26,644) / 0.5 = 69,114 um2, which a 2:1 rectangle holds at 371.8 x 185.9 um.

``flow/floorplan.tcl`` derives the outline from the synthesized netlist in this way. The height is rounded up to a multiple of 2.16 um, which is eight rows and 45 M4 tracks, so that the memories flush with the north edge keep their M4 pins on track. The width is twice the height in whole sites (0.054 um). Rounding up can leave the starting utilization up to 1.2% under 50%, and the taps that the floorplan inserts add about 0.4%, so the floorplan check holds it to 50% within 1.5%.

The outline is 375.840 x 187.920 um (70,628 um2, 696 rows). The floorplan places 8,564 taps, and the starting utilization of cells, taps and memories is 49.3%.

Release 2.0 keeps this outline and the pins of release 1.0, so that the chip's floorplan does not change. Its clock gates took about 4,700 multiplexers out of the synthesized netlist, so the derived outline would be 371.520 x 185.760 um. The settings therefore name the released outline (``die_outline``), and the floorplan stage places every pin at its released place from ``flow/settings/pins.tsv``, which ``flow/pin_table.py`` wrote from the floorplan of release 1.0. The starting utilization of release 2.0 is 48.7%, within the floorplan check's bounds of 48.5 to 51.5%, and the memory origins, pins and grid are those of release 1.0.

The delay memories stand in columns of two, one flush with the south edge and one flush with the north edge, and between them a street carries the channel stream east. Two 84 um memories leave a street of 19.9 um, with 15.9 um of rows after the memory halos for the registers that the stream passes on its way east. The memory plan is drawn on a 384 x 192 um outline, and the free columns between the memory columns shrink in proportion to the outline (by a factor of 0.954), so the columns and channels fill the width as follows:

.. list-table::
   :header-rows: 1

   * - from west to east
     - plan width (um)
     - width (um)
   * - channelizer, with ``u_pfb_ram`` in its south-west corner
     - 84.00
     - 81.66
   * - first delay column (``u_dly_ram0``, ``u_dly_ram1``)
     - 33.25
     - 33.25
   * - lane channel
     - 29.75
     - 28.38
   * - second and third delay columns, back to back
     - 66.50
     - 66.50
   * - core, lanes 4 and 5, host
     - 45.25
     - 43.17
   * - ``u_ctx_ram``, with the core above it
     - 33.25
     - 33.25
   * - ``u_sym_ram``
     - 20.33
     - 20.33
   * - decoder
     - 33.67
     - 32.12
   * - ``u_prev_ram``
     - 20.33
     - 20.33
   * - east strip
     - 17.67
     - 16.86
   * - total
     - 384.00
     - 375.84

Memory placement
----------------

Every memory has all its signal pins on the west edge of its R0 view, on M4. R0 therefore puts the pin edge west and MY puts it east, and each memory is turned so that its pin edge faces the logic that it serves. ``flow/floorplan.tcl`` finds each memory by query (the wrapper's macro instance, such as ``u_dly_ram0.u_macro``), places it at its plan position on the outline and fixes it.

When the outline differs from the plan, x positions move by stretching or shrinking only the free columns between the memories, so memories that abut stay abutted and those flush with an edge stay flush. A y position of 0 stays, a memory flush with the north edge stays flush, and any other y position scales with the height. The placed origins below are those of the outline above.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - plan origin (um)
     - placed origin (um)
     - orientation
     - pin edge faces
   * - ``u_pfb_ram``
     - 64x256
     - 0, 0
     - 0.000, 0.000
     - MY
     - east, the filter-bank datapath
   * - ``u_dly_ram0``
     - 256x256
     - 84, 0
     - 81.662, 0.000
     - MY
     - east, lane 0 in the lane channel
   * - ``u_dly_ram1``
     - 256x256
     - 84, 108
     - 81.662, 103.920
     - MY
     - east, lane 1 in the lane channel
   * - ``u_dly_ram2``
     - 256x256
     - 147, 0
     - 143.291, 0.000
     - R0
     - west, lane 2 in the lane channel
   * - ``u_dly_ram3``
     - 256x256
     - 147, 108
     - 143.291, 103.920
     - R0
     - west, lane 3 in the lane channel
   * - ``u_dly_ram4``
     - 256x256
     - 180.25, 0
     - 176.541, 0.000
     - MY
     - east, lane 4 and the core
   * - ``u_dly_ram5``
     - 256x256
     - 180.25, 108
     - 176.541, 103.920
     - MY
     - east, lane 5 and the core
   * - ``u_ctx_ram``
     - 64x256
     - 258.75, 0
     - 252.956, 0.000
     - R0
     - west, the core
   * - ``u_sym_ram``
     - 2048x39
     - 292, 0
     - 286.206, 0.000
     - MY
     - east, the decoder
   * - ``u_prev_ram``
     - 2048x39
     - 346, 0
     - 338.654, 0.000
     - R0
     - west, the decoder

The first two delay columns face each other across the lane channel, so one channel holds lanes 0 to 3, and only about 40 bits of each lane cross to the core. The second and third columns abut back to back, and the third faces the core, which holds lanes 4 and 5. ``u_ctx_ram`` abuts ``u_sym_ram``, so no sliver of rows is left between them.

Regions and channels
--------------------

Every memory has a halo of 2 um in which no row is made. The row widths below are those left after the halos.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - rows
     - contents
   * - channelizer
     - 0 to 81.7
     - 46.8 to 187.9, and 0 to 46.8 east of ``u_pfb_ram``
     - 79.7 wide, 46.4 beside ``u_pfb_ram``
     - capture registers, filter bank, 32-point FFT, output sequencer
   * - street
     - 81.7 to 209.8
     - 84.0 to 103.9
     - 15.9 high
     - the channel stream (about 64 wires) and its registers
   * - lane channel
     - 114.9 to 143.3
     - 0 to 187.9
     - 24.4 wide
     - lanes 0 to 3
   * - core
     - 209.8 to 253.0, and 253.0 to 286.2 above ``u_ctx_ram``
     - 0 to 187.9, and 46.8 to 187.9
     - 39.2 wide, 72.4 above ``u_ctx_ram``
     - correlator core, lanes 4 and 5, host
   * - decoder
     - 306.5 to 338.7
     - 0 to 166.6
     - 28.1 wide
     - resampler, FFT engine, cross spectrum, peak search
   * - event strip
     - 286.2 to 375.8
     - 166.6 to 187.9
     - 19.3 high
     - event queue
   * - east strip
     - 359.0 to 375.8
     - 0 to 187.9
     - 14.9 wide
     - channel output registers

The street opens into the channelizer at its west end and into the core at its east end. The decoder channel opens into the event strip above the two tall memories.

Pins
----

Pins are placed by query into a span of each edge, on M4 along the west and east edges and on M5 along the north and south edges. The spans are set on the plan outline and move with it as the memories do.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - count
     - edge
     - span on the plan (um)
     - placed span (um)
   * - capture
     - ``cap_*``
     - 21
     - west
     - y 90 to 102
     - y 90.1 to 102.1
   * - channel samples
     - ``ch_*``
     - 31
     - east
     - y 40 to 152
     - y 40.0 to 152.2
   * - APB
     - ``apb_*``, ``pclk``, ``presetn``
     - 83
     - north
     - x 213.5 to 292
     - x 213.5 to 292.0
   * - events
     - ``evt_*``
     - 67
     - north
     - x 292 to 380
     - x 292.0 to 380.0
   * - clock, reset, test
     - ``clk``, ``rst_n``, ``scan_*``
     - 19
     - south
     - x 213.5 to 258.75
     - x 213.5 to 258.8

The capture pins sit at mid-height on the west edge of the channelizer. The channel pins face the east strip, where the output registers stand. APB and its clock lie above the host, the event pins above the event strip, and the clock, reset and scan pins below the core, between ``u_dly_ram4`` and ``u_ctx_ram``.

Keep-outs
---------

* Each memory has a 2 um halo without rows.
* A row narrower than 14 um is not made, because a row that short beside a memory can hold no tap. The plan has no such sliver. The narrowest region, the east strip, keeps 14.9 um of rows.
* Tap cells (``TAPCELL_ASAP7_75t_R``, also used as end caps) are inserted at the 25 um distance setting. Sign-off holds every cell within 30 um of a tap.
* The core power grid keeps 1 um clear of each memory, where the memory's own grid takes over.

No other placement blockage is used. Global placement spreads the cells to a target density of 0.45, which keeps the filter bank's densest 40 um square near the power budget of the grid (section Static IR drop). The floorplan check in CI holds the placed design and the flow's settings to the utilization, keep-outs, pin sides, memory orientations, scan chains and routing layers above.

Spare cells
-----------

From release 2.1 the block carries spare cells, so that a later change of function can be made on the metal and via layers alone. The largest change expected is about 30 gates and 4 flops within 80 um of one another. The spares stand in groups, one for each square of a 40 um lattice from the die's origin that holds at least 100 um2 of free rows. On this outline that gives 45 groups: in the wide regions they lie on the 40 um lattice, and along each narrow strip (the lane channel, the street, the decoder strip, the event strip and the east strip) they lie one a square, about 40 um apart and never more than 80 um. Each group sits at the centre of its square's free rows, on the nearest free row sites.

Within 80 um of any place in a strip lie at least three groups, the group itself and one on either side. The largest change therefore needs about 10 logic gates and 2 flops from each of three groups, which sets the mix of a group:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``SDFHx1_ASAP7_75t_R``
     - 2, or 3 in a port strip
     - a new register, of the chains' type
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - logic
   * - ``AOI21x1``, ``OAI21x1``
     - 2 each
     - logic, or a NAND2 (B tied low) and a NOR2 (B tied high)
   * - ``AOI22x1``, ``XOR2x1``
     - 1 each
     - logic, the first also as a NAND2
   * - ``INVx1``, ``INVx2``
     - 2 and 1
     - inversion
   * - ``BUFx4``
     - 1, or 2 in a port strip
     - drive of a long wire
   * - ``BUFx2``
     - 2
     - hold delay, the cell that the layout tool's hold repair uses (the kit's delay cells are fractional sizes, which the flow does not use)
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the group's ties

Every cell is of the regular threshold. A group of 20 cells holds 10 logic gates, of which 5 can serve as a NAND2 and 4 as a NOR2.

The groups beside the port registers, in the north strip (the event strip, under the event pins) and in the east strip, hold one more ``SDFHx1_ASAP7_75t_R`` and one more ``BUFx4``, 22 cells in all. From release 3.0 (``clk`` at 833.3 ps) a port path leaves too little time inside the block for a spare gate and its wire. ECO 2's gate into ``evt_irq`` met the events' budget by 53 ps at 943.4 ps and would miss it by about 57 ps. A later change of a port path therefore ends in a spare flop beside the port, and the BUFx4 drives the wire from that flop to the pin. The two extra cells take the next names of their kinds, ``sdfh_2`` and ``buf_3``.

The spare stage finds the port strips from the memories' places. The north strip lies above the halos of ``u_sym_ram`` and ``u_prev_ram``, from the west side of ``u_sym_ram``'s halo to the east edge, and the east strip lies east of ``u_prev_ram``'s halo over the whole height. A group belongs to a port strip when the centre of its square's free rows lies in it. Seven groups do: three in the north strip, the one in the north-east corner among them, and four more in the east strip. The 38 other groups and the 7 port groups hold 914 spare cells, 1.7% of the 53,377 standard cells of the placed layout of run 39 (taps left out), and their leakage is negligible beside the block's power.

``flow/spares.tcl`` makes the groups after the scan swap and before global placement. It finds free sites by query of the rows, the taps and the memory halos, and places every spare there as a fixed instance with two free sites on either side, so that placement, the tree and the repairs flow round them, the placed and routed layouts keep their places, and a later change can reach every pin of a group. Abutting spares left a short that the router could not remove in ECO 2's first routing. Every input of a spare is tied low through its group's TIELO, and every output, the TIEHI's too, is open. The logic spares and the ties are dont_touch. The spare flops are not, because the tree builder stops on a dont_touch flop; their clock, data, scan input and scan enable pins are tied low, so they are sinks of no tree and lie on no chain. Every spare is named with the prefix ``spare_``, then its group and kind, such as ``spare_g23_nand2_1``. The groups' centres and the port strips' groups are:

.. include:: generated/spares.inc

The floorplan check counts the groups and, by the same rule from the placed memories, the groups in the port strips. It checks each group's mix by its strip, its ties and fixed places and its span of at most 10 um, and measures the distance from every register to the centre of the nearest group, which must be at most 40 um. It runs on the placed layout in CI and on the routed layout in ``make signoff``. ``make check-floorplan-bad`` shows it failing on a layout from which group g10 is removed, and on layouts in which the first group of the north strip or of the east strip lacks its third flop. On the routed layout of run 39 the farthest register lies 30.3 um from a group, and the revision pairs lie at most 1.03 um apart.

The revision field, bits 7:0 of ``ID``, is made of one TIEHI and one TIELO cell a bit, with the bit's net joined to one of them (``rtl/revision_id.sv``). Placement puts the joined cell beside the register read path, the global placement stage moves the open one beside it, and the placement stage fixes both after legalization. The floorplan check holds every pair to within 3 um (x plus y), and in run 29 the widest pair lies 2.38 um apart. A revision then moves each changed bit's joint to the other cell of its pair.

Power grid
----------

``flow/pdn.tcl`` builds one grid for the core and one for each memory. Every strap layer carries VSS and VDD in alternation, VSS first. The settings are those of ``flow/settings.tcl``.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - VSS to VDD gap (um)
     - pitch of each net (um)
     - first centres, VSS and VDD (um)
     - joined to
   * - M1
     - horizontal
     - 0.018
     -
     - every row boundary
     -
     - M5, by stacked vias
   * - M5, core
     - vertical
     - 0.12
     - 0.072
     - 3.072
     - 1.5 and 1.692
     - M1 and M6
   * - M5, over each memory
     - vertical
     - 0.12
     - 0.072
     - 3.072
     - on the tracks of the core straps
     - the memory's M4 supply pins and M6
   * - M6
     - horizontal
     - 0.544
     - 4.856
     - 10.8
     - 2.7 and 8.1
     - M5 and M7
   * - M7
     - vertical
     - 3 x 0.544, 0.156 apart
     - 8.756 between bundles
     - 20.0
     - 9.5 and 19.5 (middle straps)
     - M6 and the feed points

Most of the static drop lies in the M1 rails, which carry each row's current to the next M5 strap of its net, so the M5 pitch is the densest that the M5 share allows (run 06). The M1 rails follow the cell rows. M5 pairs stand every 3.072 um (64 M5 tracks) and drop to the rails through stacked vias. Each memory has a grid of its own whose M5 straps are offset to fall on the tracks of the core straps, so the two patterns share their tracks. M6 straps of alternate nets stand every 5.4 um and M7 bundles every 10 um. The kit's rules allow no M7 or M6 wire wider than 0.544 um, so each M7 strap is a bundle of three such wires, whose middle wire carries the feed points. The M6 to M7 via arrays use a cut pitch of 0.34 x 0.08 um, because the default arrays break the cut spacing of the kit's rule deck.

Supply enters only at feed points on M7, on a 40 um lattice for each net. The grid step removes the supply pins that the grid would leave on the die edge, so that no other entry is assumed.

.. list-table::
   :header-rows: 1

   * - net
     - feed points (um)
     - count
   * - VDD
     - x = 19.5 + 40i, y = 20 + 40j
     - 9 x 5 = 45
   * - VSS
     - x = 9.5 + 40i, y = 40 + 40j
     - 10 x 4 = 40

Each feed point lies on every second M7 strap of its own net. The list stands in the power sources of the sign-off configuration.

Track shares
~~~~~~~~~~~~

A track counts as taken where a strap, widened on each side by the spacing that the LEF requires beside a wire of the strap's width plus half a minimum-width wire, covers the track's centre line anywhere on the die. The share is taken tracks over all tracks of the layer in its routing direction, and ``scripts/check_straps.py`` measures it on a DEF. On M4 to M7 the LEF requires 0.072 um beside a wide wire, and half a minimum wire is 0.012 um on M4 and M5 and 0.016 um on M6 and M7. The limits are 25% of the M7 tracks and 15% of each of M4, M5 and M6.

* M7: a bundle blocks 3 x 0.544 + 2 x 0.156 + 2 x (0.072 + 0.016) = 2.12 um, that is 33 tracks of 0.064 um. One bundle every 10 um stands against 156 tracks, so the share is 21.2%.
* M6: a 0.544 um strap blocks 0.720 um, or 11.25 tracks of 0.064 um. One strap every 5.4 um stands against 84.4 tracks, so the share is 13.3%.
* M5: a VSS and VDD pair blocks 0.12 + 0.072 + 0.12 + 2 x (0.072 + 0.012) = 0.48 um, which covers 9 tracks of 0.048 um. One pair every 3.072 um stands against 64 tracks, so the core pattern takes 14.1%. The memory grids lie on the same tracks and add nothing.
* M4: the grid has no M4 strap. The memories' M4 supply pins are their own, so the share is 0.

The final routed DEF (``build/flow/final.def``) measured 0.0% on M4, 14.1% on M5, 13.4% on M6 and 20.9% on M7.

Static IR drop
~~~~~~~~~~~~~~

Static drop is analysed at the typical corner, where the supply is 0.7 V. The limit of 3% per rail is therefore 21 mV of drop on VDD and 21 mV of rise on VSS, counted from the feed points. The block is one flat level, so the whole limit is its own. The memories' powers are estimates, because their models carry no power: 3 mW for each 256x256, 1.5 mW for each 64x256 and 2 mW for each 2048x39, 25 mW in all. The cells' power comes from the workload run on the final netlist.

The estimate below is a hand estimate. It takes sheet resistances from the platform's per-micron layer resistances at minimum width (M5 0.46, M6 0.38 and M7 0.40 ohm per square) and treats the M6 and M7 mesh of one net as a uniform sheet. M7 straps of 1.0 um every 20 um and M6 straps of 0.544 um every 10.8 um both give about 8 ohm per square. The densest 40 um square lies over the delay memories, at 3 mW per 2,793 um2 (1.07 uW/um2), which draws 1.72 mW, or 2.5 mA from its feed point.

.. list-table::
   :header-rows: 1

   * - part of the path
     - model
     - estimate (mV)
   * - M7 and M6 mesh
     - 2.5 mA spreading from a point into a disc of the square's area, 8 ohm per square
     - 10.4
   * - M5 straps
     - 10.8 um between M6 straps of one net, 3.9 ohm/um, loaded evenly
     - 0.5
   * - M1 rails and stacked vias
     - 5.4 um between M5 straps of one net
     - 0.3
   * - total
     -
     - 11.2 (1.6% of 0.7 V)

The drop grows with the power density of the square, so by this model the budget holds while the power averaged over any 40 um square stays under about 2 uW/um2 (3.2 mW a square). That was the budget up to release 2.1. The budget of release 3.0, derived from sign-off's analysis below, is 4.3 mW. The delay memories use about half of that. The core, where the cells are densest, must stay under it with its cells' power from the workload.

``make signoff`` holds the final layout to this budget with ``make power-density``, on the gate-level activity of the workload that its own sign-off run records on the final netlist, which is the activity of sign-off's power and drop checks. The check spreads each memory's estimate evenly over its area, takes each cell's power at its centre, sums every 40 um square on a 1 um raster, and fails when the densest square is over the budget. It also reads sign-off's static drop at every supply pin inside that square. The activity of the workload's RTL run, mapped to the netlist by name, is not used, because the timer propagates it through the filter bank's arithmetic as if every gate input were independent and so counts that arithmetic about twice (9.37 mW for the same square in run 16).

Global placement packed the filter bank to its target density of 0.60, so that its densest square held 59% of its area in cells and drew 3.63 mW (run 15). At a target density of 0.45 that square holds 43.5% of its area in cells. Its figures:

.. include:: generated/power_density.inc

In releases 1.0 and 1.1 the square had about 1% to spare against the hand model's budget of 3.2 mW. At 3.17 mW that model gives about 20.6 mV, while sign-off's analysis of the final layout read 12.1 mV on VDD and 15.3 mV on VSS in that square (run 17). In the base of release 2.1 the square drew 2.76 mW, with sign-off's drop there at 10.8 mV on VDD and 13.3 mV on VSS (run 32). The hand model reads 1.3 to 1.7 times the analysed drop, and at 1.20 GHz, where the square scales to about 3.1 mW, it would leave no room.

From release 3.0 the budget is derived from sign-off's analysed drop instead. In both runs the drop in the square on the worse rail, VSS, follows the square's power in proportion: 15.3 mV at 3.17 mW and 13.3 mV at 2.76 mW, 4.8 mV a milliwatt. Release 3.0's square reads 14.6 mV at 3.01 mW (run 39), 4.85 mV a milliwatt. The square may therefore draw 21 / 4.83, about 4.35 mW, before its analysed drop reaches 3% of 0.7 V. The budget is 4.3 mW. Because the drop in the square also carries the rest of the block's current, this holds while the block's power grows in step with the square's, as it does with the clock. Sign-off's own drop check stays the limit, and the square's figures of each release run stand in the table above.

On the grid with 2.3 um M7 straps sign-off measured a static drop of 1.25% on VDD and 1.83% on VSS, most of it in the M1 rails (run 06). On the final grid of bundled 0.544 um M7 wires and the 50% outline, with 45 VDD and 40 VSS feed points, it measured 1.74% (12.2 mV) on VDD and 2.39% (16.7 mV) on VSS at 82.4 mW, a figure that counts each memory at its Liberty power and its estimate together (run 16).

Release 1.1 layout
------------------

Release 1.1 was made as ECO 1 on the routed layout of release 1.0. It kept the outline, pins, memories, grid, clock tree and every placed cell of release 1.0, and removed only the 909 gates whose cones it replaced. Its new cells were legalized into the free rows beside the logic that they serve, with every released cell locked. Three quarters of its 1,698 cells in the final layout lay between x = 240 and 320 um, in the decoder's region around ``u_sym_ram`` and ``u_prev_ram``. The 47 new flops joined chains 0 to 6 (1,854 or 1,855 flops each), and the densest 40 um square stayed in the filter bank at 3.18 mW (run 19).

The block's own RTL now holds the check, so its logic is placed with the rest of the decoder and the host by the flow from synthesis.
