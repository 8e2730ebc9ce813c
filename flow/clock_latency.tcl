source flow/settings/libraries.tcl
set timing_corners {SS TT FF}
source flow/corners.tcl
read_db build/flow/final.odb
source $platform_dir/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/bss_top.$mode.sdc
set_propagated_clock [all_clocks]

# Earliest and latest arrival at the register clock pins, with the early and
# late derates, and the mean of the midway arrivals that the port budgets
# count from.
set table [open build/power/clock_latency_$mode.tsv w]
puts $table "mode\tclock\tcorner\tearliest_ps\tmean_ps\tlatest_ps"
foreach clock {clk pclk} {
    foreach corner $timing_corners {
        with_output_to_variable text { report_clock_latency -clock $clock -scenes $corner -digits 2 }
        regexp {rise -> rise.*?\n\s*([\d.]+)\s+([\d.]+) latency} $text -> earliest latest
        set mean [format %.2f [mean_clock_arrival $clock $corner]]
        puts $table [join [list $mode $clock $corner $earliest $mean $latest] \t]
    }
}
close $table
