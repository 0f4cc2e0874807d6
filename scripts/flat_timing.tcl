source flow/common/kit.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
set ports_file $::env(FLAT_PORTS)
sta::set_thread_count $thread_count
set start [clock seconds]

proc elapsed {} {
  global start
  return "[expr {[clock seconds] - $start}] s"
}

# The kit's SIMPLE libraries have timing groups on output pins.
sta::suppress_msg 1212
# clk and pclk have no common period, which every path search repeats.
sta::suppress_msg 1010

# LIBRARIES
# The partition's timing view is left out, so its copies link to its
# netlist.
foreach lib [cell_libs $corner] {
  read_liberty $lib
}
dict for {macro lib} $macro_libs {
  read_liberty $lib
}

# BOTH LEVELS
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design htf_top
set copies {}
foreach cell [get_cells -filter "ref_name == htf_slice" *] {
  lappend copies [get_full_name $cell]
}
set copies [lsort -dictionary $copies]
if {![llength $copies]} {
  puts "FAIL: no copy of htf_slice in $::env(FLAT_TOP_NETLIST)"
  exit 1
}

# One extraction serves both corners, as the kit has one set of rules.
read_spef $::env(FLAT_TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(FLAT_SLICE_SPEF)
}
puts "netlists and parasitics read: [elapsed]"

# CONSTRAINTS OF THE MODE
set ::clock_tree_built 1
read_sdc constraints/htf_top_$mode.sdc
# The column memories have a typical view only, as in the partition's own
# constraints.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
set_propagated_clock [all_clocks]
# OpenSTA passes no clock edge through an ICG cell whose SE is held at 1. In
# shift mode test_mode holds the partitions' gates there, which would leave
# every register behind them untimed, so those SE pins are held at 0 instead
# and the enables come from the data. The top's gates take scan_en alone,
# which stays free.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set held_gates {}
foreach pin [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"] {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    lappend held_gates $pin
  }
}
sta::suppress_msg 1521
if {[llength $held_gates]} {
  set_case_analysis 0 $held_gates
}
puts "clock gates whose SE was held at 1: [llength $held_gates] of [llength $clock_gates]"
if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
  puts "bad input: $::env(FLAT_CASE)"
  source $::env(FLAT_CASE)
}

