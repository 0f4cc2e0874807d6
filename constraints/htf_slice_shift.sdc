# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The column memories have a typical view only, so they get twice the cell
# derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# TEST CONTROLS
# Test mode holds the clock gates open. scan_en stays free, so that its paths
# to the scan flops' SE pins are timed at both corners.
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICAL
set data_inputs [get_ports {rst_n vote_valid vote_word[*] slice_id[*] scan_en test_mode scan_in[*]}]
set data_outputs [get_ports {cand_data[*] scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
# Timing views of the partition are written with the clock undriven, because
# the model would count the driver's delay into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 8 $data_outputs

# PORT BUDGETS
# Half the shift period on each side of the boundary, with the functional
# mode's minimums, since the hops are the same. The last chain's scan_out
# runs along the spine to a top scan output, whose own budget takes half
# the period: the routed top of run r07 gave that hop up to 5,542 ps, so
# scan_out gets 5,800 and the partition keeps 4,172 ps for its side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set shift_inputs [get_ports {rst_n vote_valid vote_word[*] slice_id[*] test_mode scan_in[*]}]
set_input_delay {*}$outside -max 5000 $shift_inputs
set_input_delay {*}$outside -min -20 $shift_inputs
set_output_delay {*}$outside -max 5000 [get_ports {cand_data[*]}]
set_output_delay {*}$outside -min -30 [get_ports {cand_data[*]}]
set_output_delay {*}$outside -max 5800 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# SCAN ENABLE
# scan_en reaches the top's port half a period after the edge and then runs
# through the top's buffer tree to all eight partitions, so the partition
# takes it 1,000 ps later than its other inputs. That leaves it 10,000 - 28 -
# 6,000 = 3,972 ps for its own tree to the SE pins.
set_input_delay {*}$outside -max 6000 [get_ports scan_en]
set_input_delay {*}$outside -min -20 [get_ports scan_en]
