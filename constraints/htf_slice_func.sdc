# CLOCK
create_clock -name clk -period 943 [get_ports clk]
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
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the clock gates under their enables.
set_case_analysis 0 [get_ports test_mode]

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
# Every port path is one register to the boundary. The second vote station and
# the first candidate station sit in the spine at the pair's pins; the plan
# gave the part of each hop outside the partition (SS figures of the kit):
#   input   station clock to output 55 + spine wire and one buffer 35 = 90 ps
#   output  spine wire and one buffer 35 + station setup 30 = 65 ps
# The routed top of run r07 took more, measured in all eight placements by
# the flat run: up to 192 ps on the vote word and 158 ps on the candidate
# data at SS; at FF the first candidate station wanted the data held up to
# 14 ps after the mean clock arrival, and the vote word and a scan input of
# the west pair arrived up to 5 ps before it. The scan links run from partition
# to partition along the spine, up to 367 ps into scan_in and 617 ps from
# scan_out; in this mode their flops take D, but the links are timed anyway.
# The budgets cover those figures with margin:
#   data inputs     at most 250, at least -20 (the partition holds for data
#                   that changes 20 ps before its mean clock arrival)
#   scan_in         at most 450, at least -20
#   cand_data       at most 250, at least -30 (the partition holds its data
#                   30 ps past the mean clock arrival)
#   scan_out        at most 700, at least 0
# Each leaves the partition ample time for its side of a hop: 943 - 28 - 250
# = 665 ps for a data port, 215 ps from the last flop of a chain to scan_out.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_in [get_ports {rst_n vote_valid vote_word[*] slice_id[*] scan_en test_mode}]
set_input_delay {*}$outside -max 250 $data_in
set_input_delay {*}$outside -min -20 $data_in
set_input_delay {*}$outside -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -20 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 250 [get_ports {cand_data[*]}]
set_output_delay {*}$outside -min -30 [get_ports {cand_data[*]}]
set_output_delay {*}$outside -max 700 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
