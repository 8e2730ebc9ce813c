# Trial, not a stage of the flow: what smaller cells and the regular threshold
# would save on the routed layout where slack allows, on the workload's RTL
# activity at TT (as make power-report maps it). It runs the layout tool's
# power recovery with the last repair's margins, then a plain pass by slack
# (SWAP_SLACK, ps), and gives power and worst slack after each. Cells change
# in memory only, the routed wires stay as extracted, and no database is
# written. make recover-power-trial runs it.
source flow/settings/libraries.tcl
source flow/settings/eco.tcl
set timing_corners {SS FF TT}
source flow/corners.tcl
read_db build/flow/final.odb
source flow/timing.tcl

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/power/recover_power.spef
foreach corner $timing_corners {
    read_spef -corner $corner build/power/recover_power.spef
}
set ::clock_tree_built 1
read_sdc constraints/bss_top.func.sdc
set_propagated_clock [all_clocks]

# the RTL activity on register and memory outputs, as the power report sets it
set activity {}
set file [open build/power/workload_nets.tsv]
while {[gets $file line] >= 0} {
    lassign [split $line \t] name toggles high known
    if {$name eq "#duration"} {
        set duration $toggles
    } else {
        dict set activity $name [list $toggles $high $known]
    }
}
close $file
set clock_period [get_property [get_clocks clk] period]
proc set_activity {pins entry inverted} {
    lassign $entry toggles high known
    set duty [expr {$known > 0 ? double($high) / $known : 0.5}]
    if {$inverted} { set duty [expr {1.0 - $duty}] }
    set_power_activity -pins $pins -activity [expr {$toggles * $::clock_period / $::duration}] -duty $duty
}
proc set_subtree_activity {term entry} {
    foreach load [[$term getNet] getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set_activity [sta::db_to_sta_pin $load] $entry 0
        set inst [$load getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        foreach next [$inst getITerms] {
            if {[$next getIoType] eq "OUTPUT"} {
                set_activity [sta::db_to_sta_pin $next] $entry 0
                set_subtree_activity $next $entry
            }
        }
    }
}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk pclk} || ![dict exists $activity $name]} continue
    lassign [dict get $activity $name] toggles high known
    set_power_activity -input_ports $port -activity [expr {$toggles * $clock_period / $duration}] \
        -duty [expr {$known > 0 ? double($high) / $known : 0.5}]
}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    set name [string map {\\ {}} [[sta::sta_to_db_inst $inst] getName]]
    set register [regexp {^(.*)\$_S?DFFE?_\w+$} $name -> bit]
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set pin_name [lindex [split [get_full_name $pin] /] end]
        if {$register} {
            if {[dict exists $activity $bit]} {
                set_activity $pin [dict get $activity $bit] [expr {$pin_name eq "QN"}]
            }
        } elseif {[dict exists $activity $name.$pin_name]} {
            set entry [dict get $activity $name.$pin_name]
            set_activity $pin $entry 0
            if {[sta::is_clock $pin]} {
                set_subtree_activity [sta::sta_to_db_pin $pin] $entry
            }
        }
    }
}

proc masters {} {
    set count [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set count [$inst getName] [[$inst getMaster] getName]
    }
    return $count
}
proc figures {label} {
    puts "recover_power: $label"
    report_power -corner TT -digits 3
    # the worst over the corners: setup at SS, hold at FF
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_design_area
}

figures before
set before [masters]
repair_timing -recover_power 100 -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
figures "after the layout tool's power recovery"
proc changed_since {before} {
    set changed 0
    set kinds [dict create]
    dict for {name master} [masters] {
        if {[dict exists $before $name] && [dict get $before $name] ne $master} {
            incr changed
            set from [dict get $before $name]
            regexp {_ASAP7_75t_(\w+)$} $from -> from_vt
            regexp {_ASAP7_75t_(\w+)$} $master -> to_vt
            dict incr kinds [expr {$from_vt ne $to_vt ? "threshold $from_vt to $to_vt" : "size"}]
        }
    }
    puts "recover_power: $changed cells changed"
    dict for {kind count} $kinds { puts "recover_power:   $kind: $count" }
}
changed_since $before

# A plain pass by slack: every logic cell whose output has more than
# SWAP_SLACK of setup slack takes the regular threshold, then the smallest
# size of its kind, if such a cell exists and may be used. Registers, clock
# gates, clock tree and port buffers stay.
set swap_slack [expr {[info exists ::env(SWAP_SLACK)] ? $::env(SWAP_SLACK) : 60.0}]
set db [ord::get_db]
proc usable {name} {
    global dont_use_cells db
    if {[$db findMaster $name] eq "NULL"} { return 0 }
    foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} { return 0 }
    }
    return 1
}
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z0-9a-z]+?)x(\d+)(f?)_ASAP7_75t_(L|R)$} $master -> kind size suffix vt]} continue
    if {[regexp {^(SDFH|DFF|ICG|TAP|FILL|DECAP)} $kind] || [$inst isDoNotTouch]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock} continue
    set pins [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    if {[llength $pins] == 0} continue
    set slack [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
    if {$slack eq "INF" || $slack <= $swap_slack} continue
    set best $master
    if {$vt eq "L" && [usable ${kind}x${size}${suffix}_ASAP7_75t_R]} { set best ${kind}x${size}${suffix}_ASAP7_75t_R; set vt R }
    for {set smaller 1} {$smaller < $size} {incr smaller} {
        if {[usable ${kind}x${smaller}${suffix}_ASAP7_75t_$vt]} { set best ${kind}x${smaller}${suffix}_ASAP7_75t_$vt; break }
    }
    if {$best ne $master} {
        $inst swapMaster [$db findMaster $best]
        incr swapped
    }
}
puts "recover_power: $swapped cells swapped with more than $swap_slack ps of setup slack"
figures "after the pass by slack"
changed_since $before
