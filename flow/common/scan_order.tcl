# Launch of a net back through buffers: a scan flop's QN, an input port, a
# block pin or another cell
proc scan_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop [$inst getName]]
    }
    if {[$master isBlock] || ![regexp {^(BUF|HB)} [$master getName]]} {
      return [list cell [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none ""]
}

# Chains as {scan input port} -> {flop names, end}, traced from the SI pins.
# A chain ends on a scan_out port or on a block's scan input.
proc scan_chains {block} {
  set next {}
  set starts {}
  set flop_count 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    incr flop_count
    set name [$inst getName]
    lassign [scan_source [[$inst findITerm SI] getNet]] kind from
    if {$kind eq "flop" && ![dict exists $next $from]} {
      dict set next $from $name
    } elseif {$kind eq "port" && [regexp {^scan_in\[\d+\]$} $from]} {
      dict set starts $from $name
    } else {
      error "scan order: SI of $name comes from $kind $from"
    }
  }
  set ends {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[\d+\]$} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      dict set ends [lindex [scan_source [$bterm getNet]] 1] [$bterm getName]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[regexp {^scan_in\[\d+\]$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          dict set ends [lindex [scan_source [$iterm getNet]] 1] "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }

  set chains {}
  set seen {}
  foreach port [lsort -dictionary [dict keys $starts]] {
    set name [dict get $starts $port]
    set order {}
    while {![dict exists $seen $name]} {
      dict set seen $name 1
      lappend order $name
      if {![dict exists $next $name]} {
        break
      }
      set name [dict get $next $name]
    }
    if {![dict exists $ends [lindex $order end]]} {
      error "scan order: chain from $port stops at [lindex $order end] after [llength $order] flops"
    }
    dict set chains $port [list $order [dict get $ends [lindex $order end]]]
  }
  if {[dict size $seen] != $flop_count} {
    error "scan order: [expr {$flop_count - [dict size $seen]}] scan flops on no chain"
  }
  return $chains
}

proc inst_centre {block name} {
  set box [[$block findInst $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_leaf {block name} {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# Nearest-neighbour walk through the named flops from a point
proc walk_flops {block names from} {
  set points {}
  foreach name $names {
    dict set points $name [inst_centre $block $name]
  }
  set order {}
  while {[dict size $points]} {
    set best ""
    set best_distance 1e18
    dict for {name point} $points {
      set distance [expr {abs([lindex $from 0] - [lindex $point 0]) + abs([lindex $from 1] - [lindex $point 1])}]
      if {$distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    lappend order $best
    set from [dict get $points $best]
    dict unset points $best
  }
  return $order
}

# New order of one chain. Its first and last flop stay, since the port
# budgets and the top's chain ends rest on them. The other flops of a clock
# leaf run together, in a walk by place. The next leaf is the one nearest to
# the last flop placed, where each ps that it is clocked later than the
# current leaf counts as penalty_um of wire: a hop that captures later than
# it launches costs hold buffers.
proc order_by_leaf {block order arrival penalty_um} {
  if {[llength $order] < 3} {
    return $order
  }
  set dbu [$block getDbUnitsPerMicron]
  set first [lindex $order 0]
  set last [lindex $order end]
  set groups {}
  foreach name [lrange $order 1 end-1] {
    dict lappend groups [clock_leaf $block $name] $name
  }
  set start_leaf [clock_leaf $block $first]
  set end_leaf [clock_leaf $block $last]

  set result [list $first]
  set point [inst_centre $block $first]
  set time [dict get $arrival $first]
  if {[dict exists $groups $start_leaf] && $start_leaf ne $end_leaf} {
    set names [dict get $groups $start_leaf]
    lappend result {*}[walk_flops $block $names $point]
    set point [inst_centre $block [lindex $result end]]
    set time [expr {[tcl::mathop::+ {*}[lmap name $names {dict get $arrival $name}]] / [llength $names]}]
    dict unset groups $start_leaf
  }
  set end_group {}
  if {[dict exists $groups $end_leaf]} {
    set end_group [dict get $groups $end_leaf]
    dict unset groups $end_leaf
  }
  while {[dict size $groups]} {
    set best ""
    set best_cost 1e18
    dict for {leaf names} $groups {
      set distance 1e18
      set sum 0.0
      foreach name $names {
        lassign [inst_centre $block $name] x y
        set distance [expr {min($distance, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
        set sum [expr {$sum + [dict get $arrival $name]}]
      }
      set leaf_time [expr {$sum / [llength $names]}]
      set cost [expr {$distance + $penalty_um * $dbu * max(0.0, $leaf_time - $time)}]
      if {$cost < $best_cost} {
        set best $leaf
        set best_cost $cost
        set best_time $leaf_time
      }
    }
    lappend result {*}[walk_flops $block [dict get $groups $best] $point]
    set point [inst_centre $block [lindex $result end]]
    set time $best_time
    dict unset groups $best
  }
  # The last leaf is walked back from the last flop, so that the chain
  # closes on it.
  if {[llength $end_group]} {
    lappend result {*}[lreverse [walk_flops $block $end_group [inst_centre $block $last]]]
  }
  lappend result $last
  return $result
}

# Reorders every chain by clock leaf and returns a line for the log. The
# chains are traced again afterwards and must match the new order.
proc reorder_scan_chains {corner penalty_um record} {
  set block [ord::get_db_block]
  set arrival {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict set arrival [[[sta::sta_to_db_pin $pin] getInst] getName] [sta::time_sta_ui [dict get $corners $corner]]
    }
  }

  set before [scan_chains $block]
  set planned {}
  set old_nets {}
  set moved 0
  dict for {port entry} $before {
    lassign $entry order end
    set new [order_by_leaf $block $order $arrival $penalty_um]
    if {[lsort $new] ne [lsort $order]} {
      error "scan order: chain from $port would change its flops"
    }
    foreach previous [lrange $new 0 end-1] name [lrange $new 1 end] {
      set input [[$block findInst $name] findITerm SI]
      set net [[[$block findInst $previous] findITerm QN] getNet]
      if {[$input getNet] ne $net} {
        lappend old_nets [[$input getNet] getName]
        $input disconnect
        $input connect $net
        incr moved
      }
    }
    dict set planned $port [list $new $end]
  }
  set ::scan_order_old_nets $old_nets

  if {[scan_chains $block] ne $planned} {
    error "scan order: the chains as connected differ from the planned order"
  }
  set channel [open $record w]
  dict for {port entry} $planned {
    lassign $entry order end
    puts $channel "$port -> $end: [llength $order] flops"
    foreach name $order {
      puts $channel "  $name"
    }
  }
  close $channel
  return "scan chains by clock leaf: $moved scan inputs moved"
}

# Takes out the buffers that fed the moved scan inputs and now drive
# nothing, back towards their sources
proc remove_idle_scan_buffers {} {
  set block [ord::get_db_block]
  set nets [lsort -unique $::scan_order_old_nets]
  set removed 0
  while {[llength $nets]} {
    set net [$block findNet [lindex $nets end]]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq ""
        || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set input [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend nets [$input getName]
    }
  }
  set ::scan_order_old_nets {}
  return $removed
}
