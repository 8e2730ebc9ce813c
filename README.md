# Undercroft-BSS

Undercroft-BSS is the ATSC 3.0 bootstrap scanner of a broadcast gateway SoC. It takes a 192 Msps, 10-bit I/Q capture of the UHF band on its west edge, splits it into 32 channels of 6 Msps with a polyphase filter bank and a 32-point FFT, sends 24 of them as channel slots to the demodulator bank on its east edge, and watches every slot for the bootstrap of ATSC A/321 (System Discovery and Signaling). A detected sync symbol starts a decoder that reads the signaling and emergency wake-up bits of that channel and reports them as 64-bit event records on the north edge. The host programs the block over APB.

The block is `bss_top`, one flat level on ASAP7 cut to seven metal layers (M1 to M7), clocked at 1.06 GHz, with 51,862 cells after synthesis, 60,332 after routing, and ten SRAM macros. Release 1.0.1 is commit `95b41e0`, and it is signed off: the installed `signoff` command, which is the project's sign-off, gave SIGNOFF PASS on it in a whole run from a clean checkout, and every own check of `make signoff` passed (run 17). It has the layout of release 1.0 (`ac46318`, run 16) and judges the power density on the gate-level activity.

![bss_top after routing](doc/images/bss_top_routed.png)

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| clock `clk` | 1.06 GHz (943.4 ps), setup at SS with 5% OCV | setup slack +32.6 ps at SS; shift mode +171.1 ps | sign-off slack |
| hold | SS and FF, 8 ps uncertainty | +29.1 ps at SS, +9.2 ps at FF, both modes | sign-off slack |
| capture-to-output latency | at most 128 cycles, the same for every block | 108 cycles on every block | sign-off bench |
| capture rate | 192 Msps | 212 Msps sustained; samples 4 cycles apart accepted | sign-off bench, `workload` |
| size | about 50,000 instances plus 10 macros | 51,862 cells after synthesis; 60,332 cells and 8,564 taps routed | sign-off size, `scripts/check_vt.py` |
| outline | about 2:1, 50% starting utilization | 375.840 x 187.920 um (70,628 um2, goal at most 70,700), 49.3% of cells, taps and macros | sign-off goals, floorplan check |
| SLVT share | at most 32% of cells | 0% | `scripts/check_vt.py` |
| grid straps | M7 at most 25% of tracks, M4 to M6 at most 15% | M7 20.8%, M6 13.4%, M5 14.0%, M4 0% | `scripts/check_straps.py` |
| static IR drop | within 3% a rail | VDD 1.74% (12.2 mV), VSS 2.39% (16.7 mV) | sign-off ir |
| power density | the floorplan's budget of 3.2 mW in any 40 um square | 3.17 mW in the densest square, with 12.1 mV VDD and 15.3 mV VSS of drop there | `scripts/check_power_density.py` |
| layers | no shape above M7 in the GDS | none | `scripts/check_layers.py` |
| DRC, LVS | no class of error beyond a stock block's | 0 judged markers in 145 of 722 windows; LVS passes | sign-off drc, lvs |
| mutants, coverage | 26 of 30 and 14 of 20 caught; 90% of lines and branches | 28 of 30 and 18 of 20; 98.5% and 98.2% | sign-off mutants, coverage |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed and 5 not applicable | run 17 |

Every figure is from run 17, `make handoff` and then `make signoff` on a clean checkout of commit `95b41e0` with an empty build folder (`runs/17_release_1_0_1.rst`). Its layout is byte for byte that of run 16 (`runs/16_release_density.rst`), and so are its sign-off figures.

## Status

Closed: the specification and interface, the bit-exact reference model of every unit, decoder included, and its test cases, the RTL of all four units (frozen at `dd53163`), the self-checking testbench (seven runs, passing on the RTL, the synthesized and the final netlist), coverage and mutants, the constraints of both modes, the seven-layer stack cut, the flow to GDS with its ECO stage, and every check of sign-off and of the own scripts that `make signoff` runs, at the 50% outline.

Open: nothing in `signoff/pending`. The densest 40 um square, in the filter bank, has less than 1% to spare against its budget on the gate-level activity. Known weaknesses: the decoder's catching case rests on a rounding margin of 0.008% of a peak, sign-off's DRC samples 145 of 722 windows, the memories' timing and power are typical-only estimates, and sign-off counts each memory's Liberty power and its estimate together, which makes its power and drop figures an upper bound.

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
| `eco/eco1/` | ECO 1 (release 1.1): the patches of the RTL, model, cases and testbench that `make eco1-src` applies to a copy of the project, its planted faults, and the scripts of its layout stage on the routed database of release 1.0 |
| `signoff/` | the sign-off configurations of release 1.0 (`bss_top`) and of ECO 1 (`bss_top_eco1`), the locked limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and the tools that `tools/README.rst` lists, with OpenROAD-flow-scripts' ASAP7 platform under `$FLOW_HOME`. `build/` may be a link to a cache folder.

    make ci          # the test command: model and script tests, sign-off's function checks,
                     # the flow through placement, equivalence, early sign-off, floorplan check,
                     # scan shift and four-state runs, each own check with its bad-input test
    make place       # synthesis to placement
    make gds         # on to the routed GDS
    make signoff     # the whole sign-off and the own checks of release 1.0, then the ECO's layout,
                     # sign-off and own checks (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
    make handoff     # GDS, netlist with scan chains, SDC per mode, M1-M7 abstract, SPEF and Liberty
                     # per corner, the stack-cut script and a manifest, for release 1.0 in
                     # build/handoff/ and for release 1.1 in build/eco1/handoff/
    make eco1-layout # the ECO's layout on the routed database of release 1.0, in build/eco1/
    make eco1-unit   # the ECO's unit testbenches on the patched copy (eco1-faults: its planted faults)
    make paths       # the worst ten paths of each class on a sign-off run's parasitics
    make power-density        # the densest 40 um square on a sign-off run's gate-level activity,
                              # against the floorplan's budget (make signoff runs it)
    make power-report RUN=N   # power by unit and rail on the workload's RTL activity
    make unit        # the unit testbenches
    make cases       # regenerate tests/cases from the model

`.ci/run` runs `make ci` on a clean checkout.

A release is built in this order, so that the hand-off views and their manifest come from an unmodified checkout of the release commit:

1. Commit the release, and clone it into a new folder with an empty build folder.
2. `make handoff` in the clone. The manifest records the commit and that the checkout is clean.
3. `make signoff SIGNOFF_FLAGS=--record` in the same clone. `--record` rewrites `runs/signoff.csv` in the checkout, which is why it comes after the hand-off.
4. Copy the renewed `runs/signoff.csv` and the run's figures into the repository in a commit of their own, which names the release commit.
