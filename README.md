# Undercroft-BSS

Undercroft-BSS is the ATSC 3.0 bootstrap scanner of a broadcast gateway SoC. It takes a 192 Msps, 10-bit I/Q capture of the UHF band on its west edge, splits it into 32 channels of 6 Msps with a polyphase filter bank and a 32-point FFT, sends 24 of them as channel slots to the demodulator bank on its east edge, and watches every slot for the bootstrap of ATSC A/321 (System Discovery and Signaling). A detected sync symbol starts a decoder that reads the signaling and emergency wake-up bits of that channel and reports them as 64-bit event records on the north edge. The host programs the block over APB.

The block is `bss_top`, one flat level on ASAP7 cut to seven metal layers (M1 to M7), clocked at 1.20 GHz from release 3.0 (1.06 GHz up to release 2.1), with about 48,300 cells after synthesis and ten SRAM macros. Its decoder holds a decode quality check, which rejects a carrier, a DC offset or a narrow spur with a `DECODE_ABORT` record (cause 3) instead of decoding it, and its host raises `evt_irq` for lost data as well as for waiting records when `CTRL` bit 2 is set. Both came as functional ECOs, the quality check as ECO 1 on the routed database of release 1.0 and the error interrupt as ECO 2 on the metal layers of release 2.1, and both are now part of the block's own RTL, model, cases and testbenches.

Release 3.0 (commit `bf226f3`, run 39) is the faster speed grade: `clk` at 833.3 ps with the function and the cycle behaviour at every port of release 2.1's ECO 2, the same outline and pins, and `ID` 0x42535302. It gave SIGNOFF PASS and passed every own check, with setup +35.6 ps at SS, hold +7.7 ps at FF and 76.93 mW against the goal of 80.0 mW. One behaviour at the ports differs from release 2.1 on purpose: a `COMMIT` written while one is pending joins it and completes within the handshake, where release 2.1 held `apb_pready` low until the next block was sent, which never ended while no capture came. Release 2.1 (run 32, commit `627e576`) gave the block 900 spare cells and a revision field that metal can change, and its second level, `bss_top_eco2`, made ECO 2 from those spares on the metal and via layers below M5 alone; both levels gave SIGNOFF PASS at 1.06 GHz. Release 2.0 is a power recovery with 159 new clock gates (run 26, commit `503d879`, 70.70 mW against the goal of 77.0 mW then), and release 2.0.1 (run 27, commit `5b13fcb`) keeps each clock branch's flops together in the scan chains.

![bss_top, release 3.0 (run 39)](doc/images/bss_top_routed.png)

## Releases

| release | commit | contents | sign-off |
|---|---|---|---|
| 1.0.1 | `95b41e0` | `bss_top` | SIGNOFF PASS and every own check passed (run 17) |
| 1.1 | `806d524` | `bss_top` of 1.0.1, and ECO 1 on its routed database (`bss_top_eco1`) | SIGNOFF PASS on both levels in one `make signoff`, and every own check passed on both (run 20) |
| 2.0 | `503d879` | `bss_top` with the decode quality check and 159 new clock gates, built from its own RTL | SIGNOFF PASS and every own check passed (run 26) |
| 2.0.1 | `5b13fcb` | `bss_top` of 2.0 with the scan chains kept by clock branch: 1,170 hold buffers in place of 3,730 | SIGNOFF PASS and every own check passed (run 27) |
| 2.1 | `627e576` | `bss_top` of 2.0.1 with 45 spare groups and a metal-programmable revision (`ID` 0x42535301), and ECO 2 on its routed database on the metal layers alone (`bss_top_eco2`, `ID` 0x42535302) | SIGNOFF PASS on both levels in one `make signoff`, and every own check passed on both (run 32) |
| 3.0 | `bf226f3` | `bss_top` at 1.20 GHz, with ECO 2's error interrupt in its own RTL (`ID` 0x42535302), SLVT cells from the setup repair, a spare flop and BUFx4 more in each port strip's group, a `COMMIT` that joins a pending one, the memories' setup and hold checks derated by their 10%, and the memory clock levels chosen for them | SIGNOFF PASS and every own check passed (run 39) |

