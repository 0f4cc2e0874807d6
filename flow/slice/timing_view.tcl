source flow/common/openroad.tcl
source flow/slice/config.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set corner $::env(CORNER)

# One corner per session, since with several loaded every view gets the slow
# corner's clock to output.
read_db $build_dir/final.odb
read_kit_libs $corner [list $column_macro]
read_spef $build_dir/final.spef

# Scan enable is left free so that the view keeps the shift arcs of the
# chains and the enable's own arcs, and the clock is undriven.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc constraints/htf_slice_func.sdc
unset_case_analysis [get_ports $scan_enable_port]

write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
limit_view_inputs $build_dir/${design}_$corner.lib

set channel [open $report_dir/view_$corner.txt w]
puts $channel [format "%s: mean clock arrival at the registers %.1f ps" $corner [mean_clock_arrival $clock_port]]
close $channel
report_clock_latency -digits 1 >> $report_dir/view_$corner.txt
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report_dir/view_$corner.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_dir/view_$corner.txt
