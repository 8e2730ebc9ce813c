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

# Each memory gets a buffer of its own beside its clock pin, fed from the
# same net as the nearest leaf buffer of its clock, so it is clocked at the
# depth of its registers. A memory pin on the leaf net itself loads that
# buffer beyond the clock slew limit.
set memory_buffer [[ord::get_db] findMaster $clock_memory_buffer]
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
    set feed [[$best findITerm A] getNet]
    set name [lindex [split [$memory getName] .] 0]
    set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$name]
    set net [odb::dbNet_create $block clknet_memory_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net

    # beside the pin, in the rows in front of the memory's pin edge
    set bbox [$memory getBBox]
    set side [expr {abs($x - [$bbox xMin]) < abs($x - [$bbox xMax]) ? -1 : 1}]
    set edge [expr {$side < 0 ? [$bbox xMin] : [$bbox xMax]}]
    $buffer setLocation [expr {int($edge + $side * 3 * $dbu)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts "cts: [$memory getName] on its own buffer, fed from [$feed getName] of [$best getName],\
        [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}
detailed_placement -max_displacement $max_displacement

# port budgets now count from the mean arrival of the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/bss_top.func.sdc
set_propagated_clock [all_clocks]
report_clock_skew -digits 1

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

# setup at SS, hold at SS and FF together
repair_design_both_modes
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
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
