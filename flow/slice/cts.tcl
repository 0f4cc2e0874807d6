source flow/common/openroad.tcl
source flow/slice/config.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports

read_db $build_dir/placed.odb
read_kit_libs $repair_corners [list $column_macro]
read_flow_sdc constraints/htf_slice_func.sdc $scan_enable_port $scan_enable_max_delay
set_kit_rc
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREE
# One tree from the clk pin. The clock gates are sinks of the register tree,
# and each gate's branch gets a tree of its own: the scan pipeline, the vote
# stages, the output register and the two ports of every column memory.
set buffers {}
foreach buffer $clock_buffers {
  lappend buffers [cell_name $buffer]
}
# With two corners loaded, the builder finds no layout for its dummy load
# cells (CTS-0118), so the tree is balanced without them.
clock_tree_synthesis -buf_list $buffers -root_buf [cell_name $clock_root_buffer] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# The builder leaves a branch with a single sink alone, so the wire from each
# memory's clock gate to its clock pin (up to 90 um for the north tier) is
# buffered here.
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_wire_length
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/cts_skew_before_repair.txt

# PORT REGISTERS
# The port budgets count from the mean clock arrival at the registers, and
# sign-off holds every port register within 47 ps of it. With the budgets of
# commit 99172c7 the builder hung 33 input registers one level deeper than
# the rest: 56 ps after the mean at SS, extracted (run r08). The leaf buffer
# of port registers that lag the mean takes its input from one level further
# up the tree for each level of their mean lag, and keeps driving them.
# Hanging the registers themselves on the upper net (commit 85c9f3d) met the
# port skew but left their clock slew at 118 ps against 60.
set ::clock_tree_built 1
read_flow_sdc constraints/htf_slice_func.sdc $scan_enable_port $scan_enable_max_delay
estimate_parasitics -placement
set block [ord::get_db_block]
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set arrivals {}
set leaf_lags {}
dict for {pin corners} [dict get [::clock_arrival::latencies] $clock_port] {
  dict set arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] [sta::time_sta_ui [dict get $corners SS]]
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
dict for {pin corners} [dict get [::clock_arrival::latencies] $clock_port] {
  set iterm [sta::sta_to_db_pin $pin]
  set name [[$iterm getInst] getName]
  if {![regexp $port_register_pattern $name]} {
    continue
  }
  set leaf [clock_driver [$iterm getNet]]
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
    continue
  }
  dict lappend leaf_lags [$leaf getName] [expr {[dict get $arrivals $name] - $mean}]
}
set lifted 0
dict for {leaf_name lags} $leaf_lags {
  set lag [expr {[tcl::mathop::+ {*}$lags] / [llength $lags]}]
  set levels [expr {int(round($lag / $port_register_lag_ps))}]
  set input [[$block findInst $leaf_name] findITerm A]
  set moved 0
  while {$moved < $levels} {
    set driver [clock_driver [$input getNet]]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set upper [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $upper
    incr moved
  }
  if {$moved} {
    incr lifted
    puts [format "%s: %d port registers %.1f ps after the mean, input taken %d levels up" \
      $leaf_name [llength $lags] $lag $moved]
  }
}
# A buffer left without a load is taken out.
set idle 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr idle
  }
}
puts [format "leaf buffers of port registers lifted: %d (mean arrival %.1f ps at SS), idle buffers taken out: %d" \
  $lifted $mean $idle]
estimate_parasitics -placement

# PORT BUDGETS ON THE TREE
# The SDC is read again with the tree built, so that the port delays count
# from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_flow_sdc constraints/htf_slice_func.sdc $scan_enable_port $scan_enable_max_delay

# SCAN CHAINS BY CLOCK LEAF
# The chains were stitched by place before the tree existed, so half of
# their hops ran between leaves and hold repair buffered those hardest.
# Each chain is now run leaf by leaf, with its own flops and both ends
# kept. The moved scan inputs get the slew repair that placement gave the
# rest, and the buffers left idle go after it, since repair_design crashed
# on a database whose buffers had just been destroyed.
estimate_parasitics -placement
puts [reorder_scan_chains $scan_order_corner $scan_order_penalty_um $report_dir/scan_order.txt]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
puts "buffers left idle by the scan order: [remove_idle_scan_buffers]"

# REPAIR AT BOTH CORNERS
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose

# CLOCK TREE TIMING
estimate_parasitics -placement
set channel [open $report_dir/cts_clock.txt w]
foreach corner $repair_corners {
  puts $channel [format "%s: mean clock arrival at the registers %.1f ps" \
    $corner [mean_clock_arrival clk $corner]]
}
close $channel
report_clock_skew -digits 1 >> $report_dir/cts_clock.txt
report_clock_latency -digits 1 >> $report_dir/cts_clock.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $report_dir/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt
write_stage_summary $report_dir/cts_summary.txt "clock tree, repaired, estimated wires"

write_db $build_dir/7_cts.odb
