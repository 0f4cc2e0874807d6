source flow/common/kit.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report_file $::env(FLAT_REPORT)
set slice_instances {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
set_thread_count $thread_count
suppress_message STA 1212

# Netlist and parasitics of a level: sign-off's extraction where it exists,
# else the flow's own, each with the netlist it was extracted from.
proc level_views {level} {
  global corner
  set signoff_dir build/signoff/$level
  set spef $signoff_dir/parasitics/$corner.spef
  if {[file exists $spef] && [file exists $signoff_dir/layout/final.v]} {
    return [list $signoff_dir/layout/final.v $spef]
  }
  set spef build/$level/final.spef
  if {![file exists $spef] || ![file exists build/$level/final.v]} {
    error "no extracted parasitics of $level for $corner"
  }
  return [list build/$level/final.v $spef]
}

# LIBRARIES
# The partition's timing view is left out, so its instances link to its
# netlist.
foreach lib [cell_libs $corner] {
  read_liberty $lib
}
dict for {macro lib} $macro_libs {
  read_liberty $lib
}

# BOTH LEVELS
lassign [level_views htf_slice] slice_netlist slice_spef
lassign [level_views htf_top] top_netlist top_spef
read_verilog $slice_netlist
read_verilog $top_netlist
link_design htf_top
read_spef $top_spef
foreach instance $slice_instances {
  read_spef -path $instance $slice_spef
}
puts "top: $top_netlist, $top_spef"
puts "partition: $slice_netlist, $slice_spef"

# CONSTRAINTS OF THE MODE
set ::clock_tree_built 1
read_sdc constraints/htf_top_$mode.sdc
# The partitions' column memories have a typical view only, as in the
# partition's own constraints.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
set_propagated_clock [all_clocks]
if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
  puts "bad input: $::env(FLAT_CASE)"
  source $::env(FLAT_CASE)
}

# SLACK
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

set channel [open $report_file w]
puts $channel [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
close $channel
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
set channel [open $report_file a]
puts $channel $annotation
close $channel
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

# The run fails on any negative slack and on nets the extraction missed
set failures {}
if {$setup_wns < 0 || $hold_wns < 0} {
  lappend failures "negative slack in $mode at $corner"
}
foreach {-> count kind} [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers} $annotation] {
  if {$count > 0} {
    lappend failures "$count $kind drivers"
  }
}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  lappend failures "no parasitic annotation report"
}
if {[llength $failures]} {
  puts "FAIL: [join $failures {, }]"
  exit 1
}
puts "PASS: $mode at $corner"
