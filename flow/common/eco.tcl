# Repair on the routed, extracted database, sourced by each level's ECO
# stage once its database, views and SDC are loaded. The level sets
# eco_margins (slew and capacitance in percent, setup and hold in ps) and
# read_level_sdc.
set block [ord::get_db_block]

# ROUTED PARASITICS
# Each corner reads the extracted file on its own, since one read_spef with
# two corners loaded leaves the fast corner partly estimated.
proc read_routed_spef {spef} {
  foreach corner $::repair_corners {
    read_spef -corner $corner $spef
  }
}

# Slack at each corner and the electrical violations over all of them
proc eco_figures {} {
  set figures {}
  foreach corner $::repair_corners {
    set scene [sta::find_scene $corner]
    dict set figures "$corner setup" [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    dict set figures "$corner hold" [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  # sta::max_fanout_violation_count crashes here, so the report is counted
  foreach check {slew capacitance fanout} {
    set path $::report_dir/eco_count_$check.txt
    report_check_types -max_$check -violators > $path
    set channel [open $path]
    dict set figures $check [regexp -all {\(VIOLATED\)} [read $channel]]
    close $channel
    file delete $path
  }
  return $figures
}

proc eco_misses {figures} {
  set misses {}
  dict for {name value} $figures {
    if {[string match "* setup" $name] || [string match "* hold" $name]} {
      if {$value < 0} {
        lappend misses $name
      }
    } elseif {$value > 0} {
      lappend misses $name
    }
  }
  return $misses
}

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

# SLEW ON DETOURED ROUTES
# repair_design buffers a net by its Steiner estimate, so a routed net whose
# slew comes from a detour (run r12: wire8436/A at 320.1 ps behind 55 fF of
# wire over 136 um) is found and left as it is. Each load still within the
# stage's slew margin of the limit gets a buffer halfway between its driver
# and itself.
set eco_split_cell BUFx12f_ASAP7_75t_R

proc slew_violators {} {
  set path $::report_dir/eco_slew_left.txt
  report_check_types -max_slew -violators > $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  file delete $path
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      if {$name ni $pins} {
        lappend pins $name
      }
    } elseif {[string match "*VIOLATED*" $line]} {
      error "slew report line not parsed: $line"
    }
  }
  return $pins
}

proc split_detoured_nets {} {
  global block eco_split_cell eco_margins view_input_max_transition
  # The stage's slew margin applies here too, through a tighter design
  # limit for the search, since the route after the split moves slews by a
  # few percent.
  set_max_transition [expr {$view_input_max_transition * (100 - [dict get $eco_margins slew]) / 100.0}] [current_design]
  set loads [slew_violators]
  set_max_transition $view_input_max_transition [current_design]
  set index 0
  foreach name $loads {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      puts "slew at port $name: no split"
      continue
    }
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $drivers] + [llength $ports] != 1} {
      error "slew on $name: its net has [llength $drivers] driving pins and [llength $ports] input ports"
    }
    set points {}
    foreach end [concat $drivers $ports [list $pin]] {
      if {[get_property $end is_port]} {
        set box [[$block findBTerm [get_full_name $end]] getBBox]
      } else {
        set box [[$block findInst [get_full_name [get_cells -of_objects $end]]] getBBox]
      }
      lappend points [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    lassign $points x0 y0 x1 y1
    set microns [$block getDbUnitsPerMicron]
    set location [list [expr {($x0 + $x1) / 2.0 / $microns}] [expr {($y0 + $y1) / 2.0 / $microns}]]
    incr index
    insert_buffer -buffer_cell [lindex [get_lib_cells */$eco_split_cell] 0] -net $net -load_pins $pin \
      -location $location -buffer_name eco_split$index -net_name eco_split_net$index
    puts "split [get_full_name $net] at $location for $name"
  }
}

# ROUTER MARKERS
# A marker that a route leaves has the wires of its signal nets taken out,
# and the route runs again, for two rounds at most.
proc router_markers {report} {
  set block [ord::get_db_block]
  set count 0
  set nets {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {![regexp {^net:(.+)$} $source -> name]} {
          continue
        }
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
          lappend nets $net
        }
      }
    }
  }
  close $channel
  return [list $count $nets]
}

proc reroute_marked_nets {markers nets} {
  global summary report_dir route_log
  for {set round 1} {$markers > 0 && $round <= 2} {incr round} {
    set rerouted {}
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend rerouted [$net getName]
      }
    }
    if {![llength $rerouted]} {
      puts $summary "marker round $round: no signal net to route again"
      break
    }
    puts $summary "marker round $round: wires of [llength $rerouted] nets taken out ([join [lrange $rerouted 0 9] {, }])"
    utl::teeFileBegin $route_log.$round
    detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
    utl::teeFileEnd
    lassign [router_markers $report_dir/eco_route_drc.rpt] markers nets
    puts $summary "marker round $round: $markers router markers"
  }
  return $markers
}

proc write_eco_checks {suffix} {
  global report_dir
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical_$suffix.txt
  report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/eco_setup_$suffix.txt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/eco_hold_$suffix.txt
}

