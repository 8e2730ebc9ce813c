# synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# placement and routing, by OpenROAD's commands
LAYOUT = laypnr -threads $(FLOW_THREADS) -no_splash -exit

# equivalence of a netlist with the RTL
EQUIVALENCE_DIR = $(FLOW_BUILD)/eqcheck
EQUIVALENCE_LIBERTY = $(foreach vt,LVT RVT SLVT, \
    $(KIT_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(KIT_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(foreach macro,fakeram7_64x256 fakeram7_256x256 fakeram7_2048x39,$(KIT_DIR)/lib/NLDM/$(macro).lib)

# The reference is the RTL without the scan outputs, which the netlist drives
# and the RTL ties low. The checker refuses inputs in its own folder or behind
# a link, so it runs in the real folder with its inputs in in/.
REFERENCE = gatesyn ref --top bss_top $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) --remove-port scan_out \
    --findings $(EQUIVALENCE_DIR)/in/findings.txt -o $(EQUIVALENCE_DIR)/in/reference.v $(RTL_SYNTH_SOURCES) \
    && rm -rf $(EQUIVALENCE_DIR)/in/stages && cp -r $(FLOW_BUILD)/synth/stages $(EQUIVALENCE_DIR)/in/stages

# prove NAME: the netlist build/flow/NAME.v against the reference; the pass
# file keeps the verdict
EQUIVALENCE_INPUTS = tools/eqcheck_job.py tools/strip_ports.py
prove = python3 tools/strip_ports.py $(FLOW_BUILD)/$(1).v $(EQUIVALENCE_DIR)/in/$(1).v scan_out \
    && python3 tools/eqcheck_job.py --netlist in/$(1).v --findings $(EQUIVALENCE_DIR)/in/findings.txt \
        --threads $(FLOW_THREADS) --liberty $(EQUIVALENCE_LIBERTY) --out $(EQUIVALENCE_DIR)/$(1).yaml \
    && cd $$(realpath $(EQUIVALENCE_DIR)) \
    && { eqcheck --config $(1).yaml > $(1).log 2>&1 || { tail -n 20 $(1).log; exit 1; }; } \
    && grep Verdict $(1).log > $(1).pass

# simulate TOP, SOURCES, OPTION FILES: four states, and gates without delays
SIMULATION_THREADS ?= 4
SIMULATION_SEED ?= 1
simulate = poppy sim --timescale 1ns/1ps -nospecify --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS) \
    --seed $(SIMULATION_SEED) --top $(1) $(addprefix -f ,$(3)) $(2)
