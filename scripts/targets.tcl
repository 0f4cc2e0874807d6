set partition htf_slice
set utilization 52.0
set utilization_band 3.0
set max_channel 12.0
set max_slvt 32.0
set top_layer M6

set inputs [dict create \
  slice_placed $::env(TARGETS_SLICE_PLACED) \
  slice_final $::env(TARGETS_SLICE_FINAL) \
  slice_abstract $::env(TARGETS_SLICE_LEF) \
  top_final $::env(TARGETS_TOP_FINAL)]
set tech_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# BAD INPUT
# A case names one input and damages it in memory before it is measured.
set case_input ""
set case_expects {}
if {[info exists ::env(TARGETS_CASE)] && $::env(TARGETS_CASE) ne ""} {
  source $::env(TARGETS_CASE)
  foreach name $case_expects {
    puts "case expects: $name"
  }
}

set results {}
set failed 0

proc result {name figure limit pass} {
  global results failed
  if {!$pass} {
    set failed 1
  }
  lappend results [format "%-40s %-22s %-20s %s" $name $figure $limit [expr {$pass ? "PASS" : "FAIL"}]]
}

proc open_block {input} {
  global inputs case_input
  set path [dict get $inputs $input]
  if {![file readable $path]} {
    puts "$input: $path is missing"
    return ""
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    puts "$input: $path can't be read: $message"
    return ""
  }
  set block [[$db getChip] getBlock]
  if {$input eq $case_input} {
    damage $block
  }
  return $block
}

proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc percent {part whole} {
  return [expr {100.0 * $part / $whole}]
}

# Decaps are spacers by LEF class and are told from fill by name.
proc kind {master} {
  set type [$master getType]
  if {[string match BLOCK* $type]} {
    return macro
  }
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    return tap
  }
  if {$type eq "CORE_SPACER"} {
    return [expr {[string match DECAP* [$master getName]] ? "decap" : "fill"}]
  }
  return logic
}

# Standard cells by Vt flavour, from the master's name. Macros are left out,
# and a standard cell of no known flavour is listed.
proc flavours {block} {
  set counts [dict create cells 0 cells_slvt 0 all 0 all_slvt 0]
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [kind $master]
    if {$kind eq "macro"} {
      continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
      lappend unknown [$master getName]
      continue
    }
    set slvt [expr {$vt eq "SL"}]
    dict incr counts all
    dict incr counts all_slvt $slvt
    if {$kind eq "logic"} {
      dict incr counts cells
      dict incr counts cells_slvt $slvt
    }
  }
  return [list $counts [lsort -unique $unknown]]
}

