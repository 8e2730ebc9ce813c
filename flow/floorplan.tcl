source flow/settings/libraries.tcl
source flow/settings/floorplan.tcl
source flow/libraries.tcl
read_verilog build/flow/synth/bss_top.v
link_design bss_top
read_sdc constraints/bss_top.func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from the synthesized area, at the starting utilization and a 2:1 shape
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The height is a whole number of rows and of M4 tracks (2.16 um), so that
# macros flush with the north edge keep their M4 pins on track. It rounds up,
# which leaves the starting utilization at most one step (1.2%) under target.
set site_width 0.054
set height_step 2.16
set needed_height [expr {sqrt(($cell_area + $macro_area) / $core_utilization * $aspect_ratio)}]
set die_height [expr {ceil($needed_height / $height_step - 1e-6) * $height_step}]
set die_width [expr {round($die_height / $aspect_ratio / $site_width) * $site_width}]

# A released outline, when set, is kept whatever the synthesized area, so
# that pins, memories and grid stay where the chip expects them.
if {[llength $die_outline] == 2} {
    puts "floorplan: outline from the synthesized area would be [format %.3f $die_width] x [format %.3f $die_height] um"
    lassign $die_outline die_width die_height
}
puts "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2,\
    outline [format %.3f $die_width] x [format %.3f $die_height] um,\
    utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($die_width * $die_height)}]]%"

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $site
source $platform_dir/make_tracks.tcl
source flow/timing.tcl

# Plan x positions move by stretching the free columns between macros, so
# abutted macros stay abutted and the east and west macros stay flush.
# Plan y positions at 0 stay, those flush with the north edge stay flush, and
# any other scales with the height.
set plan_columns {}
foreach {name x y orientation} $macro_plan {
    set inst [lindex [lsearch -all -inline -glob [lmap m $macros {$m getName}] "$name.*"] 0]
    if {$inst eq ""} {
        puts stderr "floorplan: no macro instance for $name"
        exit 1
    }
    set master [[$block findInst $inst] getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    lappend plan_columns [list $x [expr {$x + $width}]]
    dict set plan_macros $name [list $inst $x $y $orientation $width $height]
}

proc covered_below {columns position} {
    set covered 0.0
    set reach 0.0
    foreach column [lsort -real -index 0 $columns] {
        lassign $column low high
        set low [expr {max($low, $reach)}]
        set high [expr {min($high, $position)}]
        if {$high > $low} {
            set covered [expr {$covered + $high - $low}]
        }
        set reach [expr {max($reach, [lindex $column 1])}]
    }
    return $covered
}

set plan_covered [covered_below $plan_columns $plan_width]
set stretch [expr {($die_width - $plan_covered) / ($plan_width - $plan_covered)}]

proc plan_x {position} {
    global plan_columns stretch
    set covered [covered_below $plan_columns $position]
    return [expr {$covered + $stretch * ($position - $covered)}]
}

proc plan_y {position height} {
    global plan_height die_height
    if {$position == 0} { return 0.0 }
    if {abs($position + $height - $plan_height) < 1e-3} { return [expr {$die_height - $height}] }
    return [expr {round($position * $die_height / $plan_height / 0.048) * 0.048}]
}

# macros
foreach {name entry} $plan_macros {
    lassign $entry inst x y orientation width height
    set new_x [expr {round([plan_x $x] * 1000) / 1000.0}]
    set new_y [plan_y $y $height]
    place_macro -macro_name $inst -location [list $new_x $new_y] -orientation $orientation -exact
    [$block findInst $inst] setPlacementStatus FIRM
    puts "floorplan: $name at [format %.3f $new_x] [format %.3f $new_y] $orientation"
}

# rows: a halo round each macro, and no sliver that cannot hold a tap
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# pins by interface, each on its own edge
foreach {pattern edge start end} $pin_plan {
    if {$edge in {left right}} {
        set low [plan_y $start 0]
        set high [plan_y $end 0]
    } else {
        set low [plan_x $start]
        set high [plan_x $end]
    }
    set names [lmap port [get_ports $pattern] {get_full_name $port}]
    set_io_pin_constraint -pin_names $names -region $edge:[format %.3f $low]-[format %.3f $high]
}
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

# released pin places, when a table is set, replace those just found
if {$pin_table ne ""} {
    set table [open $pin_table]
    set placed 0
    while {[gets $table line] >= 0} {
        if {[string match "#*" $line]} continue
        lassign $line name layer x y width height
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        foreach pin [[$block findBTerm $name] getBPins] { $pin setPlacementStatus PLACED }
        incr placed
    }
    close $table
    if {$placed != [llength [$block getBTerms]]} {
        puts stderr "floorplan: $placed pins in $pin_table, [llength [$block getBTerms]] in the design"
        exit 1
    }
    puts "floorplan: $placed pins placed from $pin_table"
}

write_db build/flow/floorplan.odb
write_def build/flow/floorplan.def
