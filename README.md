# Undercroft-BSS

Undercroft-BSS is the ATSC 3.0 bootstrap scanner of a broadcast gateway SoC. It takes a 192 Msps, 10-bit I/Q capture of the UHF band on its west edge, splits it into 32 channels of 6 Msps with a polyphase filter bank and a 32-point FFT, sends 24 of them as channel slots to the demodulator bank on its east edge, and watches every slot for the bootstrap of ATSC A/321 (System Discovery and Signaling). A detected sync symbol starts a decoder that reads the signaling and emergency wake-up bits of that channel and reports them as 64-bit event records on the north edge. The host programs the block over APB.

The block is `bss_top`, one flat level on ASAP7 cut to seven metal layers (M1 to M7), clocked at 1.06 GHz, with about 47,400 cells after synthesis and ten SRAM macros. Its decoder holds a decode quality check, which rejects a carrier, a DC offset or a narrow spur with a `DECODE_ABORT` record (cause 3) instead of decoding it. The check came with release 1.1 as ECO 1, a functional ECO on the routed database of release 1.0, and is now part of the block's own RTL, model, cases and testbenches.

The current release is 2.1 (run 32, commit `627e576`). Its base gives the block 900 spare cells and a revision field that metal can change, and its second level, `bss_top_eco2`, makes ECO 2, an error interrupt, from those spares on the metal and via layers below M5 alone. Both levels gave SIGNOFF PASS in one `make signoff`, the base at 70.58 mW and ECO 2 at 70.59 mW. Release 2.0 is a power recovery: the same function, pins, outline, memories and grid as releases 1.0 and 1.1, with 159 new clock gates and the memories clocked ahead of their registers. Its release run (run 26, commit `503d879`) gave SIGNOFF PASS with every own check passing, and sign-off's power at TT on the workload was 70.70 mW against 82.6 mW for release 1.1 and the goal of 77.0 mW. Release 2.0.1 (run 27, commit `5b13fcb`) keeps each clock branch's flops together in the scan chains, which takes the hold buffers from 3,730 to 1,170; it gave SIGNOFF PASS with every own check passing at 70.97 mW.

![bss_top, release 2.1 base (run 32)](doc/images/bss_top_routed.png)

## Releases

| release | commit | contents | sign-off |
|---|---|---|---|
| 1.0.1 | `95b41e0` | `bss_top` | SIGNOFF PASS and every own check passed (run 17) |
| 1.1 | `806d524` | `bss_top` of 1.0.1, and ECO 1 on its routed database (`bss_top_eco1`) | SIGNOFF PASS on both levels in one `make signoff`, and every own check passed on both (run 20) |
| 2.0 | `503d879` | `bss_top` with the decode quality check and 159 new clock gates, built from its own RTL | SIGNOFF PASS and every own check passed (run 26) |
| 2.0.1 | `5b13fcb` | `bss_top` of 2.0 with the scan chains kept by clock branch: 1,170 hold buffers in place of 3,730 | SIGNOFF PASS and every own check passed (run 27) |
| 2.1 | `627e576` | `bss_top` of 2.0.1 with 45 spare groups and a metal-programmable revision (`ID` 0x42535301), and ECO 2 on its routed database on the metal layers alone (`bss_top_eco2`, `ID` 0x42535302) | SIGNOFF PASS on both levels in one `make signoff`, and every own check passed on both (run 32) |

Each release builds from its own commit: `git checkout 627e576` (or `5b13fcb`, `503d879`, `806d524`, `95b41e0`) in a clean clone, then `make handoff` and `make signoff` as described below. Release 1.1's ECO level (`bss_top_eco1`) builds only from its commit. From `500d333` on the commits carry the work of release 2.1, which changes the RTL (the revision field) and the layout (the spare groups), so main no longer builds release 2.0.1's layout. After `627e576`, commit `afcf1a5` makes the metal-only mapping repeat exactly: at `627e576` it depends on Python's string hashing, so a rebuild of ECO 2 at the release commit may map the patch onto other spares than run 32 did (the base does not change). Main's base layout is release 2.1's; main maps ECO 2 as `afcf1a5` does, which a copy of the release base took with no net above M4 routed anew and +48.7 ps on `evt_irq`, but which has not been signed off. `runs/signoff.csv` holds run 32's figures of both levels. The installed `signoff` command is the project's sign-off.

## Targets and results

