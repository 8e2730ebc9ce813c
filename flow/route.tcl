source flow/settings/libraries.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/corners.tcl
read_db build/flow/cts.odb
source flow/timing.tcl
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/bss_top.func.sdc
set_propagated_clock [all_clocks]

# global routes, which must fit without overflow
global_route -congestion_report_file build/flow/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repairs on the global routes, with the fanout bound of placement
set_max_fanout $max_fanout [current_design]
repair_design_both_modes
repair_setup -setup_margin $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_connect
global_route -congestion_report_file build/flow/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > build/flow/global_route_paths.txt
report_design_area
write_db build/flow/global_route.odb

# The technology LEF has no antenna rules, so the check only confirms that.
detailed_route -output_drc build/flow/route_drc.rpt -droute_time_limit $route_time_limit
check_antennas
write_db build/flow/route.odb

# timing on extracted wires; the database is written first, because
# extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > build/flow/route_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> build/flow/route_paths.txt
