source flow/common/openroad.tcl
source flow/slice/config.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports

read_db $build_dir/9_detail_route.odb
read_kit_libs $repair_corners [list $column_macro]
set ::clock_tree_built 1
set_kit_rc
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

proc read_level_sdc {} {
  read_flow_sdc constraints/htf_slice_func.sdc $::scan_enable_port $::scan_enable_max_delay
}

source flow/common/eco.tcl
