source flow/common/openroad.tcl
source flow/slice/config.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/5_scan_stitch.odb
read_kit_libs SS [list $column_macro]
read_flow_sdc constraints/htf_slice_func.sdc $scan_enable_port $scan_enable_max_delay
set_kit_rc
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR
# repair_design buffers a high-fanout net as a chain of buffers, and
# repair_timing rebuilds the critical ones as trees.
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $slew_margin
estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect
check_placement -verbose

# PLACED TIMING AT SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
write_stage_summary $report_dir/place_summary.txt "placed, ideal clock"

write_db $build_dir/placed.odb
write_def $build_dir/placed.def
