set design htf_top
set ram_macro fakeram_256x64
set clock_port clk
set scan_enable_port scan_en
set test_mode_port test_mode

# ROUTING
# Signals to M7, the top's last layer over the partitions. M8 and M9 carry
# power only.
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# CLOCK TREE
# Clock buffers in the first Vt flavour. The trunk and spine buffers are
# placed by the flow, the trees of the top's registers by the tree builder.
# The balancing buffers take about 20 ps each at SS.
set clock_buffers {BUFx4 BUFx8 BUFx12}
set trunk_buffer BUFx12
set delay_buffer BUFx4
set delay_buffer_ps 20.0
# Port registers whose leaf lags the mean clock arrival by this much or
# more are clocked from one level further up the tree (one level at SS).
set port_register_lag_ps 25.0

# TIMING REPAIR
# Both corners are loaded from the clock tree on. The margins cover the gap
# between the flow's wire estimates and extracted parasitics.
set repair_corners {SS FF}
set setup_margin 10
set hold_margin 15
# The ECO stage edits the routed top only where extraction shows a miss,
# and then aims this far past the limits (percent, ps).
set eco_margins [dict create slew 5 capacitance 5 setup 5 hold 10]

# Partition timing views by corner, or the budget view until they exist
proc read_slice_libs {corners} {
  foreach corner $corners {
    set corner_option {}
    if {[llength $corners] > 1} {
      set corner_option [list -corner $corner]
    }
    set lib [string map [list %CORNER% $corner] $::env(SLICE_LIB)]
    read_liberty {*}$corner_option $lib
  }
}

# SCAN ENABLE BOUND
# The partition's shift constraints take scan_en 1,000 ps after the top's
# port budget (5,000 ps), which leaves the top's tree to the partitions
# 1,000 ps (the partition's shift constraints, SCAN ENABLE). The functional
# constraints, which the flow reads, have the enable arrive 100 ps after the
# edge, and a path to a partition ends in its timing view, which subtracts the
# pin's setup and the partition's earliest clock tree delay from the
# required time. The bound adds these and the uncertainty back, so that at
# ideal clocks the tree gets its 1,000 ps; the top's own SE pins, with a
# setup of tens of ps, get more, well within the shift mode's 5,000 ps.
set scan_enable_tree_ps 1000
proc scan_enable_max_delay {} {
  set lib [string map [list %CORNER% SS] $::env(SLICE_LIB)]
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set start [string first {pin("scan_en")} $text]
  set end [string first {pin(} $text [expr {$start + 1}]]
  set pin [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  set pattern {timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([0-9.]+)"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("([0-9.]+)"\)}
  if {$start < 0 || ![regexp $pattern $pin -> rise fall]} {
    error "$lib gives no setup for scan_en"
  }
  if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> tree]} {
    error "$lib gives no min_clock_tree_path"
  }
  return [expr {100 + $::scan_enable_tree_ps + 28 + max($rise, $fall) + $tree}]
}

# The flow leaves the test controls free, so that repair buffers the scan
# enable to every flop and the shift paths are timed too. The sign-off
# modes hold them by case analysis.
#
# The reset inputs have no hold check in func mode, but shift mode times
# their hold from the mean clock arrival, as every other input, since test
# mode passes them on. Run r07 missed that hold by 2.6 ps at FF on presetn,
# a path that the flow had never timed. The flow gives both resets the
# shift mode's arrival, and bounds them by one core period counted with
# the clock latency, which the arrival now holds, in place of func mode's
# bound without it; so hold repair covers them too.
proc read_top_sdc {} {
  read_flow_sdc constraints/htf_top_func.sdc $::scan_enable_port [scan_enable_max_delay]
  unset_case_analysis [get_ports $::test_mode_port]
  set resets [get_ports {rst_n presetn}]
  unset_path_exceptions -from $resets
  set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
  set_input_delay {*}[at_mean_arrival pclk] 0 [get_ports presetn]
  set_max_delay 943 -from $resets
}

# Clock pin to register latency of the partition at a corner, the mean of
# the earliest and latest rising arrival that its timing view gives.
proc slice_clock_latency {corner} {
  set lib [string map [list %CORNER% $corner] $::env(SLICE_LIB)]
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set times {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $type]
    if {![regexp $pattern $text -> time]} {
      error "$lib gives no $type"
    }
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}
