# A metal-only ECO's routing, in a scratch session from the patched DEF:
# every net that the ECO did not touch keeps its wires as special wires,
# which the router leaves alone, and the touched nets are routed on the
# layers of the settings. Only their wiring is taken from this session.
source flow/settings/libraries.tcl
source flow/libraries.tcl
source $::env(ECO_SETTINGS)
set eco_build $::env(ECO_BUILD)
read_def $eco_build/patched.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set touched {}
set branches {}
set list [open $eco_build/edits.txt]
while {[gets $list line] >= 0} {
    set fields [split [string trim $line] " "]
    switch -- [lindex $fields 0] {
        touched { dict set touched [lindex $fields 1] 1 }
        branch { dict set branches [lindex $fields 1] [lrange $fields 2 end] }
    }
}
close $list

# Held nets: their wires become special wires. A net that only gains pins
# keeps its wires the same way, and is routed from its new pins to a tap on
# one of its M2 or M3 wires, which the splice joins with a via.
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    # a branch's kept wires and old pins go to a held net of their own here
    set owner $net
    if {[dict exists $branches [$net getName]]} {
        set owner [odb::dbNet_create $block "[$net getName]__held"]
        $owner setSpecial
    }
    set swire [odb::dbSWire_create $owner ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    if {![dict exists $branches [$net getName]]} {
        $net setSpecial
        incr held
    }
}
puts "metal_route: $held nets held as special wires ($boxes shapes with the branches' nets), [dict size $touched] nets to route"

# a tap on M2 takes a pin on M3 over a VIA23, a tap on M3 a pin on M4 over
# a VIA34; no other cut may come near the via
set tap_layers {M2 {M3 V2 9 14} M3 {M4 V3 20 12}}
dict for {name branch} $branches {
    set net [$block findNet $name]
    set branch_pins [lassign $branch layer x y]
    lassign [dict get $tap_layers $layer] pin_layer cut_layer half_x half_y
    set keep {}
    foreach {cell pin} $branch_pins { dict set keep "$cell/$pin" 1 }
    set held_net [$block findNet "${name}__held"]
    foreach iterm [$net getITerms] {
        set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {![dict exists $keep $key]} {
            $iterm disconnect
            if {$held_net ne "NULL"} { $iterm connect $held_net }
        }
    }
    set tap [odb::dbBTerm_create $net "${name}__tap"]
    $tap setIoType INOUT
    set tap_pin [odb::dbBPin_create $tap]
    odb::dbBox_create $tap_pin [$tech findLayer $pin_layer] [expr {$x - $half_x}] [expr {$y - $half_y}] \
        [expr {$x + $half_x}] [expr {$y + $half_y}]
    $tap_pin setPlacementStatus PLACED
    odb::dbObstruction_create $block [$tech findLayer $cut_layer] [expr {$x - 63}] [expr {$y - 63}] [expr {$x + 63}] [expr {$y + 63}]
}
puts "metal_route: [dict size $branches] branches to route"

set_routing_layers -signal $metal_min_layer-$metal_max_layer -clock $metal_min_layer-$metal_max_layer
global_route -verbose
detailed_route -output_drc $eco_build/metal_route_drc.rpt -verbose 1
write_def $eco_build/metal_routed.def