Each release builds from its own commit: `git checkout bf226f3` (or `627e576`, `5b13fcb`, `503d879`, `806d524`, `95b41e0`) in a clean clone, then `make handoff` and `make signoff` as described below. Each release signs off against the limits that its commit carries: releases up to 2.1 at 1.06 GHz with the power goal of 77.0 mW, release 3.0 at 1.20 GHz with 80.0 mW. Release 1.1's ECO level (`bss_top_eco1`) builds only from its commit, and so does release 2.1's (`bss_top_eco2`): from release 3.0 on, main carries ECO 2's function in its RTL, `eco/eco2/` stays as the record of release 2.1, and `make signoff` and `make handoff` build the one level `bss_top`. At `627e576` the metal-only mapping depends on Python's string hashing (fixed after it, in `afcf1a5`), so a rebuild of ECO 2 there may map the patch onto other spares than run 32 did. `runs/signoff.csv` holds run 39's figures. The installed `signoff` command is the project's sign-off.

## Targets and results

| target | specification | release 2.1, `bss_top` (run 32) | release 2.1, `bss_top_eco2` (run 32) | release 3.0, `bss_top` (run 39) | from |
|---|---|---|---|---|---|
| power | at most 80.0 mW at TT on the workload (release 3.0; 77.0 mW up to 2.1) | 70.58 mW: registers 7.37, clock tree and gates 4.00, hold buffers 0.14, memories 55.04 | 70.59 mW | 76.93 mW: registers 8.49, clock tree and gates 4.59, hold buffers 0.05, memories 58.86 | sign-off power, `make power-breakdown` |
| clock `clk` | 1.20 GHz (833.3 ps), setup at SS with 5% OCV (1.06 GHz up to 2.1) | +34.7 ps at SS; shift mode +173.3 ps | +34.7 ps at SS; shift mode +68.9 ps; `evt_irq` port path +53.2 ps against its 420 ps budget on sign-off's parasitics (+43.3 ps on the layout tool's) | +35.6 ps at SS; shift mode +157.2 ps | sign-off slack |
| hold | SS and FF, 8 ps uncertainty | +26.4 ps at SS, +9.9 ps at FF, both modes | +26.4 ps at SS, +9.9 ps at FF, both modes | +19.8 ps at SS, +7.7 ps at FF, both modes, with the memories' hold checks derated to 55 ps | sign-off slack |
| capture-to-output latency | at most 128 cycles, the same for every block | 108 cycles on every block | 108 cycles on every block | 108 cycles on every block (90.0 ns) | sign-off bench |
| capture rate | 192 Msps | 212 Msps sustained | 212 Msps sustained | 240 Msps sustained at the testbench's 5-cycle spacing | sign-off bench, `workload` |
| size | about 50,000 instances plus 10 macros | 47,332 cells after synthesis; 55,411 cells placed, 900 of them spares (1.6%) and 2,310 hold buffers | the base's cells, 65 spares taken; 0 cells added, removed, moved or resized in the base layers (3 spare flops counted as added to the clock tree) | 48,294 cells after synthesis; 54,763 cells placed, 914 of them spares and 684 hold buffers | sign-off size and placement |
| outline | about 2:1, 50% starting utilization; release 1.0's outline and pins kept | as in 2.0; 48.7% starting utilization, 51.2% placed | kept by the frozen check, with the base's pins, pin order and layers M5 to M7 | as in 2.1; 48.8% starting utilization | sign-off goals, floorplan and outline checks |
| SLVT share | at most 32% of cells | 0% | 0% | 12.3% (6,763 of 54,763 cells) | `scripts/check_vt.py` |
| grid straps | M7 at most 25% of tracks, M4 to M6 at most 15% | M7 20.8%, M6 13.4%, M5 14.0%, M4 0% | as the base | M7 20.8%, M6 13.4%, M5 14.0%, M4 0% | `scripts/check_straps.py` |
| static IR drop | within 3% a rail | VDD 1.70% (11.9 mV), VSS 2.18% (15.3 mV) | VDD 1.70% (11.9 mV), VSS 2.18% (15.3 mV) | VDD 1.71% (11.9 mV), VSS 2.36% (16.5 mV) | sign-off ir |
| power density | the floorplan's budget for any 40 um square: 4.3 mW from release 3.0, 3.2 mW up to 2.1 | 2.76 mW, 13.9% under the budget | 2.76 mW, as the base | 3.01 mW, 30.1% under the budget | `scripts/check_power_density.py` |
| layers, DRC, LVS | no shape above M7; no class of error beyond a stock block's | 0 judged markers; LVS passes | M2 to M4 and their vias changed, M5 to M7 and V4 to V6 unchanged; 0 judged markers; LVS passes | 0 shapes above M7; 0 judged markers; 0 violations in the router's whole-die report; LVS passes | sign-off drc, lvs |
| mutants, coverage | 26 of 30 and 14 of 20 caught; 90% of lines and branches | 30 of 30 and 19 of 20; 98.7% and 98.1% | 30 of 30 and 19 of 20; 98.7% and 98.1% | 29 of 30 and 19 of 20; 98.7% and 98.1% | sign-off mutants, coverage |
| gate-level simulation | the testbench passes on the synthesized and the final netlist | passes on both netlists | passes on both netlists | passes on both netlists | sign-off gatesim |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (run 32) | SIGNOFF PASS, 30 checks passed (run 32) | SIGNOFF PASS, 29 checks passed (run 39) | runs 32 and 39 |

