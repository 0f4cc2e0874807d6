source flow/common/openroad.tcl
source flow/top/config.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports

read_db $build_dir/placed.odb
read_kit_libs $repair_corners [list $ram_macro]
read_slice_libs $repair_corners
read_top_sdc
set_kit_rc
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# FLOORPLAN AS PLACED
set clock_net [[$block findBTerm $clock_port] getNet]
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

set slices {}
set rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    htf_slice { lappend slices $inst }
    fakeram_256x64 { lappend rams $inst }
  }
}
set spine_y0 0
set spine_y1 1e9
foreach inst $slices {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_y0 [expr {max($spine_y0, [microns [$box yMax]])}]
  } else {
    set spine_y1 [expr {min($spine_y1, [microns [$box yMin]])}]
  }
}
set spine_mid [expr {($spine_y0 + $spine_y1) / 2}]

# Clock pin of each column pair, keyed by its x position
set pair_pins {}
foreach inst $slices {
  set iterm [$inst findITerm $clock_port]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  dict lappend pair_pins $x $iterm
}
if {[dict size $pair_pins] != 4} {
  error "expected four column pairs with their clock pins in line, found [dict size $pair_pins]"
}

# SINKS LEFT OUT OF THE TREE BUILDER
# The partitions' clock pins hang on the spine buffers below. The stub-buffer
# memories join the register tree once it is built, since the builder would
# give them a macro tree of their own, clocked well ahead of the registers.
foreach inst [concat $slices $rams] {
  [$inst findITerm $clock_port] disconnect
}

# TRUNK
# From the clk pin on the south edge up the central channel to the middle
# of the spine, where the branch to the partitions and the branch to the
# top's registers part. Every net of the trunk and the two branches keeps
# the sinks given here: the tree builder would buffer each of them again,
# so its buffers on them are taken out after it has run.
set hand_sinks {}

proc place_buffer {name cell x y input_net} {
  global block db hand_sinks
  set master [$db findMaster [cell_name $cell]]
  set inst [odb::dbInst_create $block $master $name]
  set row_h 270
  set site_w 54
  $inst setLocation [expr {[dbu $x] / $site_w * $site_w}] [expr {[dbu $y] / $row_h * $row_h}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  dict lappend hand_sinks [$input_net getName] [list $name A]
  # A net named like an instance confuses the SPEF name map
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

set trunk_net [place_buffer clk_trunk_root $trunk_buffer $pin_x 2.0 $clock_net]
set trunk_net [place_buffer clk_trunk_channel $trunk_buffer $pin_x [expr {$spine_y0 / 2}] $trunk_net]
set spine_net [place_buffer clk_spine $trunk_buffer $pin_x $spine_mid $trunk_net]

# PARTITION BRANCH
# West and east along the spine to one buffer for each column pair, which
# drives the clock pins of both its partitions. The branches to the pairs
# are of equal length, so all eight partitions are clocked together.
set slice_net [place_buffer clk_slices $trunk_buffer [expr {$pin_x - 4.0}] $spine_mid $spine_net]
set pair_xs [lsort -integer [dict keys $pair_pins]]
foreach side {west east} pairs [list [lrange $pair_xs 0 1] [lrange $pair_xs 2 3]] {
  set side_x [microns [expr {([lindex $pairs 0] + [lindex $pairs 1]) / 2}]]
  set side_net [place_buffer clk_spine_$side $trunk_buffer $side_x $spine_mid $slice_net]
  foreach x $pairs {
    set pair [lsearch $pair_xs $x]
    set pair_net [place_buffer clk_pair_$pair $trunk_buffer [microns $x] $spine_mid $side_net]
    foreach iterm [dict get $pair_pins $x] {
      $iterm connect $pair_net
      dict lappend hand_sinks [$pair_net getName] [list [[$iterm getInst] getName] $clock_port]
    }
  }
}

# REGISTER BRANCH
# One tap for each group of the top's registers: the stub input and the
# precompute at the west end of the spine, the station banks at each column
# pair and at the middle of the spine, and the hub. Each register and clock
# gate goes to the nearest tap, and the tree builder spreads each group from
# its tap, so no tree spans the die.
set register_net [place_buffer clk_registers $trunk_buffer [expr {$pin_x + 4.0}] $spine_mid $spine_net]

set array_x0 1e9
set array_x1 0
foreach inst $slices {
  set box [$inst getBBox]
  set array_x0 [expr {min($array_x0, [microns [$box xMin]])}]
  set array_x1 [expr {max($array_x1, [microns [$box xMax]])}]
}
set group_points [dict create west [list $array_x0 $spine_mid] middle [list $pin_x $spine_mid]]
foreach x $pair_xs {
  dict set group_points pair_[lsearch $pair_xs $x] [list [microns $x] $spine_mid]
}
dict set group_points hub [list [expr {$array_x1 + 80.0}] $spine_mid]

set group_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getName] eq "clk_trunk_root"} {
    continue
  }
  lassign [$iterm getAvgXY] -> x y
  set x [microns $x]
  set y [microns $y]
  set nearest ""
  set nearest_distance 1e9
  dict for {group point} $group_points {
    lassign $point group_x group_y
    set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {($x > $array_x1) != ($group eq "hub")} {
      continue
    }
    if {$distance < $nearest_distance} {
      set nearest $group
      set nearest_distance $distance
    }
  }
  dict lappend group_sinks $nearest $iterm
}

