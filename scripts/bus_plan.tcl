source flow/common/openroad.tcl
source flow/top/config.tcl
set table_file $::env(BUS_PLAN_TABLE)

read_db $::env(BUS_PLAN_DB)
if {[info exists ::env(BUS_PLAN_CASE)] && $::env(BUS_PLAN_CASE) ne ""} {
  puts "bad input: $::env(BUS_PLAN_CASE)"
  source $::env(BUS_PLAN_CASE)
}
read_kit_libs SS [list $ram_macro]
read_slice_libs SS
read_spef $::env(BUS_PLAN_SPEF)
set ::clock_tree_built 1
read_sdc constraints/htf_top_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# PARTITIONS
# A wire counts as over a partition when it lies more than a micron inside
# the outline, so that one reaching a partition pin on the edge does not.
set slices {}
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "htf_slice"} {
    lappend slices [$inst getName]
    set box [$inst getBBox]
    dict set slice_boxes [$inst getName] [list [expr {[$box xMin] + $dbu}] [expr {[$box yMin] + $dbu}] \
      [expr {[$box xMax] - $dbu}] [expr {[$box yMax] - $dbu}]]
  }
}
set slices [lsort -dictionary $slices]
if {![llength $slices]} {
  puts "FAIL: no copy of htf_slice in $::env(BUS_PLAN_DB)"
  exit 1
}

# STATIONS
# A station is the group of flops, or of partition or memory pins, whose
# names match its pattern. Its place is the centroid of those pins. A
# station that the plan expects and the layout lacks fails the run.
proc station_pins {station pattern pin_name} {
  global failures
  set pins [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "lib_pin_name =~ $pin_name"]
  if {![llength $pins]} {
    lappend failures "station $station missing (no pin $pin_name of $pattern)"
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

# ROUTED WIRE
# The routed wire of a net as a graph of points by layer. Wires join the
# points along them, vias join the layers at a point, and a wire that starts
# on another one's side is split there. The router does not record which
# point meets a pin, so a pin takes the point nearest its shapes.
set graphs {}

proc wire_graph {net} {
  global graphs
  set name [$net getName]
  if {[dict exists $graphs $name]} {
    return [dict get $graphs $name]
  }
  set segments {}
  set vias {}
  set nodes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      set point [odb::dbWirePath_point_get $path]
      set previous [list [$point getX] [$point getY] [[odb::dbWirePath_layer_get $path] getName]]
      dict set nodes $previous 1
      while {[$paths getNextShape $path_shape]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set layer [[odb::dbWirePathShape_layer_get $path_shape] getName]
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set current [list [$point getX] [$point getY] $layer]
        if {[$shape isVia]} {
          if {$layer eq [lindex $previous 2]} {
            set via [$shape getTechVia]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            set other [lindex $layers [expr {[lindex $layers 0] eq $layer}]]
            set current [list [$point getX] [$point getY] $other]
          }
          lappend vias [list $previous $current]
        } elseif {$current ne $previous} {
          lappend segments [list $previous $current]
        }
        dict set nodes $current 1
        set previous $current
      }
    }
  }
  set edges {}
  foreach via $vias {
    lassign $via a b
    dict lappend edges $a [list $b 0 ""]
    dict lappend edges $b [list $a 0 ""]
  }
  foreach segment $segments {
    lassign $segment a b
    lassign $a x0 y0 layer
    lassign $b x1 y1
    set along {}
    foreach node [dict keys $nodes] {
      lassign $node x y node_layer
      if {$node_layer eq $layer && $x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)
          && ($x - $x0) * ($y1 - $y0) == ($y - $y0) * ($x1 - $x0)} {
        lappend along [list [expr {abs($x - $x0) + abs($y - $y0)}] $node]
      }
    }
    set along [lsort -integer -index 0 $along]
    for {set i 1} {$i < [llength $along]} {incr i} {
      lassign [lindex $along [expr {$i - 1}]] offset_a node_a
      lassign [lindex $along $i] offset_b node_b
      set length [expr {$offset_b - $offset_a}]
      dict lappend edges $node_a [list $node_b $length $layer]
      dict lappend edges $node_b [list $node_a $length $layer]
    }
  }
  set graph [list [dict keys $nodes] $edges]
  dict set graphs $name $graph
  return $graph
}

