# the ECO's folder under eco/, as in make eco-layout ECO=eco2
ECO ?=
ECO_DIR = eco/$(ECO)
ECO_BUILD = build/$(ECO)
ECO_SRC = $(ECO_BUILD)/src
ECO_CONFIG = signoff/bss_top_$(ECO).toml
ECO_PREFIX = $(ECO)_
ECO_PATCHES = $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_ALSO = $(wildcard $(ECO_DIR)/also_changed.txt)
ECO_SETTINGS = $(firstword $(wildcard $(ECO_DIR)/settings.tcl) flow/eco/settings.tcl)
ECO_ENV = ECO_BUILD=$(ECO_BUILD) ECO_SETTINGS=$(ECO_SETTINGS) ECO_PREFIX=$(ECO_PREFIX)

# An ECO with a gate-level patch module (patch.sv) and its binding is made
# on the metal layers alone, from the base's spare cells; else its changed
# cones are copied in as new cells.
ECO_PATCH_MODULE = $(wildcard $(ECO_DIR)/patch.sv)
ECO_MODE = $(if $(ECO_PATCH_MODULE),metal,cones)
SPARE_LOGIC = $(shell sed -n '/^set spare_mix/,/^}/p' flow/settings/spares.tcl | grep -o '[A-Za-z0-9]*_ASAP7_75t_R' | grep -v '^SDF')

ECO_GOALS = $(filter eco-%,$(MAKECMDGOALS))
ifneq ($(ECO_GOALS),)
ifeq ($(ECO),)
$(error $(firstword $(ECO_GOALS)): name the ECO, as in make $(firstword $(ECO_GOALS)) ECO=eco2)
endif
ifeq ($(wildcard $(ECO_DIR)/.),)
$(error $(firstword $(ECO_GOALS)): no folder $(ECO_DIR) for ECO=$(ECO))
endif
ifeq ($(ECO_PATCHES),)
$(error $(firstword $(ECO_GOALS)): $(ECO_DIR) holds no patch (*.patch))
endif
endif

.PHONY: eco-src eco-unit eco-synth eco-layout eco-design eco-equivalence eco-checks eco-check-floorplan-bad \
    eco-signoff eco-function eco-paths eco-handoff eco-layers

ifneq ($(ECO),)

# The ECO's design is a copy of the project with the ECO's patches applied in
# name order; the project's own files stay as they are, so that make still
# rebuilds the base layout.
eco-src: $(ECO_SRC)/.applied

$(ECO_BUILD)/src.inputs: $(ECO_PATCHES) $(shell git ls-files -- ':!eco' ':!runs' 2>/dev/null) FORCE
	$(hash-inputs)

$(ECO_SRC)/.applied: $(ECO_BUILD)/src.inputs
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@git ls-files -z -- ':!eco' ':!runs' | xargs -0 cp --parents -t $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch --reject-file=- < $$patch \
	        || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco-src: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"
	@touch $@

# the unit testbenches on the patched copy
eco-unit: $(ECO_SRC)/.applied
	$(MAKE) --no-print-directory -C $(ECO_SRC) unit ECO=

eco-synth: $(ECO_BUILD)/synth/bss_top.v
eco-layout: $(ECO_BUILD)/final.gds $(if $(filter metal,$(ECO_MODE)),$(ECO_BUILD)/metal_timing.txt)
eco-design: $(ECO_BUILD)/design.json

# the routing and cut layers on which the ECO's wiring differs from the
# base's, shape by shape (a report; sign-off's frozen check judges the held
# layers)
eco-layers: $(FLOW_BUILD)/final.def $(ECO_BUILD)/final.def
	python3 flow/eco/layer_changes.py $^

ECO_COMMON = $(ECO_SETTINGS) flow/settings/libraries.tcl flow/libraries.tcl flow/timing.tcl tools/tools.mk $(PLATFORM_FILES)

# the patched sources, as the synthesis script reads them
$(ECO_BUILD)/files.f: $(ECO_SRC)/.applied
	sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' $(ECO_SRC)/rtl/files.f > $@