| target | specification | release 1.1, `bss_top_eco1` (run 20) | release 2.0, `bss_top` (run 26) | release 2.0.1, `bss_top` (run 27) | release 2.1, `bss_top` (run 32) | release 2.1, `bss_top_eco2` (run 32) | from |
|---|---|---|---|---|---|---|---|
| power | at most 77.0 mW at TT on the workload (release 2.0) | 82.6 mW | 70.70 mW: registers 7.30, clock tree and gates 4.07, memories 55.04 | 70.97 mW: registers 7.38, clock tree and gates 4.40, hold buffers 0.07, memories 55.04 | 70.58 mW: registers 7.37, clock tree and gates 4.00, hold buffers 0.14, memories 55.04 | 70.59 mW | sign-off power, `make power-breakdown` |
| clock `clk` | 1.06 GHz (943.4 ps), setup at SS with 5% OCV | setup slack +35.7 ps at SS; shift mode +110.2 ps | +37.1 ps at SS; shift mode +131.3 ps | +36.5 ps at SS; shift mode +154.6 ps | +34.7 ps at SS; shift mode +173.3 ps | +34.7 ps at SS; shift mode +68.9 ps; `evt_irq` port path +53.2 ps against its 420 ps budget on sign-off's parasitics (+43.3 ps on the layout tool's) | sign-off slack |
| hold | SS and FF, 8 ps uncertainty | +30.5 ps at SS, +9.8 ps at FF, both modes | +27.7 ps at SS, +10.9 ps at FF, both modes | +28.4 ps at SS, +8.9 ps at FF, both modes | +26.4 ps at SS, +9.9 ps at FF, both modes | +26.4 ps at SS, +9.9 ps at FF, both modes | sign-off slack |
| capture-to-output latency | at most 128 cycles, the same for every block | 108 cycles on every block | 108 cycles on every block | 108 cycles on every block | 108 cycles on every block | 108 cycles on every block | sign-off bench |
| capture rate | 192 Msps | 212 Msps sustained | 212 Msps sustained | 212 Msps sustained | 212 Msps sustained | 212 Msps sustained | sign-off bench, `workload` |
| size | about 50,000 instances plus 10 macros | 52,103 cells after synthesis; 61,168 cells routed | 47,379 cells after synthesis (13,082 registers, 164 clock gates); 56,267 cells placed | 47,379 cells after synthesis; 53,670 cells placed, 1,170 of them hold buffers (3,730 in 2.0) | 47,332 cells after synthesis; 55,411 cells placed, 900 of them spares (1.6%) and 2,310 hold buffers | the base's cells, 65 spares taken; 0 cells added, removed, moved or resized in the base layers (3 spare flops counted as added to the clock tree) | sign-off size and placement |
| outline | about 2:1, 50% starting utilization; release 1.0's outline and pins kept | 375.840 x 187.920 um, kept by the ECO | 375.840 x 187.920 um, pins, memories and grid of release 1.0; 48.7% starting utilization | as in 2.0; 48.7% starting utilization | as in 2.0; 48.7% starting utilization, 51.2% placed | kept by the frozen check, with the base's pins, pin order and layers M5 to M7 | sign-off goals, floorplan and outline checks |
| SLVT share | at most 32% of cells | 0% | 0% | 0% | 0% | 0% | `scripts/check_vt.py` |
| grid straps | M7 at most 25% of tracks, M4 to M6 at most 15% | M7 20.8%, M6 13.4%, M5 14.0%, M4 0% | M7 20.8%, M6 13.4%, M5 14.0%, M4 0% | M7 20.8%, M6 13.4%, M5 14.0%, M4 0% | M7 20.8%, M6 13.4%, M5 14.0%, M4 0% | as the base | `scripts/check_straps.py` |
| static IR drop | within 3% a rail | VDD 1.74%, VSS 2.39% | VDD 1.87% (13.1 mV), VSS 2.17% (15.2 mV) | VDD 1.63% (11.4 mV), VSS 2.20% (15.4 mV) | VDD 1.70% (11.9 mV), VSS 2.18% (15.3 mV) | VDD 1.70% (11.9 mV), VSS 2.18% (15.3 mV) | sign-off ir |
| power density | the floorplan's budget of 3.2 mW in any 40 um square | 3.18 mW | 2.80 mW, 12.4% under the budget | 2.93 mW, 8.6% under the budget | 2.76 mW, 13.9% under the budget | 2.76 mW, as the base | `scripts/check_power_density.py` |
| layers, DRC, LVS | no shape above M7; no class of error beyond a stock block's | none; 0 judged markers; LVS passes | 0 judged markers; LVS passes | 0 judged markers; LVS passes | 0 judged markers; LVS passes | M2 to M4 and their vias changed, M5 to M7 and V4 to V6 unchanged; 0 judged markers; LVS passes | sign-off drc, lvs |
| mutants, coverage | 26 of 30 and 14 of 20 caught; 90% of lines and branches | 28 of 30 and 19 of 20; 98.7% and 98.3% | 30 of 30 and 19 of 20; 98.7% and 98.1% | 30 of 30 and 19 of 20; 98.7% and 98.1% | 30 of 30 and 19 of 20; 98.7% and 98.1% | 30 of 30 and 19 of 20; 98.7% and 98.1% | sign-off mutants, coverage |
| gate-level simulation | the testbench passes on the synthesized and the final netlist | passes | passes on the synthesized and the final netlist (workload runs of 2,419 to 2,502 s on the final netlist) | passes on both netlists (workload runs of 2,529 to 2,565 s on the final netlist) | passes on both netlists | passes on both netlists | sign-off gatesim |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed (run 20) | SIGNOFF PASS, 29 checks passed (run 26) | SIGNOFF PASS, 29 checks passed (run 27) | SIGNOFF PASS, 29 checks passed (run 32) | SIGNOFF PASS, 30 checks passed (run 32) | runs 20, 26 and 27 |