proc pin_junction {nodes iterm} {
  set box [$iterm getBBox]
  set best ""
  set best_distance 0
  foreach node $nodes {
    lassign $node x y
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    if {$best eq "" || $dx + $dy < $best_distance} {
      set best $node
      set best_distance [expr {$dx + $dy}]
    }
  }
  return $best
}

# Routed length by layer from a driver pin to one load pin of its net, and
# the partitions that the route passes over
proc routed_stage {driver load lengths_var over_var} {
  global slice_boxes
  upvar $lengths_var lengths
  upvar $over_var over
  set net [$driver getNet]
  lassign [wire_graph $net] nodes edges
  if {![llength $nodes]} {
    error "net [$net getName] has no routed wire"
  }
  set source [pin_junction $nodes $driver]
  set target [pin_junction $nodes $load]
  set distance [dict create $source 0]
  set parent [dict create $source {}]
  set queue [list $source]
  while {[llength $queue]} {
    set queue [lassign $queue junction]
    if {![dict exists $edges $junction]} {
      continue
    }
    foreach edge [dict get $edges $junction] {
      lassign $edge next length layer
      set candidate [expr {[dict get $distance $junction] + $length}]
      if {![dict exists $distance $next] || $candidate < [dict get $distance $next]} {
        dict set distance $next $candidate
        dict set parent $next [list $junction $length $layer]
        lappend queue $next
      }
    }
  }
  if {![dict exists $distance $target]} {
    error "no routed connection from [[$driver getInst] getName] to [[$load getInst] getName]"
  }
  set junction $target
  while {$junction ne $source} {
    lassign [dict get $parent $junction] previous length layer
    if {$length > 0} {
      if {![dict exists $lengths $layer]} {
        dict set lengths $layer 0.0
      }
      dict set lengths $layer [expr {[dict get $lengths $layer] + [microns $length]}]
      lassign $previous x0 y0
      lassign $junction x1 y1
      dict for {name box} $slice_boxes {
        lassign $box bx0 by0 bx1 by1
        if {min($x0, $x1) < $bx1 && $bx0 < max($x0, $x1) && min($y0, $y1) < $by1 && $by0 < max($y0, $y1)} {
          dict set over $name $layer
        }
      }
    }
    set junction $previous
  }
}

# HOPS
# The worst setup path at SS into every bit of the receiving station, its
# routed length and layers stage by stage, and any partition pin that it
# passes through on the way, which would be a feedthrough. A hop gives the
# longest routed bit, the layers that carry a tenth or more of the wire of
# all its bits, and its worst slack. Tied bits have no path and are left
# out.
proc hop {from_pins to_pins} {
  set longest 0.0
  set slack ""
  set lengths {}
  set over {}
  set through {}
  foreach to_pin $to_pins {
    set paths [find_timing_paths -from $from_pins -to $to_pin -path_delay max -group_path_count 1]
    if {![llength $paths]} {
      continue
    }
    set path [lindex $paths 0]
    set pins {}
    foreach point [get_property $path points] {
      set pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$pin ne "NULL" && $pin ni $pins} {
        lappend pins $pin
      }
    }
    set bit_lengths {}
    for {set i 1} {$i < [llength $pins]} {incr i} {
      set driver [lindex $pins [expr {$i - 1}]]
      set load [lindex $pins $i]
      if {[$driver getNet] eq [$load getNet] && [$driver getNet] ne "NULL"} {
        routed_stage $driver $load bit_lengths over
      }
      if {$i < [llength $pins] - 1 && [[[$load getInst] getMaster] getName] eq "htf_slice"} {
        lappend through [[$load getInst] getName]
      }
    }
    set longest [expr {max($longest, [tcl::mathop::+ 0 {*}[dict values $bit_lengths]])}]
    dict for {layer length} $bit_lengths {
      if {![dict exists $lengths $layer]} {
        dict set lengths $layer 0.0
      }
      dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
    }
    set path_slack [get_property $path slack]
    if {$slack eq "" || $path_slack < $slack} {
      set slack $path_slack
    }
  }
  if {$slack eq ""} {
    error "no timed path from [get_full_name [lindex $from_pins 0]] to [get_full_name [lindex $to_pins 0]]"
  }
  set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
  set used {}
  foreach {layer length} [lsort -stride 2 -index 1 -real -decreasing $lengths] {
    if {$length >= 0.1 * $total} {
      lappend used $layer
    }
  }
  set over_list {}
  dict for {name layer} $over {
    lappend over_list "$name ($layer)"
  }
  return [list $longest [join [lsort $used] ", "] [expr {[llength $over_list] ? [join $over_list ", "] : "none"}] \
    [expr {[llength $through] ? [join [lsort -unique $through] ", "] : "none"}] $slack]
}

