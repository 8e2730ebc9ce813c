Functional ECO stage
====================

A functional ECO changes the function of a routed layout without building it again. The patched RTL is synthesized with the project's synthesis script, the two netlists are compared cone by cone, and only the cones whose function differs are copied into a copy of the base's routed database (``build/flow/final.odb``). There the new cells are placed, routed and repaired while every cell of the base is held. The project's own RTL and scripts are not changed by an ECO, so make still rebuilds the base layout. Release 1.1 (commit ``806d524``) was built this way, as ECO 1 on the layout of release 1.0.

What an ECO supplies
--------------------

An ECO is a folder ``eco/NAME`` and is named to make as ``ECO=NAME`` (for example ``make eco-layout ECO=eco2``). No ECO is defined on main. An ``eco-*`` target stops with an error when ``ECO`` is not given, when its folder is missing or when the folder holds no patch.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``eco/NAME/*.patch``
     - changes of the RTL, model, cases and testbenches, from the project's root (``-p1``), applied in name order
   * - ``eco/NAME/also_changed.txt``
     - optional, one register a line: registers whose next state changes only in states that the cone search's random patterns do not reach. Each is given its cone from the new netlist. An equivalence failure of an earlier ECO layout names them.
   * - ``eco/NAME/settings.tcl``
     - optional, used in place of ``flow/eco/settings.tcl`` (legalization distances, repair corners, setup margin on placement estimates)
   * - ``signoff/bss_top_NAME.toml``
     - the ECO's sign-off configuration, described below

Every cell and net that the ECO adds is named with the prefix ``NAME_``, so that the frozen check and the path reports can find them. The build goes to ``build/NAME/``, and the logs of its stages to ``build/flow/NAME_*.log``.

Stages
------

.. list-table::
   :header-rows: 1

   * - target
     - step
     - result in ``build/NAME/``
   * - ``eco-src``
     - copies the tracked files except ``eco/`` and ``runs/``, and applies the patches
     - ``src/``
   * - ``eco-synth``
     - synthesis of the patched copy with the project's script and constraints
     - ``synth/bss_top.v``
   * - ``eco-layout``
     - the cone search (``patch_cones.py``) on dumps of both netlists, which writes the edits, the new flops' places in the scan chains and a report
     - ``patch.txt``, ``scan_chains.txt``, ``patch_report.txt``
   * -
     - insertion (``insert.tcl``): removal of the replaced gates, new cells at the mean place of what they connect to, legalization of the new cells alone, a first repair on placement estimates, and routing of the touched nets
     - ``insert_routed.odb``
   * -
     - repair on extracted wires (``repair.tcl``), with the base cells held
     - ``repair.odb``
   * -
     - fill and final views (``finish.tcl``), then the GDS
     - ``final.odb``, ``final.def``, ``final.v``, ``final.sdc``, ``placed.def``, ``final.gds``
   * - ``eco-design``
     - the patched copy's design description, with paths from the project's root
     - ``design.json``
   * - ``eco-signoff``
     - the whole sign-off on the ECO's configuration, then ``eco-checks``: layers, straps, Vt share, floorplan and chains with its bad-input run, outline, scan shift and four-state run of the final netlist, equivalence with the patched RTL (``eco-equivalence``), the paths through the ECO's cells (``eco-paths``) and the power density
     - sign-off in ``build/signoff/NAME/``
   * - ``eco-handoff``
     - the hand-off views of the ECO's layout, made by the project's hand-off rules, with a manifest that names the ECO
     - ``handoff/``
   * - ``eco-layers``
     - a report of the routing and cut layers on which the ECO's wiring differs from the base's, counted shape by shape without net names (``flow/eco/layer_changes.py``); sign-off's frozen check judges the held layers
     - printed

``eco-unit`` runs ``make unit`` in the patched copy, and ``eco-function`` runs sign-off's function checks (lock, design, bench) on the ECO's configuration. A release that carries an ECO lets ``make signoff`` and ``make handoff`` go on to ``eco-signoff`` and ``eco-handoff``.

In the cone mode, the cone search stops when the new netlist holds a clock gate that the base lacks, when a sink of the base is missing from the new netlist, and when ``also_changed.txt`` names a register that the new netlist lacks. A change that adds clock gates therefore needs a layout built anew from synthesis.

Metal-only mode
---------------

An ECO whose folder holds ``patch.sv`` and ``binding.txt`` is made on the metal and via layers alone, from the spare cells of the base (the floorplan chapter, section Spare cells). No cell is added, removed, moved or resized. ECO 2 of release 2.1 is made this way.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``eco/NAME/patch.sv``
     - the gate-level patch as a module ``NAME_patch``, written from the RTL patch in terms of the base's own nets: its inputs are register outputs (QN, so inverted) or nets of the base, and its outputs drive new flops or take over pins of the base
   * - ``eco/NAME/binding.txt``
     - each port of the patch module against the base: ``in PORT pin CELL/PIN`` (that pin's net, or a buffered copy of it of the same polarity nearer the patch), ``in PORT port NAME`` (the net at the input of the buffer that drives an output port), ``in PORT gatepin NAME/PIN`` (the net on a pin of the gate ahead of that buffer), ``out PORT pin CELL/PIN`` and ``out PORT port NAME`` (the pin that the output takes over), ``out PORT drivegate NAME`` (the output drives the net ahead of that buffer, and the gate that drove it is left open), ``flop NAME D-PORT QN-PORT like CELL`` (a spare scan flop on the nearest leaf of the clock branch of ``CELL`` that has room for a tap, and the nearest scan enable net under the fanout limit) and ``revision PREFIX VALUE`` (the tie joints of a ``revision_id`` wrapper). A line that ends in ``FIRST..LAST`` stands for one line an index ``{i}``.

.. list-table::
   :header-rows: 1

   * - step
     - script
     - result in ``build/NAME/``
   * - the patch module built from the spares' logic masters alone
     - ``tools/synth_patch.tcl``
     - ``patch.v``
   * - every patch cell on a free spare of a master that takes its function (a NAND2 also on an AOI21 or AOI22 with tied inputs, a NOR2 on an OAI21), chosen by the nearest place and then by annealing on the span of the patch's nets, with the nets into an output port weighted up; a spare ``BUFx4`` beside the driver of every patch net that spans over 40 um; each new flop on a spare flop with the clock net of the flop it is like, the nearest scan enable net under the fanout limit, and a place in a chain between two flops of its clock net
     - ``flow/eco/metal_patch.py``
     - ``edits.txt``, ``scan_chains.txt``, ``patch_report.txt``
   * - the connections on a copy of the routed base; the touched nets lose their wires, but a net that only gains pins keeps them
     - ``flow/eco/metal_edit.tcl``
     - ``patched.def``
   * - routing in a scratch session from that DEF, in which every other net is held as special wires: the touched nets on M2 to M4, and for a net that only gains pins, or loses only the output of a gate left open, a branch from its new pins to a tap, a pin on M3 over one of its kept M2 wires (for a VIA23) or on M4 over an M3 wire (for a VIA34), with its kept wires and old pins on a held net of their own
     - ``flow/eco/metal_route.tcl``
     - ``metal_routed.def``
   * - the touched nets' wiring put into the patched DEF, each branch with its tap's via, and the one VIA12 onto a gate left open removed
     - ``flow/eco/splice_def.py``
     - ``eco.def``
   * - the final views, with the router's rule check of the whole layout
     - ``flow/eco/metal_finish.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.sdc``, ``placed.def``, ``metal_drc.rpt``
   * - timing on the ECO's own extraction in both modes: worst setup and hold by corner, slew and capacitance, the paths through the spares used and the ``evt_irq`` port path
     - ``flow/eco/metal_timing.tcl``
     - ``metal_timing.txt``

The floorplan and chain check of ``eco-checks`` names the spares that the ECO took (``spares_used.txt``), whose ties and chains it then does not judge, and counts the ECO's flops in the chains apart from the base's balance. Its bad-input run leaves that list out and must fail on the spare groups. The mapping does not time the patch. It keeps the patch's wires short, weighting the nets into an output port 16 times (``--port-weight``), and the timing step shows what that gives. A net that spans more than 40 um (``--buffer-span``) needs a spare buffer within 20 um of its driver (``--buffer-reach``), and each spare group holds only three cells that serve as one (a BUFx4 and two BUFx2), so the annealing counts 4 more for each um by which a net spans more than that (``--span-penalty``). The report names each long net that found no free buffer near its driver. Without the penalty, on the base of release 2.1 a 129 um net from an AOI22x1 spare was left unbuffered, and the timing step failed on its slew (330 ps against 320 ps at SS). A path that must be short is written as cells in ``patch.sv``, which synthesis keeps.

Sign-off configuration
----------------------

``signoff/bss_top_NAME.toml`` includes the same locked limits and power sources as ``signoff/bss_top.toml`` and repeats its corners, modes, macros and inserted scan. It differs in these entries:

.. list-table::
   :header-rows: 1

   * - entry
     - value
   * - ``design``
     - ``build/NAME/design.json``
   * - ``[files]``
     - ``synth``, ``def`` and ``gds`` from ``build/NAME/``
   * - ``[frozen]``
     - ``start = "build/flow/final.def"`` (the base's final DEF), ``keep = ["pins", "outline", "placement", "clock_tree"]``, and an ``except`` list with its reason
   * - ``[[goal]]``
     - ``cells_added`` at most twice the ECO's estimate, and ``cells_moved`` at most 0
   * - ``[[fault]]``
     - planted faults applied to the patched copy (``patch -s -d build/NAME/src -p1``). A fault that the testbench must catch names the copy's case files under ``needs``.

The ``except`` list is printed by ``python3 flow/eco/frozen_except.py build/NAME/patch_report.txt`` after the first ``eco-layout``. It holds the flops that the ECO adds and the base gates that it removes, named as the frozen check prints them. The estimate is the sum of the report's ``gates copied`` (new gates that match no net of the routed layout) and ``registers added``. Cells that the repairs add are counted in ``cells_added``, and base cells are never moved, because every repair holds them.
