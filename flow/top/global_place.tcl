source flow/common/openroad.tcl
source flow/top/config.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/3_pdn.odb
read_kit_libs SS [list $ram_macro]
read_slice_libs SS
read_top_sdc
set_kit_rc
set_kit_dont_use

set block [ord::get_db_block]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# FLOORPLAN AS PLACED
set slices {}
set rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    htf_slice { lappend slices $inst }
    fakeram_256x64 { lappend rams $inst }
  }
}
set spine_y0 0
set spine_y1 1e9
set column_x {}
set array_east 0
foreach inst $slices {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_y0 [expr {max($spine_y0, [microns [$box yMax]])}]
  } else {
    set spine_y1 [expr {min($spine_y1, [microns [$box yMin]])}]
  }
  lappend column_x [microns [$box xMin]] [microns [$box xMax]]
  set array_east [expr {max($array_east, [microns [$box xMax]])}]
}
set column_x [lsort -real -unique $column_x]
# the channel between the second and third columns
set central_x [expr {([lindex $column_x 3] + [lindex $column_x 4]) / 2}]

set ram_west 1e9
foreach inst $rams {
  set ram_west [expr {min($ram_west, [microns [[$inst getBBox] xMin]])}]
}

# STATION BANKS
# Each station bank is placed by the bus plan before global placement, in
# rows under its pins or at its point on the spine, and held fixed there so
# that the rest of the logic is placed around it. The flops of a bank are
# laid in bit order, row after row away from the given edge.
proc station_members {patterns} {
  global block
  set members {}
  foreach inst [$block getInsts] {
    set inst_name [plain_name $inst]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        lappend members [list $inst_name $inst]
        break
      }
    }
  }
  if {![llength $members]} {
    error "no instance of $patterns"
  }
  set ordered {}
  foreach member [lsort -dictionary -index 0 $members] {
    lappend ordered [lindex $member 1]
  }
  return $ordered
}

proc pin_span {inst pattern} {
  set x0 1e9
  set x1 0
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
    }
  }
  return [list $x0 $x1]
}

# Spine rows by height, each with the spans already taken by taps.
set spine_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [ord::microns_to_dbu $spine_y0] && [$box yMax] <= [ord::microns_to_dbu $spine_y1]} {
    lappend spine_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_at {y x width} {
  global taken
  if {![dict exists $taken $y]} {
    return $x
  }
  foreach span [lsort -integer -index 0 [dict get $taken $y]] {
    lassign $span x0 x1
    if {$x < $x1 && $x0 < $x + $width} {
      set x $x1
    }
  }
  return $x
}

proc place_bank {name members x0 x1 edge_y direction} {
  global spine_rows taken
  set rows [lsort -integer -index 0 $spine_rows]
  if {$direction < 0} {
    set rows [lreverse $rows]
  }
  set remaining $members
  set used 0
  foreach row $rows {
    lassign $row y row_x0 row_x1 orient site
    if {($direction > 0 && $y < $edge_y) || ($direction < 0 && $y > $edge_y)} {
      continue
    }
    set start [expr {max($x0, $row_x0)}]
    set x [expr {$row_x0 + (($start - $row_x0 + $site - 1) / $site) * $site}]
    set row_used 0
    while {[llength $remaining]} {
      set inst [lindex $remaining 0]
      set width [[$inst getMaster] getWidth]
      set x [free_at $y $x $width]
      if {$x + $width > min($x1, $row_x1)} {
        break
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $x [expr {$x + $width}]]
      set x [expr {$x + $width}]
      set remaining [lrange $remaining 1 end]
      set row_used 1
    }
    incr used $row_used
    if {![llength $remaining]} {
      break
    }
  }
  if {[llength $remaining]} {
    error "station bank $name does not fit"
  }
  puts [format "bank %s: %d flops in %d rows from x %.2f" $name [llength $members] $used [microns $x0]]
}

# Second vote station and first candidate station of each slice, under the
# slice's own pins from its edge of the spine towards the middle.
foreach inst $slices {
  regexp {(\d+)$} [$inst getName] -> index
  if {[$inst getOrient] eq "MX"} {
    set edge [ord::microns_to_dbu $spine_y0]
    set direction 1
  } else {
    set edge [ord::microns_to_dbu $spine_y1]
    set direction -1
  }
  foreach {station pattern} {vote_second vote_word* cand_first cand_data*} {
    set members [station_members [list "g_slice\\\[$index\\\].u_$station.*"]]
    place_bank ${station}_$index $members {*}[pin_span $inst $pattern] $edge $direction
  }
}

# First vote station and second candidate station of pairs 0 and 1 at the
# middle of the spine, in the central channel
set bank_width 12.0
set members [station_members [list "u_vote_first.*" "g_slice\\\[\[0-3\]\\\].u_cand_second.*"]]
place_bank spine_middle $members \
  [ord::microns_to_dbu [expr {$central_x - $bank_width / 2}]] [ord::microns_to_dbu [expr {$central_x + $bank_width / 2}]] \
  [ord::microns_to_dbu $spine_y0] 1

# Hub station, second candidate station of pairs 2 and 3 and the merge
# input register where the spine enters the hub, west of the stub buffer
set members [station_members [list "u_vote_hub.*" "g_slice\\\[\[4-7\]\\\].u_cand_second.*" "u_merge.input_slot*"]]
place_bank hub_entry $members \
  [ord::microns_to_dbu $array_east] [ord::microns_to_dbu $ram_west] [ord::microns_to_dbu $spine_y0] 1

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density 0.60

write_db $build_dir/4_global_place.odb
