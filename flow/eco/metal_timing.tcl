# A metal-only ECO's timing on its own extraction, by mode: the worst setup
# and hold by corner, slew and capacitance, the paths through the spares
# that the ECO uses and the paths to the output ports that it drives
source flow/settings/libraries.tcl
source flow/corners.tcl
set eco_build $::env(ECO_BUILD)
set mode $::env(MODE)
read_db $eco_build/final.odb
source flow/timing.tcl

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_build/metal_$mode.spef
foreach corner $timing_corners {
    read_spef -corner $corner $eco_build/metal_$mode.spef
}
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/bss_top.$mode.sdc"}]
set_propagated_clock [all_clocks]

# A miss stops the stage: its repair may use spare buffers and delay cells
# only, and is made by hand in the patch or the binding.
set misses 0
foreach corner $timing_corners {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts "metal_timing: $mode $corner setup [format %.1f $setup] hold [format %.1f $hold]"
    if {$setup < 0 || $hold < 0} { incr misses }
}
unset_case_analysis [get_ports scan_en]
with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -violators }
puts $electrical
if {[regexp {VIOLATED} $electrical]} {
    puts "metal_timing: $mode slew or capacitance over the limit"
    incr misses
}
set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports scan_en]

# paths through the spares that the ECO uses
set used {}
set list [open $eco_build/edits.txt]
while {[gets $list line] >= 0} {
    set fields [split [string trim $line] " "]
    if {[lindex $fields 0] eq "connect" && [string match "spare_*" [lindex $fields 1]]} { dict set used [lindex $fields 1] 1 }
}
close $list
set through [get_pins -of_objects [get_cells [dict keys $used]]]
set out [open $eco_build/metal_${mode}_paths.txt w]
foreach side {max min} {
    with_output_to_variable report {
        report_checks -path_delay $side -through $through -group_path_count 10 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -fields {cap slew fanout} -digits 1
    }
    puts $out $report
}
if {$mode eq "func"} {
    foreach port $::env(ECO_PORTS) {
        with_output_to_variable report {
            report_checks -to [get_ports $port] -format full_clock_expanded -fields {cap slew fanout} -digits 1
        }
        puts $out $report
        set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
        puts "metal_timing: $port setup slack at SS [format %.1f [get_property $path slack]] ps"
    }
}
close $out
if {$misses} {
    puts "metal_timing: $mode has $misses misses"
    exit 1
}
