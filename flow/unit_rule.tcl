# unit of a cell from its name; memory wrappers go with the unit that they serve
proc unit_of_name {name} {
    if {[regexp {^u_(chan|corr|dec|host)\.} $name -> unit]} { return $unit }
    if {[regexp {^u_pfb_ram\.} $name]} { return chan }
    if {[regexp {^u_(dly_ram\d|ctx_ram)\.} $name]} { return corr }
    if {[regexp {^u_(sym|prev)_ram\.} $name]} { return dec }
    if {[regexp {^u_sync_(rst|preset)\.} $name]} { return top }
    return ""
}

proc unit_of_port {name} {
    if {[regexp {^(cap|ch)_} $name]} { return chan }
    if {[regexp {^(apb|evt)_} $name]} { return host }
    return top
}

# Synthesized logic and the cells that the layout steps added carry no unit
# in their names, so each takes the unit of the named cells that it drives,
# found through any further unnamed cells. Scan inputs and enables are not
# counted, because the chains cross between units. A cell whose loads lie in
# several units, such as those of the reset and scan enable trees, counts as
# top level.
proc unit_of_loads {start} {
    set units {}
    set queue [list $start]
    set seen [dict create $start 1]
    while {[llength $queue] && [dict size $seen] < 5000} {
        set queue [lassign $queue inst]
        foreach term [$inst getITerms] {
            if {[$term getIoType] ne "OUTPUT"} continue
            set net [$term getNet]
            if {$net eq "NULL"} continue
            foreach port [$net getBTerms] { dict set units [unit_of_port [$port getName]] 1 }
            foreach load [$net getITerms] {
                if {[$load getIoType] ne "INPUT" || [[$load getMTerm] getName] in {SI SE}} continue
                set next [$load getInst]
                set unit [unit_of_name [$next getName]]
                if {$unit ne ""} {
                    dict set units $unit 1
                } elseif {![dict exists $seen $next]} {
                    dict set seen $next 1
                    lappend queue $next
                }
            }
        }
    }
    if {[dict size $units] == 1} { return [lindex [dict keys $units] 0] }
    return top
}

# a memory is a unit of its own, and any other cell goes by its name or else
# by its loads
proc unit_of_cell {inst name} {
    if {[[$inst getMaster] isBlock]} { return macro }
    set unit [unit_of_name $name]
    if {$unit eq ""} { set unit [unit_of_loads $inst] }
    return $unit
}

# whether a cell of the timer's network drives a clock
proc drives_clock {inst} {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} { return 1 }
    }
    return 0
}
