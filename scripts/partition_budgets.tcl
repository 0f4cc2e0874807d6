set flat_dir $::env(BUDGET_FLAT_DIR)
set top_def $::env(BUDGET_TOP_DEF)
set table_file $::env(BUDGET_TABLE)
set case_file [expr {[info exists ::env(BUDGET_CASE)] ? $::env(BUDGET_CASE) : ""}]
set modes {func shift}
set failures {}

# PARTITION BUDGETS
# The partition's SDC of each mode is read in an interpreter of its own, in
# which the constraint commands only record what they are given. Any other
# command is an error, so that a constraint this script does not know stops
# the check.
proc record_sdc {files} {
  set sdc [interp create]
  foreach command {get_ports get_clocks get_lib_cells all_inputs all_outputs at_mean_arrival source
      create_clock set_clock_uncertainty set_case_analysis set_input_delay set_output_delay} {
    $sdc alias $command sdc_$command
  }
  foreach command {set_timing_derate set_driving_cell set_load} {
    $sdc alias $command sdc_ignore
  }
  global recorded
  set recorded [dict create period {} setup_uncertainty {} hold_uncertainty {} constants {} delays {}]
  foreach file $files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[catch {$sdc eval $text} message]} {
      interp delete $sdc
      error "$file: $message"
    }
  }
  interp delete $sdc
  return $recorded
}

proc sdc_ignore {args} {}
proc sdc_get_ports {patterns} {
  return [list ports $patterns]
}
proc sdc_get_clocks {names} {
  return [list clocks $names]
}
proc sdc_get_lib_cells {patterns} {
  return [list lib_cells $patterns]
}
proc sdc_all_inputs {} {
  return [list ports *]
}
proc sdc_all_outputs {} {
  return [list ports *]
}
proc sdc_at_mean_arrival {clock} {
  return [list -clock $clock]
}
proc sdc_source {file} {
  if {$file ne "/opt/signoff/sdc.tcl"} {
    error "source of $file"
  }
}

proc sdc_create_clock {args} {
  global recorded
  dict set recorded period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
}

proc sdc_set_clock_uncertainty {check value clocks} {
  global recorded
  dict set recorded [string trimleft $check -]_uncertainty $value
}

proc sdc_set_case_analysis {value objects} {
  global recorded
  lassign $objects kind patterns
  foreach pattern $patterns {
    dict lappend recorded constants $pattern
  }
}

proc sdc_set_input_delay {args} {
  sdc_delay input $args
}

proc sdc_set_output_delay {args} {
  sdc_delay output $args
}

# A later delay on a port replaces an earlier one of the same side, as in
# the timer.
proc sdc_delay {direction words} {
  global recorded
  set sides {max min}
  set rest {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -clock {
        incr i
      }
      -max {
        set sides max
      }
      -min {
        set sides min
      }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          error "set_${direction}_delay $word is not handled"
        }
        lappend rest $word
      }
    }
  }
  lassign $rest value objects
  lassign $objects kind patterns
  if {$kind ne "ports"} {
    error "set_${direction}_delay on $objects"
  }
  foreach pattern $patterns {
    foreach side $sides {
      dict lappend recorded delays [list $direction $side $pattern $value]
    }
  }
}

# SDC port patterns take bus brackets literally
proc port_matches {pattern name} {
  return [string match [string map {[ \\[ ] \\]} $pattern] $name]
}

proc port_budget {budgets direction side name} {
  set found {}
  foreach delay [dict get $budgets delays] {
    lassign $delay delay_direction delay_side pattern value
    if {$delay_direction eq $direction && $delay_side eq $side && [port_matches $pattern $name]} {
      set found $value
    }
  }
  return $found
}

# FLAT RUN
# Port times of the copies as the flat timing run wrote them: setup from
# SS, hold from FF.
proc read_ports {file} {
  if {![file exists $file]} {
    error "$file is missing; run make flat-timing first"
  }
  set times [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match #* $line] || $line eq ""} {
      continue
    }
    set fields [split $line]
    lassign $fields kind copy
    switch -- $kind {
      clock {
        dict set times clock $copy [lindex $fields 2]
      }
      input - output {
        dict set times port $copy [lindex $fields 2] [list $kind {*}[lrange $fields 3 4]]
      }
      constant - untimed {
        dict set times port $copy [lindex $fields 2] [list $kind]
      }
      default {
        close $channel
        error "$file: unknown line '$line'"
      }
    }
  }
  close $channel
  return $times
}