The figures of release 1.1 are from run 20, `make handoff` and then `make signoff` on a clean checkout of commit `806d524` (`runs/20_release_1_1.rst`). Those of release 2.0 are from run 26, the same steps on a clean checkout of commit `503d879` (`runs/26_release_2_0.rst`), those of release 2.0.1 from run 27, on commit `5b13fcb` (`runs/27_release_2_0_1.rst`), and those of release 2.1, both levels, from run 32, on a clean checkout of commit `627e576` (`runs/32_release_2_1.rst`). Its layout is the one of run 25 (`689c8ef`), which failed sign-off only because two gate-level workload runs passed the time-out of `patience = 2`: the clock gates doubled the simulator's time on the final netlist, and the sign-off configuration now allows for it (`patience = 3`).

## Status

Closed: the specification and interface, the bit-exact reference model of every unit, decoder included, and its test cases, the RTL of all four units (frozen at `dd53163`, then changed for release 2.0's clock gates and held multiplier inputs, each change from the power breakdown of run 21 as the specification's power section gives it), the self-checking testbench (seven runs, passing on the RTL, the synthesized and the final netlist), coverage and mutants, the constraints of both modes, the seven-layer stack cut, the flow to GDS with its ECO stage, and every check of sign-off and of the own scripts that `make signoff` runs, at the 50% outline.

Closed in release 1.1: ECO 1, the decode quality check, with its specification, interface, review rows E1 to E8 and verification plan, its layout on the routed database of release 1.0, its own sign-off configuration with the frozen table and goals, and its hand-off views. Since then the check has been folded into the block's own RTL, model, cases, testbench and unit testbenches, its planted faults into `tests/faults/quality/`, and the functional ECO stage serves any later ECO (`flow/eco/README.rst`).

Closed in release 2.0: the power goal (70.70 mW against at most 77.0 mW) with every target of release 1.1 kept, in release 1.0's outline, pins, memory places and grid. The 159 new clock gates (`clock_gate`, test enable on `scan_en`) each have unit testbench checks that their registers hold while the enable is low, that the enable follows the rule the clocking chapter gives, and that a reset alone restores every reset register while the gate is closed (design review P1 and P2); 19 planted gating faults are each caught by the check they target (`make gating-faults`). `make power-breakdown` splits sign-off's gate-level power by unit, class and register group, and runs 21 to 26 record each step with before-and-after tables. The scan enable tree keeps 32 loads a net at every stage, and the floorplan check reads the routed DEF too.

Closed in release 2.0.1: the scan chains keep each clock branch's flops together (the clocking chapter, section Scan chain order), which took the hold buffers from 3,730 to 1,170 with the repairs' hold margin unchanged. Sizing and thresholds on the routed layout were tried (run 28, `make recover-power-trial`): the layout tool's power recovery changed no cell, and a pass by slack over 7,389 cells saved 0.14 mW on the RTL activity while breaking setup by 111 ps, so they are not pursued.

