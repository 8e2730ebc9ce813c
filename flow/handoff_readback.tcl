source flow/settings/libraries.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "build/handoff/bss_top.$mode.sdc"}]
set timing_corners [list $corner]
source flow/corners.tcl

# the delivered netlist, parasitics and constraints alone
read_verilog build/handoff/bss_top.v
link_design bss_top
read_spef build/handoff/bss_top_$corner.spef
read_sdc $sdc

source flow/constrained.tcl
if {[catch {require_constrained readback}]} {
    error "readback: $sdc leaves paths untimed"
}
with_output_to_variable setup {report_worst_slack -max -digits 1}
with_output_to_variable hold {report_worst_slack -min -digits 1}
puts "readback: $mode $corner, [lindex $setup end] ps setup, [lindex $hold end] ps hold"
