# A metal-only ECO's connections on a copy of the routed base: the edits of
# flow/eco/metal_patch.py, then the wires of every touched net are removed
# for the router. No cell is added, removed, moved or resized.
source flow/settings/libraries.tcl
source flow/libraries.tcl
set eco_build $::env(ECO_BUILD)
read_db build/flow/final.odb
set block [ord::get_db_block]

set edits [open $eco_build/edits.txt]
set touched {}
set connected 0
while {[gets $edits line] >= 0} {
    set fields [split [string trim $line] " "]
    switch -- [lindex $fields 0] {
        net {
            if {[odb::dbNet_create $block [lindex $fields 1]] eq "NULL"} { error "metal_edit: net [lindex $fields 1] exists" }
        }
        connect {
            lassign $fields - cell pin net_name
            set inst [$block findInst $cell]
            set net [$block findNet $net_name]
            if {$inst eq "NULL" || $net eq "NULL"} { error "metal_edit: no $cell or no $net_name" }
            # spares and their tie nets are dont_touch, which holds off
            # the repairs but not this edit
            set held_inst [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                set held_old [$old isDoNotTouch]
                $old setDoNotTouch 0
                $iterm disconnect
                $old setDoNotTouch $held_old
            }
            set held_net [$net isDoNotTouch]
            $net setDoNotTouch 0
            $iterm connect $net
            $net setDoNotTouch $held_net
            $inst setDoNotTouch $held_inst
            incr connected
        }
        touched {
            lappend touched [lindex $fields 1]
        }
        branch - trim {
        }
        retire {
            lassign $fields - cell pin
            set inst [$block findInst $cell]
            if {$inst eq "NULL"} { error "metal_edit: no $cell" }
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                set held_old [$old isDoNotTouch]
                $old setDoNotTouch 0
                $iterm disconnect
                $old setDoNotTouch $held_old
            }
        }
        default { error "metal_edit: $line" }
    }
}
close $edits

# the touched nets lose their wires, and the router joins them again; a net
# that only gains pins keeps them, and gets a branch
set destroyed 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "metal_edit: no net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "metal_edit: $connected pins connected, [llength $touched] nets touched, $destroyed of them unrouted"

write_db $eco_build/patched.odb
write_def $eco_build/patched.def