# The register branch runs along the spine with one buffer at the middle
# of each half, and a third at the hub's entry for the hub's tap.
set half_x [dict create west [expr {($array_x0 + $pin_x) / 2}] east [expr {($pin_x + $array_x1) / 2}]]
set branch_nets [dict create middle $register_net]
dict for {side x} $half_x {
  dict set branch_nets $side [place_buffer clk_registers_$side $trunk_buffer $x $spine_mid $register_net]
}
dict set branch_nets hub [place_buffer clk_registers_hub $trunk_buffer $array_x1 $spine_mid [dict get $branch_nets east]]

set group_members {}
dict for {group sinks} $group_sinks {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] -> x y
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
  }
  set count [llength $sinks]
  set tap_x [expr {$sum_x / $count}]
  set tap_y [expr {$sum_y / $count}]
  if {$group in {hub middle}} {
    set branch $group
  } elseif {$tap_x < $pin_x} {
    set branch west
  } else {
    set branch east
  }
  set tap_net [place_buffer clk_tap_$group $trunk_buffer $tap_x $tap_y [dict get $branch_nets $branch]]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
    dict lappend group_members $group [[$iterm getInst] getName]
  }
  puts [format "tap %s: %d sinks around (%.1f, %.1f)" $group $count $tap_x $tap_y]
}

# TREES OF THE TAPS
set buffers {}
foreach buffer $clock_buffers {
  lappend buffers [cell_name $buffer]
}
# With two corners loaded, the builder finds no layout for its dummy load
# cells (CTS-0118), so the tree is balanced without them. It takes the hub's
# 72 clock gates for macros and balanced their subtrees with 64 delay
# buffers, which put the hub's registers 730 ps after the clk pin at SS. The
# gated subtrees are two buffers deep, so they are left unbalanced.
clock_tree_synthesis -buf_list $buffers -root_buf [cell_name $trunk_buffer] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -no_insertion_delay

