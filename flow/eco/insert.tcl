source flow/settings/libraries.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/finish.tcl
source $::env(ECO_SETTINGS)
source flow/libraries.tcl
read_db build/flow/final.odb
source flow/timing.tcl

set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers
global_route -start_incremental

# nets whose pins change lose their wires below
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
    }
}

proc touch_inst {inst} {
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}

proc net_named {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# The edits come from the functional comparison of the new netlist with
# this database: cells to remove, new cells at the mean place of what they
# connect to, and pins to connect.
set edits [open $::env(ECO_BUILD)/patch.txt]
set added [dict create]
while {[gets $edits line] >= 0} {
    set fields [split $line " "]
    switch [lindex $fields 0] {
        remove {
            set inst [$block findInst [lindex $fields 1]]
            foreach iterm [$inst getITerms] { touch [$iterm getNet] }
            odb::dbInst_destroy $inst
        }
        cell {
            lassign $fields - name master x y
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set added $name 1
        }
        connect {
            lassign $fields - name pin net_name
            set iterm [[$block findInst $name] findITerm $pin]
            touch [$iterm getNet]
            $iterm disconnect
            set net [net_named $net_name]
            $iterm connect $net
            touch $net
        }
        port {
            lassign $fields - name net_name
            set bterm [$block findBTerm $name]
            touch [$bterm getNet]
            set net [net_named $net_name]
            $bterm connect $net
            touch $net
        }
    }
}
close $edits
puts "eco: [dict size $added] cells added"

# nets left without pins go
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr emptied
    }
}
puts "eco: $emptied nets without pins removed"

# Only the new cells move: every other cell is locked while they are
# legalized next to the logic that they serve.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement $patch_max_displacement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_connect

# A first repair on placement estimates sizes and buffers the new logic.
# The released cells are held, so that it neither sizes, moves nor rebuilds
# them, and every cell returns to its place before the new ones are
# legalized again.
set ::clock_tree_built 1
read_sdc constraints/bss_top.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set released {}
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend released $inst
    }
}
repair_design_both_modes
repair_timing -setup -setup_margin $patch_place_setup_margin
foreach inst $released {
    $inst setDoNotTouch 0
}
report_worst_slack -max -digits 1
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        $inst rename $::env(ECO_PREFIX)place_[incr count]
        touch_inst $inst
    } else {
        $inst setLocation {*}[lindex [dict get $before $name] 1]
        if {[dict exists $added $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            touch_inst $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
detailed_placement -max_displacement $patch_repair_displacement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_connect
write_db $::env(ECO_BUILD)/insert.odb

# touched nets are routed again
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset touched $name
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $::env(ECO_BUILD)/insert_congestion.rpt
detailed_route -output_drc $::env(ECO_BUILD)/insert_drc.rpt -droute_time_limit $route_time_limit
write_db $::env(ECO_BUILD)/insert_routed.odb
