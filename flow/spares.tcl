# Spare cell groups, fixed on free row sites before global placement, so
# that placement flows round them and every later database keeps their
# places (the floorplan chapter, section Spare cells). Also marks the
# revision's tie cells dont_touch.
source flow/settings/libraries.tcl
source flow/settings/floorplan.tcl
source flow/settings/spares.tcl
source flow/libraries.tcl
read_db build/flow/scan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [list [[$block getDieArea] xMax] [[$block getDieArea] yMax]] die_x die_y

# rows, each with its taken spans in sites: taps, end caps, macros and
# blockages
set rows {}
foreach row [$block getRows] {
    set site [$row getSite]
    set box [$row getBBox]
    lappend rows [dict create row $row x0 [$box xMin] y0 [$box yMin] x1 [$box xMax] y1 [$box yMax] \
        step [$row getSpacing] orient [$row getOrient] sites [$row getSiteCount] taken {}]
}
set blocked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the taken spans of each row, as [first, last) site indexes
set index 0
foreach entry $rows {
    set spans {}
    dict with entry {
        foreach box $blocked {
            lassign $box bx0 by0 bx1 by1
            if {$by1 <= $y0 || $by0 >= $y1 || $bx1 <= $x0 || $bx0 >= $x1} continue
            set first [expr {max(0, ($bx0 - $x0) / $step)}]
            set last [expr {min($sites, ($bx1 - $x0 + $step - 1) / $step)}]
            lappend spans [list $first $last]
        }
    }
    lset rows $index [dict replace $entry taken $spans]
    incr index
}

proc is_free {row_index first count} {
    global rows
    set entry [lindex $rows $row_index]
    if {$first < 0 || $first + $count > [dict get $entry sites]} { return 0 }
    foreach span [dict get $entry taken] {
        lassign $span a b
        if {$first < $b && $a < $first + $count} { return 0 }
    }
    return 1
}

proc take {row_index first count} {
    global rows
    set entry [lindex $rows $row_index]
    dict lappend entry taken [list $first [expr {$first + $count}]]
    lset rows $row_index $entry
}

# free row area of a box, in um2, and its centre of area
proc free_rows {x0 y0 x1 y1} {
    global rows dbu
    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $rows {
        set ry0 [dict get $entry y0]
        set ry1 [dict get $entry y1]
        set cy [expr {($ry0 + $ry1) / 2.0}]
        if {$cy < $y0 || $cy >= $y1} continue
        set rx0 [dict get $entry x0]
        set step [dict get $entry step]
        set first [expr {max(0, int(ceil(double($x0 - $rx0) / $step)))}]
        set last [expr {min([dict get $entry sites], int(floor(double($x1 - $rx0) / $step)))}]
        if {$last <= $first} continue
        # free sites in [first, last)
        set marks [lrepeat [expr {$last - $first}] 1]
        foreach span [dict get $entry taken] {
            lassign $span a b
            for {set k [expr {max($a, $first)}]} {$k < min($b, $last)} {incr k} {
                lset marks [expr {$k - $first}] 0
            }
        }
        set height [expr {double($ry1 - $ry0) / $dbu}]
        for {set k 0} {$k < [llength $marks]} {incr k} {
            if {![lindex $marks $k]} continue
            set site_area [expr {$height * $step / double($dbu)}]
            set area [expr {$area + $site_area}]
            set sum_x [expr {$sum_x + $site_area * ($rx0 + ($first + $k + 0.5) * $step)}]
            set sum_y [expr {$sum_y + $site_area * $cy}]
        }
    }
    if {$area == 0} { return [list 0 0 0] }
    return [list $area [expr {$sum_x / $area}] [expr {$sum_y / $area}]]
}

# the free place nearest to (cx, cy) for a cell of this many sites, within
# the search distance
proc nearest_place {cx cy count} {
    global rows spare_search
    set best {}
    set best_cost 1e99
    set index 0
    foreach entry $rows {
        set ry [expr {([dict get $entry y0] + [dict get $entry y1]) / 2.0}]
        set step [dict get $entry step]
        set dy [expr {abs($ry - $cy)}]
        if {$dy > $spare_search * $step} { incr index; continue }
        set centre [expr {int(round(($cx - [dict get $entry x0]) / double($step) - $count / 2.0))}]
        for {set offset 0} {$offset <= $spare_search} {incr offset} {
            set found 0
            foreach first [list [expr {$centre - $offset}] [expr {$centre + $offset}]] {
                if {[is_free $index $first $count]} {
                    set x [expr {[dict get $entry x0] + ($first + $count / 2.0) * $step}]
                    set cost [expr {abs($x - $cx) + $dy}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $index $first]
                    }
                    set found 1
                }
            }
            if {$found} break
        }
        incr index
    }
    return $best
}

proc make_inst {master_name name} {
    global db block
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    return [odb::dbInst_create $block $master $name]
}

