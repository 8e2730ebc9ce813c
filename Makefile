# every result is rebuilt from committed files; build/ may be a link to a cache
SIGNOFF_CONFIG := signoff/bss_top.toml
FLOW_THREADS ?= 8
RTL_LIST := rtl/files.f

include Makefile.flow
include flow/eco/eco.mk

.PHONY: all ci model-test script-test unit cases function

all: place

# model, stimulus and the own checks
model-test:
	OMP_NUM_THREADS=4 OPENBLAS_NUM_THREADS=4 python3 -m pytest -q tests/test_model.py tests/test_bootstrap.py

script-test:
	sh tests/scripts/run_checks_tests.sh

cases:
	OMP_NUM_THREADS=4 OPENBLAS_NUM_THREADS=4 python3 -m model.make_cases

unit:
	mkdir -p build/corr build/dec build/host build/chan build/dec_fft
	sh tests/unit/host/run.sh
	sh tests/unit/chan/run.sh 6
	sh tests/unit/corr/run.sh
	sh tests/unit/corr/run.sh --plan 5:0:2,5:6000:2,9:12000:2 --decode-blocks 6600 --pend-timeout 2000 \
	    --blocks 16000 --restart "" --new-thresholds 20000:77:64
	sh tests/unit/corr/run.sh $(CORR_ENDING)
	sh tests/unit/dec_fft/run.sh
	sh tests/unit/dec/run.sh

# the last blocks of each decode in which the correlator's decoder signals its end
CORR_ENDING = --ending-blocks 3000