# PARTITION
# The outline was sized for 52% of the core taken by the netlist's cells and
# the memories, with taps apart, and one column in 16 moves that figure by
# about 3 points. A placed figure more than 3 points from 52% therefore means
# an outline sized for another netlist. The clock tree and repair add cells
# after placement, so the final figure is reported and not held.
set utilization_name "partition utilization, placed"
set utilization_limit [format "%.0f%% +- %.0f" $utilization $utilization_band]
set slice_flavours ""
foreach input {slice_placed slice_final} {
  set block [open_block $input]
  if {$block eq ""} {
    if {$input eq "slice_placed"} {
      result $utilization_name missing $utilization_limit 0
    }
    continue
  }

  set areas [dict create cell 0.0 macro 0.0 tap 0.0 fill 0.0 decap 0.0]
  set counts [dict create cell 0 macro 0 tap 0 fill 0 decap 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [string map {logic cell} [kind $master]]
    set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    dict incr counts $kind
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
  set line "$input: core [format %.1f $core_area] um2"
  foreach kind {cell macro tap fill decap} {
    append line [format ", %s %.1f um2 (%d)" $kind [dict get $areas $kind] [dict get $counts $kind]]
  }
  puts $line

  set used [expr {[dict get $areas cell] + [dict get $areas macro]}]
  set with_taps [expr {$used + [dict get $areas tap]}]
  set with_fill [expr {$with_taps + [dict get $areas fill] + [dict get $areas decap]}]
  set measured ""
  if {$core_area > 0 && [dict get $counts cell] > 0 && [dict get $counts macro] > 0} {
    set measured [percent $used $core_area]
    puts [format "%s: utilization %.1f%%, %.1f%% with taps, %.1f%% with taps, fill and decaps" \
      $input $measured [percent $with_taps $core_area] [percent $with_fill $core_area]]
  }
  if {$input eq "slice_placed"} {
    if {$measured eq ""} {
      result $utilization_name "no cells or core" $utilization_limit 0
    } else {
      result $utilization_name [format "%.1f%%" $measured] $utilization_limit \
        [expr {abs($measured - $utilization) <= $utilization_band}]
    }
  } else {
    set slice_flavours [flavours $block]
  }
  odb::dbDatabase_destroy [$block getDataBase]
}

# TOP
# Partitions are told apart by the centres of their placed boxes. A channel
# lies between a partition and its nearest neighbour to the east in the same
# row, and the spine between neighbours north and south.
proc neighbour {partitions inst direction} {
  set box [$inst getBBox]
  set best ""
  set best_distance 0
  foreach other $partitions {
    set other_box [$other getBBox]
    set dx [expr {([$other_box xMin] + [$other_box xMax] - [$box xMin] - [$box xMax]) / 2}]
    set dy [expr {([$other_box yMin] + [$other_box yMax] - [$box yMin] - [$box yMax]) / 2}]
    set same_row [expr {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]}]
    set same_column [expr {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]}]
    switch $direction {
      east {set distance [expr {$same_row ? $dx : 0}]}
      north {set distance [expr {$same_column ? $dy : 0}]}
      south {set distance [expr {$same_column ? -$dy : 0}]}
    }
    if {$distance > 0 && ($best eq "" || $distance < $best_distance)} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

set channel_limit [format "0 to %.0f um" $max_channel]
set facing_name "partition ports facing the spine, top"
set top_flavours ""
set copies 0
set top [open_block top_final]
if {$top eq ""} {
  result "channels between partitions" missing $channel_limit 0
  result $facing_name missing "every signal pin" 0
} else {
  set top_flavours [flavours $top]

  set partitions {}
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
      lappend partitions [list [$inst getName] $inst]
    }
  }
  set partitions [lmap entry [lsort -dictionary -index 0 $partitions] {lindex $entry 1}]
  set copies [llength $partitions]
  puts "top_final: $copies instances of $partition"

  # Channels
  set channels 0
  foreach inst $partitions {
    set east [neighbour $partitions $inst east]
    if {$east ne ""} {
      set width [microns $top [expr {[[$east getBBox] xMin] - [[$inst getBBox] xMax]}]]
      result "channel [$inst getName] | [$east getName]" [format "%.2f um" $width] $channel_limit \
        [expr {$width >= 0 && $width <= $max_channel}]
      incr channels
    }
  }
  if {$channels == 0} {
    result "channels between partitions" none $channel_limit 0
  }

  # Spine
  # The spine carries the buses and their stations and is sized in the
  # floorplan, not held to the channel limit. Its copies must not overlap.
  foreach inst $partitions {
    set north [neighbour $partitions $inst north]
    if {$north ne ""} {
      set width [microns $top [expr {[[$north getBBox] yMin] - [[$inst getBBox] yMax]}]]
      result "spine [$inst getName] | [$north getName]" [format "%.2f um" $width] "0 um or more" [expr {$width >= 0}]
    }
  }

  # Ports facing the spine
  # A copy's spine edge is the one towards its nearer neighbour across the
  # spine. Every signal pin must touch it.
  set pins 0
  set away {}
  foreach inst $partitions {
    set box [$inst getBBox]
    set gaps {}
    set other [neighbour $partitions $inst north]
    if {$other ne ""} {
      lappend gaps [list [expr {[[$other getBBox] yMin] - [$box yMax]}] north]
    }
    set other [neighbour $partitions $inst south]
    if {$other ne ""} {
      lappend gaps [list [expr {[$box yMin] - [[$other getBBox] yMax]}] south]
    }
    if {[llength $gaps] == 0} {
      lappend away "[$inst getName] (no copy across the spine)"
      continue
    }
    set edge [lindex [lsort -integer -index 0 $gaps] 0 1]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      incr pins
      set pin_box [$iterm getBBox]
      if {$edge eq "north" ? [$pin_box yMax] != [$box yMax] : [$pin_box yMin] != [$box yMin]} {
        lappend away "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $away]} {
    puts "top_final: pins off the spine edge: [join [lrange $away 0 9] {, }]"
  }
  result $facing_name "$pins pins, [llength $away] off" "every signal pin" \
    [expr {$pins > 0 && [llength $away] == 0}]
  odb::dbDatabase_destroy [$top getDataBase]
}

# SLVT SHARE
# Fill, taps and decaps take the flavour of their neighbours and are not
# cells of the netlist, so the share is held without them and reported with
# them. The chip counts the top's own cells and those of every copy.
proc slvt_result {name counts unknown} {
  global max_slvt
  set limit [format "at most %.0f%%" $max_slvt]
  if {[llength $unknown]} {
    puts "$name: no Vt flavour in [join [lrange $unknown 0 9] {, }]"
    result $name "unknown flavour" $limit 0
    return
  }
  if {[dict get $counts cells] == 0} {
    result $name "no cells" $limit 0
    return
  }
  set share [percent [dict get $counts cells_slvt] [dict get $counts cells]]
  puts [format "%s: %d of %d cells SLVT (%.2f%%), %d of %d with fill, taps and decaps (%.2f%%)" \
    $name [dict get $counts cells_slvt] [dict get $counts cells] $share \
    [dict get $counts all_slvt] [dict get $counts all] [percent [dict get $counts all_slvt] [dict get $counts all]]]
  result $name [format "%.2f%%" $share] $limit [expr {$share <= $max_slvt}]
}

