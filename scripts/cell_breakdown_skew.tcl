source flow/common/openroad.tcl
set build_dir $::env(BUILD_DIR)
set out $::env(OUT)
set corner FF

foreach file {final.odb final.spef} {
  if {![file readable $build_dir/$file]} {
    error "$build_dir/$file is missing"
  }
}
read_db $build_dir/final.odb
set block [ord::get_db_block]
set design [$block getName]

# LIBRARIES AND MODE
# Clock arrivals are taken in the functional mode, as the flow reads it. In
# the shift mode's constraints, as read here, the clock stops at the clock
# gates (their SE pin held at 1), so only ungated registers would get an
# arrival. The extracted parasitics are read for each corner on its own.
set macros {}
set partitions 0
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^fake(regfile|ram)_} $master]} {
    lappend macros $master
  } elseif {$master eq "htf_slice"} {
    set partitions 1
  }
}
set corners {SS FF}
read_kit_libs $corners $macros
if {$partitions} {
  foreach name $corners {
    set lib [string map [list %CORNER% $name] $::env(SLICE_LIB)]
    if {![file readable $lib]} {
      error "partition timing view $lib is missing"
    }
    read_liberty -corner $name $lib
  }
}
set ::clock_tree_built 1
# Clock arrivals alone are read here, so the enable's bound is left out.
read_sdc constraints/${design}_func.sdc
unset_case_analysis [get_ports scan_en]
foreach name $corners {
  read_spef -corner $name $build_dir/final.spef
}

# CLOCK ARRIVAL OF EVERY REGISTER
set arrival {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin times} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    dict set arrival [[$iterm getInst] getName] [sta::time_sta_ui [dict get $times $corner]]
  }
}
set registers [llength [all_registers -cells]]
if {[dict size $arrival] != $registers} {
  error "clock arrival found at [dict size $arrival] of $registers registers"
}

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# SCAN HOPS
# Each scan input is followed back through buffers to the flop that
# launches it. Hold buffers are those on that path.
set hops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm SI]
  set hold 0
  set other 0
  set launch ""
  while {[$iterm getNet] ne "NULL"} {
    set driver ""
    foreach pin [[$iterm getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    if {[string match SDF* [[$cell getMaster] getName]]} {
      set launch $cell
      break
    }
    if {![regexp {^(BUF|INV|HB\d)} [[$cell getMaster] getName]]} {
      break
    }
    if {[string match hold* [$cell getName]]} {
      incr hold
    } else {
      incr other
    }
    set iterm [$cell findITerm A]
  }
  if {$launch eq ""} {
    continue
  }
  set launch_name [$launch getName]
  set capture_name [$inst getName]
  if {![dict exists $arrival $launch_name] || ![dict exists $arrival $capture_name]} {
    error "no clock arrival at $launch_name or $capture_name"
  }
  set skew [expr {[dict get $arrival $capture_name] - [dict get $arrival $launch_name]}]
  set same [expr {[clock_leaf $launch] eq [clock_leaf $inst]}]
  lappend hops [list $skew $hold $other $same]
}

# SUMMARY
proc summary {label hops} {
  set count [llength $hops]
  set buffered 0
  set buffers 0
  foreach hop $hops {
    lassign $hop skew hold
    if {$hold} {
      incr buffered
    }
    incr buffers $hold
  }
  return [format "%-28s %6d %9d %8d %8.2f" $label $count $buffered $buffers \
    [expr {$count ? double($buffers) / $count : 0}]]
}

set lines [list "$design: scan hops flop to flop, clock arrival at $corner from final.spef" ""]
set heading [format "%-28s %6s %9s %8s %8s" "" hops buffered buffers "per hop"]
lappend lines $heading [summary "all hops" $hops]
lappend lines [summary "same clock leaf" [lsearch -all -inline -index 3 $hops 1]]
lappend lines [summary "different clock leaves" [lsearch -all -inline -index 3 $hops 0]] ""

lappend lines "by clock arrival of the capture flop less that of the launch flop (ps)" $heading
set bins {-1000 -20 0 5 10 20 30 40 60 80 1000}
foreach low [lrange $bins 0 end-1] high [lrange $bins 1 end] {
  set members {}
  foreach hop $hops {
    if {[lindex $hop 0] >= $low && [lindex $hop 0] < $high} {
      lappend members $hop
    }
  }
  lappend lines [summary "$low to $high" $members]
}
lappend lines ""

set buffered_skews [lsort -real [lmap hop $hops {expr {[lindex $hop 1] ? [lindex $hop 0] : [continue]}}]]
if {[llength $buffered_skews]} {
  set n [llength $buffered_skews]
  lappend lines [format "buffered hops: skew median %.1f ps, 10th percentile %.1f ps, 90th percentile %.1f ps" \
    [lindex $buffered_skews [expr {$n / 2}]] [lindex $buffered_skews [expr {$n / 10}]] \
    [lindex $buffered_skews [expr {$n * 9 / 10}]]]
}
set other [tcl::mathop::+ 0 {*}[lmap hop $hops {lindex $hop 2}]]
lappend lines "other buffers on scan hops: $other"

set channel [open $out w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
