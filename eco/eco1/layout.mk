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
    $(FLOW_BUILD)/scan_chains.txt eco/eco1/patch_cones.py
	$(call run-stage,eco1_patch,python3 eco/eco1/patch_cones.py $(ECO1)/layout.cells $(ECO1)/new.cells \
	    $(FLOW_BUILD)/scan_chains.txt --liberty $(CELL_LIBERTY) --patch $(ECO1)/patch.txt \
	    --chains-out $(ECO1)/scan_chains.txt --report $(ECO1)/patch_report.txt)
	@cat $(ECO1)/patch_report.txt | grep -v '^  '

$(ECO1)/insert_routed.odb: $(ECO1)/patch.txt $(FLOW_BUILD)/final.odb eco/eco1/insert.tcl flow/settings/place.tcl \
    flow/settings/route.tcl flow/settings/finish.tcl $(ECO1_COMMON)
	$(call run-stage,eco1_insert,$(LAYOUT) eco/eco1/insert.tcl)
	@grep "^eco1:" $(FLOW_BUILD)/eco1_insert.log

$(ECO1)/repair.odb: $(ECO1)/insert_routed.odb eco/eco1/repair.tcl flow/settings/eco.tcl flow/settings/cts.tcl \
    flow/corners.tcl $(ECO1_COMMON) $(FUNC_SDC)
	$(call run-stage,eco1_repair,$(LAYOUT) eco/eco1/repair.tcl)
	@grep "^eco1[: ]" $(FLOW_BUILD)/eco1_repair.log

$(ECO1)/final.odb $(ECO1)/final.def $(ECO1)/final.v $(ECO1)/final.sdc &: $(ECO1)/repair.odb eco/eco1/finish.tcl \
    flow/settings/finish.tcl $(ECO1_COMMON)
	$(call run-stage,eco1_finish,$(LAYOUT) eco/eco1/finish.tcl)

$(ECO1)/final.gds: $(ECO1)/final.def flow/gds.py $(GDS_LEFS) $(GDS_CELLS)
	$(call run-stage,eco1_gds,klayout -zz -r flow/gds.py -rd design=$(ECO1)/final.def -rd out=$@ \
	    -rd lyt=$(KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(abspath $(GDS_LEFS))" -rd cells="$(GDS_CELLS)" -rd empty='fakeram7_.*')