foreach {name level} [list "SLVT share, partition" $slice_flavours "SLVT share, top" $top_flavours] {
  if {$level eq ""} {
    result $name missing [format "at most %.0f%%" $max_slvt] 0
  } else {
    slvt_result $name {*}$level
  }
}
set name "SLVT share, chip"
if {$slice_flavours eq "" || $top_flavours eq "" || $copies == 0} {
  result $name "missing level" [format "at most %.0f%%" $max_slvt] 0
} else {
  lassign $slice_flavours slice_counts slice_unknown
  lassign $top_flavours top_counts top_unknown
  set chip_counts {}
  dict for {key count} $top_counts {
    dict set chip_counts $key [expr {$count + $copies * [dict get $slice_counts $key]}]
  }
  slvt_result $name $chip_counts [concat $slice_unknown $top_unknown]
}

# ABSTRACT
# The routed partition's layers are held by sign-off, and its placed pins by
# the floorplan check. The abstract that the top reads is held here.
set pins_name "partition ports on spine edge, abstract"
set layers_name "partition abstract layers"
set layers_limit "M1 to $top_layer"
set path [dict get $inputs slice_abstract]
if {![file readable $path]} {
  puts "slice_abstract: $path is missing"
  result $pins_name missing "every signal pin" 0
  result $layers_name missing $layers_limit 0
} else {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {$case_input eq "slice_abstract"} {
    set text [damage $text]
  }

  set shapes {}
  set unparsed {}
  set macro ""
  set section ""
  set pin ""
  set use SIGNAL
  set layer ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^MACRO (\S+)} $line -> macro]} {
      set section ""
    } elseif {[regexp {^PIN (\S+)} $line -> pin]} {
      set section pin
      set use SIGNAL
    } elseif {$line eq "OBS"} {
      set section obs
      set pin ""
    } elseif {[regexp {^USE (\S+) ;} $line -> value]} {
      set use $value
    } elseif {[regexp {^LAYER (\S+)} $line -> value]} {
      set layer $value
    } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> x0 y0 x1 y1]
        && [string is double -strict $y0] && [string is double -strict $y1]} {
      lappend shapes [list $section $pin $use $layer [expr {min($y0, $y1)}]]
    } elseif {[regexp {^(RECT|POLYGON|PATH|VIA)} $line]} {
      lappend unparsed $line
    } elseif {$section eq "pin" && $line eq "END $pin"} {
      set section ""
    }
  }
  if {[llength $unparsed]} {
    puts "slice_abstract: unparsed shapes: [join [lrange $unparsed 0 4] { | }]"
  }

  # Spine edge
  # The abstract's south edge faces the spine in both orientations.
  set signal_pins {}
  set off {}
  foreach shape $shapes {
    lassign $shape section pin use layer bottom
    if {$section ne "pin" || $use in {POWER GROUND}} {
      continue
    }
    dict set signal_pins $pin 1
    if {$bottom != 0} {
      lappend off $pin
    }
  }
  set off [lsort -unique $off]
  if {[llength $off]} {
    puts "slice_abstract: pins off the south edge: [join [lrange $off 0 9] {, }]"
  }
  if {$macro ne $partition} {
    puts "slice_abstract: the macro is '$macro', not $partition"
  }
  result $pins_name "[dict size $signal_pins] pins, [llength $off] off" "every signal pin" \
    [expr {$macro eq $partition && [dict size $signal_pins] > 0 && [llength $off] == 0 && [llength $unparsed] == 0}]

  # Layers
  # A cut layer counts as the routing layer above it. Implant and well
  # layers are not routing.
  set tech_db [odb::dbDatabase_create]
  odb::read_lef $tech_db $tech_lef
  set tech [$tech_db getTech]
  set lowest 0
  set highest 0
  set unknown {}
  foreach shape $shapes {
    set tech_layer [$tech findLayer [lindex $shape 3]]
    if {$tech_layer eq "NULL"} {
      lappend unknown [lindex $shape 3]
      continue
    }
    if {[$tech_layer getType] eq "CUT"} {
      set tech_layer [$tech_layer getUpperLayer]
    }
    if {[$tech_layer getType] ne "ROUTING"} {
      continue
    }
    set level [$tech_layer getRoutingLevel]
    set lowest [expr {$lowest == 0 ? $level : min($lowest, $level)}]
    set highest [expr {max($highest, $level)}]
  }
  if {[llength $unknown]} {
    puts "slice_abstract: layers not in the kit: [lsort -unique $unknown]"
  }
  if {$highest == 0} {
    result $layers_name "no routing layer" $layers_limit 0
  } else {
    set used "[[$tech findRoutingLayer $lowest] getName] to [[$tech findRoutingLayer $highest] getName]"
    set top_level [[$tech findLayer $top_layer] getRoutingLevel]
    result $layers_name $used $layers_limit \
      [expr {$highest <= $top_level && [llength $unknown] == 0 && [llength $unparsed] == 0}]
  }
  odb::dbDatabase_destroy $tech_db
}

# VERDICT
puts ""
puts [format "%-40s %-22s %-20s %s" target figure limit result]
puts [join $results \n]
if {$failed} {
  puts "TARGETS: FAIL"
  exit 1
}
puts "TARGETS: PASS"
