source flow/settings/libraries.tcl
source flow/settings/scan.tcl
source flow/settings/place.tcl
source flow/libraries.tcl
read_db build/flow/spares.odb
read_sdc constraints/bss_top.func.sdc
source flow/timing.tcl

global_placement -density $place_density -timing_driven -routability_driven

# Each revision bit's open tie cell goes beside the one that drives the bit,
# which placement put next to the register read path, so that a metal-only
# revision can move the joint; legalization keeps them side by side.
set block [ord::get_db_block]
set revision_cells [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_host\.u_regs\.u_revision\.g_bit\\?\[(\d)\\?\]\.u_(hi|lo)$} [$inst getName] -> bit kind]} {
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
            }
        }
        dict lappend revision_cells $bit [list $loads $inst]
    }
}
if {[dict size $revision_cells] != 8} { error "global_place: [dict size $revision_cells] revision bits, 8 expected" }
dict for {bit pair} $revision_cells {
    set pair [lsort -integer -decreasing -index 0 $pair]
    lassign [lindex $pair 0] loads used
    lassign [lindex $pair 1] - open
    if {[llength $pair] != 2 || $loads < 1} { error "global_place: revision bit $bit has no tie pair with a load" }
    lassign [$used getLocation] x y
    $open setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
}

# scan chains, stitched by location
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst]] }
    }
    return {none {}}
}

# the input net of a buffer, inverter or clock gate, else nothing
proc through {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} { return [[$inst findITerm CLK] getNet] }
    if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { return [$iterm getNet] }
        }
    }
    return NULL
}

proc clock_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} { return $driver }
        if {$kind ne "inst"} break
        set net [through $driver]
    }
    error "scan: no clock port found for [$flop getName]"
}

# the register or port behind a D pin, through buffers and inverters alone
proc source_of {flop} {
    set net [[$flop findITerm D] getNet]
    while {$net ne "NULL"} {
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} { return [list port $driver] }
        if {$kind ne "inst"} break
        if {[regexp {^SDFH} [[$driver getMaster] getName]]} { return [list flop $driver] }
        if {[regexp {^ICG} [[$driver getMaster] getName]]} break
        set net [through $driver]
    }
    return {logic {}}
}

# spare flops (prefix spare_) have their clock pin tied and join no chain
set flops {}
set clock_by_flop {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![string match "spare_*" [$inst getName]]} {
        lappend flops $inst
        dict set clock_by_flop $inst [clock_of $inst]
    }
}

# A first synchronizer stage takes an asynchronous port or a register of the
# other clock. Its next stage follows it at once in the chain, so the first
# stage feeds nothing but that stage, and no chain ends on it.
set first_stage {}
set follower {}
set leader {}
foreach flop $flops {
    lassign [source_of $flop] kind source
    if {$kind eq "flop" && $source ne $flop} {
        if {[dict get $clock_by_flop $source] ne [dict get $clock_by_flop $flop]} {
            dict set first_stage $flop 1
        }
    }
    if {$kind eq "port" && $source in $asynchronous_inputs} {
        dict set first_stage $flop 1
    }
}
foreach flop $flops {
    lassign [source_of $flop] kind source
    if {$kind eq "flop" && [dict exists $first_stage $source]
            && [dict get $clock_by_flop $source] eq [dict get $clock_by_flop $flop]} {
        dict set follower $source $flop
        dict set leader $flop $source
    }
}
foreach flop [dict keys $first_stage] {
    if {![dict exists $follower $flop]} {
        puts "scan: [$flop getName] takes the other clock but feeds no next stage"
    }
}

# Every chain ends on a flop that is known after a reset, so that each
# scan_out is known in functional mode. The list comes from a three-state
# simulation of the synthesized netlist.
set reset_flop {}
set list [open build/flow/reset_flops.txt]
foreach name [split [read $list] "\n"] {
    if {$name ne ""} { dict set reset_flop $name 1 }
}
close $list

proc can_end {flop} {
    global first_stage reset_flop
    if {[dict exists $first_stage $flop]} { return 0 }
    return [dict exists $reset_flop [string map {\\ {}} [$flop getName]]]
}

# Units are single flops, or a first stage with its next stage. Each clock's
# units are cut by x into balanced chains. In each chain the units of one
# clock branch (the net at their clock pins before the tree: a clock gate's
# output or the clock itself) follow each other, the branches from south to
# north by their mean y, and each branch's units run up the strip in bands,
# back and forth. A shift path between branches that the tree clocks apart
# needs hold buffers, so the chain crosses between branches as few times as
# it can.
proc serpentine {units} {
    global scan_band dbu
    set keyed {}
    foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        set band [expr {int($y / ($scan_band * $dbu))}]
        lappend keyed [list [expr {$band % 2 ? -$x : $x}] $band $unit]
    }
    return [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $item 2}]
}

