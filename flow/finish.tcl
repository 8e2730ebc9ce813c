source flow/settings/libraries.tcl
source flow/settings/finish.tcl
source flow/libraries.tcl
read_db build/flow/eco.odb

# Every gap in the rows takes a filler. Decap cells are left out, because
# their metal can break spacing to wires that are already routed.
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db build/flow/final.odb
write_def build/flow/final.def
write_verilog -remove_cells $filler_cells build/flow/final.v

# constraints as the final layout resolves them, for the hand-off
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc constraints/bss_top.func.sdc
set_propagated_clock [all_clocks]
write_sdc build/flow/final.sdc