Closed in release 2.1 (run 32, commit `627e576`):
- The base carries 45 spare groups of 20 cells (900 spares, 1.6% of the placed cells), fixed before global placement with two free sites on either side of each spare, and `ID` bits 7:0 come from a TIEHI and a TIELO cell a bit (the floorplan chapter, section Spare cells). The floorplan check counts the groups and their mix, ties and places, measures every register's distance to the nearest group (27.6 um at most, against 40 um) and checks the revision pairs (2.05 um apart at most), in CI on the placed layout and in `make signoff` on the routed one, and fails with a group removed. The base keeps every target of release 2.0.1, at 70.58 mW, setup +34.7 ps at SS and hold +9.9 ps at FF.
- ECO 2 (`eco/eco2/`): `CTRL` bit 2 `err_irq_enable`, `evt_irq` also high while the bit is set and `EVT_DROP` or `OVERRUN` is not zero, `ID` 0x42535302, with its specification, interface, integration and verification patches, unit and top-level testbench patches and six planted faults, each caught (16 of 16 faults with the base's). Because a zero test of 32 count bits could not meet the 420 ps port budget on spares, each count has a nonzero flag that changes at the edges at which the count does, so ECO 2 adds three flops, not the plan's one.
- The metal-only mode of the functional ECO stage (`flow/eco/README.rst`) maps the synthesized patch onto free spares, routes the touched nets on M2 to M4 while every other net keeps its wires, and times the result. On the release base it took 65 spares, rerouted 106 nets and changed M2 to M4 and their vias alone (`make eco-layers`); sign-off's frozen check found every cell of the base in its place, no change on M5 to M7 or V4 to V6, and 0 cells removed, moved or resized. `evt_irq` meets its 420 ps budget by 53.2 ps at SS on sign-off's parasitics (`make eco-paths`) and by 43.3 ps on the layout tool's extraction. The ECO's netlist is proved equal to the patched RTL, with its new flops named as synthesis names their registers in the proof's copy.
- Both levels were signed off in one `make signoff` and handed off in one `make handoff` from a clean checkout (run 32), with every own check passing on both.

Open:
- The three new flops of ECO 2 all join chain 3, which is then three flops longer than the longest other chain. The floorplan check counts an ECO's flops apart from the base's balance.
- Sign-off's frozen check counts the three spare flops that join the clock tree as `cells_added`, so ECO 2's goal on that figure is at most 3, while its base layers and both netlists show no cell added.
- The metal-only mapping weighs wire spans, not delays, so small changes of a patch or of the base move the port path's slack by tens of picoseconds (+43 to +51 ps on the release base). Hold and slew repair on spare buffers and delay cells has no script; the mapping now counts extra for nets that would need one of the few spare buffers, and the timing step fails on any slew miss, as it did on the first release run before that change. At the release commit the mapping depends on Python's string hashing (fixed after it, in `afcf1a5`), so a rebuild of ECO 2 there can map differently from run 32.
- The base has 2,310 hold buffers against release 2.0.1's 1,170: 1,750 of them sit on the delay-line memories' inputs, whose clock branches start on a deeper tree at release 2.0's levels (run 33). Levels chosen again left 727 in a trial, but ECO 2's mapping on that tree rerouted a net with wires above M4, so release 2.1 keeps the old levels. Its clock tree has 542 buffers against 610 (0.38 mW less), from a tree of 9 levels where 2.0.1's has 8; why the builder made that tree was not traced.
- Release 2.0.1 draws 0.27 mW more than release 2.0: its hold buffers save 0.12 mW, but the tree builder made 574 clock buffers for `clk` where it had made 531, on a placement that differs only after the chains are stitched. Why was not traced, and no setting of the tree was changed.
- The memory clock branches' levels were not chosen again for the gated tree. Of the 1,170 hold buffers of release 2.0.1, 536 come after the tree (run 22, before the gates, needed 1,202 in all).
- The functional ECO stage's cone-copy mode was run on release 1.0's layout for ECO 1, and since made generic; in that form it was checked with `make -n` and a throwaway patch only, never on a real layout, and it cannot take a change that adds clock gates. Its metal-only mode was run on release 2.1's base (run 32).
- The open items list is `tb/pending`, which is locked with the testbench; sign-off reported no open item in runs 26, 27 and 32.

Known weaknesses:
- The locked goal on the die area (at most 70,700 um2) does not hold the outline to release 1.0's; the floorplan's settings and the floorplan check do.
- Each bin-map gate clocks 5 registers. The decoder history gate's enable is 4 to 5 gate levels deep (+174 ps at SS in run 24). Some gate rule checks of the unit testbenches are written from the RTL's own strobes rather than from the specification's cycle counts, and the reset term of the lane schedule gate has no effect that a test can see.
- The decode quality check passes a station with an in-band tone 8 dB under it by a factor of two only. The decoder's catching case rests on a rounding margin of 0.008% of a peak.
- Sign-off's DRC samples 145 of 722 windows. The memories' timing and power are typical-only estimates, and sign-off counts each memory's Liberty power and its estimate together, which makes its power and drop figures an upper bound. The hand-off SPEFs are the same wires at every corner, and no M7 channel over the block is free for chip routing.
- The ECO stage copies every changed cone whole, so ECO 1 added 1,745 cells where the synthesized netlist grew by about 240. Release 1.0's routed scan enable tree holds nets of up to 45 loads where placement keeps to 32 (the flow now keeps every stage to 32).
- The gated final netlist's gate-level workload takes about 2,400 to 2,600 s of CPU a run against the 60 minutes of `patience = 3`, so a whole sign-off takes 95 to 120 minutes a level, and release 2.1's two levels took 4 hours in run 32.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification with its floorplan and clocking, the interface, integration notes, the verification plan and the design review |
| `rtl/` | the RTL, one module a file; `rtl/files.f` lists it; `rtl/models/` holds simulation models of the memories and the clock-gate cell |
| `tb/` | the self-checking testbench and the open items list, both locked |
| `model/` | the bit-exact reference model, the ATSC A/321 bootstrap generator and the case generator |
| `tests/` | the generated cases (`tests/cases/`), unit testbenches, model tests, the tests of the own scripts and planted faults |
| `constraints/` | the constraints by mode |
| `flow/` | the layout scripts, one a stage, with their settings by stage in `flow/settings/`, and the functional ECO stage in `flow/eco/` |
| `eco/` | ECO 2 of release 2.1: its patches of the RTL, documents and testbenches, its planted faults, and its gate-level patch with the binding to the base |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | the sign-off configuration of `bss_top`, its locked limits and its power sources |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and the tools that `tools/README.rst` lists, with OpenROAD-flow-scripts' ASAP7 platform under `$FLOW_HOME`. `build/` may be a link to a cache folder.

    make ci          # the test command: model and script tests, sign-off's function checks,
                     # the flow through placement, equivalence, early sign-off, floorplan check,
                     # scan shift and four-state runs, each own check with its bad-input test
    make place       # synthesis to placement
    make gds         # on to the routed GDS
    make signoff     # the whole sign-off and the own checks, then those of ECO 2 on the
                     # routed base (RELEASE_ECO=eco2, the default; RELEASE_ECO= leaves it out;
                     # SIGNOFF_FLAGS=--record renews runs/signoff.csv)
    make handoff     # GDS, netlist with scan chains, SDC per mode, M1-M7 abstract, SPEF and Liberty
                     # per corner, the stack-cut script and a manifest, in build/handoff/,
                     # and ECO 2's in build/eco2/handoff/
    make paths       # the worst ten paths of each class and every clock gate's enable,
                     # on a sign-off run's parasitics
    make power-density        # the densest 40 um square on a sign-off run's gate-level activity,
                              # against the floorplan's budget (make signoff runs it)
    make power-breakdown      # sign-off's gate-level power of a run by unit, class of cell and
                              # register group, with load rates (RUN=N writes the table,
                              # COMPARE=json sets another run beside it; make signoff runs it)
    make power-report RUN=N   # power by unit and rail on the workload's RTL activity
    make recover-power-trial  # what smaller cells and the regular threshold would save on the
                              # routed layout where slack allows (SWAP_SLACK=ps; a trial, run 28)
    make check-floorplan-final  # the floorplan check on the routed layout (make signoff runs it)
    make unit        # the unit testbenches, with the correlator's run with the decode ending
    make quality-faults       # the decode quality check's planted faults, each of which a unit
                              # testbench must catch
    make gating-faults        # the clock gates' planted faults, each caught by its unit
                              # testbench's gate checks (make signoff runs it)
    make eco-layout ECO=NAME  # a functional ECO's layout on the routed database, in build/NAME/;
                              # on the metal layers alone when eco/NAME holds patch.sv (flow/eco/README.rst)
    make eco-layers ECO=NAME  # the layers on which the ECO's wiring differs from the base's (a report)
    make spare-table RUN=N    # the floorplan chapter's table of spare groups
    make cases       # regenerate tests/cases from the model

`.ci/run` runs `make ci` on a clean checkout.

A release is built in this order, so that the hand-off views and their manifest come from an unmodified checkout of the release commit:

1. Commit the release, and clone it into a new folder with an empty build folder.
2. `make handoff` in the clone. The manifest records the commit and that the checkout is clean.
3. `make signoff SIGNOFF_FLAGS=--record` in the same clone. `--record` rewrites `runs/signoff.csv` in the checkout, which is why it comes after the hand-off.
4. Copy the renewed `runs/signoff.csv` and the run's figures into the repository in a commit of their own, which names the release commit.
