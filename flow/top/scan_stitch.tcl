source flow/common/openroad.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/4_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 8

# CLOCK DOMAIN OF EACH SCAN FLOP
# The clock net is followed back through clock gates and buffers to its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach pin {CLK A} {
          set input [$driver findITerm $pin]
          if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

set domain_flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domain_flops $port]} {
    error "[$inst getName] is clocked from '$port'"
  }
  set box [$inst getBBox]
  dict lappend domain_flops $port [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# ORDER
# Flops go in bands of rows from the south edge up, alternating direction
# from band to band.
set band [expr {round(2.16 * $dbu)}]
proc serpentine {flops} {
  global band
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# A chain must not leave the top on a synchronizer's first stage, so such a
# flop changes place with the one before it.
proc settle_end {order} {
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match *sync_stage1* [[lindex $order $last] getName]]} {
    set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
    incr last -1
  }
  return $order
}

proc output_net {iterm} {
  global block
  if {[$iterm getNet] eq "NULL"} {
    set name "scan_[[$iterm getInst] getName]"
    $iterm connect [odb::dbNet_create $block $name]
  }
  return [$iterm getNet]
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

# Links the flops from a net onwards and returns the net of the last QN.
proc link {previous order} {
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN]]
  }
  return $previous
}

# CORE CHAINS
# The clk flops are cut into eight strips from west to east. Chain i runs
# from scan_in[i] through strip i to the partition that the RTL hangs on
# scan_in[i], whose own chains continue to scan_out[i].
set report {}
set flops [lsort -integer -index 0 [dict get $domain_flops clk]]
set flop_count [llength $flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set splice [$block findNet scan_splice_$chain]
  if {$splice eq "NULL"} {
    error "no splice point for chain $chain"
  }
  set slice_pin [lindex [$splice getITerms] 0]
  set first [expr {$chain * $flop_count / $core_chains}]
  set last [expr {($chain + 1) * $flop_count / $core_chains - 1}]
  set order [settle_end [serpentine [lrange $flops $first $last]]]

  $slice_pin disconnect
  odb::dbNet_destroy $splice
  $slice_pin connect [link [port_net "scan_in\[$chain\]"] $order]

  set slice [[$slice_pin getInst] getName]
  lappend report "scan_in\[$chain\] -> [llength $order] top flops -> $slice/[[$slice_pin getMTerm] getName]"
}

# PCLK CHAIN
set order [settle_end [serpentine [dict get $domain_flops pclk]]]
set output [$block findBTerm "scan_out\[8\]"]
set open_net [$output getNet]
$output disconnect
odb::dbNet_destroy $open_net
$output connect [link [port_net "scan_in\[8\]"] $order]
lappend report "scan_in\[8\] -> [llength $order] top flops -> scan_out\[8\]"

set channel [open $build_dir/scan_chains.txt w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]

write_db $build_dir/5_scan_stitch.odb
