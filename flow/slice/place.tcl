source flow/common/openroad.tcl
source flow/slice/config.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/5_scan_stitch.odb
read_kit_libs SS [list $column_macro]
read_sdc constraints/htf_slice_func.sdc
set_kit_rc
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR
# repair_design buffers a high-fanout net as a chain of buffers, and
# repair_timing rebuilds the critical ones as trees.
estimate_parasitics -placement
buffer_ports
repair_design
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
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]

# AREA AND CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt] && ![string match TAPCELL* [$master getName]]} {
    dict incr flavours $vt
    incr cell_count
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set channel [open $report_dir/place_summary.txt w]
puts $channel [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (ideal clock)" \
  $setup_wns $setup_tns $hold_wns]
puts $channel [format "cells %d (taps aside), cell area %.1f um2, macro area %.1f um2" \
  $cell_count $cell_area $macro_area]
puts $channel [format "core %.1f um2, utilization %.1f%%" \
  $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
dict for {vt count} $flavours {
  puts $channel [format "Vt %s: %d cells, %.1f%%" $vt $count [expr {100.0 * $count / $cell_count}]]
}
close $channel
puts [read [open $report_dir/place_summary.txt]]

write_db $build_dir/placed.odb
write_def $build_dir/placed.def
