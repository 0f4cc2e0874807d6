source flow/common/kit.tcl
set lef_path $::env(LEF)
set expected_path $::env(EXPECTED)
set listing_path $::env(LISTING)
set design htf_top

# Every warning or error of the reader fails the check.
read_lef $tech_lef
utl::teeStringBegin
read_lef $lef_path
set messages [utl::teeStringEnd]
set complaints [regexp -all -line {^\[(WARNING|ERROR)} $messages]
if {$complaints} {
  puts "FAIL: $lef_path gives $complaints warnings or errors on reading"
  exit 1
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "FAIL: $lef_path has no macro $design"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  set text [format %.3f [expr {double($value) / $::dbu}]]
  return [regsub {\.?0+$} $text {}]
}

set channel [open $expected_path]
set expected [split [read -nonewline $channel] \n]
close $channel
lassign [lindex $expected 0] -> width height
lassign [lindex $expected 1] -> notch_x0 notch_y0 notch_x1 notch_y1
set obstruction_layers [lrange [lindex $expected 2] 1 end]
set expected_pins [lrange $expected 3 end]
set failures {}

# MACRO
set size "[microns [$master getWidth]] [microns [$master getHeight]]"
if {$size ne "$width $height"} {
  lappend failures "size $size, expected $width $height"
}
if {[$master getType] ne "BLOCK"} {
  lappend failures "class [$master getType], expected BLOCK"
}

# PINS
set pins {}
set listing {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set shape "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
      lappend pins "[$mterm getName] [$mterm getSigType] [$mterm getIoType] $layer $shape"
    }
  }
}
set pins [lsort $pins]
foreach pin $pins {
  lappend listing "pin $pin"
}
if {$pins ne $expected_pins} {
  set count 0
  foreach pin $expected_pins {
    if {$pin ni $pins && [incr count] <= 10} {
      lappend failures "pin shape missing: $pin"
    }
  }
  foreach pin $pins {
    if {$pin ni $expected_pins && [incr count] <= 20} {
      lappend failures "pin shape not in the database: $pin"
    }
  }
  lappend failures "[llength $pins] pin shapes read, [llength $expected_pins] expected"
}

# OBSTRUCTIONS
# Each blocked layer must cover the L exactly: its boxes lie in the die,
# stay out of the notch and add up to the L's area without overlap.
set notch_x0 [expr {round($notch_x0 * $dbu)}]
set notch_y0 [expr {round($notch_y0 * $dbu)}]
set notch_x1 [expr {round($notch_x1 * $dbu)}]
set notch_y1 [expr {round($notch_y1 * $dbu)}]
set die_w [$master getWidth]
set die_h [$master getHeight]
set outline_area [expr {double($die_w) * $die_h - double($notch_x1 - $notch_x0) * ($notch_y1 - $notch_y0)}]
set boxes {}
foreach box [$master getObstructions] {
  dict lappend boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer [lsort [dict keys $boxes]] {
  if {$layer ni $obstruction_layers} {
    lappend failures "obstruction on $layer, which the top leaves free"
  }
}
foreach layer $obstruction_layers {
  if {![dict exists $boxes $layer]} {
    lappend failures "no obstruction on $layer"
    continue
  }
  set area 0.0
  set layer_boxes [dict get $boxes $layer]
  foreach box $layer_boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    if {$x0 < 0 || $y0 < 0 || $x1 > $die_w || $y1 > $die_h} {
      lappend failures "obstruction on $layer outside the die: $box"
    }
    if {$x0 < $notch_x1 && $x1 > $notch_x0 && $y0 < $notch_y1 && $y1 > $notch_y0} {
      lappend failures "obstruction on $layer in the notch: $box"
    }
  }
  for {set i 0} {$i < [llength $layer_boxes]} {incr i} {
    lassign [lindex $layer_boxes $i] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $layer_boxes]} {incr j} {
      lassign [lindex $layer_boxes $j] bx0 by0 bx1 by1
      if {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0} {
        lappend failures "obstructions on $layer overlap"
      }
    }
  }
  if {abs($area - $outline_area) > 0.5} {
    lappend failures [format "obstructions on %s cover %.1f um2, the L %.1f um2" $layer \
      [expr {$area / $dbu / $dbu}] [expr {$outline_area / $dbu / $dbu}]]
  }
  lappend listing [format "obstruction %s: %d boxes, %.1f um2" $layer [llength $layer_boxes] [expr {$area / $dbu / $dbu}]]
  foreach box $layer_boxes {
    lappend listing "obstruction $layer [join [lmap value $box {microns $value}] { }]"
  }
}

set channel [open $listing_path w]
puts $channel "macro $design [microns $die_w] x [microns $die_h] um, class [$master getType], [llength [$master getMTerms]] pins"
puts $channel [join $listing \n]
close $channel

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "PASS: $lef_path reads into OpenROAD as a [microns $die_w] x [microns $die_h] um block with\
  [llength [$master getMTerms]] pins ([llength $pins] shapes) and the L blocked on $obstruction_layers"