set rows {}
proc row {bus from from_pins to to_pins timed_from timed_to} {
  global rows failures
  if {![llength $from_pins] || ![llength $to_pins] || ![llength $timed_from] || ![llength $timed_to]} {
    return
  }
  if {[catch {hop $timed_from $timed_to} figures]} {
    lappend failures "$bus, $from to $to: $figures"
    return
  }
  lassign $figures routed layers over through slack
  lassign [centroid $from_pins] x0 y0
  lassign [centroid $to_pins] x1 y1
  lappend rows [list $bus $from $to [format "%.0f, %.0f" $x1 $y1] [format "%.0f" [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] \
    [format "%.0f" $routed] $layers $over $through [format "%.0f" $slack]]
}

proc slice_index {slice} {
  regexp {(\d+)$} $slice -> index
  return $index
}

# VOTE WORD
set launch [station_pins "launch register" u_precompute.launch_* CLK]
set first [station_pins "first vote station" u_vote_first.vote_* CLK]
set first_data [station_pins "first vote station" u_vote_first.vote_* D]
row "vote word" "launch register" $launch "first station" $first $launch $first_data
foreach slice $slices {
  set index [slice_index $slice]
  set second [station_pins "second vote station $index" "g_slice\[$index\].u_vote_second.vote_*" CLK]
  set second_data [station_pins "second vote station $index" "g_slice\[$index\].u_vote_second.vote_*" D]
  set inputs [station_pins "$slice vote input" $slice vote_*]
  row "vote word" "first station" $first "second station $index" $second $first $second_data
  row "vote word" "second station $index" $second "$slice input" $inputs $second $inputs
}
set hub [station_pins "hub station" u_vote_hub.vote_* CLK]
set hub_data [station_pins "hub station" u_vote_hub.vote_* D]
row "vote word" "first station" $first "hub station" $hub $first $hub_data
set write [station_pins "stub buffer write register" u_stub_buffer.write_data* CLK]
set write_data [station_pins "stub buffer write register" u_stub_buffer.write_data* D]
row "vote word" "hub station" $hub "stub buffer write register" $write $hub $write_data
set memories [station_pins "stub buffer memories" u_stub_buffer.g_memory*.u_macro wd_in*]
row "vote word" "stub buffer write register" $write "stub buffer memories" $memories $write $memories

# RESET
set reset_sync [station_pins "core reset synchronizer" u_reset_sync_core.sync_stage2* CLK]
set first_reset [station_pins "first vote station reset" u_vote_first.rst_n_q* CLK]
set first_reset_data [station_pins "first vote station reset" u_vote_first.rst_n_q* D]
row "reset" "reset synchronizer" $reset_sync "first station" $first_reset $reset_sync $first_reset_data
foreach slice $slices {
  set index [slice_index $slice]
  set second_reset [station_pins "second vote station $index reset" "g_slice\[$index\].u_vote_second.rst_n_q*" CLK]
  set second_reset_data [station_pins "second vote station $index reset" "g_slice\[$index\].u_vote_second.rst_n_q*" D]
  set reset_pin [station_pins "$slice reset input" $slice rst_n]
  row "reset" "first station" $first_reset "second station $index" $second_reset $first_reset $second_reset_data
  row "reset" "second station $index" $second_reset "$slice input" $reset_pin $second_reset $reset_pin
}
set hub_reset [station_pins "hub station reset" u_vote_hub.rst_n_q* CLK]
set hub_reset_data [station_pins "hub station reset" u_vote_hub.rst_n_q* D]
row "reset" "first station" $first_reset "hub station" $hub_reset $first_reset $hub_reset_data

# CANDIDATES
# Slot bits 17 and 37 are tied low in the partition, so their flops are
# left out of the stations.
set merge [station_pins "merge input register" u_merge.input_slot* D]
foreach slice $slices {
  set index [slice_index $slice]
  set outputs [station_pins "$slice candidate output" $slice cand_data*]
  set clock_pin [station_pins "$slice clock" $slice clk]
  set cand_first [station_pins "first candidate station $index" "g_slice\[$index\].u_cand_first.*" CLK]
  set cand_first_data [station_pins "first candidate station $index" "g_slice\[$index\].u_cand_first.*" D]
  set cand_second [station_pins "second candidate station $index" "g_slice\[$index\].u_cand_second.*" CLK]
  set cand_second_data [station_pins "second candidate station $index" "g_slice\[$index\].u_cand_second.*" D]
  set merge_slot {}
  foreach pin $merge {
    regexp {input_slot\[(\d+)\]} [get_full_name $pin] -> bit
    if {$bit / 40 == $index} {
      lappend merge_slot $pin
    }
  }
  if {![llength $merge_slot]} {
    lappend failures "station merge input register of slice $index missing"
  }
  row "candidates $index" "$slice output" $outputs "first station" $cand_first $clock_pin $cand_first_data
  row "candidates $index" "first station" $cand_first "second station" $cand_second $cand_first $cand_second_data
  row "candidates $index" "second station" $cand_second "merge input register" $merge_slot $cand_second $merge_slot
}

# TABLE
set lines {}
lappend lines ".. Generated by scripts/bus_plan.tcl (make bus-plan) from the routed top and its"
lappend lines "   extracted parasitics. Do not edit."
lappend lines ""
lappend lines ".. list-table:: Stations and hops of the routed top, setup slack at SS"
lappend lines "   :header-rows: 1"
lappend lines ""
set headings {bus from to "place (um)" "distance (um)" "routed (um)" layers "over partitions" feedthrough "slack (ps)"}
foreach heading $headings {
  lappend lines [expr {$heading eq "bus" ? "   * - $heading" : "     - $heading"}]
}
foreach row $rows {
  set first_cell 1
  foreach cell $row {
    lappend lines [expr {$first_cell ? "   * - $cell" : "     - $cell"}]
    set first_cell 0
  }
}

# SUMMARY
set longest {}
foreach row $rows {
  lappend longest [list [lindex $row 5] [lindex $row 4] [lindex $row 0] [lindex $row 1] [lindex $row 2]]
}
set longest [lindex [lsort -real -index 0 -decreasing $longest] 0]
set worst {}
foreach row $rows {
  lappend worst [list [lindex $row 9] [lindex $row 0] [lindex $row 1] [lindex $row 2]]
}
set worst [lindex [lsort -real -index 0 $worst] 0]

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
set channel [open $table_file w]
puts $channel [join $lines \n]
close $channel
puts "wrote $table_file: [llength $rows] hops"
puts [format "longest hop: %s um routed, %s um apart (%s, %s to %s)" {*}$longest]
puts [format "worst hop slack: %s ps (%s, %s to %s)" {*}$worst]
puts "PASS: every station of the bus plan is in the layout"