$(ECO_BUILD)/synth.inputs: $(ECO_BUILD)/src.inputs $(ECO_BUILD)/files.f tools/synth.tcl tools/tools.mk $(FUNC_SDC) $(PLATFORM_FILES) FORCE
	$(hash-inputs)

$(ECO_BUILD)/synth/bss_top.v: $(ECO_BUILD)/synth.inputs
	@mkdir -p $(@D)
	$(call run-stage,$(ECO)_synth,$(SYNTHESIZE) $(@D) $(FLOW_THREADS) $(ECO_BUILD)/files.f)

# the patched design for sign-off, which runs from the project's root
$(ECO_BUILD)/design.json: $(ECO_SRC)/.applied flow/eco/design_json.py
	python3 flow/eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) $@

# both netlists as cells and connections, named as the database names them
$(ECO_BUILD)/layout.cells: $(FLOW_BUILD)/final.odb flow/eco/dump.tcl $(ECO_COMMON)
	@mkdir -p $(@D)
	$(call run-stage,$(ECO)_dump_layout,DESIGN=$< OUT=$@ $(LAYOUT) flow/eco/dump.tcl)

$(ECO_BUILD)/new.cells: $(ECO_BUILD)/synth/bss_top.v flow/eco/dump.tcl $(ECO_COMMON)
	$(call run-stage,$(ECO)_dump_new,DESIGN=$< OUT=$@ $(LAYOUT) flow/eco/dump.tcl)

ifeq ($(ECO_MODE),cones)

# the cones whose function changed, and the chains with the new flops
$(ECO_BUILD)/patch.txt $(ECO_BUILD)/scan_chains.txt $(ECO_BUILD)/patch_report.txt &: $(ECO_BUILD)/layout.cells $(ECO_BUILD)/new.cells \
    $(FLOW_BUILD)/scan_chains.txt flow/eco/patch_cones.py $(ECO_ALSO) flow/settings/place.tcl
	$(call run-stage,$(ECO)_patch,python3 flow/eco/patch_cones.py $(ECO_BUILD)/layout.cells $(ECO_BUILD)/new.cells \
	    $(FLOW_BUILD)/scan_chains.txt --liberty $(CELL_LIBERTY) --patch $(ECO_BUILD)/patch.txt \
	    --chains-out $(ECO_BUILD)/scan_chains.txt --report $(ECO_BUILD)/patch_report.txt --prefix $(ECO_PREFIX) \
	    $(addprefix --also ,$(ECO_ALSO)) --max-fanout $(shell sed -n 's/^set max_fanout //p' flow/settings/place.tcl))
	@cat $(ECO_BUILD)/patch_report.txt | grep -v '^  '

$(ECO_BUILD)/insert_routed.odb: $(ECO_BUILD)/patch.txt $(FLOW_BUILD)/final.odb flow/eco/insert.tcl flow/settings/place.tcl \
    flow/settings/route.tcl flow/settings/finish.tcl $(ECO_COMMON) $(FUNC_SDC)
	@rm -f $(ECO_BUILD)/insert_drc.rpt
	$(call run-stage,$(ECO)_insert,$(ECO_ENV) $(LAYOUT) flow/eco/insert.tcl)
	$(call router-drc,$(ECO_BUILD)/insert_drc.rpt,$@)
	@grep "^eco:" $(FLOW_BUILD)/$(ECO)_insert.log

$(ECO_BUILD)/repair.odb: $(ECO_BUILD)/insert_routed.odb flow/eco/repair.tcl flow/settings/eco.tcl flow/settings/cts.tcl \
    flow/corners.tcl $(ECO_COMMON) $(FUNC_SDC)
	@rm -f $(ECO_BUILD)/repair_drc.rpt
	$(call run-stage,$(ECO)_repair,$(ECO_ENV) $(LAYOUT) flow/eco/repair.tcl)
	$(call router-drc,$(ECO_BUILD)/repair_drc.rpt,$@)
	@grep "^eco[: ]" $(FLOW_BUILD)/$(ECO)_repair.log

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.sdc $(ECO_BUILD)/placed.def &: \
    $(ECO_BUILD)/repair.odb flow/eco/finish.tcl flow/settings/finish.tcl $(ECO_COMMON)
	$(call run-stage,$(ECO)_finish,$(ECO_ENV) $(LAYOUT) flow/eco/finish.tcl)

