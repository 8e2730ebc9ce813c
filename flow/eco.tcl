source flow/settings/libraries.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
source flow/corners.tcl
read_db build/flow/route.odb
source flow/timing.tcl

# Timing sees extracted wires only once they are read back from a SPEF.
proc time_extracted {spef} {
    global platform_dir timing_corners
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner $timing_corners {
        read_spef -corner $corner $spef
    }
}

time_extracted build/flow/eco_before.spef
set ::clock_tree_built 1
read_sdc constraints/bss_top.func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > build/flow/eco_before_paths.txt

# each cell's master and place before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
set_max_fanout $max_fanout [current_design]
repair_design_both_modes
repair_setup -setup_margin $eco_setup_margin
repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin

# Unchanged cells stay where they are, so only new and resized cells move.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] cells added or resized"
detailed_placement -max_displacement $max_displacement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_connect

# nets whose pins were added, resized or moved lose their wires and are
# routed again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
puts "eco: [dict size $touched] nets routed again"
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file build/flow/eco_congestion.rpt
detailed_route -output_drc build/flow/eco_drc.rpt -droute_time_limit $route_time_limit
write_db build/flow/eco.odb

time_extracted build/flow/eco_after.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > build/flow/eco_after_paths.txt
