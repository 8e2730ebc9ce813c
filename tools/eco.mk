# equivalence of ECO 1's final netlist with the patched RTL, as for the
# released netlists, with the patched copy's sources and synthesis stages
ECO1_EQUIVALENCE_DIR = $(ECO1)/eqcheck
ECO1_RTL_SOURCES = $(shell sed -e 's/\#.*//' -e 's://.*::' $(ECO1)/files.f | grep -v '^[[:space:]]*[-+]' | grep -v '/rtl/models/' | grep .)

ECO1_REFERENCE = gatesyn ref --top bss_top $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) --remove-port scan_out \
    --findings $(ECO1_EQUIVALENCE_DIR)/in/findings.txt -o $(ECO1_EQUIVALENCE_DIR)/in/reference.v $(ECO1_RTL_SOURCES) \
    && rm -rf $(ECO1_EQUIVALENCE_DIR)/in/stages && cp -r $(ECO1)/synth/stages $(ECO1_EQUIVALENCE_DIR)/in/stages

eco1_prove = python3 tools/strip_ports.py $(ECO1)/final.v $(ECO1_EQUIVALENCE_DIR)/in/final.v scan_out \
    && python3 tools/eqcheck_job.py --netlist in/final.v --findings $(ECO1_EQUIVALENCE_DIR)/in/findings.txt \
        --threads $(FLOW_THREADS) --liberty $(EQUIVALENCE_LIBERTY) --out $(ECO1_EQUIVALENCE_DIR)/final.yaml \
    && cd $$(realpath $(ECO1_EQUIVALENCE_DIR)) \
    && { eqcheck --config final.yaml > final.log 2>&1 || { tail -n 20 final.log; exit 1; }; } \
    && grep Verdict final.log > final.pass
