source flow/settings/libraries.tcl
source flow/libraries.tcl

# the routed database, or a synthesized netlist linked on the same views
if {[string match *.odb $::env(DESIGN)]} {
    read_db $::env(DESIGN)
} else {
    read_verilog $::env(DESIGN)
    link_design bss_top
}

# One line a cell (name, master, place) with a line for each connected pin
# below it, and one line a port. Supply nets are left out.
set block [ord::get_db_block]
set out [open $::env(OUT) w]
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $out "I [$inst getName] [[$inst getMaster] getName] $x $y [$inst getPlacementStatus] [$inst isDoNotTouch]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        puts $out "P [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]"
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $out "B [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
}
puts $out "U [$block getDbUnitsPerMicron]"
close $out
