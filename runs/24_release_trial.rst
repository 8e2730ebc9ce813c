Run 24: the first whole sign-off of release 2.0, on a derived outline
=====================================================================

Run 24 followed the README's release order on a clean clone of commit ``85d1b07`` with an empty build folder (``FLOW_THREADS=8``). ``make handoff`` took 4 minutes, and its manifest records the checkout as clean. ``make signoff SIGNOFF_FLAGS=--record`` took 97 minutes, of which sign-off itself took 89, and ended with exit status 0. Sign-off gave SIGNOFF PASS with 29 checks passed and 5 not applicable, and every own check passed: the layers, straps, SLVT share, outline and floorplan checks on the placed and the routed layout, the scan shift through all eight chains of the final netlist, the four-state runs of the RTL and the final netlist, the path tables, the densest square, the power breakdown and all 19 planted gating faults. A CI run of the same commit passed in 20 minutes.

.. code-block:: text

   figures: ... synth_cells=47379 die_area_um2=69014 ... power_mw=70.878 period_ns=0.9434 setup_slack_ns=0.045281 hold_slack_ns=0.008927 ...
   SIGNOFF PASS bss_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The layout is not that of a release, because its outline was 371.520 x 185.760 um. The floorplan derived the outline from the synthesized area at 50% starting utilization, and the clock gates had taken 4,700 multiplexers out of the netlist, so the outline shrank with it. Its pins then moved along their spans too. Release 2.0 must keep the outline and pins of release 1.0, which the locked goal on the die area (at most 70,700 um2) does not check. The floorplan now takes the released outline from its settings and places each pin at its released place (commit ``7e7cec8``), and the release run was made again on that commit (run 25).

The figures of this run show what the gating costs in timing on a complete layout: setup at SS +45.3 ps (func) and +182.2 ps (shift), hold +29.1 ps at SS and +8.9 ps at FF, clock skew 31.8 ps, port skew 13.4 ps, clock slew 36 ps. The worst setup path ends in the filter bank's products (+44.4 ps), and the worst clock gate enable, into ``u_dec.u_source.u_history_gate``, has +173.9 ps at SS, so no gate enable comes near the worst path. The worst hold path into a gate enable has +65.8 ps at FF. The power was 70.88 mW, the densest square 2.85 mW and the static drop 2.22% (15.5 mV).

Mutants: 30 of 30 over all modules and 19 of 20 in control logic were caught. The control survivor is the one that release 1.1 drew (``state == SCAN`` held at one in the peak search of ``dec_spectrum``), which changes no verdict and no record.
