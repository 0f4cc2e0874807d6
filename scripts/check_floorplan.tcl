source flow/slice/config.tcl

read_db $::env(FLOORPLAN_DB)

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set results {}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a a_left a_bottom a_right a_top
  lassign $b b_left b_bottom b_right b_top
  return [expr {$a_left < $b_right && $b_left < $a_right && $a_bottom < $b_top && $b_bottom < $a_top}]
}

proc fail {message} {
  global failures
  lappend failures $message
}

# OUTLINE
# The width is fixed by the array of partitions at the top.
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
lappend results [format "outline %.2f x %.2f um (width %.2f)" $die_width $die_height $outline_width]
if {abs($die_width - $outline_width) > 0.001} {
  fail [format "outline: width %.3f um, expected %.3f" $die_width $outline_width]
}

# UTILIZATION
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set measured [expr {$used / $core_area}]
lappend results [format "utilization %.1f%% (target %.0f%% +- %.0f)" \
  [expr {100 * $measured}] [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
if {abs($measured - $utilization) > $utilization_tolerance} {
  fail [format "utilization %.1f%% is outside %.0f%% +- %.0f" \
    [expr {100 * $measured}] [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
}

# MEMORY TIERS AND ORIENTATION
# Column c is the c-th memory in natural name order. Even columns form the
# north tier and odd ones the tier below. Along a tier the memories pair up
# back to back, MY then R0, around a pin channel.
set columns {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $column_macro} {
    lappend columns [list [$inst getName] $inst]
  }
}
set columns [lsort -dictionary -index 0 $columns]
if {[llength $columns] == 0} {
  fail "no $column_macro placed"
}
set tiers {{} {}}
set column 0
foreach entry $columns {
  set inst [lindex $entry 1]
  lset tiers [expr {$column % 2}] end+1 [list [[$inst getBBox] xMin] $inst]
  incr column
}
set north_bottom [[[lindex $tiers 0 0 1] getBBox] yMin]
set south_top [[[lindex $tiers 1 0 1] getBBox] yMax]
if {$south_top > $north_bottom} {
  fail "the odd-column tier is not below the even-column tier"
}
set band_bottom [expr {min([[[lindex $tiers 1 0 1] getBBox] yMin], $north_bottom)}]
set keep_outs {}
foreach tier $tiers {
  set position 0
  set previous ""
  foreach entry [lsort -integer -index 0 $tier] {
    set inst [lindex $entry 1]
    set expected [lindex $pair_orientations [expr {$position % 2}]]
    if {[$inst getOrient] ne $expected} {
      fail "macro orientation: [$inst getName] is [$inst getOrient], expected $expected"
    }
    if {$position % 2 == 1} {
      set channel_left [[$previous getBBox] xMax]
      set channel_right [[$inst getBBox] xMin]
      if {[microns [expr {$channel_right - $channel_left}]] < $pin_channel - 0.001} {
        fail [format "pin channel left of %s is %.3f um, less than %.1f" [$inst getName] \
          [microns [expr {$channel_right - $channel_left}]] $pin_channel]
      }
      lappend keep_outs [list $channel_left $band_bottom $channel_right [$core yMax]]
    }
    set previous $inst
    incr position
  }
}

# KEEP-OUTS
# No cell may sit in a pin channel or overlap a memory.
set macro_boxes {}
foreach macro $macros {
  lappend macro_boxes [$macro getName] [corners [$macro getBBox]]
}
foreach cell $cells {
  set box [corners [$cell getBBox]]
  if {[lindex $box 3] <= $band_bottom} {
    continue
  }
  foreach region $keep_outs {
    if {[overlaps $box $region]} {
      fail "keep-out: [$cell getName] lies in a pin channel"
    }
  }
  foreach {macro macro_box} $macro_boxes {
    if {[overlaps $box $macro_box]} {
      fail "keep-out: [$cell getName] overlaps $macro"
    }
  }
}
lappend results "[llength $columns] column memories, [llength $keep_outs] pin channels"

# PINS
set pin_level [[$tech findLayer $pin_layer] getRoutingLevel]
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
set signal_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "pin side: $name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $supply_pin_layer} {
          fail "supply pin $name on [$layer getName], expected $supply_pin_layer"
        }
        continue
      }
      if {[$layer getName] ne $pin_layer} {
        fail "pin layer: $name on [$layer getName], expected $pin_layer"
      }
      if {$pin_edge ne "south" || [$box yMin] != [$die yMin]} {
        fail "pin side: $name is not on the south edge"
      }
    }
  }
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
lappend results "$signal_ports ports on the $pin_edge edge, $pin_layer"

