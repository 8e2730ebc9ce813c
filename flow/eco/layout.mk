# ECO 1 on the routed database of release 1.0: the patched RTL is
# synthesized with the released script, its changed cones are copied into a
# copy of build/flow/final.odb, and the copy is placed, routed, repaired and
# finished in build/eco1.
ECO1 ?= build/eco1
ECO1_SRC ?= $(ECO1)/src
ECO1_COMMON = eco/eco1/settings.tcl flow/settings/libraries.tcl flow/libraries.tcl flow/timing.tcl tools/tools.mk $(PLATFORM_FILES)

.PHONY: eco1-synth eco1-layout eco1-gds eco1-design eco1-checks eco1-signoff eco1-function eco1-paths

eco1-synth: $(ECO1)/synth/bss_top.v
eco1-layout: $(ECO1)/final.gds
eco1-design: $(ECO1)/design.json

# the patched sources, as the released script reads them
$(ECO1)/files.f: $(ECO1_SRC)/.applied
	sed -e 's#^rtl/#$(ECO1_SRC)/rtl/#' $(ECO1_SRC)/rtl/files.f > $@

$(ECO1)/synth.inputs: $(ECO1)/src.inputs $(ECO1)/files.f tools/synth.tcl tools/tools.mk $(FUNC_SDC) $(PLATFORM_FILES) FORCE
	$(hash-inputs)

$(ECO1)/synth/bss_top.v: $(ECO1)/synth.inputs
	@mkdir -p $(@D)
	$(call run-stage,eco1_synth,$(SYNTHESIZE) $(@D) $(FLOW_THREADS) $(ECO1)/files.f)

# the patched design for sign-off, which runs from the project's root
$(ECO1)/design.json: $(ECO1_SRC)/.applied eco/eco1/design_json.py
	python3 eco/eco1/design_json.py $(ECO1_SRC)/design.json $(ECO1_SRC) $@

# both netlists as cells and connections, named as the database names them
$(ECO1)/layout.cells: $(FLOW_BUILD)/final.odb eco/eco1/dump.tcl $(ECO1_COMMON)
	@mkdir -p $(@D)
	$(call run-stage,eco1_dump_layout,DESIGN=$< OUT=$@ $(LAYOUT) eco/eco1/dump.tcl)

$(ECO1)/new.cells: $(ECO1)/synth/bss_top.v eco/eco1/dump.tcl $(ECO1_COMMON)
	$(call run-stage,eco1_dump_new,DESIGN=$< OUT=$@ $(LAYOUT) eco/eco1/dump.tcl)

# the cones whose function changed, and the chains with the new flops
$(ECO1)/patch.txt $(ECO1)/scan_chains.txt $(ECO1)/patch_report.txt &: $(ECO1)/layout.cells $(ECO1)/new.cells \
    $(FLOW_BUILD)/scan_chains.txt eco/eco1/patch_cones.py eco/eco1/also_changed.txt flow/settings/place.tcl
	$(call run-stage,eco1_patch,python3 eco/eco1/patch_cones.py $(ECO1)/layout.cells $(ECO1)/new.cells \
	    $(FLOW_BUILD)/scan_chains.txt --liberty $(CELL_LIBERTY) --patch $(ECO1)/patch.txt \
	    --chains-out $(ECO1)/scan_chains.txt --report $(ECO1)/patch_report.txt \
	    --also eco/eco1/also_changed.txt --max-fanout $(shell sed -n 's/^set max_fanout //p' flow/settings/place.tcl))
	@cat $(ECO1)/patch_report.txt | grep -v '^  '

$(ECO1)/insert_routed.odb: $(ECO1)/patch.txt $(FLOW_BUILD)/final.odb eco/eco1/insert.tcl flow/settings/place.tcl \
    flow/settings/route.tcl flow/settings/finish.tcl $(ECO1_COMMON) $(FUNC_SDC)
	$(call run-stage,eco1_insert,$(LAYOUT) eco/eco1/insert.tcl)
	@grep "^eco1:" $(FLOW_BUILD)/eco1_insert.log

$(ECO1)/repair.odb: $(ECO1)/insert_routed.odb eco/eco1/repair.tcl flow/settings/eco.tcl flow/settings/cts.tcl \
    flow/corners.tcl $(ECO1_COMMON) $(FUNC_SDC)
	$(call run-stage,eco1_repair,$(LAYOUT) eco/eco1/repair.tcl)
	@grep "^eco1[: ]" $(FLOW_BUILD)/eco1_repair.log

