source flow/settings/libraries.tcl
source flow/settings/finish.tcl
source flow/libraries.tcl
read_db $::env(ECO_BUILD)/repair.odb

filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $::env(ECO_BUILD)/final.odb
write_def $::env(ECO_BUILD)/final.def
write_verilog -remove_cells $filler_cells $::env(ECO_BUILD)/final.v

# constraints as the final layout resolves them, for the hand-off
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc constraints/bss_top.func.sdc
set_propagated_clock [all_clocks]
write_sdc $::env(ECO_BUILD)/final.sdc

# the floorplan check reads placement and connections from a DEF without
# wires, as at the placement stage
foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
write_def $::env(ECO_BUILD)/placed.def
