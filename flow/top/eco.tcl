source flow/common/openroad.tcl
source flow/top/config.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports

read_db $build_dir/9_detail_route.odb
read_kit_libs $repair_corners [list $ram_macro]
read_slice_libs $repair_corners
set ::clock_tree_built 1
read_top_sdc
set_kit_rc
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ROUTED PARASITICS
# Each corner reads the extracted file on its own, since one read_spef with
# two corners loaded leaves the fast corner partly estimated.
proc read_routed_spef {spef} {
  foreach corner $::repair_corners {
    read_spef -corner $corner $spef
  }
}

proc worst_slacks {} {
  set slacks {}
  foreach corner $::repair_corners {
    set scene [sta::find_scene $corner]
    dict set slacks $corner setup [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    dict set slacks $corner hold [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  return $slacks
}

read_routed_spef $build_dir/9_detail_route.spef
set before [worst_slacks]
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/eco_hold_before.txt

set channel [open $report_dir/eco_summary.txt w]
puts $channel "routed, extracted, before the ECO: $before"

# Endpoints under the floor are listed, but only a negative slack is
# edited, since the edit's route is not yet clean: one trial of eight hold
# buffers left about 440 router markers after two iterations.
set near {}
set misses 0
dict for {corner slacks} $before {
  if {[dict get $slacks hold] < $eco_hold_floor} {
    lappend near $corner
  }
  if {[dict get $slacks hold] < 0} {
    incr misses
  }
}
if {[llength $near]} {
  report_checks -path_delay min -slack_max $eco_hold_floor -group_path_count 50 -digits 1 \
    > $report_dir/eco_hold_near.txt
  puts $channel "hold under $eco_hold_floor ps at [join $near {, }]: see eco_hold_near.txt"
}

if {$misses} {
  # CONNECTIVITY BEFORE THE EDIT
  # A net keeps its wires only if its pins and their cells stay as they are.
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    return [lsort $pins]
  }
  set pins_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }
  set places_before {}
  foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # HOLD REPAIR
  # The repair buffers take the sites of fill cells around them, and every
  # other cell stays where it is. Decaps are not put back, since their M1
  # would meet the routed pins' access.
  global_route -start_incremental
  repair_timing -hold -hold_margin $eco_hold_margin

  set edited {}
  set edited_names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name] || [lindex [dict get $places_before $name] 1] ne [[$inst getMaster] getName]} {
      lappend edited $inst
      dict set edited_names $name 1
    }
  }
  set row_height 270
  set fill_by_row {}
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      dict lappend fill_by_row $y $inst
    }
  }
  set window [ord::microns_to_dbu 3.0]
  set cleared 0
  foreach inst $edited {
    lassign [$inst getLocation] x y
    foreach y_near [dict keys $fill_by_row] {
      if {abs($y_near - $y) > 1.5 * $row_height} {
        continue
      }
      set kept {}
      foreach fill [dict get $fill_by_row $y_near] {
        set box [$fill getBBox]
        if {[$box xMax] > $x - $window && [$box xMin] < $x + $window} {
          odb::dbInst_destroy $fill
          incr cleared
        } else {
          lappend kept $fill
        }
      }
      dict set fill_by_row $y_near $kept
    }
  }

  set statuses {}
  foreach inst [$block getInsts] {
    if {![dict exists $edited_names [$inst getName]]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  set plain_fill {}
  foreach cell $fill_cells {
    if {[string match FILLER* $cell]} {
      lappend plain_fill $cell
    }
  }
  filler_placement $plain_fill
  check_placement -verbose
  global_connect
  puts $channel "hold repair: [llength $edited] cells added or resized, $cleared fill cells cleared"

  # WIRES OF CHANGED NETS
  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set moved [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set place [list [$inst getLocation] [[$inst getMaster] getName]]
      if {![dict exists $places_before [$inst getName]] || [dict get $places_before [$inst getName]] ne $place} {
        set moved 1
      }
    }
    if {$moved} {
      lappend changed $net
    }
  }
  foreach net $changed {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
  puts $channel "[llength $changed] routed nets rewired"

  # ROUTE THE EDIT
  # The markers that the main route left survived its last 40 iterations,
  # so the edit's route stops after 20.
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter 20 -verbose 1
  set markers 0
  set drc [open $report_dir/eco_route_drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $drc
  puts $channel "ECO route: $markers router markers"
} else {
  puts $channel "no negative hold slack: no edit"
}
close $channel

write_db $build_dir/10_eco.odb
