source flow/common/openroad.tcl
source flow/slice/config.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports

read_db $build_dir/7_cts.odb
read_kit_libs $repair_corners [list $column_macro]
set ::clock_tree_built 1
read_flow_sdc constraints/htf_slice_func.sdc $scan_enable_port $scan_enable_max_delay
set_kit_rc
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# The router stops with an error when overflow remains, for instance at the
# mouths of the pin channels.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -verbose -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
write_stage_summary $report_dir/global_route_before_repair.txt "global route, before repair"

# REPAIR ON ROUTED WIRES
# Each repair moves cells, and only the nets that the legalizer touched are
# routed again.
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt
global_connect
check_placement -verbose

# ROUTED TIMING
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/global_route_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $report_dir/global_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_electrical.txt
report_clock_skew -digits 1 > $report_dir/global_route_clock.txt
write_stage_summary $report_dir/global_route_summary.txt "global route, repaired"

write_db $build_dir/8_global_route.odb
