source flow/common/kit.tcl

set step $::env(HANDOFF_STEP)
set work_dir $::env(HANDOFF_WORK)
set failures {}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# An SDC that names an object missing here stops the check. OpenROAD
# reports through its own logger, which sta's redirection misses.
proc read_sdc_strict {path} {
  set logger [expr {[llength [info commands utl::redirectStringBegin]] ? "utl" : "sta"}]
  if {$logger eq "utl"} {
    utl::redirectStringBegin
  } else {
    sta::redirect_string_begin
  }
  set code [catch {read_sdc $path} message]
  set text [expr {$logger eq "utl" ? [utl::redirectStringEnd] : [sta::redirect_string_end]}]
  puts -nonewline $text
  if {$code} {
    fail "$path: $message"
  }
  if {[regexp -line {^(Warning|Error|\[WARNING|\[ERROR).*$} $text warning]} {
    fail "$path: $warning"
  }
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# Worst setup and hold slack of the paths from every input and to every
# output but the clock sources, one line a port bit. The slack property of
# a port is no use here, since it reads as minus the arrival on an input
# that drives nothing.
proc write_port_slacks {path} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set channel [open $path w]
  set count 0
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set end [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
      set path_end [find_timing_paths $end $port -path_delay $delay]
      set slack [expr {[llength $path_end] ? [get_property $path_end slack] : ""}]
      lappend slacks [expr {[finite $slack] ? [format %.2f $slack] : "untimed"}]
    }
    puts $channel [format "%s %s %s %s" $name [get_property $port direction] {*}$slacks]
    incr count
  }
  close $channel
  if {!$count} {
    fail "no port slack written to $path"
  }
  puts "port slacks: $count ports in $path"
}

# Port declarations of a netlist's module, as {name direction msb lsb}
proc netlist_ports {path module} {
  set channel [open $path]
  set inside 0
  set ports {}
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp "^module $module\[ (\]" $line]
    } elseif {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $line -> direction msb lsb name]} {
      lappend ports [list $name $direction $msb $lsb]
    } elseif {[regexp {^\s*endmodule} $line]} {
      break
    }
  }
  close $channel
  if {!$inside} {
    fail "no module $module in $path"
  }
  if {![llength $ports]} {
    fail "no port declared in module $module of $path"
  }
  return $ports
}

proc read_port_slacks {path} {
  if {![file exists $path]} {
    fail "$path is missing"
  }
  set slacks {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+) (input|output) (\S+) (\S+)$} $line -> name direction setup hold]} {
      fail "$path: unparsed line: $line"
    }
    dict set slacks $name [list $direction $setup $hold]
  }
  close $channel
  if {![dict size $slacks]} {
    fail "$path is empty"
  }
  return $slacks
}

