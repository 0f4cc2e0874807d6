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
# the first candidate station sit in the spine at the pair's pins, so the part
# of each hop outside the partition is short (SS figures of the kit):
#   input   station clock to output 55 + spine wire and one buffer 35 = 90 ps
#   output  spine wire and one buffer 35 + station setup 30 = 65 ps
# Both are budgeted at 150 ps. The margin covers the clock skew between the
# levels, and the partition keeps 943 - 28 - 150 = 765 ps for its side. At FF
# the station's clock to output is about 20 ps and its hold about 0 ps. The
# input minimum is taken as 0, as in shift mode, so that one hold repair of
# the flow covers both modes.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 150 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 150 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
