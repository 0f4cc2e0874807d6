source flow/common/openroad.tcl
source flow/slice/config.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/1_scan.odb
read_kit_libs SS [list $column_macro]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[$db findMaster $tap_cell] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# AREAS
set cell_area 0.0
set macro_area 0.0
set columns {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $column_macro} {
      lappend columns [$inst getName]
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Column c is the c-th memory in natural name order.
set columns [lsort -dictionary $columns]
set column_count [llength $columns]
if {$column_count == 0} {
  error "no $column_macro in the netlist"
}
set master [$db findMaster $column_macro]
set macro_width [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]

# CORE AND DIE
# The width is the outline's and the height gives the utilization.
set die_width $outline_width
set core_width [snap_down [expr {$die_width - 2 * $core_margin}] $site_width]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [snap_up [expr {$core_area / $core_width}] $row_height]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site [$site getName]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# COLUMN MEMORIES
# Two tiers of memories span the width, even columns in the north tier and
# odd ones in the tier below. Each tier is a row of back-to-back pairs around
# a pin channel, spread evenly over the core with the first and last pairs
# at its edges. One site on each side covers the snapping of the macros.
set tier_size [expr {($column_count + 1) / 2}]
set pair_count [expr {($tier_size + 1) / 2}]
set pair_width [expr {2 * $macro_width + $pin_channel}]
set pair_pitch [expr {($core_width - $pair_width - 2 * $site_width) / max(1, $pair_count - 1)}]
if {$pair_pitch < $pair_width} {
  error [format "%d memory pairs of %.2f um do not fit the %.2f um core" \
    $pair_count $pair_width $core_width]
}

# The memory pins lie on M4 at the left edge, so a tier starts on the M4
# track pitch to keep every pin on a track.
set m4_pitch 0.048
set lower_tier_y [snap_down [expr {$core_top - 2 * $macro_height}] $m4_pitch]
set tier_y [list [expr {$lower_tier_y + $macro_height}] $lower_tier_y]
set band_bottom [expr {$lower_tier_y - $macro_row_halo}]

set pair_lefts {}
set pair_rights {}
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set left [snap_down [expr {$core_left + $site_width + $pair * $pair_pitch}] $site_width]
  lappend pair_lefts $left
  lappend pair_rights [expr {[snap_up [expr {$left + $macro_width + $pin_channel}] $site_width] + $macro_width}]
}

for {set column 0} {$column < $column_count} {incr column} {
  set tier [expr {$column % 2}]
  set position [expr {$column / 2}]
  set pair [expr {$position / 2}]
  set side [expr {$position % 2}]
  if {$side == 0} {
    set x [lindex $pair_lefts $pair]
  } else {
    set x [expr {[lindex $pair_rights $pair] - $macro_width}]
  }
  set name [lindex $columns $column]
  place_macro -macro_name $name -location [list $x [lindex $tier_y $tier]] \
    -orientation [lindex $pair_orientations $side] -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# KEEP-OUTS
# Above the logic band only memories, pin channels and the gaps between pairs
# remain. The channels carry the memories' wires and the gaps and edges are
# too narrow for useful rows, so none of them gets cells.
set keep_outs {}
set free_left $core_left
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set left [lindex $pair_lefts $pair]
  set right [lindex $pair_rights $pair]
  lappend keep_outs [list $free_left $band_bottom $left $core_top]
  lappend keep_outs [list [expr {$left + $macro_width}] $band_bottom [expr {$right - $macro_width}] $core_top]
  set free_left $right
}
lappend keep_outs [list $free_left $band_bottom $core_right $core_top]
foreach region $keep_outs {
  lassign $region left bottom right top
  if {$right - $left > 0.001} {
    create_blockage -region $region
  }
}

# ROWS AND TAPS
# The memories, channels and gaps span the core's width, so the rows stop
# below the lower tier.
foreach row [$block getRows] {
  if {[microns [[$row getBBox] yMax]] > $band_bottom} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# PINS
# Every port is on the south edge, in the order of the data flow. The chains
# sit at both ends, the candidate slots outside the vote word halves, and the
# clock with the vote control at the centre.
proc ports {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set vote_bits [ports {vote_word\[*}]
set candidate_bits [ports {cand_data\[*}]
set scan_inputs [ports {scan_in\[*}]
set scan_outputs [ports {scan_out\[*}]
set vote_half [expr {[llength $vote_bits] / 2}]
set candidate_half [expr {[llength $candidate_bits] / 2}]
set chain_half [expr {[llength $scan_inputs] / 2}]

set chain_pins {}
foreach input $scan_inputs output $scan_outputs {
  lappend chain_pins [list $input $output]
}
set pin_order [concat \
  {*}[lrange $chain_pins 0 [expr {$chain_half - 1}]] \
  [ports {slice_id\[*}] \
  [lrange $candidate_bits 0 [expr {$candidate_half - 1}]] \
  [lrange $vote_bits 0 [expr {$vote_half - 1}]] \
  rst_n vote_valid $clock_port scan_en test_mode \
  [lrange $vote_bits $vote_half end] \
  [lrange $candidate_bits $candidate_half end] \
  {*}[lrange $chain_pins $chain_half end]]

set all_ports [ports *]
if {[lsort $pin_order] ne [lsort $all_ports]} {
  error "pin order does not hold every port once"
}

set m5_pitch 0.048
set m5_offset 0.012
set pin_count [llength $pin_order]
set pitch [snap_down [expr {min($pin_pitch, ($core_width - 2.0) / $pin_count)}] $m5_pitch]
set clock_x [expr {$m5_offset + [snap_down [expr {$die_width / 2 - $m5_offset}] $m5_pitch]}]
set first_x [expr {$clock_x - [lsearch $pin_order $clock_port] * $pitch}]
set pin_index 0
foreach name $pin_order {
  set x [expr {$first_x + $pin_index * $pitch}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length] -force_to_die_boundary
  incr pin_index
}

# TIES
repair_tie_fanout -separation 0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 0 [lindex $tie_high 0]/[lindex $tie_high 1]

puts [format "columns %d, core %.2f x %.2f um, die %.2f x %.2f um" \
  $column_count $core_width $core_height $die_width $die_height]
puts [format "cell area %.1f um2, macro area %.1f um2, utilization %.3f" \
  $cell_area $macro_area [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "logic band %.2f um high, %.1f%% of it in cells" \
  [expr {$band_bottom - $core_bottom}] \
  [expr {100 * $cell_area / ($core_width * ($band_bottom - $core_bottom))}]]

write_db $build_dir/2_floorplan.odb
