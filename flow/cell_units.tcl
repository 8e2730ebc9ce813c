source flow/settings/libraries.tcl
set timing_corners TT
source flow/corners.tcl
source flow/unit_rule.tcl
read_db $::env(LAYOUT_DB)

set ::clock_tree_built 1
read_sdc constraints/bss_top.func.sdc
set_propagated_clock [all_clocks]

# Walk up from a clock pin through buffers and inverters to the port at the
# root, noting the first clock gate on the way.
proc clock_source {term} {
    set gate ""
    for {set step 0} {$step < 100} {incr step} {
        set net [$term getNet]
        if {$net eq "NULL"} { return [list $gate ""] }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [list $gate [$port getName]] }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin getIoType] eq "OUTPUT"} { set driver [$pin getInst] }
        }
        if {$driver eq ""} { return [list $gate ""] }
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} {
            if {$gate eq ""} { set gate [string map {\\ {}} [$driver getName]] }
            set term [$driver findITerm CLK]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set term [$driver findITerm A]
        } else {
            return [list $gate ""]
        }
    }
    return [list $gate ""]
}

set table [open $::env(UNITS_OUT) w]
puts $table "instance\tcell\tunit\tclock\tgate\troot"
set counts {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    set db_inst [sta::sta_to_db_inst $inst]
    set name [string map {\\ {}} [$db_inst getName]]
    set unit [unit_of_cell $db_inst $name]
    set gate ""
    set root ""
    set clock_pin [$db_inst findITerm CLK]
    if {$clock_pin ne "NULL"} { lassign [clock_source $clock_pin] gate root }
    puts $table [join [list $name [[$db_inst getMaster] getName] $unit [drives_clock $inst] $gate $root] \t]
    dict incr counts $unit
}
close $table
dict for {unit count} $counts { puts "cell units: $unit $count" }