# The SDC follows the routed parasitics, since its port budgets count from
# the clock arrival that it measures when read. Read over estimated wires,
# the top's stub inputs were timed from a register 15 ps later than the one
# that sign-off takes (run r11).
read_routed_spef $build_dir/9_detail_route.spef
read_level_sdc
set before [eco_figures]
set misses [eco_misses $before]
write_eco_checks before

set summary [open $report_dir/eco_summary.txt w]
puts $summary "routed, extracted, before the ECO: $before"

lassign [router_markers $report_dir/detail_route_drc.rpt] route_markers route_marked_nets
if {![llength $misses] && !$route_markers} {
  puts $summary "nothing over its limit: no edit"
  close $summary
  write_db $build_dir/10_eco.odb
  return
}

# MARKERS OF THE LEVEL'S ROUTE
# With nothing over its limit, only the nets of the detailed route's
# markers are routed again.
if {![llength $misses]} {
  puts $summary "nothing over its limit: no edit; the detailed route left $route_markers router markers"
  set_thread_count $::env(ROUTE_THREADS)
  set route_log $report_dir/eco_route.log
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
  set markers [reroute_marked_nets $route_markers $route_marked_nets]
  write_db $build_dir/10_eco.odb
  define_process_corner -ext_model_index 0 rcx
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/10_eco.spef
  read_routed_spef $build_dir/10_eco.spef
  set after [eco_figures]
  write_eco_checks after
  puts $summary "routed, extracted, after the ECO: $after"
  close $summary
  return
}
puts $summary "over: [join $misses {, }]"

# STATE BEFORE THE EDIT
# A net keeps its wires only if its pins and their cells stay as they are.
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

# REPAIR
# Repair must estimate the nets that it makes: with only extracted
# parasitics loaded it times them by wire-load models (EST-0027), which
# leave the wire out, so each new hold buffer counts for a few ps and it
# stacks them (five on one stub input in run r11, where one served, and the
# flat run then missed setup). The placement estimate is laid down first and
# the extracted file read over it, so that only new nets are estimated.
estimate_parasitics -placement
read_routed_spef $build_dir/9_detail_route.spef
global_route -start_incremental
repair_design -slew_margin [dict get $eco_margins slew] -cap_margin [dict get $eco_margins capacitance]
split_detoured_nets
repair_timing -setup -setup_margin [dict get $eco_margins setup]
repair_timing -hold -hold_margin [dict get $eco_margins hold]

# PLACEMENT OF THE EDIT
# Repair puts new buffers on the line between their pins, often over a
# memory, so the fill comes out everywhere and only the edit is legalized,
# the rest locked. The fill then goes in again as the route stage placed
# it: it comes out the same wherever the gaps are unchanged, and the router
# mends the rest.
set edited {}
set edited_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name] || [lindex [dict get $places_before $name] 1] ne [[$inst getMaster] getName]} {
    lappend edited $inst
    dict set edited_names $name 1
  }
}
remove_fillers
set statuses {}
foreach inst [$block getInsts] {
  if {![dict exists $edited_names [$inst getName]] && ![[$inst getMaster] isBlock]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
filler_placement $fill_cells
check_placement -verbose
global_connect
puts $summary "edit: [llength $edited] cells added or resized"

# WIRES
# Nets whose pins changed or moved are routed globally again. The detailed
# router then routes every signal net anew along its guides: routing only
# the changed nets stopped in run r09, twice, on pins of untouched nets that
# had lost their access points (DRT-1231).
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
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
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts $summary "[llength $changed] nets changed and routed globally again; wires of $unrouted nets taken out"

# DETAILED ROUTE
# Should the router still stop on a pin without an access point (DRT-1231),
# that pin's net is unrouted and the route runs again.
set_thread_count $::env(ROUTE_THREADS)
set route_log $report_dir/eco_route.log
for {set attempt 1} {1} {incr attempt} {
  utl::teeFileBegin $route_log
  set failed [catch {detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1} message]
  utl::teeFileEnd
  if {!$failed} {
    break
  }
  set channel [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {$attempt >= 4 || ![llength $pins]} {
    error "ECO route failed on attempt $attempt: $message"
  }
  foreach {line pin_name} $pins {
    set split [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "ECO route: no instance for pin $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $summary "route attempt $attempt stopped at $pin_name (DRT-1231): [$net getName] unrouted"
  }
}
lassign [router_markers $report_dir/eco_route_drc.rpt] markers marked_nets
puts $summary "detailed route: $markers router markers"
set markers [reroute_marked_nets $markers $marked_nets]
write_db $build_dir/10_eco.odb

# FIGURES AFTER THE EDIT
# Extraction drops the router's patches, so it follows the write.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_eco.spef
read_routed_spef $build_dir/10_eco.spef
set after [eco_figures]
write_eco_checks after
puts $summary "routed, extracted, after the ECO: $after"
set left [eco_misses $after]
if {[llength $left]} {
  puts $summary "still over: [join $left {, }]"
}
close $summary
