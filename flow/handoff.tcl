source flow/settings/libraries.tcl
set corner $::env(CORNER)
set timing_corners [list $corner]
source flow/corners.tcl
read_db build/flow/final.odb
source $platform_dir/setRC.tcl

# parasitics of the routed layout
# The rules hold one process corner, so the corners differ by their cells and
# not by their wires. The timer sees the wires only through the SPEF that is
# read back.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/handoff/bss_top_$corner.spef
read_spef build/handoff/bss_top_$corner.spef

# The views are timed without the driving cell of the constraints, which
# would put the slow library's buffer delay into every input arc.
rename set_driving_cell driving_cell_of_constraints
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/bss_top.func.sdc
rename set_driving_cell {}
rename driving_cell_of_constraints set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name bss_top_$corner build/handoff/bss_top_$corner.lib
