source flow/common/openroad.tcl
source flow/top/config.tcl
set build_dir $::env(BUILD_DIR)
set table_file doc/bus_plan_table.rst

read_db $build_dir/final.odb
read_kit_libs SS [list $ram_macro]
read_slice_libs SS
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/htf_top_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# STATIONS
# A station is the group of flops, or of partition or memory pins, whose
# names match its pattern. Its place is the centroid of their pins.
proc station_pins {pattern pin_name} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "lib_pin_name =~ $pin_name"]
  if {![llength $pins]} {
    error "no pin $pin_name of $pattern"
  }
  return $pins
}

proc centroid {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x y
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# ROUTED WIRES OF A PATH
# Length of every net on the path by layer, and the partitions that a wire
# of the path passes over. A wire that only reaches a partition pin stays
# within a micron of the edge.
set slice_boxes {}
set edge [expr {round($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "htf_slice"} {
    set box [$inst getBBox]
    dict set slice_boxes [$inst getName] [list [expr {[$box xMin] + $edge}] [expr {[$box yMin] + $edge}] \
      [expr {[$box xMax] - $edge}] [expr {[$box yMax] - $edge}]]
  }
}

proc net_wires {net layers_var crossings_var} {
  upvar $layers_var layers
  upvar $crossings_var crossings
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      net_shape [odb::dbWirePathShape_shape_get $path_shape] layers crossings
    }
  }
}

proc net_shape {shape layers_var crossings_var} {
  global slice_boxes
  upvar $layers_var layers
  upvar $crossings_var crossings
  if {[$shape isVia]} {
    return
  }
  set layer [[$shape getTechLayer] getName]
  set length [microns [expr {max([$shape getDX], [$shape getDY])}]]
  dict incr layers $layer 0
  dict set layers $layer [expr {[dict get $layers $layer] + $length}]
  dict for {name box} $slice_boxes {
    lassign $box x0 y0 x1 y1
    if {[$shape xMin] < $x1 && $x0 < [$shape xMax] && [$shape yMin] < $y1 && $y0 < [$shape yMax]} {
      dict set crossings $name $layer
    }
  }
}

# HOPS
# The worst setup path from one station to the next at SS, its routed
# layers and any partition it passes over.
proc hop {from_pins to_pins} {
  set paths [find_timing_paths -from $from_pins -to $to_pins -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    error "no timed path from [get_full_name [lindex $from_pins 0]] to [get_full_name [lindex $to_pins 0]]"
  }
  set path [lindex $paths 0]
  set layers {}
  set crossings {}
  set nets {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set net [sta::sta_to_db_net [$pin net]]
    if {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
      net_wires $net layers crossings
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $layers]]
  set used {}
  foreach {layer length} [lsort -stride 2 -index 1 -real -decreasing $layers] {
    if {$length >= 0.1 * $total} {
      lappend used $layer
    }
  }
  set over {}
  dict for {name layer} $crossings {
    lappend over "$name ($layer)"
  }
  return [list [get_property $path slack] [join [lsort $used] ", "] \
    [expr {[llength $over] ? [join $over ", "] : "none"}]]
}