if {$step eq "compare"} {
  # DERIVED CONSTRAINTS
  # In the top's own session the chip-level SDC must give exactly the
  # slacks of the top's SDC, or its numbers are not the top's budgets.
  set view_dir [expr {[info exists ::env(HANDOFF_VIEW_DIR)] ? $::env(HANDOFF_VIEW_DIR) : $work_dir}]
  foreach corner $::env(HANDOFF_CORNERS) {
    set budgeted [read_port_slacks $work_dir/top_$corner.slacks]
    set derived [read_port_slacks $work_dir/derived_$corner.slacks]
    if {[lsort [dict keys $budgeted]] ne [lsort [dict keys $derived]]} {
      fail "$corner: the top's session lists other ports with the chip-level SDC"
    }
    set largest 0.0
    dict for {name values} $budgeted {
      foreach index {1 2} {
        set first [lindex $values $index]
        set second [lindex [dict get $derived $name] $index]
        if {[string is double -strict $first] != [string is double -strict $second]} {
          fail "$corner: $name is timed under one SDC only ($first, $second)"
        }
        if {[string is double -strict $first]} {
          set largest [expr {max($largest, abs($first - $second))}]
        }
      }
    }
    puts [format "%s: chip-level SDC against the top's own, in the top's session: largest difference %.2f ps" $corner $largest]
    if {$largest > 0.1} {
      fail "$corner: the chip-level SDC moves a port slack by [format %.2f $largest] ps in the top's session"
    }
  }

  # VIEW AGAINST FLAT
  # The tolerance of a corner is 10 ps plus 12% of the core clock's late
  # arrival at the top's reference register. The view's arcs are written
  # without the OCV derate (write_timing_model sets derates aside), and a
  # clocked output gets one table, from its late paths, that serves hold as
  # well. A port's slack in the view then misses up to the derate spread of
  # 10% (0.95 to 1.05) of the clock latency and path inside the top, and the
  # core clock's latency, the largest there, sets the scale; the path adds
  # about a fifth of it at the worst port. The 10 ps cover interpolation in
  # the view's load tables (8 fF lies between two indices), the clock port's
  # driving cell, which the wrapper counts and the view leaves out, and the
  # partition's own view, which the scan outputs pass in the top's session.
  # With r09 this gave 88, 68 and 57 ps at SS, TT and FF, against the
  # largest differences measured, 71.9, 49.3 and 37.4 ps, all at hold.
  set tolerance_fraction 0.12
  set tolerance_floor 10.0
  set groups {
    "stub input" {^stub_in_(valid|data\[\d+\])$}
    "track output" {^track_out_(valid|data\[\d+\])$}
    "APB input" {^(paddr\[\d+\]|psel|penable|pwrite|pwdata\[\d+\])$}
    "APB output" {^(prdata\[\d+\]|pready|pslverr)$}
    "scan input" {^scan_in\[\d+\]$}
    "scan output" {^scan_out\[\d+\]$}
  }
  # The reset inputs are left out, since their bound is counted without
  # clock latency, which the view holds inside its arcs, and the test
  # controls are constant in func mode.
  set lines [list [format "%-6s %-13s %5s  %21s  %21s  %s" corner group ports \
    "setup flat / view" "hold flat / view" "largest difference"]]
  set tolerances {}
  foreach corner $::env(HANDOFF_CORNERS) {
    set chip_sdc $work_dir/chip_func_$corner.sdc
    if {![file exists $chip_sdc]} {
      fail "$chip_sdc is missing"
    }
    set channel [open $chip_sdc]
    set text [read $channel]
    close $channel
    if {![regexp -line {^# reference clk \S+ late (\S+) early \S+$} $text -> latency]} {
      fail "$chip_sdc gives no reference arrival of clk"
    }
    set tolerance [expr {$tolerance_floor + $tolerance_fraction * $latency}]
    lappend tolerances [format "%s %.0f ps" $corner $tolerance]
    set flat [read_port_slacks $work_dir/flat_$corner.slacks]
    set view [read_port_slacks $view_dir/view_$corner.slacks]
    if {[lsort [dict keys $flat]] ne [lsort [dict keys $view]]} {
      fail "$corner: the view and the flat netlist have other ports"
    }
    set outside {}
    foreach name [dict keys $flat] {
      if {![regexp [join [dict values $groups] |] $name]} {
        lappend outside $name
      }
    }
    dict for {group pattern} $groups {
      set worst [dict create setup_flat {} setup_view {} hold_flat {} hold_view {}]
      set largest 0.0
      set largest_port ""
      set count 0
      dict for {name values} $flat {
        if {![regexp $pattern $name]} {
          continue
        }
        incr count
        foreach index {1 2} check {setup hold} {
          set flat_slack [lindex $values $index]
          set view_slack [lindex [dict get $view $name] $index]
          if {[string is double -strict $flat_slack] != [string is double -strict $view_slack]} {
            lappend failures "$corner: $check of $name is timed in one run only (flat $flat_slack, view $view_slack)"
            continue
          }
          if {![string is double -strict $flat_slack]} {
            continue
          }
          dict lappend worst ${check}_flat $flat_slack
          dict lappend worst ${check}_view $view_slack
          set difference [expr {$view_slack - $flat_slack}]
          if {abs($difference) > abs($largest)} {
            set largest $difference
            set largest_port "$check $name"
          }
          if {abs($difference) > $tolerance} {
            lappend failures [format "%s: %s slack of %s is %.1f ps in the view and %.1f ps flat, beyond %.0f ps" \
              $corner $check $name $view_slack $flat_slack $tolerance]
          }
        }
      }
      if {![llength [dict get $worst setup_flat]] || ![llength [dict get $worst hold_flat]]} {
        fail "$corner: no timed port in the group $group"
      }
      set figures {}
      foreach key {setup_flat setup_view hold_flat hold_view} {
        lappend figures [tcl::mathfunc::min {*}[dict get $worst $key]]
      }
      lappend lines [format "%-6s %-13s %5d  %9.1f / %9.1f  %9.1f / %9.1f  %+.1f ps (%s)" \
        $corner $group $count {*}$figures $largest $largest_port]
    }
  }
  puts [join $lines \n]
  puts "not compared: [lsort -unique $outside]"
  if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
      puts "FAIL: $failure"
    }
    puts "FAIL: [llength $failures] port slacks of the view disagree with the flat run (tolerance [join $tolerances {, }])"
    exit 1
  }
  puts "PASS: func mode, the view's port slacks lie within the tolerance of the flat run ([join $tolerances {, }])"
  exit 0
}