# PLACEMENTS
# Place and orientation of every copy from the routed top, and its column
# pair counted from the west.
set units 1000.0
set placements [dict create]
set channel [open $top_def]
while {[gets $channel line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> value]} {
    set units [expr {double($value)}]
  } elseif {[regexp {^\s*-\s+(\S+)\s+htf_slice\s.*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> copy x y orient]} {
    dict set placements $copy [list [expr {$x / $units}] [expr {$y / $units}] [dict get {N R0 FS MX S R180 FN MY} $orient]]
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  }
}
close $channel
set copies [lsort -dictionary [dict keys $placements]]
if {![llength $copies]} {
  puts "FAIL: no placed copy of htf_slice in $top_def"
  exit 1
}
set columns {}
dict for {copy place} $placements {
  lappend columns [format %.1f [lindex $place 0]]
}
set columns [lsort -real -unique $columns]

# CHECK
# Top-side delay of each port against the partition's mean clock arrival.
# An input's is its arrival there, an output's the time the top needs from
# that mean to the capturing register, with the top's pessimism removal.
# Setup must stay within the maximum budget and hold at or above the
# minimum.
set groups [dict create]
set misfits [dict create]
foreach mode $modes {
  set sdc_files [list constraints/htf_slice_$mode.sdc]
  if {$case_file ne "" && $mode eq "func"} {
    puts "bad input: $case_file"
    lappend sdc_files $case_file
  }
  if {[catch {record_sdc $sdc_files} budgets]} {
    lappend failures "partition constraints of $mode: $budgets"
    continue
  }
  if {[catch {list [read_ports $flat_dir/${mode}_SS.ports] [read_ports $flat_dir/${mode}_FF.ports]} times]} {
    lappend failures $times
    continue
  }
  lassign $times slow fast
  set period [dict get $budgets period]
  set setup_uncertainty [dict get $budgets setup_uncertainty]
  set hold_uncertainty [dict get $budgets hold_uncertainty]
  foreach copy $copies {
    if {![dict exists $slow port $copy] || ![dict exists $fast port $copy]} {
      lappend failures "$mode: no port times of $copy"
      continue
    }
    set slow_mean [dict get $slow clock $copy]
    set fast_mean [dict get $fast clock $copy]
    dict for {port slow_times} [dict get $slow port $copy] {
      set group [regsub {\[\d+\]$} $port ""]
      set constant 0
      foreach pattern [dict get $budgets constants] {
        if {[port_matches $pattern $port]} {
          set constant 1
        }
      }
      if {![dict exists $fast port $copy $port]} {
        lappend failures "$mode $copy $port: no FF times"
        continue
      }
      set fast_times [dict get $fast port $copy $port]
      set kind [lindex $slow_times 0]
      if {$constant || ($kind eq "constant" && [lindex $fast_times 0] eq "constant")} {
        dict set groups $mode $group kind [expr {$constant ? "case analysis" : "tied"}]
        continue
      }
      if {$kind eq "untimed" || [lindex $fast_times 0] ne $kind} {
        lappend failures "$mode $copy $port: untimed on the top's side"
        continue
      }
      set max_budget [port_budget $budgets $kind max $port]
      set min_budget [port_budget $budgets $kind min $port]
      if {$max_budget eq "" || $min_budget eq ""} {
        lappend failures "$mode $copy $port: no budget in the partition's constraints"
        continue
      }
      if {$kind eq "input"} {
        set setup_delay [expr {[lindex $slow_times 1] - $slow_mean}]
        set hold_delay [expr {[lindex $fast_times 2] - $fast_mean}]
      } else {
        set setup_delay [expr {$period + $slow_mean - $setup_uncertainty - [lindex $slow_times 1]}]
        set hold_delay [expr {$fast_mean + $hold_uncertainty - [lindex $fast_times 2]}]
      }
      set setup_margin [expr {$max_budget - $setup_delay}]
      set hold_margin [expr {$hold_delay - $min_budget}]
      if {$setup_margin < 0} {
        dict lappend misfits [list $mode $copy $group setup] [list $setup_margin $port $setup_delay $max_budget]
      }
      if {$hold_margin < 0} {
        dict lappend misfits [list $mode $copy $group hold] [list $hold_margin $port $hold_delay $min_budget]
      }
      dict set groups $mode $group kind $kind
      foreach {check delay margin budget} [list setup $setup_delay $setup_margin $max_budget \
          hold $hold_delay $hold_margin $min_budget] {
        if {![dict exists $groups $mode $group $check $copy] || $margin < [dict get $groups $mode $group $check $copy margin]} {
          dict set groups $mode $group $check $copy [dict create delay $delay margin $margin]
        }
        set budgets_seen {}
        if {[dict exists $groups $mode $group $check budgets]} {
          set budgets_seen [dict get $groups $mode $group $check budgets]
        }
        dict set groups $mode $group $check budgets [lsort -unique -real [concat $budgets_seen $budget]]
      }
    }
  }
}

