# Undercroft-BSS

Undercroft-BSS is the ATSC 3.0 bootstrap scanner of a broadcast gateway SoC. It takes a 192 Msps, 10-bit I/Q capture of the UHF band on its west edge, splits it into 32 channels of 6 Msps with a polyphase filter bank and a 32-point FFT, sends 24 of them as channel slots to the demodulator bank on its east edge, and watches every slot for the bootstrap of ATSC A/321 (System Discovery and Signaling). A detected sync symbol starts a decoder that reads the signaling and emergency wake-up bits of that channel and reports them as 64-bit event records on the north edge. The host programs the block over APB.

The block is `bss_top`, one flat level on ASAP7 cut to seven metal layers (M1 to M7), clocked at 1.06 GHz, with about 61,000 cells after routing and ten SRAM macros.

![bss_top after routing](doc/images/bss_top_routed.png)

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| clock `clk` | 1.06 GHz (943.4 ps), setup at SS with 5% OCV | setup slack +31.6 ps at SS (+34.3 ps in the whole run); shift mode +182 ps | runs/10, runs/09 |
| hold | SS and FF, 8 ps uncertainty | +7.3 ps at FF (+4.5 ps in the whole run) | runs/10, runs/09 |
| capture-to-output latency | at most 128 cycles, the same for every block | 108 cycles on every block | testbench, all runs |
| capture rate | 192 Msps | 212 Msps sustained; samples 4 cycles apart accepted | testbench `workload` |
| size | about 50,000 instances plus 10 macros | 51,862 cells after synthesis, 61,495 cells and 9,036 taps routed | runs/09, `scripts/check_vt.py` |
| outline | about 2:1, 50% starting utilization | 384.048 x 192.240 um (73,829 um2), 47.4% at the floorplan | floorplan check, runs/09 |
| SLVT share | at most 32% of cells | 0% | `scripts/check_vt.py`, runs/10 |
| grid straps | M7 at most 25% of tracks, M4 to M6 at most 15% | M7 20.9%, M6 13.4%, M5 14.1%, M4 0% | `scripts/check_straps.py`, runs/10 |
| static IR drop | within 3% a rail | 2.56% (17.9 mV) at 82.2 mW on the workload | runs/09 |
| layers | no shape above M7 in the GDS | none | `scripts/check_layers.py`, runs/10 |
| sign-off | SIGNOFF PASS | not signed off: 26 checks passed in the whole run, mutants and gate level open | runs/09 |

The figures are from commit `74c4a8b` and the runs named. Run 09 is the last whole sign-off run; run 10 changed the grid's rail vias for one DRC rule and was checked with sign-off's DRC, routing, timing, electrical and clock checks, the equivalence proof and the own scripts, but not with a whole run. The design is not signed off, and its open items stand in `signoff/pending` with their figures.

## Status

Closed: the specification and interface, the bit-exact reference model and its test cases, the RTL of all four units (frozen at `dd53163`), the self-checking testbench (seven runs, all passing on the RTL and on the synthesized netlist), coverage, sign-off's mutant check (28 of 30 caught over all modules in run 11), the constraints of both modes, the seven-layer stack cut, and the flow to GDS with timing met in both modes at every corner, LVS, equivalence, crossings, power and static drop passing in sign-off.

Open: the gate-level runs of run 11's workload case, which no netlist has run yet, the gate-level workload on the final netlist, which timed out in run 09 on a shared machine after passing in run 07, and a whole sign-off run of the run 10 layout.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification with its floorplan and clocking, the interface, integration notes, the verification plan and the design review |
| `rtl/` | the RTL, one module a file; `rtl/files.f` lists it; `rtl/models/` holds simulation models of the memories and the clock-gate cell |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model, the ATSC A/321 bootstrap generator and the case generator |
| `tests/` | the generated cases (`tests/cases/`), unit testbenches, model tests, the tests of the own scripts and planted faults |
| `constraints/` | the constraints by mode |
| `flow/` | the layout scripts, one a stage, with their settings by stage in `flow/settings/` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and the tools that `tools/README.rst` lists, with OpenROAD-flow-scripts' ASAP7 platform under `$FLOW_HOME`. `build/` may be a link to a cache folder.

    make ci          # the test command: model and script tests, sign-off's function checks,
                     # the flow through placement, equivalence, early sign-off, floorplan check
    make place       # synthesis to placement
    make gds         # on to the routed GDS
    make signoff     # the whole sign-off and the own checks
    make handoff     # GDS, netlist, constraints, M1-M7 abstract, SPEF and Liberty in build/handoff/
    make unit        # the unit testbenches
    make cases       # regenerate tests/cases from the model

`.ci/run` runs `make ci` on a clean checkout.