$(ECO1)/final.odb $(ECO1)/final.def $(ECO1)/final.v $(ECO1)/final.sdc $(ECO1)/placed.def &: $(ECO1)/repair.odb eco/eco1/finish.tcl \
    flow/settings/finish.tcl $(ECO1_COMMON)
	$(call run-stage,eco1_finish,$(LAYOUT) eco/eco1/finish.tcl)

$(ECO1)/final.gds: $(ECO1)/final.def flow/gds.py $(GDS_LEFS) $(GDS_CELLS)
	$(call run-stage,eco1_gds,klayout -zz -r flow/gds.py -rd design=$(ECO1)/final.def -rd out=$@ \
	    -rd lyt=$(KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(abspath $(GDS_LEFS))" -rd cells="$(GDS_CELLS)" -rd empty='fakeram7_.*')

# equivalence of the final netlist with the patched RTL
include tools/eco1.mk

.PHONY: eco1-equivalence

eco1-equivalence: $(ECO1_EQUIVALENCE_DIR)/final.pass

$(ECO1_EQUIVALENCE_DIR)/in/reference.v: $(ECO1)/synth/bss_top.v
	@mkdir -p $(@D)
	$(call run-stage,eco1_reference,$(ECO1_REFERENCE))

$(ECO1_EQUIVALENCE_DIR)/final.pass: $(ECO1)/final.v $(ECO1_EQUIVALENCE_DIR)/in/reference.v $(EQUIVALENCE_INPUTS)
	@rm -f $@
	$(call run-stage,eco1_equivalence,$(eco1_prove))
	@cat $@

# The own checks on the ECO database: layers, straps, Vt share, floorplan
# and chains, outline, scan shift and the four-state run of the final
# netlist, equivalence with the patched RTL, the worst paths and the power
# density on the sign-off run's parasitics and activity. Every check runs,
# and the target fails if any of them did.
ECO1_SIGNOFF_OUT = build/signoff/eco1
ECO1_SCAN = SCAN_NETLIST=$(ECO1)/final.v SCAN_CHAINS=$(ECO1)/scan_chains.txt SCAN_BUILD=$(ECO1)/scan

eco1-checks: $(ECO1)/final.gds $(ECO1)/placed.def $(ECO1)/final.def $(ECO1)/final.v $(ECO1)/scan_chains.txt
	@status=0; \
	python3 scripts/check_layers.py $(ECO1)/final.gds || status=1; \
	python3 scripts/check_straps.py $(ECO1)/final.def --lef $(PLATFORM_BUILD)/asap7_tech_m7.lef || status=1; \
	python3 scripts/check_vt.py $(ECO1)/final.v || status=1; \
	python3 flow/check_floorplan.py $(ECO1)/placed.def $(ECO1)/scan_chains.txt --floorplan $(FLOW_BUILD)/floorplan.def \
	    --reset-flops $(FLOW_BUILD)/reset_flops.txt --fanout-reference $(FLOW_BUILD)/final.def || status=1; \
	$(MAKE) --no-print-directory eco1-check-floorplan-bad || status=1; \
	python3 scripts/check_outline.py $(FLOW_BUILD)/floorplan.def || status=1; \
	$(MAKE) --no-print-directory scan-shift $(ECO1_SCAN) || status=1; \
	$(MAKE) --no-print-directory xprop-netlist XPROP_NETLIST=$(ECO1)/final.v XPROP_BUILD=$(ECO1)/xprop || status=1; \
	$(MAKE) --no-print-directory eco1-equivalence || status=1; \
	$(MAKE) --no-print-directory eco1-paths || status=1; \
	$(MAKE) --no-print-directory power-density DENSITY_DEF=$(ECO1)/final.def SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) \
	    POWER_BUILD=$(ECO1)/power || status=1; \
	exit $$status

# The released final layout already holds scan enable nets of up to 45
# loads, so the ECO is held to adding none above the limit. Against the
# released placement, whose nets keep to it, the same check must fail.
.PHONY: eco1-check-floorplan-bad

eco1-check-floorplan-bad: $(ECO1)/placed.def $(ECO1)/scan_chains.txt $(FLOW_BUILD)/placed.def
	@if python3 flow/check_floorplan.py $(ECO1)/placed.def $(ECO1)/scan_chains.txt --floorplan $(FLOW_BUILD)/floorplan.def \
	    --reset-flops $(FLOW_BUILD)/reset_flops.txt --fanout-reference $(FLOW_BUILD)/placed.def \
	    > $(ECO1)/check_floorplan_bad.log 2>&1; then \
	    echo "eco1-check-floorplan-bad: scan enable nets over the limit passed"; exit 1; fi
	@grep "scan enable tree.*FAIL" $(ECO1)/check_floorplan_bad.log

# the whole sign-off of the ECO, then its own checks
eco1-signoff: $(ECO1)/final.gds $(ECO1)/final.def $(ECO1)/final.v $(ECO1)/synth/bss_top.v $(ECO1)/design.json
	@status=0; \
	signoff run signoff/bss_top_eco1.toml -j $(FLOW_THREADS) --out $(ECO1_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	exit $$status

# sign-off's function checks on the patched copy, for every landing
eco1-function: $(ECO1)/design.json platform
	signoff run signoff/bss_top_eco1.toml -j $(FLOW_THREADS) --only lock,design,bench --out build/signoff/eco1_function

# the worst paths through the ECO's cells and flops, on the parasitics of
# its sign-off run; one session a corner and mode
ECO1_PATHS = $(ECO1)/paths
ECO1_NEW_FLOPS = $(shell sed -n 's/^  \(.*\) in chain .*/\1/p' $(ECO1)/patch_report.txt)

eco1-paths: $(ECO1)/final.odb $(ECO1)/patch_report.txt
	@mkdir -p $(ECO1_PATHS)
	@for mode in func shift; do for corner in SS FF; do \
	    CORNER=$$corner MODE=$$mode SPEF=$(ECO1_SIGNOFF_OUT)/parasitics/$$corner.spef OUT=$(ECO1_PATHS)/$${mode}_$$corner \
	        NEW_FLOPS='$(ECO1_NEW_FLOPS)' $(LAYOUT) eco/eco1/paths.tcl > $(ECO1_PATHS)/$${mode}_$$corner.log 2>&1 \
	        || { tail -n 20 $(ECO1_PATHS)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	@{ for mode in func shift; do \
	    python3 scripts/path_table.py $(ECO1_PATHS)/$${mode}_SS.max.json --title "$$mode, setup at SS through the ECO" && \
	    python3 scripts/path_table.py $(ECO1_PATHS)/$${mode}_SS.min.json --title "$$mode, hold at SS through the ECO" && \
	    python3 scripts/path_table.py $(ECO1_PATHS)/$${mode}_FF.min.json --title "$$mode, hold at FF through the ECO" || exit 1; \
	done; } > $(ECO1_PATHS)/paths.txt
	@cat $(ECO1_PATHS)/paths.txt

# The 1.1 hand-off views come from the released hand-off rules, run in a
# view of the project whose build/flow holds the ECO's layout. The manifest
# then names the ECO and the ECO's own files.
ECO1_VIEW = $(ECO1)/view
ECO1_HANDOFF = $(ECO1)/handoff
ECO1_VIEW_FILES = final.odb final.def final.gds final.v final.sdc scan_chains.txt

.PHONY: eco1-handoff

eco1-handoff: $(ECO1)/final.gds $(ECO1)/final.odb $(ECO1)/final.v $(ECO1)/scan_chains.txt
	@rm -rf $(ECO1_VIEW)
	@mkdir -p $(ECO1_VIEW)/build/flow
	@for name in Makefile Makefile.flow flow scripts tools constraints signoff rtl tb tests eco; do \
	    ln -s $(CURDIR)/$$name $(ECO1_VIEW)/$$name; done
	@ln -s $(abspath $(PLATFORM_BUILD)) $(ECO1_VIEW)/build/platform
	@for name in $(ECO1_VIEW_FILES); do ln -s $(abspath $(ECO1))/$$name $(ECO1_VIEW)/build/flow/$$name; done
	GIT_DIR=$$(git rev-parse --absolute-git-dir) GIT_WORK_TREE=$(CURDIR) $(MAKE) --no-print-directory -C $(ECO1_VIEW) handoff-views \
	    FLOW_THREADS=$(FLOW_THREADS) $(addprefix -o build/flow/,$(ECO1_VIEW_FILES)) $(addprefix -o ,$(PLATFORM_FILES))
	@rm -rf $(ECO1_HANDOFF)
	@cp -r $(ECO1_VIEW)/build/handoff $(ECO1_HANDOFF)
	@{ sed -n '1p' $(ECO1_VIEW)/build/handoff/MANIFEST | sed 's/$$/, release 1.1 (ECO 1, decode quality check)/'; \
	    echo; echo "eco        ECO 1 on the routed database of release 1.0, patches $(notdir $(ECO1_PATCHES))"; \
	    echo "stages     the databases below come from eco/eco1/layout.mk (insert, repair, finish), the chains from eco/eco1/patch_cones.py"; \
	    sed '1d; s#build/flow/#$(ECO1)/#g' $(ECO1_VIEW)/build/handoff/MANIFEST; } > $(ECO1_HANDOFF)/MANIFEST
	@cat $(ECO1_HANDOFF)/MANIFEST
