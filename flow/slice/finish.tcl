source flow/common/openroad.tcl
source flow/slice/config.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports

read_db $build_dir/10_eco.odb
read_kit_libs $repair_corners [list $column_macro]

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
global_connect
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# LEF and GDS files of the kit for streaming
set channel [open $build_dir/final_stream.txt w]
puts $channel "lef $tech_lef"
foreach lef [concat $cell_lefs [dict get $macro_lefs $column_macro]] {
  puts $channel "lef $lef"
}
foreach gds $cell_gds {
  puts $channel "gds $gds"
}
close $channel

# PARASITICS
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# FINAL TIMING
# Read after the parasitics, as sign-off reads it, for the port budgets' clock arrival
set ::clock_tree_built 1
read_flow_sdc constraints/htf_slice_func.sdc $scan_enable_port $scan_enable_max_delay

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/final_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $report_dir/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
report_clock_skew -digits 1 > $report_dir/final_clock.txt
write_stage_summary $report_dir/final_summary.txt "detailed route, extracted parasitics"