if {$step eq "top"} {
  # TOP ALONE
  # The top with the partition's timing view, as in its own sign-off. Read
  # with the top's SDC, the session also writes the chip-level SDC.
  source flow/common/openroad.tcl
  # clk and pclk have no common period, which every path search repeats.
  suppress_message STA 1010
  set corner $::env(HANDOFF_CORNER)
  read_db $::env(HANDOFF_TOP_DB)
  read_kit_libs $corner [list fakeram_256x64]
  read_liberty $::env(HANDOFF_SLICE_LIB)
  read_spef $::env(HANDOFF_TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc_strict $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]

  if {[info exists ::env(HANDOFF_CHIP_SDC)]} {
    # CHIP-LEVEL SDC
    # The top's budgets count from the clock at a register near the mean
    # arrival (-reference_pin). The chip sees only the clock at the port, so
    # each such delay becomes a plain number: an input delay plus the
    # reference register's latency, an output delay less it, late for -max
    # and early for -min, as OpenSTA takes them. The partition pins under
    # case analysis are left out, since the view holds them already and the
    # partition's own tie cells hold them in the flat netlist. The session
    # that reads the file makes the clocks propagated.
    set written $work_dir/top_written_$corner.sdc
    write_sdc -digits 4 $written
    set channel [open $written]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set lines [list "# Written by scripts/handoff_check.tcl from $::env(HANDOFF_SDC) at $corner."]
    set references {}
    foreach line [split $text \n] {
      set line [regsub -all {\s+} [string trim $line] " "]
      if {$line eq "" || [string match "#*" $line]} {
        continue
      }
      regexp {^(\S+)} $line -> command
      switch -- $command {
        current_design - set_propagated_clock {
        }
        set_case_analysis {
          if {[string first {[get_pins } $line] < 0} {
            lappend lines $line
          }
        }
        create_clock - set_clock_uncertainty - set_timing_derate - set_driving_cell - set_load -
        set_max_delay - set_false_path {
          lappend lines $line
        }
        set_input_delay - set_output_delay {
          if {![regexp {^(\S+) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
              -> command value options pin_name rest]} {
            if {[string match "*-reference_pin*" $line]} {
              fail "unparsed line in $written: $line"
            }
            lappend lines $line
            continue
          }
          if {[regexp { -max( |$)} $options]} {
            set side max
          } elseif {[regexp { -min( |$)} $options]} {
            set side min
          } else {
            fail "delay for both -min and -max with a reference pin in $written: $line"
          }
          if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock_name]} {
            fail "unparsed clock in $written: $line"
          }
          if {[dict exists $references $clock_name pin] && [dict get $references $clock_name pin] ne $pin_name} {
            fail "$clock_name has two reference pins in $written"
          }
          set latency [get_property [get_pins $pin_name] arrival_${side}_rise]
          if {![finite $latency]} {
            fail "no clock arrival at reference pin $pin_name"
          }
          dict set references $clock_name pin $pin_name
          dict set references $clock_name $side [format %.4f $latency]
          set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
          lappend lines [format "%s %.4f %s %s" $command [expr {$value + $sign * $latency}] $options $rest]
        }
        default {
          fail "unparsed line in $written: $line"
        }
      }
    }
    if {![dict size $references]} {
      fail "no port delay with a reference pin in $written"
    }
    dict for {clock_name reference} $references {
      set line [format "# reference %s %s late %s early %s" $clock_name \
        [dict get $reference pin] [dict get $reference max] [dict get $reference min]]
      puts [string range $line 2 end]
      lappend lines $line
    }
    set channel [open $::env(HANDOFF_CHIP_SDC) w]
    puts $channel [join $lines \n]
    close $channel
    puts "chip-level SDC: $::env(HANDOFF_CHIP_SDC)"
  }
  write_port_slacks $::env(HANDOFF_SLACKS)
  puts "PASS: top at $corner"
  exit 0
}

