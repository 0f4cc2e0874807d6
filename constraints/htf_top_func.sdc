# Times in ps, capacitance in fF.

# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The stub-buffer memories have a typical view only, so they get twice the
# cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# TEST CONTROLS
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the clock gates under their enables and the reset
# synchronizers in the reset path.
set_case_analysis 0 [get_ports test_mode]

# PARTITION CONSTANTS
# Bit 4 of the column field of each candidate slot is zero at 16 columns.
# The partition ties it low, so its timing view has no arc to these pins.
set_case_analysis 0 [get_pins {u_slice*/cand_data[17] u_slice*/cand_data[37]}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# stub input, west edge
set stub_inputs [get_ports {stub_in_valid stub_in_data[*]}]
set_input_delay {*}$core_outside -max 425 $stub_inputs
set_input_delay {*}$core_outside -min 0 $stub_inputs

# track output, notch edge
set track_outputs [get_ports {track_out_valid track_out_data[*]}]
set_output_delay {*}$core_outside -max 330 $track_outputs
set_output_delay {*}$core_outside -min 0 $track_outputs

# APB, against pclk
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan ports, chain 8 in pclk and the rest in clk
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 100 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 100 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 100 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max 100 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]

# RESET INPUTS
# rst_n and presetn are asynchronous and enter only their reset
# synchronizers. Each gets an arrival at its domain's edge for the bound to
# count from, and one core period bounds the wire to the first stage. Hold
# means nothing for an input that can change at any time.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK DOMAIN CROSSINGS
# clk and pclk are asynchronous. Every path between them is either the
# input of a two-flop synchronizer (request, acknowledge, core ready) or
# data held stable while its synchronized qualifier passes (address, write
# data, read data, error). The qualifier takes at least one period of the
# receiving clock, so one core period bounds every crossing path, counted
# without clock latency. Hold is not checked across asynchronous clocks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
