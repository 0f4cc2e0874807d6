set design htf_slice
set column_macro fakeregfile_128x64
set clock_port clk
set clock_period_ps 943

# SYNTHESIS
# ABC sees only the logic between registers. Its delay target is the period
# less uncertainty (28), clock to output (55) and setup (30) of a scan flop,
# then less the 5% derate and about 15% for wires, so (943 - 113) / 1.05 * 0.85.
set synth_delay_ps 670

# FLOORPLAN
# The outline width is set by the top, where four partitions and three 8 um
# channels fill the 480 um west of the notch. The height follows from the
# utilization, which counts cells, taps and macros over the core. The placed
# design may exceed the floorplan figure by the port and repair buffers.
set outline_width 113.0
set utilization 0.52
set utilization_tolerance 0.03
set core_margin 1.08
set pin_channel 8.0
set pair_orientations {MY R0}
set macro_row_halo 1.08

# PINS
set pin_edge south
set pin_layer M5
set pin_length 0.48
set pin_pitch 0.96

# POWER
set supply_pin_layer M6

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# PLACEMENT
set place_density 0.60

# SCAN
set scan_chain_count 4
set scan_enable_port scan_en
# The shift mode gives scan_en 10,000 - 6,000 = 4,000 ps from its arrival
# at the port to the SE pins, less the setup and the uncertainty (the
# partition's shift constraints, SCAN ENABLE). The functional constraints,
# which the flow reads, have it arrive 250 ps after the edge, and the flow
# subtracts setup and uncertainty itself; 500 ps are kept for the gap
# between the flow's estimates and sign-off. The bound counts from the edge.
set scan_enable_max_delay [expr {250 + 4000 - 500}]
# On the built tree the chains are reordered leaf by leaf. The next leaf is
# taken by distance, and each ps by which it is clocked later than the
# current one at the hold corner counts as this much wire (um).
set scan_order_corner FF
set scan_order_penalty_um 2.0

# CLOCK TREE
# Clock buffers in the first Vt flavour. The root buffer drives the trunk
# from the clock pin on the south edge.
set clock_buffers {BUFx4 BUFx8 BUFx12}
set clock_root_buffer BUFx12
set clock_wire_length 50
# Registers next to the ports, whose clock arrival sign-off holds within 5%
# of the period (47 ps) of the mean, and the lag that lifts one of them by
# one level of the tree (a level near the leaves is about 20 ps at SS)
set port_register_pattern {^(word|rst_n_q|slice_index|cand_data)(\\\[|_|\$)}
set port_register_lag_ps 20.0

# TIMING REPAIR
# Both corners are loaded from the clock tree on. The margins cover the gap
# between the flow's wire estimates and extracted parasitics (hold lost about
# 7 ps from global route to extraction), and the few picoseconds that hold
# inside a partition loses in flat timing. The slew margin is in percent.
set repair_corners {SS FF}
set setup_margin 10
set hold_margin 25
set slew_margin 20
# Repair on global-routed wires aims further under the limits. Run s5's
# extracted slew at two write-address pins of the memories (single INVx1
# drivers 37 um below the macros' pins) came out 2% over 320 ps at SS, while
# the 20% margin had passed them on the router's estimate.
set route_slew_margin 30
set route_cap_margin 20
# The ECO stage edits the routed partition only where extraction shows a
# miss, and then aims this far past the limits (percent, ps).
set eco_margins [dict create slew 5 capacitance 5 setup 5 hold 10]
