# A metal-only ECO's final views, from the spliced DEF: the base's cells and
# fill in their places, the base's wires, and the touched nets' new wiring
source flow/settings/libraries.tcl
source flow/settings/finish.tcl
source flow/libraries.tcl
set eco_build $::env(ECO_BUILD)
read_def $eco_build/eco.def
set block [ord::get_db_block]

# the router's rule check of the whole routed layout, in windows
drt::check_drc -output_file $eco_build/metal_drc.rpt
set report [open $eco_build/metal_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "metal_finish: $markers rule markers on the final layout"

write_db $eco_build/final.odb
write_def $eco_build/final.def
write_verilog -remove_cells $filler_cells $eco_build/final.v

# constraints as the final layout resolves them, for the hand-off
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc constraints/bss_top.func.sdc
set_propagated_clock [all_clocks]
write_sdc $eco_build/final.sdc

# the floorplan check reads placement and connections from a DEF without
# wires, as at the placement stage
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
write_def $eco_build/placed.def
