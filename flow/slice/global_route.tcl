source flow/common/openroad.tcl
source flow/slice/config.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports

read_db $build_dir/placed.odb
read_kit_libs SS [list $column_macro]
read_sdc constraints/htf_slice_func.sdc
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# The router stops with an error when overflow remains, for instance at the
# mouths of the pin channels.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $report_dir/congestion.rpt

estimate_parasitics -global_routing
set channel [open $report_dir/global_route_summary.txt w]
puts $channel [format "setup WNS %.1f ps, TNS %.1f ps at global route (ideal clock)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $channel
puts [read [open $report_dir/global_route_summary.txt]]

write_db $build_dir/7_global_route.odb
