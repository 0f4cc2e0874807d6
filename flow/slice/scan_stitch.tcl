source flow/common/openroad.tcl
source flow/slice/config.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/4_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAINS BY PIN POSITION
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    set output [$block findBTerm "scan_out\[$index\]"]
    lappend chains [list [[$bterm getBBox] xMin] $bterm $output]
  }
}
set chains [lsort -integer -index 0 $chains]
if {[llength $chains] != $scan_chain_count} {
  error "[llength $chains] scan ports, expected $scan_chain_count"
}

# SCAN FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]

# Orders flops in bands of rows, alternating direction from band to band,
# from the south edge up or from the top down.
set band [expr {round(2.16 * $dbu)}]
proc serpentine {flops upward} {
  global band
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set row [expr {$y / $band}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Removes the cells that drove a net alone, back to a net that still has
# other loads. This takes out the RTL's constant drive of scan_out.
proc remove_drivers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [$input getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach input $inputs {
        set loads 0
        foreach other [$input getITerms] {
          if {[$other isInputSignal]} {
            incr loads
          }
        }
        if {$loads == 0 && [llength [$input getBTerms]] == 0} {
          remove_drivers $input
          odb::dbNet_destroy $input
        }
      }
    }
  }
}

proc output_net {iterm} {
  global block
  if {[$iterm getNet] eq "NULL"} {
    set name "scan_[[$iterm getInst] getName]"
    $iterm connect [odb::dbNet_create $block $name]
  }
  return [$iterm getNet]
}

# STITCH
# Chain k takes the k-th strip of flops from the west. It runs north
# through the strip's west half and back south through its east half, so it
# starts and ends at the south edge.
set report {}
set chain 0
foreach entry $chains {
  lassign $entry pin_x input_port output_port
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  set strip [lrange $flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set order [concat \
    [serpentine [lrange $strip 0 [expr {$middle - 1}]] 1] \
    [serpentine [lrange $strip $middle end] 0]]

  set previous [$input_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$input_port getName]]
    $input_port connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN]]
  }

  set tied [$output_port getNet]
  $output_port disconnect
  remove_drivers $tied
  odb::dbNet_destroy $tied
  $output_port connect $previous

  lappend report "[$input_port getName] -> [$output_port getName]: [llength $order] flops"
  incr chain
}

set channel [open $build_dir/scan_chains.txt w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]

write_db $build_dir/5_scan_stitch.odb
