source flow/common/openroad.tcl
source flow/top/config.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/5_scan_stitch.odb
read_kit_libs SS [list $ram_macro]
read_slice_libs SS
read_top_sdc
set_kit_rc
set_kit_dont_use
# Scan flops are in place by now, and repair may size them: a station flop
# drives its hop alone.
unset_dont_use [get_lib_cells SDFH*]
set_routing_layers -signal $signal_layers -clock $clock_layers

# FAILING STAGES
# Worst slack of each pair of register groups (names without bit indices),
# so a long RTL stage or a long hop between stations shows as one line.
proc register_group {pin} {
  regsub {\$.*} [string map {\\ ""} [get_full_name $pin]] "" name
  regsub -all {\[[0-9]+\]} $name "" name
  regsub {/[A-Z]+$} $name "" name
  return $name
}

proc report_stages {file} {
  set stage_slack {}
  set stage_count {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set stage "[register_group [get_property $path startpoint]] -> [register_group [get_property $path endpoint]]"
    set slack [get_property $path slack]
    if {![dict exists $stage_slack $stage] || $slack < [dict get $stage_slack $stage]} {
      dict set stage_slack $stage $slack
    }
    dict incr stage_count $stage
  }
  set channel [open $file w]
  puts $channel [format "setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $channel "worst slack (ps), failing endpoints, start -> end"
  foreach {stage slack} [lsort -stride 2 -index 1 -real $stage_slack] {
    puts $channel [format "%8.1f %6d  %s" $slack [dict get $stage_count $stage] $stage]
  }
  close $channel
}

# REPAIR
# Timing repair splits the scan links off functional nets, because the
# chains are stitched by place and may load a station's output, and rebuilds
# the buffer tree of the core reset. The stages that fail before it are
# reported on their own.
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
report_stages $report_dir/place_stages_before_repair.txt
repair_timing -setup -repair_tns 100
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# The station flops were held in place through global placement. Sized up,
# they may overlap a neighbour, so legalization may now move them a little.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match SDFH* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}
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
report_stages $report_dir/place_stages.txt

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

# The notch belongs to the output-link block and is not core of ours.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set x0 [expr {max([$box xMin], [$core xMin])}]
  set y0 [expr {max([$box yMin], [$core yMin])}]
  set x1 [expr {min([$box xMax], [$core xMax])}]
  set y1 [expr {min([$box yMax], [$core yMax])}]
  if {$x1 > $x0 && $y1 > $y0} {
    set core_area [expr {$core_area - ($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]
  }
}

# CHANNELS
# Gaps between neighbouring partitions of one row, and the spine between
# the rows.
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "htf_slice"} {
    set box [$inst getBBox]
    dict lappend rows [$inst getOrient] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set channels {}
dict for {orient boxes} $rows {
  set boxes [lsort -integer -index 0 $boxes]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    lappend channels [expr {([lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]) / double($dbu)}]
  }
}
set spine [expr {([lindex [dict get $rows R0] 0 2] - [lindex [dict get $rows MX] 0 3]) / double($dbu)}]

set channel [open $report_dir/place_summary.txt w]
puts $channel [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (ideal clock)" \
  $setup_wns $setup_tns $hold_wns]
puts $channel [format "cells %d (taps aside), cell area %.1f um2, macro area %.1f um2" \
  $cell_count $cell_area $macro_area]
puts $channel [format "core %.1f um2 without the notch, utilization %.1f%%" \
  $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $channel "channels between partitions (um): [lsort -real -unique [lmap width $channels {format %.2f $width}]]"
puts $channel [format "spine between the rows: %.2f um" $spine]
dict for {vt count} $flavours {
  puts $channel [format "Vt %s: %d cells, %.1f%%" $vt $count [expr {100.0 * $count / $cell_count}]]
}
close $channel
puts [read [open $report_dir/place_summary.txt]]

write_db $build_dir/placed.odb
write_def $build_dir/placed.def