The figures of release 3.0 are from run 39, `make handoff` and then `make signoff` on a clean checkout of commit `bf226f3` (`runs/39_release_3_0.rst`), and those of release 2.1, both levels, from run 32, the same steps on commit `627e576` (`runs/32_release_2_1.rst`), each against the limits of its own commit. Runs 36 and 37 signed off nothing: they timed an earlier layout of 3.0, whose memory checks lacked their derate (`runs/37_release_3_0.rst`). The figures of releases 1.1 to 2.0.1 stand in runs 20, 26 and 27.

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

Closed in release 3.0 (run 39, commit `bf226f3`):
- `clk` at 1.20 GHz (833.3 ps) with every other target of release 2.1: SIGNOFF PASS with setup +35.6 ps at SS and hold +7.7 ps at FF in both modes, 76.93 mW against the new goal of 80.0 mW, static drop 1.71% and 2.36%, and every own check passing, in release 1.0's outline, pins and pin order with every memory in its place.
- ECO 2's error interrupt is the block's own function, with its documents, unit testbench and planted faults (`tests/faults/error_irq/`, 8 faults, each caught by the unit or top-level testbench). `evt_irq` leaves from a register whose input is the next value of both terms. Every output port of the seven locked runs equals release 2.1's ECO 2 RTL in every cycle in which the interface defines it (`make port-compare`, in CI, which fails on an event record moved by one cycle), and `host_top` is proved equal at its ports for 100 steps from reset to its release 2.1 version with the `COMMIT` change below applied to it (`make port-proof`).
- A `COMMIT` written while one is pending joins it and completes within the handshake, and a `COMMIT` served at the channelizer's copy edge stays pending for the next block (interface description, section Registers). The host unit testbench withholds the acknowledge for 3,000 `pclk` cycles and checks every access, the pending flag, the shadow values and both edges around the copy, and two planted faults in `tests/faults/commit/` fail it. Sign-off's faults check caught all 20 planted faults.
- The memories' setup and hold checks take the 10% of their typical-only views (`-cell_check` in the common constraints), so every memory input is checked against 55 ps. The memory clock levels were chosen again for it by the clocking chapter's rule with its setup term: every memory input meets hold at FF by 11.1 ps or more before the hold repair and keeps setup slack at SS (77.1 ps at the least), and the layout carries 684 hold buffers, 220 of them on memory inputs, against release 2.1's 2,310.
- The route and ECO stages fail, and remove their database, when the detailed router's whole-die report lists a violation or is missing or unreadable (`scripts/check_router_drc.py`, with six script cases), and write the count beside the report. Run 39's reports list 0 violations after routing and 0 after the ECO stage.
- The baseline of release 2.1's routed base at 833.3 ps (run 34): 500 endpoints failed, worst -78.5 ps, all by at most 13% of their stage budget, so sizing and threshold serve every class and no data path changed. The clocking chapter gives the stage and port budgets for 833.3 ps and the decision by class.
- SLVT is a third threshold for setup repair alone: 12.3% of the cells. Placed timing was +24.7 ps before routing.
- The spare groups of the north and east strips hold a third spare flop and a second BUFx4 (914 spares), which the floorplan check counts.
- The budget of a 40 um square is derived again from sign-off's analysed drop (4.3 mW), and the densest square draws 3.01 mW. `make power-breakdown` gives the power by class against run 32 (run 37's record) and against release 3.0's first layout (run 39's record).