# The kit's SIMPLE libraries have timing groups on output pins.
sta::suppress_msg 1212
# clk and pclk have no common period, which every path search repeats.
sta::suppress_msg 1010
sta::set_thread_count $thread_count
set corner $::env(HANDOFF_CORNER)
foreach lib [cell_libs $corner] {
  read_liberty $lib
}
dict for {macro lib} $macro_libs {
  read_liberty $lib
}

if {$step eq "view"} {
  # VIEW UNDER A CHIP-LEVEL WRAPPER
  # One instance of the top's timing view, with the ports of the hand-off
  # netlist, so that the chip-level SDC names the same ports here and in
  # the flat run.
  read_liberty $::env(HANDOFF_TOP_LIB)
  set view_cell [get_lib_cells -quiet */htf_top]
  if {![llength $view_cell]} {
    fail "no cell htf_top in $::env(HANDOFF_TOP_LIB)"
  }
  set ports [netlist_ports $::env(HANDOFF_TOP_NETLIST) htf_top]
  set view_pins {}
  foreach pin [get_lib_pins -of_objects $view_cell] {
    lappend view_pins [get_name $pin]
  }
  set declarations {}
  set connections {}
  foreach port $ports {
    lassign $port name direction msb lsb
    if {$msb eq ""} {
      lappend declarations "  $direction $name;"
      set bits [list $name]
    } else {
      lappend declarations "  $direction \[$msb:$lsb\] $name;"
      set bits {}
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend bits "$name\[$bit\]"
      }
    }
    foreach bit $bits {
      if {$bit ni $view_pins} {
        lappend failures "netlist port $bit has no pin in the view"
      }
    }
    lappend connections "    .$name\($name\)"
  }
  set wrapper $work_dir/chip_$corner.v
  set channel [open $wrapper w]
  puts $channel "module htf_chip ([join [lmap port $ports {lindex $port 0}] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  htf_top u_top (\n[join $connections ,\n]\n  );"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design htf_chip

  # The clocks are propagated, since with ideal clocks OpenSTA takes the
  # view's clock tree path off every arc, and the view has the latency
  # inside them. The clock port's driving cell then counts once, here.
  read_sdc_strict $::env(HANDOFF_CHIP_SDC)
  set_propagated_clock [all_clocks]
  if {[llength $failures]} {
    fail [join $failures {, }]
  }
  write_port_slacks $::env(HANDOFF_SLACKS)
  puts "PASS: view at $corner"
  exit 0
}

if {$step ne "flat"} {
  fail "unknown step $step"
}

# FLAT
# Both levels' routed netlists and parasitics, every partition copy
# annotated by its path, as in the flat timing run
read_verilog $::env(HANDOFF_SLICE_NETLIST)
read_verilog $::env(HANDOFF_TOP_NETLIST)
link_design htf_top
set copies {}
foreach cell [get_cells -filter "ref_name == htf_slice" *] {
  lappend copies [get_full_name $cell]
}
if {![llength $copies]} {
  fail "no copy of htf_slice in $::env(HANDOFF_TOP_NETLIST)"
}
read_spef $::env(HANDOFF_TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(HANDOFF_SLICE_SPEF)
}

read_sdc_strict $::env(HANDOFF_CHIP_SDC)
# The column memories have a typical view only, as in the partition's own
# constraints.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
set_propagated_clock [all_clocks]

# PARASITICS
# Drivers without a wire (unused inputs, tie cells, unused memory outputs)
# need none; every other driver must be annotated in full.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> listed partial]} {
  fail "no parasitic annotation report"
}
set loaded 0
foreach name [split [string trim $listed] \n] {
  set name [string map {\\ ""} [string trim $name]]
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
      fail "driver $name not found"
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
if {[llength $failures]} {
  fail [join $failures {, }]
}
write_port_slacks $::env(HANDOFF_SLACKS)
puts "PASS: flat at $corner, [llength $copies] partition copies"