# ROUTING LAYERS
if {[$block getMaxRoutingLayer] > $top_level} {
  fail "routing layers: the design routes up to level [$block getMaxRoutingLayer], above $top_routing_layer"
}
foreach value [list [lindex [split $signal_layers -] 1] [lindex [split $clock_layers -] 1]] {
  if {[[$tech findLayer $value] getRoutingLevel] > $top_level} {
    fail "routing layers: the flow routes on $value, above $top_routing_layer"
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} {
        set layer [$shape getTechLayer]
      } elseif {[$shape getBlockVia] ne "NULL"} {
        set layer [[$shape getBlockVia] getTopLayer]
      } else {
        set layer [[$shape getTechVia] getTopLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        fail "routing layers: [$net getName] has a shape on [$layer getName]"
      }
    }
  }
}
lappend results "routing layers M1 to $top_routing_layer, supply pins on $supply_pin_layer"

# SCAN
# Every register is a scan flop. Each chain runs from scan_in[k] through SI
# and QN, past buffers, to scan_out[k], and the chains hold every flop once.
set sources {}
proc through_buffers {net} {
  global sources
  if {$net eq "NULL"} {
    return [list none ""]
  }
  set key [$net getName]
  if {![dict exists $sources $key]} {
    dict set sources $key [trace_source $net]
  }
  return [dict get $sources $key]
}

proc trace_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
      }
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop [$inst getName]]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return [list cell [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none ""]
}

set flops {}
set plain {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend flops [$inst getName]
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  fail "scan share: [llength $plain] registers are not scan flops, first [lindex $plain 0]"
}
set scan_enable_source [list port $scan_enable_port]
set feeds {}
foreach name $flops {
  set inst [$block findInst $name]
  if {[through_buffers [[$inst findITerm SE] getNet]] ne $scan_enable_source} {
    fail "scan: SE of $name does not come from $scan_enable_port"
  }
  dict set feeds $name [through_buffers [[$inst findITerm SI] getNet]]
}

set on_chain {}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$output eq "NULL"} {
    fail "scan: no port scan_out\[$chain\]"
    continue
  }
  set source [through_buffers [$output getNet]]
  set length 0
  while {[lindex $source 0] eq "flop"} {
    set name [lindex $source 1]
    if {[dict exists $on_chain $name]} {
      fail "scan: $name is on two chains or a loop"
      break
    }
    dict set on_chain $name $chain
    incr length
    set source [dict get $feeds $name]
  }
  if {$source ne [list port "scan_in\[$chain\]"]} {
    fail "scan: chain $chain starts at [join $source { }], not scan_in\[$chain\]"
  }
  lappend lengths $length
}
set missing [expr {[llength $flops] - [dict size $on_chain]}]
if {$missing} {
  fail "scan: $missing scan flops are on no chain"
}
lappend results "[llength $flops] scan flops, chains of [join $lengths {, }]"

# VERDICT
puts [join $results \n]
if {[llength $failures]} {
  puts [join [lrange $failures 0 29] \n]
  if {[llength $failures] > 30} {
    puts "... [expr {[llength $failures] - 30}] more"
  }
  puts "FLOORPLAN CHECK: FAIL"
  exit 1
}
puts "FLOORPLAN CHECK: PASS"