else

# Metal only: the patch module on the spares' logic masters, its cells on
# the nearest free spares, the connections, the touched nets routed below
# M5 with every other wire held, and the final views and timing.
$(ECO_BUILD)/patch.v: $(ECO_PATCH_MODULE) tools/synth_patch.tcl tools/eco.mk flow/settings/spares.tcl
	@mkdir -p $(@D)
	$(call run-stage,$(ECO)_patch_synth,$(SYNTHESIZE_PATCH) $< $(ECO)_patch $@ "$(SPARE_LOGIC)")

$(ECO_BUILD)/edits.txt $(ECO_BUILD)/scan_chains.txt $(ECO_BUILD)/patch_report.txt &: $(ECO_BUILD)/layout.cells \
    $(ECO_BUILD)/patch.v $(ECO_DIR)/binding.txt $(FLOW_BUILD)/spares.txt $(FLOW_BUILD)/scan_chains.txt $(FLOW_BUILD)/final.def \
    flow/eco/metal_patch.py $(ECO_SETTINGS)
	$(call run-stage,$(ECO)_map,python3 flow/eco/metal_patch.py $(ECO_BUILD)/layout.cells $(FLOW_BUILD)/spares.txt \
	    $(FLOW_BUILD)/scan_chains.txt $(ECO_BUILD)/patch.v $(ECO_DIR)/binding.txt --prefix $(ECO_PREFIX) \
	    --base-def $(FLOW_BUILD)/final.def --max-layer $(shell sed -n 's/^set metal_max_layer //p' $(ECO_SETTINGS)) \
	    $(foreach vt,R L,--lef $(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    --edits $(ECO_BUILD)/edits.txt --chains-out $(ECO_BUILD)/scan_chains.txt --report $(ECO_BUILD)/patch_report.txt)
	@sed -n '1,/^cell, function/p' $(ECO_BUILD)/patch_report.txt | grep -v '^cell, function'

$(ECO_BUILD)/spares_used.txt: $(ECO_BUILD)/patch_report.txt
	awk '/^  /{print $$3}' $< > $@

$(ECO_BUILD)/patched.def: $(ECO_BUILD)/edits.txt $(FLOW_BUILD)/final.odb flow/eco/metal_edit.tcl $(ECO_COMMON)
	$(call run-stage,$(ECO)_edit,$(ECO_ENV) $(LAYOUT) flow/eco/metal_edit.tcl)
	@grep "^metal_edit:" $(FLOW_BUILD)/$(ECO)_edit.log

$(ECO_BUILD)/metal_routed.def: $(ECO_BUILD)/patched.def flow/eco/metal_route.tcl $(ECO_COMMON)
	@rm -f $(ECO_BUILD)/metal_route_drc.rpt
	$(call run-stage,$(ECO)_route,$(ECO_ENV) $(LAYOUT) flow/eco/metal_route.tcl)
	$(call router-drc,$(ECO_BUILD)/metal_route_drc.rpt,$@)
	@grep "^metal_route:" $(FLOW_BUILD)/$(ECO)_route.log

$(ECO_BUILD)/eco.def: $(ECO_BUILD)/metal_routed.def flow/eco/splice_def.py
	python3 flow/eco/splice_def.py $(ECO_BUILD)/patched.def $< $(ECO_BUILD)/edits.txt $@

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.sdc $(ECO_BUILD)/placed.def &: \
    $(ECO_BUILD)/eco.def flow/eco/metal_finish.tcl flow/settings/finish.tcl $(ECO_COMMON)
	$(call run-stage,$(ECO)_finish,$(ECO_ENV) $(LAYOUT) flow/eco/metal_finish.tcl)
	@grep "^metal_finish:" $(FLOW_BUILD)/$(ECO)_finish.log

# the ECO's timing on its own extraction, by mode; a miss fails
ECO_PORTS = $(shell awk '$$1 == "out" && ($$3 == "port" || $$3 == "drivegate") {print $$4}' $(ECO_DIR)/binding.txt 2>/dev/null)

$(ECO_BUILD)/metal_timing.txt: $(ECO_BUILD)/final.odb flow/eco/metal_timing.tcl flow/corners.tcl $(ECO_COMMON) $(FUNC_SDC) constraints/bss_top.shift.sdc
	@for mode in func shift; do \
	    MODE=$$mode ECO_PORTS='$(ECO_PORTS)' $(ECO_ENV) $(LAYOUT) flow/eco/metal_timing.tcl > $(ECO_BUILD)/metal_timing_$$mode.log 2>&1 \
	        || { grep "^metal_timing:" $(ECO_BUILD)/metal_timing_$$mode.log; tail -n 5 $(ECO_BUILD)/metal_timing_$$mode.log; exit 1; }; \
	done
	@grep -h "^metal_timing:" $(ECO_BUILD)/metal_timing_func.log $(ECO_BUILD)/metal_timing_shift.log | tee $@

# the timing step must fail when every output has 300 ps more outside the
# block
.PHONY: eco-timing-bad
eco-timing-bad: $(ECO_BUILD)/final.odb
	@perl -pe 's/^(set_output_delay .*-max )(\d+)/$$1 . ($$2 + 300)/e' constraints/bss_top.func.sdc > $(ECO_BUILD)/timing_bad.sdc
	@! cmp -s constraints/bss_top.func.sdc $(ECO_BUILD)/timing_bad.sdc || { echo "eco-timing-bad: the port budget was not changed"; exit 1; }
	@if MODE=func SDC=$(ECO_BUILD)/timing_bad.sdc ECO_PORTS='$(ECO_PORTS)' $(ECO_ENV) $(LAYOUT) flow/eco/metal_timing.tcl \
	    > $(ECO_BUILD)/metal_timing_bad.log 2>&1; then echo "eco-timing-bad: output budgets 300 ps short passed"; exit 1; fi
	@grep "^metal_timing: func has" $(ECO_BUILD)/metal_timing_bad.log

endif

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/gds.py $(GDS_LEFS) $(GDS_CELLS)
	$(call run-stage,$(ECO)_gds,klayout -zz -r flow/gds.py -rd design=$(ECO_BUILD)/final.def -rd out=$@ \
	    -rd lyt=$(KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(abspath $(GDS_LEFS))" -rd cells="$(GDS_CELLS)" -rd empty='fakeram7_.*')

# equivalence of the final netlist with the patched RTL
include tools/eco.mk

eco-equivalence: $(ECO_EQUIVALENCE_DIR)/final.pass

$(ECO_EQUIVALENCE_DIR)/in/reference.v: $(ECO_BUILD)/synth/bss_top.v
	@mkdir -p $(@D)
	$(call run-stage,$(ECO)_reference,$(ECO_REFERENCE))

$(ECO_EQUIVALENCE_DIR)/final.pass: $(ECO_BUILD)/final.v $(ECO_EQUIVALENCE_DIR)/in/reference.v $(EQUIVALENCE_INPUTS) \
    $(if $(filter metal,$(ECO_MODE)),flow/eco/rename_flops.py $(ECO_BUILD)/patch_report.txt)
	@rm -f $@
	$(call run-stage,$(ECO)_equivalence,$(eco_prove))
	@cat $@

# The own checks on the ECO database: layers, straps, Vt share, floorplan
# and chains, outline, scan shift and the four-state run of the final
# netlist, equivalence with the patched RTL, the worst paths and the power
# density on the sign-off run's parasitics and activity. Every check runs,
# and the target fails if any of them did.
ECO_SIGNOFF_OUT = build/signoff/$(ECO)
ECO_SPARES_FLAG = $(if $(filter metal,$(ECO_MODE)),--spares-used $(ECO_BUILD)/spares_used.txt)
ECO_SCAN = SCAN_NETLIST=$(ECO_BUILD)/final.v SCAN_CHAINS=$(ECO_BUILD)/scan_chains.txt SCAN_BUILD=$(ECO_BUILD)/scan

eco-checks: $(ECO_BUILD)/final.gds $(if $(filter metal,$(ECO_MODE)),$(ECO_BUILD)/spares_used.txt) $(ECO_BUILD)/placed.def $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/scan_chains.txt
	@status=0; \
	python3 scripts/check_layers.py $(ECO_BUILD)/final.gds || status=1; \
	python3 scripts/check_straps.py $(ECO_BUILD)/final.def --lef $(PLATFORM_BUILD)/asap7_tech_m7.lef || status=1; \
	python3 scripts/check_vt.py $(ECO_BUILD)/final.v || status=1; \
	python3 flow/check_floorplan.py $(ECO_BUILD)/placed.def $(ECO_BUILD)/scan_chains.txt --floorplan $(FLOW_BUILD)/floorplan.def \
	    --reset-flops $(FLOW_BUILD)/reset_flops.txt --fanout-reference $(FLOW_BUILD)/final.def $(ECO_SPARES_FLAG) || status=1; \
	$(MAKE) --no-print-directory eco-check-floorplan-bad || status=1; \
	$(if $(filter metal,$(ECO_MODE)),$(MAKE) --no-print-directory $(ECO_BUILD)/metal_timing.txt eco-timing-bad || status=1;) \
	python3 scripts/check_outline.py $(FLOW_BUILD)/floorplan.def || status=1; \
	$(MAKE) --no-print-directory scan-shift $(ECO_SCAN) || status=1; \
	$(MAKE) --no-print-directory xprop-netlist XPROP_NETLIST=$(ECO_BUILD)/final.v XPROP_BUILD=$(ECO_BUILD)/xprop || status=1; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	$(MAKE) --no-print-directory eco-paths || status=1; \
	$(MAKE) --no-print-directory power-density DENSITY_DEF=$(ECO_BUILD)/final.def SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
	    POWER_BUILD=$(ECO_BUILD)/power || status=1; \
	exit $$status

# The base's routed layout may hold scan enable nets with more loads than
# placement allows, so the ECO is held to adding none above the limit.
# Against the base's placement, whose nets keep to it, the same check must
# fail. A metal-only ECO adds no net, so its check must fail instead when
# the spares that it took are not named.
ifeq ($(ECO_MODE),metal)
eco-check-floorplan-bad: $(ECO_BUILD)/placed.def $(ECO_BUILD)/scan_chains.txt
	@if python3 flow/check_floorplan.py $(ECO_BUILD)/placed.def $(ECO_BUILD)/scan_chains.txt --floorplan $(FLOW_BUILD)/floorplan.def \
	    --reset-flops $(FLOW_BUILD)/reset_flops.txt --fanout-reference $(FLOW_BUILD)/final.def \
	    > $(ECO_BUILD)/check_floorplan_bad.log 2>&1; then \
	    echo "eco-check-floorplan-bad: the ECO's layout passed with its spares taken for unused ones"; exit 1; fi
	@grep "spare groups.*FAIL" $(ECO_BUILD)/check_floorplan_bad.log
else
eco-check-floorplan-bad: $(ECO_BUILD)/placed.def $(ECO_BUILD)/scan_chains.txt $(FLOW_BUILD)/placed.def
	@if python3 flow/check_floorplan.py $(ECO_BUILD)/placed.def $(ECO_BUILD)/scan_chains.txt --floorplan $(FLOW_BUILD)/floorplan.def \
	    --reset-flops $(FLOW_BUILD)/reset_flops.txt --fanout-reference $(FLOW_BUILD)/placed.def \
	    > $(ECO_BUILD)/check_floorplan_bad.log 2>&1; then \
	    echo "eco-check-floorplan-bad: scan enable nets over the limit passed"; exit 1; fi
	@grep "scan enable tree.*FAIL" $(ECO_BUILD)/check_floorplan_bad.log
endif

# the whole sign-off of the ECO, then its own checks
eco-signoff: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/synth/bss_top.v $(ECO_BUILD)/design.json
	@status=0; \
	signoff run $(ECO_CONFIG) -j $(FLOW_THREADS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# sign-off's function checks on the patched copy
eco-function: $(ECO_BUILD)/design.json platform
	signoff run $(ECO_CONFIG) -j $(FLOW_THREADS) --only lock,design,bench --out build/signoff/$(ECO)_function

# the worst paths through the ECO's cells and flops, on the parasitics of
# its sign-off run; one session a corner and mode
ECO_PATHS = $(ECO_BUILD)/paths
ifeq ($(ECO_MODE),metal)
ECO_NEW_FLOPS = $(shell awk '/^  /{print $$3}' $(ECO_BUILD)/patch_report.txt 2>/dev/null)
else
ECO_NEW_FLOPS = $(shell sed -n 's/^  \(.*\) in chain .*/\1/p' $(ECO_BUILD)/patch_report.txt)
endif

eco-paths: $(ECO_BUILD)/final.odb $(ECO_BUILD)/patch_report.txt
	@mkdir -p $(ECO_PATHS)
	@for mode in func shift; do for corner in SS FF; do \
	    CORNER=$$corner MODE=$$mode SPEF=$(ECO_SIGNOFF_OUT)/parasitics/$$corner.spef OUT=$(ECO_PATHS)/$${mode}_$$corner \
	        NEW_FLOPS='$(ECO_NEW_FLOPS)' $(ECO_ENV) $(LAYOUT) flow/eco/paths.tcl > $(ECO_PATHS)/$${mode}_$$corner.log 2>&1 \
	        || { tail -n 20 $(ECO_PATHS)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	@{ for mode in func shift; do \
	    python3 scripts/path_table.py $(ECO_PATHS)/$${mode}_SS.max.json --title "$$mode, setup at SS through the ECO" && \
	    python3 scripts/path_table.py $(ECO_PATHS)/$${mode}_SS.min.json --title "$$mode, hold at SS through the ECO" && \
	    python3 scripts/path_table.py $(ECO_PATHS)/$${mode}_FF.min.json --title "$$mode, hold at FF through the ECO" || exit 1; \
	done; } > $(ECO_PATHS)/paths.txt
	@cat $(ECO_PATHS)/paths.txt

# The hand-off views come from the project's hand-off rules, run in a view
# of the project whose build/flow holds the ECO's layout. The manifest then
# names the ECO and the ECO's own files.
ECO_VIEW = $(ECO_BUILD)/view
ECO_HANDOFF = $(ECO_BUILD)/handoff
ECO_VIEW_FILES = final.odb final.def final.gds final.v final.sdc scan_chains.txt

eco-handoff: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.v $(ECO_BUILD)/scan_chains.txt
	@rm -rf $(ECO_VIEW)
	@mkdir -p $(ECO_VIEW)/build/flow
	@for name in Makefile Makefile.flow flow scripts tools constraints signoff rtl tb tests eco; do \
	    ln -s $(CURDIR)/$$name $(ECO_VIEW)/$$name; done
	@ln -s $(abspath $(PLATFORM_BUILD)) $(ECO_VIEW)/build/platform
	@for name in $(ECO_VIEW_FILES); do ln -s $(abspath $(ECO_BUILD))/$$name $(ECO_VIEW)/build/flow/$$name; done
	GIT_DIR=$$(git rev-parse --absolute-git-dir) GIT_WORK_TREE=$(CURDIR) $(MAKE) --no-print-directory -C $(ECO_VIEW) handoff-views \
	    ECO= FLOW_THREADS=$(FLOW_THREADS) $(addprefix -o build/flow/,$(ECO_VIEW_FILES)) $(addprefix -o ,$(PLATFORM_FILES))
	@rm -rf $(ECO_HANDOFF)
	@cp -r $(ECO_VIEW)/build/handoff $(ECO_HANDOFF)
	@{ sed -n '1p' $(ECO_VIEW)/build/handoff/MANIFEST | sed 's/$$/, functional ECO $(ECO)/'; \
	    echo; echo "eco        $(ECO) on the routed database of $(FLOW_BUILD), patches $(notdir $(ECO_PATCHES))"; \
	    echo "stages     the databases below come from flow/eco/eco.mk (insert, repair, finish), the chains from flow/eco/patch_cones.py"; \
	    sed '1d; s#build/flow/#$(ECO_BUILD)/#g' $(ECO_VIEW)/build/handoff/MANIFEST; } > $(ECO_HANDOFF)/MANIFEST
	@cat $(ECO_HANDOFF)/MANIFEST

endif
