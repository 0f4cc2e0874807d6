# Figures of a stage for the run table: slack at each loaded corner, cells
# and their area without taps and fill, utilization and the Vt shares.
proc write_stage_summary {path title} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lines [list $title]

  # TIMING
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    lappend lines [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }

  # CELLS AND AREA
  set cell_area 0.0
  set physical_area 0.0
  set macro_area 0.0
  set cell_count 0
  set flavours {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set name [$master getName]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      if {[string match TAPCELL* $name]} {
        set physical_area [expr {$physical_area + $area}]
      }
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
      if {[regexp {_ASAP7_75t_(\w+)$} $name -> vt]} {
        dict incr flavours $vt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  lappend lines [format "cells %d (taps and fill aside), cell area %.1f um2, macro area %.1f um2" \
    $cell_count $cell_area $macro_area]
  lappend lines [format "core %.1f um2, utilization %.1f%% (cells, taps and macros)" \
    $core_area [expr {100 * ($cell_area + $physical_area + $macro_area) / $core_area}]]
  dict for {vt count} $flavours {
    lappend lines [format "Vt %s: %d cells, %.1f%%" $vt $count [expr {100.0 * $count / $cell_count}]]
  }

  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}
