source flow/settings/libraries.tcl
source flow/settings/place.tcl
source flow/libraries.tcl
read_db build/flow/global_place.odb
read_sdc constraints/bss_top.func.sdc
source flow/timing.tcl

# ports, slew, capacitance and fanout; the fanout bound also makes the scan
# enable a tree
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
buffer_ports

# buffer_ports passes over inputs under case analysis
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_buffer -net_name scan_en_buffered
repair_design_both_modes
detailed_placement -max_displacement $max_displacement

# setup at the slow corner, clocks still ideal
estimate_parasitics -placement
repair_setup
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose
global_connect

# the revision's tie pairs stay where they are from here on
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_host.u_regs.u_revision.*" [$inst getName]]} { $inst setPlacementStatus FIRM }
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
require_constrained place
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > build/flow/place_paths.txt
report_design_area

write_db build/flow/place.odb
write_def build/flow/placed.def
write_verilog build/flow/placed.v

# congestion as the router will see it; the routes are not kept
global_route -allow_congestion -verbose -congestion_report_file build/flow/place_congestion.rpt
