source flow/settings/libraries.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set timing_corners [list $corner]
source flow/corners.tcl
read_db $::env(ECO_BUILD)/final.odb
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc constraints/bss_top.$mode.sdc
set_propagated_clock [all_clocks]

# the worst ten endpoints of each side among the paths through the ECO's
# cells, its new flops included
set new_logic [get_pins -of_objects [get_cells [list $::env(ECO_PREFIX)* {*}$::env(NEW_FLOPS)]]]
set out $::env(OUT)
foreach side {max min} {
    with_output_to_variable report {
        report_checks -path_delay $side -through $new_logic -group_path_count 10 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -sort_by_slack -fields {input_pins} -format json -digits 4
    }
    set channel [open $out.$side.json w]
    puts $channel $report
    close $channel
}