proc row {bus from from_xy to to_xy slack layers over} {
  global rows
  lassign $from_xy x0 y0
  lassign $to_xy x1 y1
  lappend rows [list $bus $from $to [format "%.0f, %.0f" $x1 $y1] \
    [format "%.0f" [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] $layers $over [format "%.0f" $slack]]
}

set rows {}
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "htf_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]

# VOTE WORD
set launch [station_pins u_precompute.launch_* CLK]
set first [station_pins u_vote_first.vote_* CLK]
set first_data [station_pins u_vote_first.vote_* D]
set hub [station_pins u_vote_hub.vote_* D]
row "vote word" "launch register" [centroid $launch] "first station" [centroid $first] \
  {*}[hop $launch $first_data]
foreach slice $slices {
  regexp {(\d+)$} $slice -> index
  set second [station_pins "g_slice\[$index\].u_vote_second.vote_*" CLK]
  set second_data [station_pins "g_slice\[$index\].u_vote_second.vote_*" D]
  set inputs [station_pins $slice vote_*]
  row "vote word" "first station" [centroid $first] "second station $index" [centroid $second] \
    {*}[hop $first $second_data]
  row "vote word" "second station $index" [centroid $second] "$slice input" [centroid $inputs] \
    {*}[hop $second $inputs]
}
row "vote word" "first station" [centroid $first] "hub station" [centroid $hub] \
  {*}[hop $first $hub]
set hub_clock [station_pins u_vote_hub.vote_* CLK]
set write [station_pins u_stub_buffer.write_data* D]
row "vote word" "hub station" [centroid $hub] "stub buffer write register" [centroid $write] \
  {*}[hop $hub_clock $write]
set write_clock [station_pins u_stub_buffer.write_data* CLK]
set memories [station_pins u_stub_buffer.g_memory*.u_macro wd_in*]
row "vote word" "stub buffer write register" [centroid $write] "stub buffer memories" [centroid $memories] \
  {*}[hop $write_clock $memories]

# RESET
set reset_sync [station_pins u_reset_sync_core.sync_stage2* CLK]
set first_reset [station_pins u_vote_first.rst_n_q* D]
row "reset" "reset synchronizer" [centroid $reset_sync] "first station" [centroid $first_reset] \
  {*}[hop $reset_sync $first_reset]
set first_reset_clock [station_pins u_vote_first.rst_n_q* CLK]
foreach slice $slices {
  regexp {(\d+)$} $slice -> index
  set second_reset [station_pins "g_slice\[$index\].u_vote_second.rst_n_q*" D]
  set second_reset_clock [station_pins "g_slice\[$index\].u_vote_second.rst_n_q*" CLK]
  set reset_pin [station_pins $slice rst_n]
  row "reset" "first station" [centroid $first_reset] "second station $index" [centroid $second_reset] \
    {*}[hop $first_reset_clock $second_reset]
  row "reset" "second station $index" [centroid $second_reset] "$slice input" [centroid $reset_pin] \
    {*}[hop $second_reset_clock $reset_pin]
}
set hub_reset [station_pins u_vote_hub.rst_n_q* D]
row "reset" "first station" [centroid $first_reset] "hub station" [centroid $hub_reset] \
  {*}[hop $first_reset_clock $hub_reset]

# CANDIDATES
set merge [station_pins u_merge.input_slot* D]
foreach slice $slices {
  regexp {(\d+)$} $slice -> index
  set outputs [station_pins $slice cand_data*]
  set clock_pin [station_pins $slice clk]
  set cand_first [station_pins "g_slice\[$index\].u_cand_first.*" CLK]
  set cand_first_data [station_pins "g_slice\[$index\].u_cand_first.*" D]
  set cand_second [station_pins "g_slice\[$index\].u_cand_second.*" CLK]
  set cand_second_data [station_pins "g_slice\[$index\].u_cand_second.*" D]
  set merge_slot {}
  foreach pin $merge {
    regexp {input_slot\[(\d+)\]} [get_full_name $pin] -> bit
    if {$bit / 40 == $index} {
      lappend merge_slot $pin
    }
  }
  row "candidates $index" "$slice output" [centroid $outputs] "first station" [centroid $cand_first] \
    {*}[hop $clock_pin $cand_first_data]
  row "candidates $index" "first station" [centroid $cand_first] "second station" [centroid $cand_second] \
    {*}[hop $cand_first $cand_second_data]
  row "candidates $index" "second station" [centroid $cand_second] "merge input register" [centroid $merge_slot] \
    {*}[hop $cand_second $merge_slot]
}

# TABLE
set lines {}
lappend lines ".. Generated by scripts/bus_plan.tcl (make bus-plan) from the routed top,"
lappend lines "   build/htf_top/final.odb, and its extracted parasitics. Do not edit."
lappend lines ""
lappend lines ".. list-table:: Stations and hops, routed top, setup slack at SS"
lappend lines "   :header-rows: 1"
lappend lines ""
foreach heading {bus from to "place (um)" "hop (um)" layers "over partitions" "slack (ps)"} {
  lappend lines [expr {$heading eq "bus" ? "   * - $heading" : "     - $heading"}]
}
foreach row $rows {
  set first_cell 1
  foreach cell $row {
    lappend lines [expr {$first_cell ? "   * - $cell" : "     - $cell"}]
    set first_cell 0
  }
}
set channel [open $table_file w]
puts $channel [join $lines \n]
close $channel
puts "wrote $table_file: [llength $rows] hops"