Open:
- The mutant check's survivor 27 leaves the `evt_irq` register without its reset, which moves `evt_irq`'s fall after a `rst_n` by one edge. The locked testbench does not time that edge, so the survivor stays; the host unit testbench does, and sign-off's faults check applies the planted fault `irq_register_without_reset`, which that testbench catches.
- The port comparison's records of release 2.1 rest on the simulator's random sequence for seed 1, and making them again needs commit `627e576`. Without it, a channel difference is named by its window of 1,024 cycles. The proof of `host_top` is bounded, starts from registers at zero, and runs only where the checkout holds that commit, so it is not in CI. It takes release 3.0's `COMMIT` change into release 2.1's RTL, so that behaviour rests on the host unit testbench alone.
- The square's budget assumes that the drop in the square keeps following its power in proportion, as it did in runs 17, 32 and 39 (4.8 to 4.85 mV a milliwatt on VSS).
- Synthesis at 833.3 ps estimated a 165 ps miss on the correlator's threshold product and relaxed the clock for the whole netlist; the layout's setup repair closed it. Why the tree builder made 664 `clk` buffers on run 39's placement, where it made 510 on release 3.0's first one with the same settings, and why it put the extra buffer of release 2.1's ninth level where it did, is not reported by the builder and was not traced.
- Release 2.1's ECO 2 level builds only from its commit. The functional ECO stage's metal-only mode has not been run on release 3.0's base, and its cone-copy mode has not been run on a real layout since it was made generic.
- The open items list is `tb/pending`, which is locked with the testbench; sign-off reported no open item in run 39.

Known weaknesses:
- The locked goal on the die area (at most 70,700 um2) does not hold the outline to release 1.0's; the floorplan's settings and the floorplan check do.
- Each bin-map gate clocks 5 registers. The decoder history gate's enable is 4 to 5 gate levels deep (+174 ps at SS in run 24). Some gate rule checks of the unit testbenches are written from the RTL's own strobes rather than from the specification's cycle counts, and the reset term of the lane schedule gate has no effect that a test can see.
- The decode quality check passes a station with an in-band tone 8 dB under it by a factor of two only. The decoder's catching case rests on a rounding margin of 0.008% of a peak.
- Sign-off's DRC samples 145 of 722 windows; the router's whole-die report, which the route and ECO stages read, covers the rest for the router's own rules. The memories' timing and power are typical-only estimates, and sign-off counts each memory's Liberty power and its estimate together, which makes its power and drop figures an upper bound. The hand-off SPEFs are the same wires at every corner, and no M7 channel over the block is free for chip routing.
- The ECO stage copies every changed cone whole, so ECO 1 added 1,745 cells where the synthesized netlist grew by about 240. Release 1.0's routed scan enable tree holds nets of up to 45 loads where placement keeps to 32 (the flow now keeps every stage to 32).
- The gated final netlist's gate-level workload takes about 2,400 to 2,700 s of CPU a run against the 60 minutes of `patience = 3`, so a whole sign-off takes 95 to 120 minutes a level: release 2.1's two levels took 4 hours in run 32, and release 3.0's one level 98 minutes in run 39.
- The metal-only mapping of the ECO stage weighs wire spans, not delays, and has no hold or slew repair on spare buffers and delay cells (release 2.1's ECO 2 met its limits without them).
- CI (`make ci`) took 24 minutes on an otherwise idle machine (commit `492843a`) and 25 minutes beside a sign-off run (commit `bf226f3`), against the 20 minutes that it aims at; the floorplan check's bad inputs and the mutant check take the most.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification with its floorplan and clocking, the interface, integration notes, the verification plan and the design review |
| `rtl/` | the RTL, one module a file; `rtl/files.f` lists it; `rtl/models/` holds simulation models of the memories and the clock-gate cell |
| `tb/` | the self-checking testbench and the open items list, both locked |
| `model/` | the bit-exact reference model, the ATSC A/321 bootstrap generator and the case generator |
| `tests/` | the generated cases (`tests/cases/`), unit testbenches, model tests, the tests of the own scripts, planted faults, and the port records of release 2.1 with the comparison and proof against it (`tests/ports/`) |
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
    make signoff     # the whole sign-off and the own checks (SIGNOFF_FLAGS=--record renews
                     # runs/signoff.csv; RELEASE_ECO=NAME adds a metal-only ECO's level)
    make handoff     # GDS, netlist with scan chains, SDC per mode, M1-M7 abstract, SPEF and Liberty
                     # per corner, the stack-cut script and a manifest, in build/handoff/
    make port-compare         # every output port of the testbench's runs against release 2.1's
                              # records (in CI, with port-compare-bad)
    make port-proof           # host_top against its release 2.1 version with the COMMIT change,
                              # a bounded proof (needs commit 627e576 in the checkout)
    make port-records         # release 2.1's port records, from commit 627e576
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