proc branch_of {unit} {
    return [[[[lindex $unit 0] findITerm CLK] getNet] getName]
}

proc by_branch {units} {
    set groups [dict create]
    foreach unit $units {
        dict lappend groups [branch_of $unit] $unit
    }
    set keyed {}
    dict for {branch members} $groups {
        set sum 0.0
        foreach unit $members {
            lassign [[lindex $unit 0] getLocation] x y
            set sum [expr {$sum + $y}]
        }
        lappend keyed [list [expr {$sum / [llength $members]}] $branch $members]
    }
    set ordered {}
    foreach item [lsort -real -index 0 [lsort -index 1 $keyed]] {
        lappend ordered {*}[serpentine [lindex $item 2]]
    }
    return $ordered
}

set chain_index 0
set chains {}
foreach {clock count} $scan_chains {
    set units {}
    foreach flop $flops {
        if {[dict get $clock_by_flop $flop] ne $clock || [dict exists $leader $flop]} continue
        set unit [list $flop]
        if {[dict exists $follower $flop]} { lappend unit [dict get $follower $flop] }
        lassign [$flop getLocation] x y
        lappend units [list $x $unit]
    }
    set units [lmap item [lsort -integer -index 0 $units] {lindex $item 1}]
    set total [llength [concat {*}$units]]
    set taken 0
    set position 0
    for {set k 0} {$k < $count} {incr k} {
        set target [expr {round(double($total) * ($k + 1) / $count)}]
        set members {}
        while {$position < [llength $units] && ($taken < $target || $k == $count - 1)} {
            set unit [lindex $units $position]
            lappend members $unit
            incr taken [llength $unit]
            incr position
        }
        # A strip with no such flop trades its easternmost single flop for
        # the next one east of it, which keeps the chains balanced.
        set endable 0
        foreach unit $members {
            if {[can_end [lindex $unit end]]} {
                set endable 1
                break
            }
        }
        if {!$endable} {
            for {set next $position} {$next < [llength $units]} {incr next} {
                if {[can_end [lindex $units $next end]] && [llength [lindex $units $next]] == 1} break
            }
            for {set mine [expr {[llength $members] - 1}]} {$mine >= 0} {incr mine -1} {
                if {[llength [lindex $members $mine]] == 1} break
            }
            if {$next == [llength $units] || $mine < 0} {
                error "scan: chain $chain_index holds no flop that is known after a reset"
            }
            set borrowed [lindex $units $next]
            set units [lreplace $units $next $next [lindex $members $mine]]
            set members [lreplace $members $mine $mine $borrowed]
        }
        set ordered [by_branch $members]
        for {set last [expr {[llength $ordered] - 1}]} {$last >= 0} {incr last -1} {
            if {[can_end [lindex $ordered $last end]]} break
        }
        if {$last < 0} {
            error "scan: chain $chain_index holds no flop that is known after a reset"
        }
        set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
        lappend chains $clock [concat {*}$ordered]
        incr chain_index
    }
}

# chains in order; the tie cell that the RTL left on each scan output goes
set report [open build/flow/scan_chains.txt w]
set index 0
foreach {clock members} $chains {
    set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
        [$block findBTerm "scan_in\[$index\]"] connect $in_net
    }
    set previous $in_net
    foreach flop $members {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_net_[$flop getName]"]
            $output connect $previous
        }
        puts $report "$index $clock [$flop getName]"
    }

    # the port keeps its buffer, which now takes the last stage
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    lassign [driver_of $out_net] kind driver
    if {$kind eq "inst" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        set tie_net [$input getNet]
        $input connect $previous
    } else {
        set tie_net $out_net
        [$block findBTerm "scan_out\[$index\]"] connect $previous
    }
    if {$tie_net ne "NULL"} {
        lassign [driver_of $tie_net] kind tie
        if {$kind eq "inst" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    incr index
}
close $report
puts "scan: [llength [dict keys $first_stage]] synchronizer first stages, [expr {[llength $chains] / 2}] chains"
foreach {clock members} $chains {
    puts "scan: chain on $clock, [llength $members] flops, ending on [[lindex $members end] getName]"
}

require_constrained global_place
write_db build/flow/global_place.odb