# The trunk and the branches get their own sinks back, and the buffers that
# the builder put on them are removed.
dict for {net_name sinks} $hand_sinks {
  set net [$block findNet $net_name]
  foreach sink $sinks {
    lassign $sink inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}
# Buffers left without a load are taken out, until none is left
proc remove_idle_buffers {} {
  global block
  set removed 0
  while {1} {
    set idle {}
    foreach inst [$block getInsts] {
      set output [$inst findITerm Y]
      if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        lappend idle $inst
      }
    }
    if {![llength $idle]} {
      break
    }
    foreach inst $idle {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  return $removed
}
set removed [remove_idle_buffers]
puts "tree builder buffers taken off the trunk and branches: $removed"
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/cts_skew_before_balance.txt

# MEMORIES ON THE REGISTER TREE
# Each memory gets a buffer of its own at its clock pin, fed from the input
# of the nearest ungated leaf buffer of the register tree, so that it is
# clocked with the flops around it.
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A leaf buffer drives flops, and only buffers lie between it and a tap
proc ungated_leaf {inst} {
  global register_net
  if {[[$inst getMaster] getType] ne "CORE" || [$inst findITerm A] eq "NULL"} {
    return 0
  }
  set flops 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {!$flops} {
    return 0
  }
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL" && $net ne $register_net} {
    set driver [driver_inst $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$net ne "NULL"}]
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && [ungated_leaf $inst]} {
    lappend leaf_buffers $inst
  }
}
foreach ram $rams {
  set pin [$ram findITerm $clock_port]
  lassign [$pin getAvgXY] -> ram_x ram_y
  set best ""
  set best_distance 1e12
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $ram_x) + abs($y - $ram_y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  regexp {g_memory\\?\[(\d+)} [$ram getName] -> index
  set ram_net [place_buffer clk_ram_$index $delay_buffer [expr {[microns $ram_x] - 2.0}] [microns $ram_y] \
    [[$best findITerm A] getNet]]
  $pin connect $ram_net
  puts [format "%s clocked beside %s, %.1f um away" [$ram getName] [$best getName] [microns $best_distance]]
}

# BALANCE
# The taps' trees differ in depth, so the shallower ones get delay buffers
# ahead of their taps. A partition's registers are clocked its own insertion
# delay after its clock pin, and the top's registers are brought to the
# same time by buffers ahead of the register branch, or ahead of the
# partition branch when the top's registers are the later ones. Both are
# judged at SS.
set ::clock_tree_built 1
read_top_sdc
estimate_parasitics -placement

# LATE GATED SUBTREES
# The builder gives a clock gate with many registers a subtree of its own
# below the gate and leaves it unbalanced: in run r07 the readback's capture
# registers, three buffers below their gate, came 113 ps after the mean
# arrival of the port registers at SS, against the port skew limit of 47.
# Behind most gates the registers lag the tap's ungated registers by one
# leaf buffer and the gate, about 80 ps. A gate whose registers lag by
# more than one level beyond the median gate of its tap takes its clock
# from one level further up the tap's tree for each 30 ps (one level of the
# tree at SS) of that excess, never from above the tap. Lifting every gate
# to the ungated registers' time instead (a trial at the clock tree of run
# r08) left hold misses at 2,460 endpoints, down to -188 ps, that hold
# repair could not mend with 7,000 buffers.
proc register_arrivals {corner} {
  global clock_port
  set by_inst {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock_port] {
    set inst_name [[[sta::sta_to_db_pin $pin] getInst] getName]
    dict set by_inst $inst_name [sta::time_sta_ui [dict get $corners $corner]]
  }
  return $by_inst
}

# Registers below a clock net, through buffers and gates
proc subtree_registers {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend names {*}[subtree_registers [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend names {*}[subtree_registers [[$inst findITerm GCLK] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc lift_late_gates {corner} {
  global group_members block delay_buffer_ps
  set by_inst [register_arrivals $corner]
  set level_ps [expr {1.5 * $delay_buffer_ps}]
  set lifted 0
  dict for {group members} $group_members {
    set times {}
    foreach name $members {
      if {[dict exists $by_inst $name]} {
        lappend times [dict get $by_inst $name]
      }
    }
    if {![llength $times]} {
      continue
    }
    set tap_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set lags {}
    foreach name $members {
      set gate [$block findInst $name]
      if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
      }
      set gated {}
      foreach register [subtree_registers [[$gate findITerm GCLK] getNet]] {
        if {[dict exists $by_inst $register]} {
          lappend gated [dict get $by_inst $register]
        }
      }
      if {[llength $gated]} {
        dict set lags $name [list [llength $gated] [expr {[tcl::mathop::+ {*}$gated] / [llength $gated] - $tap_mean}]]
      }
    }
    if {![dict size $lags]} {
      continue
    }
    set sorted [lsort -real [lmap {name entry} $lags {lindex $entry 1}]]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    dict for {name entry} $lags {
      lassign $entry count lag
      set levels [expr {int(round(($lag - $median) / $level_ps))}]
      if {$levels < 2} {
        continue
      }
      set clock_pin [[$block findInst $name] findITerm CLK]
      set moved 0
      while {$moved < $levels} {
        set driver [driver_inst [$clock_pin getNet]]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]
            || [string match clk_tap_* [$driver getName]]} {
          break
        }
        set upper [[$driver findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $upper
        incr moved
      }
      if {$moved} {
        incr lifted
        puts [format "%s: %d registers %.1f ps behind tap %s, the median gate's %.1f, clock taken %d levels up" \
          $name $count $lag $group $median $moved]
      }
    }
  }
  return $lifted
}
set lifted [lift_late_gates SS]
puts "clock gates lifted: $lifted, buffers left idle and taken out: [remove_idle_buffers]"
if {$lifted} {
  estimate_parasitics -placement
}

# A new buffer beside the named one drives it from the net it was on.
proc insert_ahead {name cell new_name} {
  global block
  set iterm [[$block findInst $name] findITerm A]
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  $iterm disconnect
  $iterm connect [place_buffer $new_name $cell [microns $x] [microns $y] $net]
}

# Mean clock arrival of each tap's registers at a corner, in ps
proc group_arrivals {corner} {
  global group_members clock_port
  set latencies [dict get [::clock_arrival::latencies] $clock_port]
  set by_inst {}
  dict for {pin corners} $latencies {
    set inst_name [[[sta::sta_to_db_pin $pin] getInst] getName]
    dict set by_inst $inst_name [dict get $corners $corner]
  }
  set arrivals {}
  dict for {group members} $group_members {
    set times {}
    foreach name $members {
      if {[dict exists $by_inst $name]} {
        lappend times [dict get $by_inst $name]
      }
    }
    if {![llength $times]} {
      error "no clock arrival at the registers of tap $group"
    }
    dict set arrivals $group [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
  return $arrivals
}

# Mean register arrival of the top less that of the partitions, in ps
proc clock_offset {corner} {
  global slices clock_port
  set register_mean [mean_clock_arrival $clock_port $corner]
  set pins {}
  foreach inst $slices {
    set pin [get_pins [$inst getName]/$clock_port]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock_port $corner]
    lappend pins [sta::time_sta_ui $arrival]
  }
  set pin_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
  return [expr {$register_mean - $pin_mean - [slice_clock_latency $corner]}]
}

# Each round adds to every group that is behind the latest as many delay
# buffers as its lag holds, so the latest group is never touched.
set delays 0
for {set round 1} {$round <= 3} {incr round} {
  set arrivals [group_arrivals SS]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set added 0
  dict for {group arrival} $arrivals {
    set count [expr {round(($latest - $arrival) / $delay_buffer_ps)}]
    for {set i 0} {$i < $count} {incr i} {
      insert_ahead clk_tap_$group $delay_buffer clk_tap_delay_${group}_[incr delays]
      incr added
    }
  }
  puts [format "round %d: latest tap at %.1f ps, %d delay buffers" $round $latest $added]
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}
set arrivals [group_arrivals SS]
set spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
puts [format "tap groups at SS within %.1f ps: %s" $spread $arrivals]

for {set round 1} {$round <= 3} {incr round} {
  set offset [clock_offset SS]
  set count [expr {round(abs($offset) / $delay_buffer_ps)}]
  puts [format "partition registers %.1f ps later than the top's, %d delay buffers" [expr {-$offset}] $count]
  if {!$count} {
    break
  }
  for {set i 0} {$i < $count} {incr i} {
    if {$offset < 0} {
      insert_ahead clk_registers $delay_buffer clk_register_delay_[incr delays]
    } else {
      insert_ahead clk_slices $delay_buffer clk_slice_delay_[incr delays]
    }
  }
  estimate_parasitics -placement
}

# PORT REGISTERS
# Sign-off holds every register on a port path within 47 ps of the mean
# clock arrival at the registers. In run r08 the counters of the register
# file, two buffers below their clock gates, came 52 ps after it at SS. The
# leaf buffer of port registers that lag the mean by a level or more takes
# its input from one level further up the tree for each level of their mean
# lag, and a gate above the leaf takes its clock from higher up in the same
# way, never from above its tap.
# Registers that a port reaches through logic, or that reach a port
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}
proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$inst findITerm CLK] eq "NULL"}]
}
set port_register_names {}
set seen {}
set front {}
set back {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in [list $scan_enable_port $test_mode_port $clock_port pclk]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend front $net
  } else {
    lappend back $net
  }
}
while {[llength $front]} {
  set net [lindex $front end]
  set front [lrange $front 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      dict set port_register_names [$inst getName] 1
    } elseif {[is_logic $inst] && ![dict exists $seen [$inst getName]]} {
      dict set seen [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }
}
set seen {}
while {[llength $back]} {
  set net [lindex $back end]
  set back [lrange $back 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      dict set port_register_names [$inst getName] 1
    } elseif {[is_logic $inst] && ![dict exists $seen [$inst getName]]} {
      dict set seen [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend back [$input getNet]
        }
      }
    }
  }
}
set mean [mean_clock_arrival $clock_port SS]
set register_lags {}
dict for {pin corners} [dict get [::clock_arrival::latencies] $clock_port] {
  set iterm [sta::sta_to_db_pin $pin]
  set name [[$iterm getInst] getName]
  if {[dict exists $port_register_names $name]} {
    dict set register_lags $name [expr {[sta::time_sta_ui [dict get $corners SS]] - $mean}]
  }
}
set leaf_lags {}
dict for {name lag} $register_lags {
  set clock_pin [[$block findInst $name] findITerm CLK]
  set leaf [driver_inst [$clock_pin getNet]]
  if {$leaf ne "NULL"} {
    dict lappend leaf_lags [$leaf getName] $lag
  }
}
set worst_lag [tcl::mathfunc::max {*}[dict values $register_lags]]
set lifted 0
set lifted_gates {}
dict for {leaf_name lags} $leaf_lags {
  set lag [expr {[tcl::mathop::+ {*}$lags] / [llength $lags]}]
  set levels [expr {int($lag / $port_register_lag_ps)}]
  set leaf [$block findInst $leaf_name]
  if {[string match ICG* [[$leaf getMaster] getName]]} {
    set input [$leaf findITerm CLK]
  } else {
    set input [$leaf findITerm A]
  }
  set moved 0
  while {$moved < $levels} {
    set driver [driver_inst [$input getNet]]
    if {$driver eq "NULL" || [string match clk_tap_* [$driver getName]]} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      # A gate is lifted once, for the first of its leaves
      if {[dict exists $lifted_gates [$driver getName]]} {
        break
      }
      dict set lifted_gates [$driver getName] 1
      set input [$driver findITerm CLK]
      continue
    }
    if {![string match BUF* $master]} {
      break
    }
    set upper [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $upper
    incr moved
  }
  if {$moved} {
    incr lifted
    puts [format "%s: %d port registers %.1f ps after the mean, clock taken %d levels up" \
      $leaf_name [llength $lags] $lag $moved]
  }
}
puts [format "port registers: %d, mean arrival %.1f ps at SS, latest %.1f ps after it; leaves lifted: %d, idle buffers taken out: %d" \
  [dict size $register_lags] $mean $worst_lag $lifted [remove_idle_buffers]]
estimate_parasitics -placement

set channel [open $report_dir/cts_clock.txt w]
foreach corner $repair_corners {
  puts $channel [format "%s: mean clock arrival at the registers %.1f ps, partition registers %.1f ps later than the top's" \
    $corner [mean_clock_arrival $clock_port $corner] [expr {-[clock_offset $corner]}]]
}
close $channel

# REPAIR AT BOTH CORNERS
# The SDC was read again with the tree built, so the port delays count from
# the mean clock arrival at the registers.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose

# CLOCK TREE TIMING
estimate_parasitics -placement
report_clock_skew -digits 1 >> $report_dir/cts_clock.txt
report_clock_latency -digits 1 >> $report_dir/cts_clock.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $report_dir/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt
write_stage_summary $report_dir/cts_summary.txt "clock tree, repaired, estimated wires"

write_db $build_dir/7_cts.odb
