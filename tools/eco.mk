# equivalence of an ECO's final netlist with its patched RTL, as for the
# base netlists, with the patched copy's sources and synthesis stages
ECO_EQUIVALENCE_DIR = $(ECO_BUILD)/eqcheck
ECO_RTL_SOURCES = $(shell sed -e 's/\#.*//' -e 's://.*::' $(ECO_BUILD)/files.f | grep -v '^[[:space:]]*[-+]' | grep -v '/rtl/models/' | grep .)

ECO_REFERENCE = gatesyn ref --top bss_top $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) --remove-port scan_out \
    --findings $(ECO_EQUIVALENCE_DIR)/in/findings.txt -o $(ECO_EQUIVALENCE_DIR)/in/reference.v $(ECO_RTL_SOURCES) \
    && rm -rf $(ECO_EQUIVALENCE_DIR)/in/stages && cp -r $(ECO_BUILD)/synth/stages $(ECO_EQUIVALENCE_DIR)/in/stages

eco_prove = python3 tools/strip_ports.py $(ECO_BUILD)/final.v $(ECO_EQUIVALENCE_DIR)/in/final.v scan_out \
    $(if $(filter metal,$(ECO_MODE)),&& python3 flow/eco/rename_flops.py $(ECO_EQUIVALENCE_DIR)/in/final.v \
        $(ECO_BUILD)/patch_report.txt $(ECO_BUILD)/synth/bss_top.v) \
    && python3 tools/eqcheck_job.py --netlist in/final.v --findings $(ECO_EQUIVALENCE_DIR)/in/findings.txt \
        --threads $(FLOW_THREADS) --liberty $(EQUIVALENCE_LIBERTY) --out $(ECO_EQUIVALENCE_DIR)/final.yaml \
    && cd $$(realpath $(ECO_EQUIVALENCE_DIR)) \
    && { eqcheck --config final.yaml > final.log 2>&1 || { tail -n 20 final.log; exit 1; }; } \
    && grep Verdict final.log > final.pass

# a metal-only ECO's patch module, built from the spare cells' logic masters
SYNTHESIZE_PATCH = gatesyn tools/synth_patch.tcl
