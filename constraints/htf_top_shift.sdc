# Times in ps, capacitance in fF.

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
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
# Test mode holds the partitions' clock gates open and passes the reset pins
# straight to their domains. scan_en stays free under its port budget, so
# that its paths to every SE pin are timed, and the top's clock gates, whose
# SE is scan_en alone, pass the clock.
set_case_analysis 1 [get_ports test_mode]

# PARTITION CONSTANTS
# Bit 4 of the column field of each candidate slot is zero at 16 columns.
# The partition ties it low, so its timing view has no arc to these pins.
set_case_analysis 0 [get_pins {u_slice*/cand_data[17] u_slice*/cand_data[37]}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# PORT BUDGETS
# Half the shift period on each side of the boundary. Chain 8 and the APB
# ports belong to pclk, every other port to clk.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

set apb_inputs [get_ports {presetn paddr[*] psel penable pwrite pwdata[*] scan_in[8]}]
set apb_outputs [get_ports {prdata[*] pready pslverr scan_out[8]}]
set apb_names {}
foreach port [concat $apb_inputs $apb_outputs] {
  lappend apb_names [get_full_name $port]
}
set core_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [concat {clk pclk} $apb_names]} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {[get_full_name $port] ni $apb_names} {
    lappend core_outputs $port
  }
}

set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# CLOCK DOMAIN CROSSINGS
# The chains never mix clk and pclk, so in shift no path between the clocks
# is captured. The functional crossings keep a bound of one shift period,
# counted without clock latency, and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
