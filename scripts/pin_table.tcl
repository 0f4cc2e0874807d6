set database $::env(PIN_DB)
set table_path $::env(PIN_TABLE)
set run_name $::env(RUN_NAME)

if {![file readable $database]} {
  error "pin table: database $database is missing"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# OUTLINE
# The die is a rectangle for the tools. The notch is the hard placement
# blockage that reaches its northeast corner, where the output-link block sits.
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == $die_x1 && [$box yMax] == $die_y1} {
    set notch $box
  }
}
if {$notch eq ""} {
  error "pin table: no hard blockage marks a notch at the die's northeast corner"
}
set notch_x [$notch xMin]
set notch_y [$notch yMin]

# name, the box side that must touch the edge, its coordinate, the span along it
set edges [list \
  [list west xMin $die_x0 y $die_y0 $die_y1] \
  [list south yMin $die_y0 x $die_x0 $die_x1] \
  [list east xMax $die_x1 y $die_y0 $notch_y] \
  [list north yMax $die_y1 x $die_x0 $notch_x] \
  [list notch-west xMax $notch_x y $notch_y $die_y1] \
  [list notch-south yMax $notch_y x $notch_x $die_x1]]

proc edge_of {box} {
  foreach edge $::edges {
    lassign $edge name side coordinate axis low high
    if {[$box $side] != $coordinate} {
      continue
    }
    if {$axis eq "x" && [$box xMin] >= $low && [$box xMax] <= $high} {
      return [list $name [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    }
    if {$axis eq "y" && [$box yMin] >= $low && [$box yMax] <= $high} {
      return [list $name [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  return ""
}

# SIGNAL PINS
# Supply pins are the M9 straps across the whole block, so they are listed
# apart and held to no edge.
set problems {}
set placed {}
set supplies {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies $term
    continue
  }
  set boxes {}
  foreach pin [$term getBPins] {
    set boxes [concat $boxes [$pin getBoxes]]
  }
  if {![llength $boxes]} {
    lappend problems "pin $name has no shapes"
    continue
  }
  set sites {}
  foreach box $boxes {
    set site [edge_of $box]
    if {$site eq ""} {
      lappend problems [format "pin %s at (%s, %s) to (%s, %s) lies on no edge" $name \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      set sites {}
      break
    }
    lappend sites [list [lindex $site 0] [[$box getTechLayer] getName] [lindex $site 1]]
  }
  if {![llength $sites]} {
    continue
  }
  if {[llength [lsort -unique [lmap site $sites { lrange $site 0 1 }]]] > 1} {
    lappend problems "pin $name has shapes on more than one edge or layer"
    continue
  }
  lassign [lindex $sites 0] edge layer position
  set direction [dict get {INPUT in OUTPUT out INOUT inout} [$term getIoType]]
  lappend placed [list $edge $position $name $direction $layer]
}

# The track records go to the output-link block in the notch.
foreach entry $placed {
  lassign $entry edge position name
  if {[string match track_out_* $name] && $edge ne "notch-south"} {
    lappend problems "track output pin $name lies on the $edge edge, not on the notch's south edge"
  }
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "FAIL $problem"
  }
  error "pin table: [llength $problems] pin problem(s), first: [lindex $problems 0]"
}

# BUS GROUPS
# Bits of one bus form a group while they keep edge, layer and direction and
# their index steps by one from each pin to the next along the edge.
proc split_name {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    return [list $base $index]
  }
  return [list $name ""]
}

proc group_name {group} {
  lassign [split_name [lindex $group 0 2]] base first
  if {[llength $group] == 1} {
    return [lindex $group 0 2]
  }
  set last [lindex [split_name [lindex $group end 2]] 1]
  return "$base\[[expr {max($first, $last)}]:[expr {min($first, $last)}]\]"
}

proc groups_of {entries} {
  set groups {}
  set group {}
  set step 0
  foreach entry $entries {
    lassign $entry edge position name direction layer
    lassign [split_name $name] base index
    if {[llength $group]} {
      lassign [lindex $group end] - - last_name last_direction last_layer
      lassign [split_name $last_name] last_base last_index
      set joins [expr {$base eq $last_base && $index ne "" && $last_index ne "" \
        && $direction eq $last_direction && $layer eq $last_layer}]
      if {$joins} {
        set difference [expr {$index - $last_index}]
        set joins [expr {abs($difference) == 1 && ($step == 0 || $difference == $step)}]
      }
      if {$joins} {
        set step $difference
        lappend group $entry
        continue
      }
      lappend groups $group
    }
    set group [list $entry]
    set step 0
  }
  if {[llength $group]} {
    lappend groups $group
  }
  return $groups
}

# TABLE
proc list_table {title header rows} {
  set text [list ".. list-table:: $title" "   :header-rows: 1" ""]
  foreach row [concat [list $header] $rows] {
    lappend text "   * - [lindex $row 0]"
    foreach cell [lrange $row 1 end] {
      lappend text [string trimright "     - $cell"]
    }
  }
  lappend text ""
  return $text
}

set text [list ".. Generated by scripts/pin_table.tcl (make pin-table) from the top's final database of $run_name. Do not edit." ""]

set corners [list \
  [list $die_x0 $die_y0] [list $die_x1 $die_y0] [list $die_x1 $notch_y] \
  [list $notch_x $notch_y] [list $notch_x $die_y1] [list $die_x0 $die_y1]]
set rows {}
foreach corner $corners {
  lappend rows [list [microns [lindex $corner 0]] [microns [lindex $corner 1]]]
}
set text [concat $text [list_table "Outline of htf_top, corners counterclockwise from the origin" {{x (um)} {y (um)}} $rows]]

set counts {}
foreach edge $edges {
  set name [lindex $edge 0]
  set count 0
  foreach entry $placed {
    if {[lindex $entry 0] eq $name} {
      incr count
    }
  }
  lappend counts [list $name $count]
}
set text [concat $text [list_table "Signal pins by edge" {edge pins} $counts]]

foreach edge $edges {
  set name [lindex $edge 0]
  set axis [lindex $edge 3]
  set entries {}
  foreach entry $placed {
    if {[lindex $entry 0] eq $name} {
      lappend entries $entry
    }
  }
  if {![llength $entries]} {
    continue
  }
  set rows {}
  foreach group [groups_of [lsort -real -index 1 $entries]] {
    lassign [lindex $group 0] - first - direction layer
    set last [lindex $group end 1]
    lassign [split_name [lindex $group 0 2]] - first_index
    lassign [split_name [lindex $group end 2]] - last_index
    if {[llength $group] > 1 && $first_index < $last_index} {
      lassign [list $last $first] first last
    }
    set last [expr {[llength $group] > 1 ? [microns $last] : ""}]
    lappend rows [list "``[group_name $group]``" $direction $layer [microns $first] $last]
  }
  set title "Pins on the $name edge, position along the edge ($axis)"
  set text [concat $text [list_table $title {pins direction layer {first (um)} {last (um)}} $rows]]
}

# SUPPLY STRAPS
# Straps of each supply net on M8 and M9 from its special wires; the pins are
# the M9 straps.
proc strap_rows {net layer_name} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes $box
      }
    }
  }
  if {![llength $boxes]} {
    error "pin table: net [$net getName] has no straps on $layer_name"
  }
  set vertical [expr {[[lindex $boxes 0] getDX] < [[lindex $boxes 0] getDY]}]
  set centres {}
  set widths {}
  set spans {}
  foreach box $boxes {
    if {$vertical} {
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend widths [$box getDX]
      dict incr spans "[microns [$box yMin]] to [microns [$box yMax]]"
    } else {
      lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend widths [$box getDY]
      dict incr spans "[microns [$box xMin]] to [microns [$box xMax]]"
    }
  }
  set centres [lsort -integer -unique $centres]
  set pitches {}
  foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
    lappend pitches [expr {$b - $a}]
  }
  set pitches [lsort -integer -unique $pitches]
  set pitch [microns [lindex $pitches 0]]
  if {[llength $pitches] > 1} {
    set pitch "[microns [lindex $pitches 0]] to [microns [lindex $pitches end]]"
  }
  set widths [lsort -integer -unique $widths]
  set width [join [lmap value $widths { microns $value }] ", "]
  set extent [join [lmap {span count} $spans { format "%s (%d)" $span $count }] ", "]
  return [list [$net getName] $layer_name [expr {$vertical ? "vertical" : "horizontal"}] \
    [llength $centres] $width $pitch [microns [lindex $centres 0]] [microns [lindex $centres end]] $extent]
}

set rows {}
foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $supplies] {
  set net [$term getNet]
  foreach layer_name {M8 M9} {
    lappend rows [strap_rows $net $layer_name]
  }
}
if {![llength $rows]} {
  error "pin table: the block has no supply pins"
}
set header {net layer direction straps {width (um)} {pitch (um)} {first centre (um)} {last centre (um)} {extent (um, straps)}}
set text [concat $text [list_table "Supply straps on M8 and M9" $header $rows]]

set channel [open $table_path w]
puts $channel [join [lrange $text 0 end-1] \n]
close $channel
puts "pin table: [llength $placed] signal pins on [llength [lsort -unique [lmap entry $placed { lindex $entry 0 }]]] edges, [llength $supplies] supply pins, written to $table_path"
