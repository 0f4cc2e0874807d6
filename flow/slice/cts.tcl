source flow/common/openroad.tcl
source flow/slice/config.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports

read_db $build_dir/placed.odb
read_kit_libs $repair_corners [list $column_macro]
read_flow_sdc constraints/htf_slice_func.sdc $scan_enable_port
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

# PORT BUDGETS ON THE TREE
# The SDC is read again with the tree built, so that the port delays count
# from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_flow_sdc constraints/htf_slice_func.sdc $scan_enable_port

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
