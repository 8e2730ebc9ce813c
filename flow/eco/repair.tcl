source flow/settings/libraries.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
source $::env(ECO_SETTINGS)
set timing_corners $patch_timing_corners
source flow/corners.tcl
read_db $::env(ECO_BUILD)/insert_routed.odb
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

proc report_corners {stage} {
    global timing_corners
    foreach corner $timing_corners {
        puts "eco $stage $corner: setup [format %.1f [worst_slack -max -corner $corner]] ps,\
            hold [format %.1f [worst_slack -min -corner $corner]] ps"
    }
}

time_extracted $::env(ECO_BUILD)/repair_before.spef
set ::clock_tree_built 1
read_sdc constraints/bss_top.func.sdc
set_propagated_clock [all_clocks]
report_corners before
report_tns -digits 1
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -through [get_pins $::env(ECO_PREFIX)*/*] -group_path_count 10 -digits 1 > $::env(ECO_BUILD)/repair_before_new_paths.txt

# each cell's master and place before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The released cells are held while the repair works on the ECO's own
# cells, so that it neither moves, resizes nor rebuilds logic outside the
# patch; the cells that the released layout already held stay held.
set added [dict create]
set edits [open $::env(ECO_BUILD)/patch.txt]
while {[gets $edits line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "cell"} {
        dict set added [lindex $fields 1] 1
    }
}
close $edits
set released {}
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend released $inst
    }
}

global_route -start_incremental
repair_design_both_modes
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst $released {
    $inst setDoNotTouch 0
}

# The repair's own cells take the ECO's prefix, so that the frozen check
# can name them.
set count 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst rename $::env(ECO_PREFIX)repair_[incr count]
    }
}

# Unchanged cells stay where they are, so only new and resized cells move.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        incr changed
    }
}
puts "eco: $changed cells added or resized by the repair"
detailed_placement -max_displacement $max_displacement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_connect

# nets whose pins were added, resized or moved are routed again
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
puts "eco: [dict size $touched] nets routed again by the repair"
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $::env(ECO_BUILD)/repair_congestion.rpt
detailed_route -output_drc $::env(ECO_BUILD)/repair_drc.rpt -droute_time_limit $route_time_limit
write_db $::env(ECO_BUILD)/repair.odb

time_extracted $::env(ECO_BUILD)/repair_after.spef
report_corners after
report_tns -digits 1
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -through [get_pins $::env(ECO_PREFIX)*/*] -group_path_count 10 -digits 1 > $::env(ECO_BUILD)/repair_after_new_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $::env(ECO_BUILD)/repair_after_hold_paths.txt
