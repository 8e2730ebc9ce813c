source flow/settings/libraries.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set timing_corners [list $corner]
if {[info exists ::env(VT_FLAVOURS)]} {
    set vt_flavours $::env(VT_FLAVOURS)
}
source flow/corners.tcl
read_db $::env(LAYOUT_DB)
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc constraints/bss_top.$mode.sdc
if {$::env(PROPAGATED) == 1} {
    set_propagated_clock [all_clocks]
}

# every endpoint under the slack bound, worst path each
set out $::env(OUT)
with_output_to_variable report {
    report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint \
        -slack_max $::env(SLACK_MAX) -sort_by_slack -format summary -digits 2
}
set channel [open $out.max.txt w]
puts $channel $report
close $channel

# memory inputs and outputs, whatever their slack
set memories [get_cells -filter "ref_name =~ fakeram7_*" *]
set memory_inputs [get_pins -of_objects $memories -filter "direction == input"]
set memory_outputs [get_pins -of_objects $memories -filter "direction == output"]
with_output_to_variable report {
    report_checks -path_delay max -to $memory_inputs -group_path_count 100000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -sort_by_slack -format summary -digits 2
}
set channel [open $out.memory_inputs.txt w]
puts $channel $report
close $channel

with_output_to_variable report {
    report_checks -path_delay max -from $memory_outputs -group_path_count 100000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -sort_by_slack -format summary -digits 2
}
set channel [open $out.memory_outputs.txt w]
puts $channel $report
close $channel

report_worst_slack -max
report_tns -max
