# wire values and cells that the repairs may not use
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_dont_use $slvt_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

source flow/constrained.tcl

# repair_design passes over nets under case analysis, but sign-off holds the
# scan enable tree to the slew limit in both modes
proc repair_design_both_modes {} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
}

# setup repair, the one step that may take SLVT cells
proc repair_setup {args} {
    unset_dont_use $::slvt_cells
    set_dont_use $::dont_use_cells
    repair_timing -setup {*}$args
    set_dont_use $::slvt_cells
}
