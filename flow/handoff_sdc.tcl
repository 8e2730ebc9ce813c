source flow/settings/libraries.tcl
set mode $::env(MODE)
set timing_corners {SS TT FF}
source flow/corners.tcl
read_db build/flow/final.odb
source $platform_dir/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# The port delays count from the register nearest the mean clock arrival. With
# every corner loaded, the register chosen is the one nearest at all three.
set ::clock_tree_built 1
read_sdc constraints/bss_top.$mode.sdc
set references [open build/handoff/work/$mode.references w]
foreach clock {clk pclk} {
    set pin [lindex [at_mean_arrival $clock] end]
    puts $references "$clock [get_full_name $pin]"
}
close $references