# Each planted fault of the decode quality check (tests/faults/quality) is
# applied to its own copy of the sources and must fail the bench of the unit
# that it changes; a fault that the bench passes, or that breaks the build,
# is not caught.
QUALITY_FAULTS = $(sort $(wildcard tests/faults/quality/*.patch))
FAULTS_BUILD := build/faults

.PHONY: quality-faults

quality-faults:
	@for patch in $(QUALITY_FAULTS); do \
	    name=$$(basename $$patch .patch); \
	    copy=$(FAULTS_BUILD)/$$name; \
	    rm -rf $$copy; \
	    mkdir -p $$copy/build/corr; \
	    cp -r rtl tests model $$copy/; \
	    patch -d $$copy -p1 -s --no-backup-if-mismatch < $$patch || { echo "quality-faults: $$patch does not apply"; exit 1; }; \
	    if grep -q '^+++ b/rtl/corr_' $$patch; then \
	        if (cd $$copy && sh tests/unit/corr/run.sh $(CORR_ENDING)) > $$copy/run.log 2>&1; then \
	            echo "quality-faults: $$name passed the correlator bench"; exit 1; \
	        fi; \
	        grep -q "^ERROR event" $$copy/run.log || { echo "quality-faults: $$name did not run"; tail -n 5 $$copy/run.log; exit 1; }; \
	        echo "quality-faults: $$name caught by the correlator bench, $$(grep -c '^ERROR' $$copy/run.log) errors"; \
	    else \
	        if (cd $$copy && sh tests/unit/dec/run.sh 'quality_*') > $$copy/run.log 2>&1; then \
	            echo "quality-faults: $$name passed the quality runs"; exit 1; \
	        fi; \
	        grep -q "^FAIL quality" $$copy/run.log || { echo "quality-faults: $$name did not run"; tail -n 5 $$copy/run.log; exit 1; }; \
	        echo "quality-faults: $$name caught by $$(sed -n 's/^FAIL \(quality[^ ]*\).*/\1/p' $$copy/run.log | tr '\n' ' ')"; \
	    fi; \
	done

# Each planted fault of a clock gate's checks (tests/faults/gating) is applied to
# its own copy of the sources and must fail the unit bench of the file that it
# changes, with an error of the kind in its name (hold, rule or reset).
GATING_FAULTS = $(sort $(wildcard tests/faults/gating/dec_*.patch tests/faults/gating/host_*.patch))

.PHONY: gating-faults

gating-faults:
	@for patch in $(GATING_FAULTS); do \
	    name=$$(basename $$patch .patch); \
	    kind=$$(echo $$name | sed -n 's/.*_\(hold\|rule\|reset\)_.*/\1/p'); \
	    [ -n "$$kind" ] || { echo "gating-faults: $$name names no kind of check"; exit 1; }; \
	    copy=$(FAULTS_BUILD)/gating/$$name; \
	    rm -rf $$copy; \
	    mkdir -p $$copy/build/dec/unit $$copy/build/dec_fft $$copy/build/host; \
	    cp -r rtl tests model $$copy/; \
	    for vectors in build/dec/unit/*/; do [ -f $$vectors/quality.hex ] && cp -r $$vectors $$copy/build/dec/unit/; done; \
	    patch -d $$copy -p1 -s --no-backup-if-mismatch < $$patch || { echo "gating-faults: $$patch does not apply"; exit 1; }; \
	    case $$(sed -n 's:^+++ b/rtl/\([a-z]*_[a-z]*\).*:\1:p' $$patch | head -n 1) in \
	        host_*) bench="sh tests/unit/host/run.sh" ;; \
	        dec_fft) bench="sh tests/unit/dec_fft/run.sh" ;; \
	        dec_*) bench="sh tests/unit/dec/run.sh aligned_abort" ;; \
	        *) echo "gating-faults: no unit bench for $$patch"; exit 1 ;; \
	    esac; \
	    if (cd $$copy && $$bench) > $$copy/run.log 2>&1; then \
	        echo "gating-faults: $$name passed its unit bench"; exit 1; \
	    fi; \
	    grep -q "GATE $$kind" $$copy/run.log $$copy/build/dec/unit/*.log 2>/dev/null || \
	        { echo "gating-faults: $$name failed without a $$kind error"; tail -n 5 $$copy/run.log; exit 1; }; \
	    echo "gating-faults: $$name caught, $$(cat $$copy/run.log $$copy/build/dec/unit/*.log 2>/dev/null | grep -c "GATE $$kind") $$kind errors"; \
	done
	sh tests/unit/corr/faults.sh
	sh tests/unit/chan/run_faults.sh

# sign-off's function checks on the RTL and the testbench; the configuration
# names the seven-layer platform, so the stack cut comes first
function: platform
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/function

# what every landing runs
ci: model-test script-test function place equivalence-place early check-floorplan check-floorplan-bad \
    scan-shift scan-shift-bad xprop xprop-bad unit port-compare port-compare-bad
	@echo "ci: $(words $^) passed, 0 failed"

# scan shift through every chain of a netlist, placed.v or final.v
SCAN_BUILD := build/scan
SCAN_NETLIST ?= $(FLOW_BUILD)/placed.v
SCAN_CHAINS = $(FLOW_BUILD)/scan_chains.txt
SCAN_LIBERTY = $(CELL_LIBERTY)
SCAN_MODELS = $(SCAN_BUILD)/cells.v $(wildcard rtl/models/fakeram7_*.sv)

.PHONY: scan-shift scan-shift-bad xprop xprop-bad xprop-netlist xprop-netlist-bad

$(SCAN_BUILD)/cells.v: tests/scan/cell_models.tcl $(SCAN_LIBERTY)
	@mkdir -p $(@D)
	@yosys -q -c tests/scan/cell_models.tcl -- $@ $(SCAN_LIBERTY) > $(SCAN_BUILD)/cells.log 2>&1

# each chain's length and clock, as plusargs
$(SCAN_BUILD)/chains.f: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(@D)
	@awk '{ count[$$1]++; clock[$$1] = $$2 } END { for (k in count) printf "+chain%s=%d +chain_clock%s=%s\n", k, count[k], k, clock[k] }' \
	    $(SCAN_CHAINS) | sort > $@

scan-shift: $(SCAN_BUILD)/cells.v $(SCAN_BUILD)/chains.f $(SCAN_NETLIST)
	@echo "scan shift: $(SCAN_NETLIST)"
	@$(call simulate,scan_shift_tb,$(SCAN_MODELS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv,$(SCAN_BUILD)/chains.f) \
	    > $(SCAN_BUILD)/scan_shift.log 2>&1 || { tail -n 20 $(SCAN_BUILD)/scan_shift.log; exit 1; }
	@grep "^scan chain\|^SCAN" $(SCAN_BUILD)/scan_shift.log

# The shift must fail when two chains of equal length cross at one flop, and
# when a chain is given one flop short.
scan-shift-bad: $(SCAN_BUILD)/cells.v $(SCAN_BUILD)/chains.f $(SCAN_NETLIST)
	@tclsh tests/scan/swap_scan_inputs.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BUILD)/crossed.v 1 100 3 100
	@if $(call simulate,scan_shift_tb,$(SCAN_MODELS) $(SCAN_BUILD)/crossed.v tests/scan/scan_shift_tb.sv,$(SCAN_BUILD)/chains.f) \
	    > $(SCAN_BUILD)/crossed.log 2>&1; then echo "scan-shift-bad: crossed chains passed"; exit 1; fi
	@grep "FAIL" $(SCAN_BUILD)/crossed.log
	@test "$$(awk '/: FAIL/ { printf "%s ", $$3 }' $(SCAN_BUILD)/crossed.log)" = "1 3 " \
	    || { echo "scan-shift-bad: chains 1 and 3 alone should fail"; exit 1; }
	@awk '/^\+chain7=/ { $$1 = "+chain7=" substr($$1, 9) - 1 } { print }' $(SCAN_BUILD)/chains.f > $(SCAN_BUILD)/short.f
	@if $(call simulate,scan_shift_tb,$(SCAN_MODELS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv,$(SCAN_BUILD)/short.f) \
	    > $(SCAN_BUILD)/short.log 2>&1; then echo "scan-shift-bad: a short chain length passed"; exit 1; fi
	@grep "FAIL" $(SCAN_BUILD)/short.log
	@test "$$(awk '/: FAIL/ { printf "%s ", $$3 }' $(SCAN_BUILD)/short.log)" = "7 " \
	    || { echo "scan-shift-bad: chain 7 alone should fail"; exit 1; }

# no control output unknown after the resets, on the RTL in four states
XPROP_BUILD := build/xprop
XPROP_SOURCES = $(wildcard rtl/models/*.sv) tb/xprop_tb.sv

xprop:
	@mkdir -p $(XPROP_BUILD)
	@$(call simulate,xprop_tb,$(XPROP_SOURCES),$(RTL_LIST)) > $(XPROP_BUILD)/xprop.log 2>&1 \
	    || { tail -n 20 $(XPROP_BUILD)/xprop.log; exit 1; }
	@grep "^xprop:\|^BENCH" $(XPROP_BUILD)/xprop.log

# the same run must fail on a copy of the RTL whose event count has no reset
xprop-bad:
	@rm -rf $(XPROP_BUILD)/bad
	@mkdir -p $(XPROP_BUILD)/bad
	@cp -r rtl $(XPROP_BUILD)/bad/
	@patch -s -d $(XPROP_BUILD)/bad -p1 < tests/faults/evtq_count_reset.patch
	@if cd $(XPROP_BUILD)/bad && $(call simulate,xprop_tb,$(XPROP_SOURCES:tb/%=$(CURDIR)/tb/%),$(RTL_LIST)) \
	    > ../bad.log 2>&1; then echo "xprop-bad: a register without reset passed"; exit 1; fi
	@grep -m 3 "BENCH FAIL" $(XPROP_BUILD)/bad.log

# the same run on a netlist, with the cell models of the scan shift
XPROP_NETLIST ?= $(FLOW_BUILD)/final.v

xprop-netlist: $(SCAN_BUILD)/cells.v $(XPROP_NETLIST)
	@mkdir -p $(XPROP_BUILD)
	@echo "four-state run: $(XPROP_NETLIST)"
	@$(call simulate,xprop_tb,$(SCAN_MODELS) $(XPROP_NETLIST) tb/xprop_tb.sv) > $(XPROP_BUILD)/netlist.log 2>&1 \
	    || { tail -n 20 $(XPROP_BUILD)/netlist.log; exit 1; }
	@grep "^xprop:\|^BENCH" $(XPROP_BUILD)/netlist.log

# and it must fail when the flop at the end of chain 0 loses its reset
xprop-netlist-bad: $(SCAN_BUILD)/cells.v $(XPROP_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(XPROP_BUILD)
	@tclsh tests/xprop/drop_reset.tcl $(XPROP_NETLIST) $(SCAN_CHAINS) $(XPROP_BUILD)/no_reset.v 0
	@if $(call simulate,xprop_tb,$(SCAN_MODELS) $(XPROP_BUILD)/no_reset.v tb/xprop_tb.sv) \
	    > $(XPROP_BUILD)/netlist_bad.log 2>&1; then echo "xprop-netlist-bad: a chain end without reset passed"; exit 1; fi
	@grep -m 3 "BENCH FAIL" $(XPROP_BUILD)/netlist_bad.log

# Every output port in the cycles where the interface defines it, recorded in
# the locked testbench's seven runs at the faster clock and compared with
# release 2.1's ECO 2 RTL, whose records tests/ports/release_2_1 keeps.
# PORT_RTL may name another folder that holds an rtl/ tree.
PORTS_BUILD := build/ports
PORT_RUNS := workload resets collide overrun binswap scan evtq
PORT_RELEASE := 627e576
PORT_REFERENCE := tests/ports/release_2_1
PORT_RTL ?= .
PORT_COMPARE = python3 tests/ports/compare_ports.py --reference $(PORT_REFERENCE)

.PHONY: port-compare port-compare-bad port-records port-proof port-current-records port-release-tree port-release-records

# One simulation thread for each of the seven runs side by side. The
# reference holds the testbench's random choices for seed 1.
port-%: SIMULATION_THREADS = 1
port-%: SIMULATION_SEED = 1

# record_ports FOLDER, TREE: the seven runs on TREE/rtl
record_ports = rm -rf $(1) && mkdir -p $(1) \
    && sed 's:^:$(2)/:' $(2)/rtl/files.f > $(1)/files.f \
    && for run in $(PORT_RUNS); do \
        { $(call simulate,bss_tb,$(2)/rtl/models/*.sv tests/ports/port_recorder.sv \
            +test=$$run +period_ns=0.8333 +port_record=$(1)/$$run.txt,$(1)/files.f tb/bench.f) \
            > $(1)/$$run.log 2>&1; echo $$? > $(1)/$$run.status; } & \
    done; wait

port-current-records:
	@echo "port records: $(PORT_RTL)/rtl"
	@$(call record_ports,$(PORTS_BUILD)/current,$(PORT_RTL))

# release 2.1's ECO 2 RTL from its commit and the ECO's RTL patch
PORT_RELEASE_TREE := $(PORTS_BUILD)/release

port-release-tree:
	@rm -rf $(PORT_RELEASE_TREE)
	@mkdir -p $(PORT_RELEASE_TREE)
	@git archive $(PORT_RELEASE) rtl eco/eco2/10_rtl.patch | tar -x -C $(PORT_RELEASE_TREE)
	@patch -d $(PORT_RELEASE_TREE) -p1 -s --no-backup-if-mismatch < $(PORT_RELEASE_TREE)/eco/eco2/10_rtl.patch

port-release-records: port-release-tree
	@echo "port records: release 2.1 with ECO 2 ($(PORT_RELEASE))"
	@$(call record_ports,$(PORT_RELEASE_TREE)/records,$(PORT_RELEASE_TREE))

port-records: port-release-records
	@$(PORT_COMPARE) --write --source "commit $(PORT_RELEASE) with eco/eco2/10_rtl.patch" $(PORT_RELEASE_TREE)/records

# The reference names a channel difference by its window of cycles alone, so
# where the checkout has the release's commit, release 2.1 is recorded again
# to name the cycle.
port-compare: port-current-records
	@$(PORT_COMPARE) $(PORTS_BUILD)/current || { \
	    if git cat-file -e $(PORT_RELEASE)^{commit} 2>/dev/null; then \
	        echo "port-compare: recording release 2.1 again for the exact cycle"; \
	        $(MAKE) --no-print-directory port-release-records > $(PORTS_BUILD)/release.log 2>&1 \
	            || { tail -n 5 $(PORTS_BUILD)/release.log; exit 1; }; \
	        $(PORT_COMPARE) $(PORTS_BUILD)/current --release-records $(PORT_RELEASE_TREE)/records; \
	    fi; \
	    exit 1; }

# the comparison must fail when one evt record of the workload comes a cycle late
port-compare-bad: port-current-records
	@if $(PORT_COMPARE) $(PORTS_BUILD)/current --runs workload --move-event workload > $(PORTS_BUILD)/bad.log 2>&1; then \
	    cat $(PORTS_BUILD)/bad.log; echo "port-compare-bad: a record moved by one cycle passed"; exit 1; fi
	@cat $(PORTS_BUILD)/bad.log
	@cycle=$$(sed -n 's/.* from clk cycle \([0-9]*\) to .*/\1/p' $(PORTS_BUILD)/bad.log); \
	    grep -q "first difference at clk cycle $$cycle, evt_valid: release 2.1 1, this RTL 0" $(PORTS_BUILD)/bad.log \
	    || { echo "port-compare-bad: the moved record was not named at clk cycle $$cycle"; exit 1; }

# host_top against its release 2.1 version, from reset with both clocks free,
# and the same miter on a copy with the queue term's fault, which must fail
# on evt_irq. Release 3.0 changed COMMIT on purpose (a COMMIT written while one
# is pending joins it), so the release side takes that change too. The proof's
# file list names these folders.
PROOF_BUILD := $(PORTS_BUILD)/proof
PROOF_FAULT := tests/faults/error_irq/queue_term_registered.patch
PROOF_RELEASE_CHANGE := tests/ports/proof/commit_join.patch

port-proof: port-release-tree
	@rm -rf $(PROOF_BUILD)
	@mkdir -p $(PROOF_BUILD)/fault_copy $(PROOF_BUILD)/release_copy
	@cp -r rtl $(PROOF_BUILD)/fault_copy/
	@patch -d $(PROOF_BUILD)/fault_copy -p1 -s --no-backup-if-mismatch < $(PROOF_FAULT)
	@cp -r $(PORT_RELEASE_TREE)/rtl $(PROOF_BUILD)/release_copy/
	@patch -d $(PROOF_BUILD)/release_copy -p1 -s --no-backup-if-mismatch < $(PROOF_RELEASE_CHANGE)
	@cd tests/ports/proof && timeout 600 sby -f -j 3 --prefix $(CURDIR)/$(PROOF_BUILD)/host_top host_top.sby \
	    > $(CURDIR)/$(PROOF_BUILD)/host_top.log 2>&1; true
	@grep "No output asserted\|reached cover\|failed assertion\|DONE" $(PROOF_BUILD)/host_top.log | sed 's/^SBY *[0-9:]* \[.*host_top_\([a-z]*\)\]/\1:/'
	@grep -q "^PASS" $(PROOF_BUILD)/host_top_prove/status 2>/dev/null \
	    && grep -q "No output asserted in $$(sed -n 's/^depth //p' tests/ports/proof/host_top.sby) frames" $(PROOF_BUILD)/host_top.log \
	    || { echo "port-proof: host_top is not proved equal to release 2.1 within the bound"; exit 1; }
	@grep -q "^PASS" $(PROOF_BUILD)/host_top_reach/status 2>/dev/null \
	    || { echo "port-proof: a cover was not reached within the bound"; exit 1; }
	@grep -q "^FAIL" $(PROOF_BUILD)/host_top_fault/status 2>/dev/null \
	    && grep -q "failed assertion host_top_miter.evt_irq_equal" $(PROOF_BUILD)/host_top.log \
	    || { echo "port-proof: the queue term's fault did not fail on evt_irq"; exit 1; }

# Power at TT on the workload, by unit and rail, on the activity of the
# workload's RTL run mapped to the final netlist by name. It overstates the
# arithmetic, so its densest square is for comparison only. RUN names the run
# whose record the generated tables go to. COMPARE may name another
# per-instance power table, such as that of sign-off's power check, to be
# summed the same way, and COMPARE_RUN the run that made it.
include tools/activity.mk

POWER_BUILD := build/power
POWER_SOURCES = $(wildcard rtl/models/*.sv) +test=workload +period_ns=0.8333
POWER_SUMMARY = python3 flow/power_summary.py $(POWER_BUILD)/instances.tsv $(POWER_BUILD)/workload_power.log $(FLOW_BUILD)/final.def

.PHONY: power-report power-breakdown power-density integration-figures recover-power-trial

$(POWER_BUILD)/workload.saif: $(RTL_LIST) $(RTL_SOURCES) tb/bench.f $(wildcard tb/*.sv) $(wildcard tests/cases/workload/*)
	@mkdir -p $(@D)
	@echo "power: workload on the RTL"
	@$(call simulate_activity,bss_tb,$(POWER_SOURCES),$(RTL_LIST) tb/bench.f,$@.new,bss_tb.dut) > $(POWER_BUILD)/workload.log 2>&1 \
	    || { tail -n 20 $(POWER_BUILD)/workload.log; exit 1; }
	@grep "^FIGURE\|^BENCH" $(POWER_BUILD)/workload.log
	@mv $@.new $@

$(POWER_BUILD)/workload_nets.tsv: $(POWER_BUILD)/workload.saif flow/rtl_activity.py
	python3 flow/rtl_activity.py $< bss_tb.dut $@

$(POWER_BUILD)/instances.tsv $(POWER_BUILD)/workload_power.log &: $(POWER_BUILD)/workload_nets.tsv $(FLOW_BUILD)/final.odb \
    flow/workload_power.tcl flow/unit_rule.tcl signoff/bss_top.sources.toml $(CORNER_COMMON) $(FUNC_SDC)
	@echo "power: workload power and static drop"
	@$(LAYOUT) flow/workload_power.tcl > $(POWER_BUILD)/workload_power.log 2>&1 \
	    || { tail -n 30 $(POWER_BUILD)/workload_power.log; exit 1; }

power-report: $(POWER_BUILD)/instances.tsv
	@test -n "$(RUN)" || { echo "power-report: name the run, as in make power-report RUN=11"; exit 1; }
	@mkdir -p doc/generated
	$(POWER_SUMMARY) --run $(RUN) --json $(POWER_BUILD)/power.json \
	    --rst doc/generated/power.inc $(if $(COMPARE),--compare $(COMPARE) --compare-run $(COMPARE_RUN))

# Power of the sign-off run in SIGNOFF_OUT on the workload's gate-level
# activity, by unit, class of cell and register group, with each group's
# load and change rates. The unit and clock gate of each cell are read from
# BREAKDOWN_ODB, which must be that run's layout, so they are read again on
# every call. RUN names the run for the generated table, and COMPARE may
# name the breakdown.json of another run, copied aside, for before and after
# columns.
BREAKDOWN_ODB ?= $(FLOW_BUILD)/final.odb

power-breakdown: $(BREAKDOWN_ODB) flow/cell_units.tcl flow/unit_rule.tcl flow/power_breakdown.py
	@mkdir -p $(POWER_BUILD) doc/generated
	@echo "power: unit of each cell in $(BREAKDOWN_ODB)"
	@LAYOUT_DB=$< UNITS_OUT=$(POWER_BUILD)/cell_units.tsv $(LAYOUT) flow/cell_units.tcl > $(POWER_BUILD)/cell_units.log 2>&1 \
	    || { tail -n 30 $(POWER_BUILD)/cell_units.log; exit 1; }
	python3 flow/power_breakdown.py $(SIGNOFF_OUT) $(POWER_BUILD)/cell_units.tsv --run $(or $(RUN),$(SIGNOFF_OUT)) \
	    --json $(POWER_BUILD)/breakdown.json $(if $(RUN),--rst doc/generated/power_breakdown.inc) $(if $(COMPARE),--compare $(COMPARE))

# Trial: what sizing and thresholds would save on the routed layout, by the
# layout tool's power recovery and by a plain pass that changes every logic
# cell with more than SWAP_SLACK ps of setup slack (flow/trials/recover_power.tcl)
SWAP_SLACK ?= 60
recover-power-trial: $(FLOW_BUILD)/final.odb $(POWER_BUILD)/workload_nets.tsv flow/trials/recover_power.tcl
	@echo "power: sizing and threshold trial, SWAP_SLACK=$(SWAP_SLACK)"
	@SWAP_SLACK=$(SWAP_SLACK) $(LAYOUT) flow/trials/recover_power.tcl > $(POWER_BUILD)/recover_power.log 2>&1 \
	    || { tail -n 30 $(POWER_BUILD)/recover_power.log; exit 1; }
	@grep "^recover_power\|^Total\|^worst slack" $(POWER_BUILD)/recover_power.log

# The densest 40 um square on the gate-level activity of the workload, which
# the sign-off run in SIGNOFF_OUT computed on the final netlist, against the
# floorplan's budget, with that run's static drop in the square. make signoff
# runs it on its own run; RUN writes the floorplan's table of its figures.
# DENSITY_DEF and SIGNOFF_OUT name another layout and its sign-off run.
SQUARE_BUDGET_MW := 4.3
DENSITY_DEF ?= $(FLOW_BUILD)/final.def

power-density: $(DENSITY_DEF)
	@mkdir -p $(POWER_BUILD)
	python3 scripts/check_power_density.py $< $(SIGNOFF_OUT) --lef $(GDS_LEFS) --budget-mw $(SQUARE_BUDGET_MW) \
	    --json $(POWER_BUILD)/density.json $(if $(RUN),--run $(RUN) --rst doc/generated/power_density.inc)

# Figures of the integration notes from the final layout, its constraints and
# the last whole sign-off run (SIGNOFF_OUT, numbered SIGNOFF_RUN).
$(POWER_BUILD)/clock_latency_%.tsv: $(FLOW_BUILD)/final.odb flow/clock_latency.tcl $(CORNER_COMMON) constraints/bss_top.%.sdc \
    constraints/bss_top.common.sdc constraints/bss_top.crossings.sdc
	@mkdir -p $(@D)
	@echo "power: clock latency, $* mode"
	@MODE=$* $(LAYOUT) flow/clock_latency.tcl > $(POWER_BUILD)/clock_latency_$*.log 2>&1 \
	    || { tail -n 30 $(POWER_BUILD)/clock_latency_$*.log; exit 1; }

# The power figures are those of the last power-report.
integration-figures: $(POWER_BUILD)/clock_latency_func.tsv $(POWER_BUILD)/clock_latency_shift.tsv
	@test -n "$(RUN)" -a -n "$(SIGNOFF_RUN)" || { echo "integration-figures: name the runs, as in RUN=11 SIGNOFF_RUN=09"; exit 1; }
	@test -f $(POWER_BUILD)/power.json || { echo "integration-figures: make power-report first"; exit 1; }
	python3 flow/integration_figures.py --run $(RUN) --signoff-run $(SIGNOFF_RUN) --signoff $(SIGNOFF_OUT) \
	    --def $(FLOW_BUILD)/final.def --lef $(PLATFORM_BUILD)/asap7_tech_m7.lef --chains $(SCAN_CHAINS) \
	    --latency $(POWER_BUILD)/clock_latency_func.tsv $(POWER_BUILD)/clock_latency_shift.tsv \
	    --power $(POWER_BUILD)/power.json --sources signoff/bss_top.sources.toml --constraints constraints \
	    --memory-liberty $(KIT_DIR)/lib/NLDM --out doc/generated