# each spare keeps free sites on either side, so that a later change can
# reach every pin of a group
proc place_fixed {inst cx cy} {
    global rows spare_padding
    set master [$inst getMaster]
    set entry [lindex $rows 0]
    set count [expr {[$master getWidth] / [dict get $entry step] + 2 * $spare_padding}]
    set place [nearest_place $cx $cy $count]
    if {$place eq ""} { error "spares: no free sites for [$inst getName] near $cx $cy" }
    lassign $place row_index first
    set entry [lindex $rows $row_index]
    $inst setOrient [dict get $entry orient]
    $inst setLocation [expr {[dict get $entry x0] + ($first + $spare_padding) * [dict get $entry step]}] [dict get $entry y0]
    $inst setPlacementStatus FIRM
    take $row_index $first $count
}

# port strips, each a box beyond its memories' halos
set halo [expr {int(round($macro_halo * $dbu))}]
set strip_memories {}
foreach {edge memory} $spare_port_strips {
    set found 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match "$memory.*" [$inst getName]]} continue
        set box [$inst getBBox]
        dict lappend strip_memories $edge [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        set found 1
    }
    if {!$found} { error "spares: no memory $memory for the $edge strip" }
}
set strips {}
dict for {edge boxes} $strip_memories {
    set low_x [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set low_y [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set high_x [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set high_y [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    switch $edge {
        north { dict set strips north [list $low_x $high_y $die_x $die_y] }
        east { dict set strips east [list $high_x $low_y $die_x $die_y] }
        default { error "spares: no rule for a port strip on the $edge edge" }
    }
    puts "spares: $edge strip [lmap value [dict get $strips $edge] {format %.3f [expr {$value / double($dbu)}]}]"
}

proc strip_of {x y} {
    global strips
    dict for {edge box} $strips {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $edge }
    }
    return "-"
}

# one group a lattice square that holds enough free rows
set pitch [expr {int(round($spare_pitch * $dbu))}]
set groups 0
set cells 0
set report [open build/flow/spares.txt w]
puts $report "# spare groups: group, square (column row), centre of the square's free rows (um), port strip or -,\
    then cell master x y (um)"
set port_groups 0
for {set row_y 0} {$row_y * $pitch < $die_y} {incr row_y} {
    for {set column 0} {$column * $pitch < $die_x} {incr column} {
        set x0 [expr {$column * $pitch}]
        set y0 [expr {$row_y * $pitch}]
        set x1 [expr {min($die_x, $x0 + $pitch)}]
        set y1 [expr {min($die_y, $y0 + $pitch)}]
        lassign [free_rows $x0 $y0 $x1 $y1] area cx cy
        if {$area < $spare_min_rows} continue
        set group [format "g%02d" $groups]
        set prefix "$spare_prefix$group"
        set low_net [odb::dbNet_create $block "${prefix}_low"]
        set tie_low [make_inst $spare_tie_low "${prefix}_tielo"]
        [$tie_low findITerm L] connect $low_net
        set tie_high [make_inst $spare_tie_high "${prefix}_tiehi"]
        set members [list $tie_low $tie_high]
        set numbers [dict create]
        set strip [strip_of $cx $cy]
        set mix $spare_mix
        if {$strip ne "-"} {
            lappend mix {*}$spare_port_mix
            incr port_groups
        }
        foreach {master_name count} $mix {
            regexp {^([A-Z]+[0-9]*)} $master_name -> kind
            set kind [string tolower $kind]
            for {set k 0} {$k < $count} {incr k} {
                dict incr numbers $kind
                set inst [make_inst $master_name "${prefix}_${kind}_[expr {[dict get $numbers $kind] - 1}]"]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect $low_net }
                }
                lappend members $inst
            }
        }
        puts $report [format "%s %d %d %.3f %.3f %s" $group $column $row_y [expr {$cx / $dbu}] [expr {$cy / $dbu}] $strip]
        foreach inst $members {
            place_fixed $inst $cx $cy
            lassign [$inst getLocation] ix iy
            puts $report [format "  %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
                [expr {double($ix) / $dbu}] [expr {double($iy) / $dbu}]]
            # logic spares and ties are dont_touch; flops are not, because the
            # tree builder stops on a dont_touch flop
            if {![regexp {^SDF} [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
            incr cells
        }
        $low_net setDoNotTouch 1
        incr groups
    }
}
close $report
puts "spares: $groups groups, $port_groups of them in the port strips, $cells cells"

# the revision's tie cells and their nets stay as synthesis made them
set revision 0
foreach inst [$block getInsts] {
    if {[string match "u_host.u_regs.u_revision.*" [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
        }
        incr revision
    }
}
if {$revision != 16} {
    puts stderr "spares: $revision revision tie cells, 16 expected"
    exit 1
}
puts "spares: 16 revision tie cells held"

global_connect
write_db build/flow/spares.odb
