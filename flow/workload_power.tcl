source flow/settings/libraries.tcl
set timing_corners TT
source flow/corners.tcl
source flow/unit_rule.tcl
read_db build/flow/final.odb
source $platform_dir/setRC.tcl

set ::clock_tree_built 1
read_sdc constraints/bss_top.func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# The workload's activity comes from the RTL, flattened to the names that the
# netlist keeps: each register's output takes the activity of its RTL bit, a
# memory's or clock gate's output that of its pin in the RTL, and each input
# port its own. The timer propagates it through the logic between them.
set out build/power
set activity {}
set file [open $out/workload_nets.tsv]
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

foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk pclk} || ![dict exists $activity $name]} continue
    lassign [dict get $activity $name] toggles high known
    set_power_activity -input_ports $port -activity [expr {$toggles * $clock_period / $duration}] \
        -duty [expr {$known > 0 ? double($high) / $known : 0.5}]
}

# A gated clock's activity holds down its subtree to the register clock
# pins, which the timer would otherwise give the full clock.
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

set mapped {registers 0 unmapped_registers 0 outputs 0 gated_clocks 0}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    set name [string map {\\ {}} [[sta::sta_to_db_inst $inst] getName]]
    set register [regexp {^(.*)\$_S?DFFE?_\w+$} $name -> bit]
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set pin_name [lindex [split [get_full_name $pin] /] end]
        if {$register} {
            if {[dict exists $activity $bit]} {
                set_activity $pin [dict get $activity $bit] [expr {$pin_name eq "QN"}]
                dict incr mapped registers
            } else {
                dict incr mapped unmapped_registers
            }
        } elseif {[dict exists $activity $name.$pin_name]} {
            set entry [dict get $activity $name.$pin_name]
            set_activity $pin $entry 0
            dict incr mapped outputs
            if {[sta::is_clock $pin]} {
                set_subtree_activity [sta::sta_to_db_pin $pin] $entry
                dict incr mapped gated_clocks
            }
        }
    }
}
dict for {kind count} $mapped { puts "activity mapped: $kind $count" }
report_power -digits 3

# each cell's power at its place, and whether it drives a clock net
set scene [sta::cmd_scene]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tunit\tclock\tx_um\ty_um\twidth_um\theight_um\tinternal_w\tswitching_w\tleakage_w"
set origins {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    set db_inst [sta::sta_to_db_inst $inst]
    set name [string map {\\ {}} [$db_inst getName]]
    set master [$db_inst getMaster]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        dict incr origins [lindex [get_property $pin activity] 2]
    }
    set clock [drives_clock $inst]
    set unit [unit_of_cell $db_inst $name]
    set box [$db_inst getBBox]
    set place [lmap value [list [$box xMin] [$box yMin] [$box getDX] [$box getDY]] { expr {double($value) / $micron} }]
    lassign [sta::instance_power $inst $scene] internal switching leakage
    puts $table [join [list $name [$master getName] $unit $clock {*}$place $internal $switching $leakage] \t]
}
close $table
dict for {origin count} $origins { puts "activity from $origin: $count pins" }

# Static drop with the memories at their estimated power, which replaces
# their Liberty figures, fed at the sign-off configuration's points.
set memory_mw {fakeram7_256x256 3.0 fakeram7_2048x39 2.0 fakeram7_64x256 1.5}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $memory_mw $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $memory_mw $master] / 1000.0}]
    }
}
set sources [open signoff/bss_top.sources.toml]
set text [read $sources]
close $sources
foreach {net volts} {VDD 0.7 VSS 0.0} {
    regexp "sources\\.$net = \\\[(\[^\n\]*)\\\]" $text -> points
    set file $out/[string tolower $net].vsrc
    set points_file [open $file w]
    foreach {x y} [regexp -all -inline {[\d.]+} [regsub -all {"M7"} $points ""]] {
        puts $points_file "$x,$y,1,$volts"
    }
    close $points_file
    analyze_power_grid -net $net -vsrc $file -voltage_file $out/[string tolower $net]_voltage.csv
}