# SLACK
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set summary [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
puts "timing updated: [elapsed]"

# REPORT
# Every section must come out with content, or the run fails.
set failures {}
set channel [open $report_file w]
puts $channel $summary
puts $channel "top: $::env(FLAT_TOP_NETLIST), $::env(FLAT_TOP_SPEF)"
puts $channel "partition: $::env(FLAT_SLICE_NETLIST), $::env(FLAT_SLICE_SPEF)"

proc section {title pattern script} {
  global channel failures
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts $channel "\n== $title\n$text"
  if {$code} {
    puts $channel $message
    lappend failures "section $title: $message"
  } elseif {![regexp $pattern $text]} {
    lappend failures "section $title is empty"
  }
  return $text
}

set annotation [section "parasitic annotation" {Found \d+ unannotated} {
  report_parasitic_annotation -report_unannotated
}]

# The worst paths of all groups together, one for each endpoint
foreach {delay check} {max setup min hold} {
  set ranked {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1] {
    lappend ranked [list [get_property $path_end slack] \
      [get_property $path_end startpoint] [get_property $path_end endpoint]]
  }
  set worst [lrange [lsort -real -index 0 $ranked] 0 9]
  section "worst $check paths" {\((MET|VIOLATED)\)} {
    foreach path $worst {
      lassign $path slack from to
      sta::report_line [format "%8.1f  %s -> %s" $slack [get_full_name $from] [get_full_name $to]]
    }
    foreach path $worst {
      lassign $path slack from to
      report_checks -path_delay $delay -from $from -to $to -format full_clock_expanded -digits 1
    }
  }
}

# Worst path into and out of every copy, and the worst inside it
foreach copy $copies {
  set inputs [get_pins $copy/* -filter "direction == input"]
  set outputs [get_pins $copy/* -filter "direction == output"]
  set registers {}
  foreach cell [all_registers -cells] {
    if {[string match $copy/* [get_full_name $cell]]} {
      lappend registers $cell
    }
  }
  foreach {delay check} {max setup min hold} {
    section "$copy $check into the partition" {\((MET|VIOLATED)\)} {
      report_checks -path_delay $delay -through $inputs -format full_clock_expanded -digits 1
    }
    section "$copy $check out of the partition" {\((MET|VIOLATED)\)} {
      report_checks -path_delay $delay -through $outputs -format full_clock_expanded -digits 1
    }
    section "$copy $check inside the partition" {\((MET|VIOLATED)\)} {
      report_checks -path_delay $delay -from $registers -to $registers -format end -digits 1
    }
  }
}

# SCAN ENABLE
# In shift mode scan_en is free, and every SE pin that it drives must have a
# setup and a hold check. The insertion delay counts from the port.
proc finite_extreme {function values} {
  set kept {}
  foreach value $values {
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend kept $value
    }
  }
  if {![llength $kept]} {
    return ""
  }
  return [tcl::mathfunc::$function {*}$kept]
}

if {$mode eq "shift"} {
  section "scan enable" {insertion delay.*\((MET|VIOLATED)\)} {
    set enable [get_ports scan_en]
    # A search frees the path ends of the one before.
    foreach delay {max min} {
      set path_end [lindex [find_timing_paths -from $enable -path_delay $delay] 0]
      if {$path_end eq ""} {
        error "no timed $delay path from scan_en"
      }
      set port_arrival($delay) [get_property [lindex [get_property $path_end points] 0] arrival]
    }
    set port_late $port_arrival(max)
    set port_early $port_arrival(min)
    set held_names {}
    foreach pin $held_gates {
      dict set held_names [get_full_name $pin] 1
    }
    set enable_pins {}
    foreach pin [get_pins -of_objects [concat [all_registers -cells] $clock_gates] -filter "lib_pin_name == SE"] {
      set name [get_full_name $pin]
      if {![dict exists $held_names $name]} {
        dict set enable_pins $name $pin
      }
    }
    # scan_en counts from clk, so the SE pins of chain 8, whose flops run on
    # pclk, get only the crossing's bound and no hold check.
    set latest {}
    set earliest {}
    set unchecked {}
    set crossing {}
    dict for {name pin} $enable_pins {
      set setup_slack [finite_extreme min [list [get_property $pin slack_max_rise] [get_property $pin slack_max_fall]]]
      set hold_slack [finite_extreme min [list [get_property $pin slack_min_rise] [get_property $pin slack_min_fall]]]
      if {$setup_slack ne "" && $hold_slack eq ""} {
        set clocks {}
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
          foreach clock [get_property $clock_pin clocks] {
            lappend clocks [get_name $clock]
          }
        }
        if {[lsort -unique $clocks] eq "pclk"} {
          lappend crossing $name
          continue
        }
      }
      if {$setup_slack eq "" || $hold_slack eq ""} {
        lappend unchecked $name
        continue
      }
      lappend latest [finite_extreme max [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]]
      lappend earliest [finite_extreme min [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]]
    }
    sta::report_line [format "SE pins with setup and hold checks: %d of %d (%d clock gates held, left out)" \
      [llength $latest] [dict size $enable_pins] [llength $held_gates]]
    sta::report_line [format "insertion delay from the port: earliest %.1f ps, latest %.1f ps" \
      [expr {[finite_extreme min $earliest] - $port_early}] [expr {[finite_extreme max $latest] - $port_late}]]
    sta::report_line "SE pins on pclk with the crossing's bound and no hold check: [llength $crossing]"
    foreach name [lrange $unchecked 0 19] {
      sta::report_line "no setup or hold check: $name"
    }
    report_checks -from $enable -path_delay max -format full_clock_expanded -digits 1
    report_checks -from $enable -path_delay min -format full_clock_expanded -digits 1
    if {[llength $unchecked]} {
      error "[llength $unchecked] SE pins driven from scan_en have no setup or hold check"
    }
  }
}

section "electrical" {max slew.*max capacitance} {
  report_check_types -max_slew -max_capacitance -max_fanout
}
close $channel
puts "reports written: [elapsed]"

# PORT TIMES OF THE COPIES
# Mean clock arrival at each copy's registers, midway between early and
# late as for the port budgets, and the times at every partition port, taken
# on the partition's side of the boundary: the latest and earliest arrival
# at an input's loads, the earliest setup and latest hold required time at
# an output's driver. Clock gates and memories are no sinks of the mean.
set clock_sum {}
set clock_count {}
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  if {[get_property $inst is_clock_gate] || [get_property $inst is_macro]} {
    continue
  }
  set copy [lindex [split [get_full_name $pin] /] 0]
  if {$copy ni $copies} {
    set copy top
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6} {
    continue
  }
  if {![dict exists $clock_sum $copy]} {
    dict set clock_sum $copy 0.0
  }
  dict incr clock_count $copy
  dict set clock_sum $copy [expr {[dict get $clock_sum $copy] + ($early + $late) / 2.0}]
}

proc finite {values} {
  set kept {}
  foreach value $values {
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend kept $value
    }
  }
  return $kept
}

# The top's port budgets count from the mean over the registers of both
# levels here, and from the top's own registers in the top's sign-off.
set channel [open $ports_file w]
puts $channel "# $mode $corner, times in ps"
puts $channel [format "# top registers: mean clock arrival %.1f" [expr {[dict get $clock_sum top] / [dict get $clock_count top]}]]
foreach copy $copies {
  if {![dict exists $clock_count $copy]} {
    lappend failures "no clocked register in $copy"
    continue
  }
  puts $channel [format "clock %s %.1f" $copy [expr {[dict get $clock_sum $copy] / [dict get $clock_count $copy]}]]
  foreach port [get_pins $copy/*] {
    set name [get_property $port lib_pin_name]
    set direction [get_property $port direction]
    if {$name eq "clk"} {
      continue
    }
    set inner [get_pins -quiet -of_objects [get_nets -quiet $copy/$name]]
    set late {}
    set early {}
    set setup_required {}
    set hold_required {}
    foreach pin $inner {
      foreach edge {rise fall} {
        set arrival_late [get_property $pin arrival_max_$edge]
        set arrival_early [get_property $pin arrival_min_$edge]
        set slack_late [get_property $pin slack_max_$edge]
        set slack_early [get_property $pin slack_min_$edge]
        if {$direction eq "input" && [get_property $pin direction] eq "input"} {
          lappend late {*}[finite $arrival_late]
          lappend early {*}[finite $arrival_early]
        } elseif {$direction eq "output" && [get_property $pin direction] eq "output"} {
          if {[llength [finite [list $arrival_late $slack_late]]] == 2} {
            lappend setup_required [expr {$arrival_late + $slack_late}]
          }
          if {[llength [finite [list $arrival_early $slack_early]]] == 2} {
            lappend hold_required [expr {$arrival_early - $slack_early}]
          }
          lappend late {*}[finite $arrival_late]
        }
      }
    }
    if {![llength $late]} {
      puts $channel "constant $copy $name"
    } elseif {$direction eq "input"} {
      puts $channel [format "input %s %s %.1f %.1f" $copy $name \
        [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
    } elseif {![llength $setup_required] || ![llength $hold_required]} {
      puts $channel "untimed $copy $name"
    } else {
      puts $channel [format "output %s %s %.1f %.1f" $copy $name \
        [tcl::mathfunc::min {*}$setup_required] [tcl::mathfunc::max {*}$hold_required]]
    }
  }
}
close $channel
puts "port times written: [elapsed]"

# VERDICT
if {$setup_wns < 0 || $hold_wns < 0} {
  lappend failures "negative slack"
}
# Unused inputs, tie cells and unused memory outputs drive no load and
# have no wire, so only loaded drivers count, and every partly annotated one.
if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> listed partial]} {
  lappend failures "no parasitic annotation report"
} else {
  set loaded 0
  foreach name [split [string trim $listed] \n] {
    set name [string map {\\ ""} [string trim $name]]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set port [get_ports -quiet $name]
      if {![llength $port]} {
        lappend failures "driver $name not found"
        continue
      }
      set pin [sta::get_port_pin $port]
    }
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loaded
        break
      }
    }
    $edges finish
  }
  if {$loaded} {
    lappend failures "$loaded loaded drivers without parasitics"
  }
  if {$partial} {
    lappend failures "$partial partially annotated drivers"
  }
}

puts $summary
puts "run time: [elapsed]"
if {[llength $failures]} {
  puts "FAIL: [join $failures {, }]"
  exit 1
}
puts "PASS: $mode at $corner"
