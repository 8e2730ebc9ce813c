source flow/settings/libraries.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/corners.tcl
read_db build/flow/place.odb
read_sdc constraints/bss_top.func.sdc
source flow/timing.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock wires estimated on M5, where the tree routes
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement

# The memories leave the clock net while the tree is built, so that the
# builder makes no separate macro tree that would clock them apart from their
# registers. They are hung on the register tree below.
set memories {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend memories $inst [[$pin getNet] getName]
    $pin disconnect
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# Each memory is clocked ahead of its registers, through a branch of its own
# that starts clock_memory_levels above the leaf buffer nearest to it. A
# memory's hold time exceeds a flop's clock-to-output at FF, so at the depth
# of its registers every memory input needs hold buffers.
set memory_buffer [[ord::get_db] findMaster $clock_memory_buffer]
set trunks [dict create]
foreach {memory root} $memories {
    set pin [$memory findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach net [$block getNets] {
        if {![regexp "^clknet_leaf_\\d+_${root}\$" [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [$iterm getInst]
                set best_distance $distance
            }
        }
    }
    set name [lindex [split [$memory getName] .] 0]
    set feed [[$best findITerm A] getNet]
    for {set level 0} {$level < [dict get $clock_memory_levels $name]} {incr level} {
        set driver [$feed getFirstOutput]
        if {$driver eq "NULL"} break
        set feed [[[$driver getInst] findITerm A] getNet]
    }

    # the tree's pin on that net nearest to the memory
    set tap_distance ""
    foreach iterm [$feed getITerms] {
        if {[string match clkbuf_memory_* [[$iterm getInst] getName]]} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$tap_distance eq "" || $distance < $tap_distance} {
            set tap_distance $distance
            set tap [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            set tap_x $pin_x
            set tap_y $pin_y
        }
    }

    # A buffer at that pin, one in front of the memory's pin edge and the
    # rest evenly between, at most clock_memory_step apart. Branches that
    # start at one pin share its buffer, because each load on an upper net
    # of the tree delays every register below it.
    set bbox [$memory getBBox]
    set side [expr {abs($x - [$bbox xMin]) < abs($x - [$bbox xMax]) ? -1 : 1}]
    set end_x [expr {($side < 0 ? [$bbox xMin] : [$bbox xMax]) + $side * 3 * $dbu}]
    set span [expr {abs($end_x - $tap_x) + abs($y - $tap_y)}]
    set count [expr {max(2, 1 + int(ceil($span / double($clock_memory_step * $dbu))))}]
    if {[dict exists $trunks $tap]} {
        set net [dict get $trunks $tap]
        set first 1
    } else {
        set net $feed
        set first 0
    }
    for {set index $first} {$index < $count} {incr index} {
        if {$index == 0} {
            set label trunk_[dict size $trunks]
        } elseif {$index < $count - 1} {
            set label ${name}_$index
        } else {
            set label $name
        }
        set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$label]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block clknet_memory_$label]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        set share [expr {$index / double($count - 1)}]
        $buffer setLocation [expr {int($tap_x + $share * ($end_x - $tap_x))}] [expr {int($tap_y + $share * ($y - $tap_y))}]
        $buffer setPlacementStatus PLACED
        if {$index == 0} {
            dict set trunks $tap $net
        }
    }
    $pin connect $net
    puts "cts: [$memory getName] on a branch of $count buffers from [$feed getName],\
        [format %.1f [expr {$tap_distance / double($dbu)}]] um away"
}
detailed_placement -max_displacement $max_displacement

# port budgets now count from the mean arrival of the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/bss_top.func.sdc
set_propagated_clock [all_clocks]
report_clock_skew -digits 1

# each memory's clock arrival, latest at SS and earliest at FF, and the worst
# slack of its inputs and outputs over the corners, before the hold repair
foreach {memory root} $memories {
    set name [$memory getName]
    set slacks {}
    foreach direction {input output} {
        set pins [get_pins -of_objects [get_cells $name] -filter "direction == $direction && name != clk"]
        foreach side {max min} {
            lappend slacks [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_$side}]]
        }
    }
    set clock [get_pins $name/clk]
    puts [format "cts: %s clock %.1f ps at SS, %.1f at FF; inputs setup %.1f hold %.1f; outputs setup %.1f hold %.1f" \
        $name [get_property $clock arrival_max_rise] [get_property $clock arrival_min_rise] {*}$slacks]
}

# Sign-off wants a buffer between every port and the logic, and the setup
# repair of placement removed some. Those ports get one back, and every port
# buffer is kept out of the repairs that follow.
set restored 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set cells [lmap iterm [$net getITerms] {$iterm getInst}]
    set buffer [lindex $cells 0]
    if {[llength $cells] == 1 && [regexp {^BUF} [[$buffer getMaster] getName]]} {
        set_dont_touch [$buffer getName]
        continue
    }
    if {[$bterm getIoType] ne "INPUT"} continue
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_$name -net_name port_$name]
    set_dont_touch [get_name $buffer]
    incr restored
}
puts "cts: $restored input ports given their buffer back"

# The fanout bound of placement holds in every later repair. Without it
# the setup repair takes buffers out of the scan enable tree, whose nets
# it does not time in functional mode.
set_max_fanout $max_fanout [current_design]

# setup at SS, then hold at SS and FF
repair_design_both_modes
repair_setup -setup_margin $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner $timing_corners {
    puts "cts: corner $corner"
    report_clock_skew -corner $corner -digits 1
}
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > build/flow/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> build/flow/cts_paths.txt
report_design_area

write_db build/flow/cts.odb
