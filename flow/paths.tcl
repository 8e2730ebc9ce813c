source flow/settings/libraries.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set timing_corners [list $corner]
source flow/corners.tcl
read_db build/flow/final.odb
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc constraints/bss_top.$mode.sdc
set_propagated_clock [all_clocks]

# the worst ten endpoints of each side, with input pins so that the wire
# delay of each stage can be told from the cell delay
set out $::env(OUT)
foreach side {max min} {
    with_output_to_variable report {
        report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
            -sort_by_slack -fields {input_pins} -format json -digits 4
    }
    set channel [open $out.$side.json w]
    puts $channel $report
    close $channel
}

# every clock gate's enable, worst path each
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "direction == input && name == ENA"]
foreach side {max min} {
    with_output_to_variable report {
        report_checks -path_delay $side -to $gate_enables -group_path_count [llength $gate_enables] -endpoint_path_count 1 \
            -unique_paths_to_endpoint -sort_by_slack -fields {input_pins} -format json -digits 4
    }
    set channel [open $out.gates.$side.json w]
    puts $channel $report
    close $channel
}
puts "paths: [llength $gate_enables] clock gate enables"
