source flow/common/openroad.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/1_scan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc snap {microns grid} {
  return [expr {round($microns / $grid) * $grid}]
}

# DIE, CORE AND NOTCH
set die_w 640.0
set die_h 320.0
set notch_w 160.0
set notch_h 107.0
set west_w [expr {$die_w - $notch_w}]
set hub_h [expr {$die_h - $notch_h}]
set core_margin 1.08

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# The output-link block owns the notch, so nothing of ours is placed or
# routed there. The die stays a rectangle for the tools.
set notch [list [dbu $west_w] [dbu $hub_h] [dbu $die_w] [dbu $die_h]]
odb::dbBlockage_create $block {*}$notch
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# Rows that run into the notch, or come within a few rows of it, end short
# of its west side, so the rails keep clear of its blockages.
set notch_halo [dbu 1.08]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $notch 1] - $notch_halo} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set site_w [$site getWidth]
  set sites [expr {([lindex $notch 0] - $notch_halo - [lindex $origin 0]) / $site_w}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_w
}

# PARTITION ARRAY
# Four columns of two partitions west of the notch. North copies are R0 and
# south copies MX, so the ports of both rows face the spine between them.
# The channels and the spine take what the partitions leave, with about
# 2 um to the die edge and to the notch.
set slice_master [[ord::get_db] findMaster htf_slice]
set slice_w [ord::dbu_to_microns [$slice_master getWidth]]
set slice_h [ord::dbu_to_microns [$slice_master getHeight]]
set edge_margin 2.0
set column_pitch [expr {floor(($slice_w + ($west_w - 2 * $edge_margin - 4 * $slice_w) / 3) / 0.432) * 0.432}]
set channel [expr {$column_pitch - $slice_w}]
set max_channel 12.0
if {$channel > $max_channel || $channel < 2.0} {
  error [format "partitions of %.2f um leave channels of %.2f um, outside 2 to %.0f um" \
    $slice_w $channel $max_channel]
}
set array_w [expr {3 * $column_pitch + $slice_w}]
set array_x [snap [expr {($west_w - $array_w) / 2}] 0.432]

# The spine needs room for the station banks and the buses between the
# macro halos.
set min_spine 18.0
set spine_h [expr {floor(($die_h - 2 * $edge_margin - 2 * $slice_h) / 0.27) * 0.27}]
if {$spine_h < $min_spine} {
  error [format "two rows of partitions %.2f um high leave a spine of %.2f um" $slice_h $spine_h]
}
set array_h [expr {2 * $slice_h + $spine_h}]
set core [$block getCoreArea]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set array_y [expr {$core_y0 + round((($die_h - $array_h) / 2 - $core_y0) / 0.27) * 0.27}]
set spine_y0 [expr {$array_y + $slice_h}]
set spine_y1 [expr {$spine_y0 + $spine_h}]
set spine_mid [expr {($spine_y0 + $spine_y1) / 2}]
puts [format "partition %.2f x %.2f um, channels %.2f um, spine %.2f um, array from (%.2f, %.2f) to (%.2f, %.2f)" \
  $slice_w $slice_h $channel $spine_h $array_x $array_y [expr {$array_x + $array_w}] [expr {$array_y + $array_h}]]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "htf_slice"} {
    lappend slices [$inst getName]
  }
}
if {[llength $slices] != 8} {
  error "expected eight htf_slice instances, found [llength $slices]"
}

# Slice 2p is the north copy and 2p+1 the south copy of column pair p.
foreach name [lsort -dictionary $slices] {
  regexp {(\d+)$} $name -> index
  set pair [expr {$index / 2}]
  set x [expr {$array_x + $pair * $column_pitch}]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $x $spine_y1] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $array_y] -orientation MX
  }
}

# HUB
# The stub buffer stands in three pairs across the hub at the height of the
# spine, each pair back to back (MY and R0) around one pin channel for its
# read and write buses. The spine enters the hub west of them, where the hub
# station and the merge input register sit.
set ram_master [[ord::get_db] findMaster fakeram_256x64]
set ram_w [ord::dbu_to_microns [$ram_master getWidth]]
set ram_h [ord::dbu_to_microns [$ram_master getHeight]]
set pin_channel 8.0
set pair_w [expr {2 * $ram_w + $pin_channel}]
set hub_entry 22.0
set hub_margin 2.0
set pair_gap [expr {($notch_w - $hub_entry - $hub_margin - 3 * $pair_w) / 2}]
set ram_y [snap [expr {$spine_mid - $ram_h / 2}] 0.27]

set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend rams [$inst getName]
  }
}
if {[llength $rams] != 6} {
  error "expected six fakeram_256x64 instances, found [llength $rams]"
}
set slot 0
foreach name [lsort -dictionary $rams] {
  set pair [expr {$slot / 2}]
  set x [expr {$west_w + $hub_entry + $pair * ($pair_w + $pair_gap)}]
  if {$slot % 2 == 0} {
    place_macro -macro_name $name -location [list [snap $x 0.432] $ram_y] -orientation MY
  } else {
    set x [expr {$x + $ram_w + $pin_channel}]
    place_macro -macro_name $name -location [list [snap $x 0.432] $ram_y] -orientation R0
  }
  incr slot
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# PINS
# Ports are placed in bus order along their edge on the routing tracks:
# horizontal M4 on the west edge, vertical M5 on the south and notch edges.
proc place_pin_row {names layer x y step_x step_y} {
  set length 0.3
  foreach name $names {
    if {$layer eq "M4"} {
      set y [snap $y 0.048]
      place_pin -pin_name $name -layer M4 -location [list [expr {$x + $length / 2}] [expr {$y + 0.012}]] \
        -pin_size [list $length 0.024]
    } else {
      set x [snap $x 0.048]
      set edge_y [expr {$y == 0 ? $length / 2 : $y - $length / 2}]
      place_pin -pin_name $name -layer M5 -location [list [expr {$x + 0.012}] $edge_y] \
        -pin_size [list 0.024 $length]
    }
    set x [expr {$x + $step_x}]
    set y [expr {$y + $step_y}]
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# stub input on the west edge across the spine
set stub_pins [concat [port_names stub_in_valid] [port_names stub_in_data*]]
set step 0.288
set y [expr {$spine_mid - $step * [llength $stub_pins] / 2}]
place_pin_row $stub_pins M4 0 $y 0 $step

# track output on the south edge of the notch
set track_pins [concat [port_names track_out_valid] [port_names track_out_data*]]
set pin_margin 4.0
set step [expr {($notch_w - 2 * $pin_margin) / [llength $track_pins]}]
place_pin_row $track_pins M5 [expr {$west_w + $pin_margin}] $hub_h $step 0

# APB and test under the hub
set south_pins {}
foreach pattern {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr test_mode scan_en scan_in* scan_out*} {
  set south_pins [concat $south_pins [port_names $pattern]]
}
set step [expr {($notch_w - 2 * $pin_margin) / [llength $south_pins]}]
place_pin_row $south_pins M5 [expr {$west_w + $pin_margin}] 0 $step 0

# core clock and reset at the central channel
set central_x [expr {$array_x + 2 * $column_pitch - $channel / 2}]
place_pin_row {clk rst_n} M5 [expr {$central_x - 0.48}] 0 0.96 0

# TAPS
tapcell -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2

write_db $build_dir/2_floorplan.odb
