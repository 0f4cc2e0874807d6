source flow/common/openroad.tcl
source flow/slice/config.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/3_pdn.odb
read_kit_libs SS [list $column_macro]
read_flow_sdc constraints/htf_slice_func.sdc $scan_enable_port $scan_enable_max_delay
set_kit_rc
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density
global_connect

write_db $build_dir/4_global_place.odb
