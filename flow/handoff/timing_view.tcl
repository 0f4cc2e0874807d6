source flow/common/openroad.tcl
source flow/top/config.tcl
set top_build $::env(TOP_BUILD)
set handoff_dir $::env(HANDOFF_DIR)
set scratch_dir $handoff_dir/scratch
set report_dir $handoff_dir/reports
set corner $::env(CORNER)
file mkdir $scratch_dir $report_dir

# One corner per session, since with several loaded every view gets the slow
# corner's clock to output. The partition copies are timed by the partition's
# view of the same corner.
read_db $top_build/final.odb
read_kit_libs $corner [list $ram_macro]
read_slice_libs $corner
read_spef $top_build/final.spef

# CONSTRAINTS WITHOUT A CLOCK DRIVER
# write_timing_model counts the driving cell of a clock port into every arc,
# and the functional constraints give every input one. The view is written
# from a copy whose driving cell leaves out the clock ports.
set channel [open constraints/htf_top_func.sdc]
set text [read $channel]
close $channel
set edits [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]\s*$} $text {\1[all_inputs -no_clocks]} text]
if {$edits != 1} {
  error "constraints/htf_top_func.sdc: expected one set_driving_cell on \[all_inputs\], found $edits"
}
set view_sdc $scratch_dir/htf_top_func_view.sdc
set channel [open $view_sdc w]
puts -nonewline $channel $text
close $channel

# Scan enable is left free so that the view keeps the shift arcs of the
# chains and the enable's own arcs.
set ::clock_tree_built 1
read_sdc $view_sdc
unset_case_analysis [get_ports $scan_enable_port]

# The constraints as loaded must leave both clock ports undriven and every
# other input driven.
set loaded_sdc $scratch_dir/htf_top_view_$corner.sdc
write_sdc -no_timestamp $loaded_sdc
set channel [open $loaded_sdc]
set loaded [read $channel]
close $channel
foreach clock [all_clocks] {
  set port [get_full_name [get_property $clock sources]]
  if {[regexp -line "^set_driving_cell .*\\\[get_ports \\{$port\\}\\\]\$" $loaded]} {
    error "clock port $port still has a driving cell in $loaded_sdc"
  }
}
set driven [regexp -all -line {^set_driving_cell } $loaded]
set inputs [expr {[llength [all_inputs]] - [llength [all_clocks]]}]
if {$driven != $inputs} {
  error "$driven of $inputs data inputs have a driving cell in $loaded_sdc"
}

set lib_path $handoff_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_path.new
limit_view_inputs $lib_path.new

# PORT REGISTERS
# Registers that a data port reaches or that reach a data port, with the
# test controls left out, since the free scan enable reaches every flop.
set data_ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  if {[get_full_name $port] ni [list $scan_enable_port $test_mode_port]} {
    lappend data_ports $port
  }
}
set port_registers {}
foreach port $data_ports {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# VIEW REPORT
set lines {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set all {}
  set ports {}
  dict for {pin corners} $pins {
    set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
    lappend all $time
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      lappend ports $time
    }
  }
  if {![llength $ports]} {
    error "no port register of $clock has a clock arrival"
  }
  lappend lines [format "%s %s: mean clock arrival at the port registers %.1f ps (%d registers), at every register of the top %.1f ps (%d)" \
    $corner $clock [expr {[tcl::mathop::+ {*}$ports] / [llength $ports]}] [llength $ports] \
    [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [llength $all]]
}

# PARTITION REGISTERS
# Arrival at the copies' clock pins plus the latency inside the partition
# that its view gives
set pin_times {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == htf_slice" *] -filter "lib_pin_name == $clock_port"] {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  lappend pin_times [sta::time_sta_ui [lindex [dict values [dict get $arrivals $clock_port]] 0]]
}
if {![llength $pin_times]} {
  error "no clock pin of a partition copy has a clock arrival"
}
set inside [slice_clock_latency $corner]
set first [tcl::mathfunc::min {*}$pin_times]
set last [tcl::mathfunc::max {*}$pin_times]
lappend lines [format "%s %s: clock arrival at the partitions' registers %.1f to %.1f ps (clock pins %.1f to %.1f ps, %.1f ps inside)" \
  $corner $clock_port [expr {$first + $inside}] [expr {$last + $inside}] $first $last $inside]

# The clock latency that the view gives, as the model wrote it
set channel [open $lib_path.new]
set lib_text [read $channel]
close $channel
foreach clock [all_clocks] {
  set port [get_full_name [get_property $clock sources]]
  if {![regexp "pin\\(\"$port\"\\) \\{(.*?)\n    \\}\n" $lib_text -> pin_text]} {
    error "the view has no pin $port"
  }
  set times {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $type] $pin_text -> time]} {
      error "the view gives $port no $type"
    }
    lappend times $time
  }
  lappend lines [format "%s %s: clock latency in the view %.1f to %.1f ps (rise)" $corner $port {*}$times]
}

# The model takes the clock tree path to the sink of least and of most
# latency, but without that sink's own clock tree path. Where the sink is a
# partition copy, the view then gives the latency to its clock pin only, so
# the latency with the partitions' own trees is reported beside it.
set report_path $report_dir/${design}_view_$corner.txt
set channel [open $report_path w]
puts $channel [join $lines \n]
close $channel
report_clock_latency -digits 1 >> $report_path
report_clock_latency -include_internal_latency -digits 1 >> $report_path
report_checks -path_delay max -group_path_count 3 -digits 1 >> $report_path
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report_path
puts [join $lines \n]

file rename -force $lib_path.new $lib_path