# TABLE
set lines {}
lappend lines ".. Generated by scripts/partition_budgets.tcl (make partition-budgets) from the flat timing"
lappend lines "   run of build/flat. Do not edit."
lappend lines ""
lappend lines ".. list-table:: Placements of the partition"
lappend lines "   :header-rows: 1"
lappend lines ""
lappend lines "   * - copy"
lappend lines "     - column pair"
lappend lines "     - orientation"
lappend lines "     - origin (um)"
foreach copy $copies {
  lassign [dict get $placements $copy] x y orient
  lappend lines "   * - ``$copy``"
  lappend lines "     - [lsearch -real $columns [format %.1f $x]]"
  lappend lines "     - $orient"
  lappend lines [format "     - %.1f, %.1f" $x $y]
}
set least {}
foreach mode $modes {
  if {![dict exists $groups $mode]} {
    continue
  }
  lappend lines ""
  lappend lines ".. list-table:: Top-side delay (ps) of each port group in $mode mode, setup at SS and hold at FF"
  lappend lines "   :header-rows: 1"
  lappend lines ""
  lappend lines "   * - ports"
  lappend lines "     - check"
  lappend lines "     - budget"
  foreach copy $copies {
    lappend lines "     - ``[string map {u_slice ""} $copy]`` [lindex [dict get $placements $copy] 2]"
  }
  lappend lines "     - least margin"
  dict for {group entry} [dict get $groups $mode] {
    set kind [dict get $entry kind]
    if {$kind in {tied "case analysis"}} {
      lappend lines "   * - ``$group``"
      lappend lines "     - none, $kind"
      lappend lines "     -"
      foreach copy $copies {
        lappend lines "     -"
      }
      lappend lines "     -"
      continue
    }
    foreach check {setup hold} {
      set budgets [dict get $entry $check budgets]
      set margins {}
      lappend lines [expr {$check eq "setup" ? "   * - ``$group`` ($kind)" : "   * -"}]
      lappend lines "     - $check"
      lappend lines "     - [expr {$check eq "setup" ? "at most" : "at least"}] [join $budgets {, }]"
      foreach copy $copies {
        if {[dict exists $entry $check $copy]} {
          set figures [dict get $entry $check $copy]
          lappend lines [format "     - %.0f" [dict get $figures delay]]
          lappend margins [dict get $figures margin]
        } else {
          lappend lines "     - missing"
        }
      }
      set group_least [tcl::mathfunc::min {*}$margins]
      lappend lines [format "     - %.0f" $group_least]
      lappend least [list $group_least "$mode $group $check"]
    }
  }
}
set channel [open $table_file w]
puts $channel [join $lines \n]
close $channel
puts "wrote $table_file"

# VERDICT
# One line for each port group of a copy that misses, with its worst port
dict for {key ports} $misfits {
  lassign $key mode copy group check
  lassign [lindex [lsort -real -index 0 $ports] 0] margin port delay budget
  lappend failures [format "%s %s %s %s: %d ports %s the budget of %s ps, worst %s at %.1f ps" $mode $copy $group $check \
    [llength $ports] [expr {$check eq "setup" ? "over" : "under"}] $budget $port $delay]
}
if {[llength $least]} {
  lassign [lindex [lsort -real -index 0 $least] 0] margin where
  puts [format "least margin: %.1f ps (%s)" $margin $where]
} else {
  lappend failures "no port was checked"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "PASS: every port of every copy fits its budget"
