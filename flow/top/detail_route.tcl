source flow/common/openroad.tcl
source flow/top/config.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports

read_db $build_dir/8_global_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# FILL
# Fill and decaps go in before the router, which then keeps clear of the
# decaps' M1 shapes.
filler_placement $fill_cells
check_placement -verbose
global_connect

# DETAILED ROUTE
set route_options [list -output_drc $report_dir/detail_route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options

# ANTENNAS
# The kit's LEF has no antenna rules, so the loop ends at once unless a rule
# is added.
set rounds 0
while {[check_antennas -report_file $report_dir/antenna.rpt] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_options
  incr rounds
}

# ROUTER MARKERS
set markers 0
set channel [open $report_dir/detail_route_drc.rpt]
foreach line [split [read $channel] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $channel
set channel [open $report_dir/detail_route_summary.txt w]
puts $channel "detailed route: $markers router markers, $rounds antenna repair rounds"
close $channel

write_db $build_dir/9_detail_route.odb
