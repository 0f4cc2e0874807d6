# PROBE: OPENSTA AND A CLOCK GATE WHOSE TEST ENABLE IS HELD AT 1
# Shift mode holds test_mode, and so every clock gate's SE, at 1. This probe
# times one scan flop behind one clock gate, with SE held at 1 and then at 0,
# and prints the setup and hold checks that OpenSTA finds at the flop's SE
# pin. It is a reproduction of the tool's behaviour, not a check.
#   sta -no_init -exit tests/probes/icg_test_enable.tcl
set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib
read_verilog [file join [file dirname [info script]] icg_test_enable.v]
link_design icg_test_enable
create_clock -name clk -period 10000 [get_ports clk]
set_input_delay 5000 -clock clk [get_ports {en d si scan_en}]
set_output_delay 0 -clock clk [get_ports q]

foreach value {1 0} {
  set_case_analysis $value [get_ports test_mode]
  foreach delay {max min} {
    set paths [find_timing_paths -to [get_pins u_flop/SE] -path_delay $delay]
    if {[llength $paths] == 0} {
      puts "test_mode $value: no $delay path to u_flop/SE"
    } else {
      puts [format "test_mode %s: %s slack at u_flop/SE %.1f ps" $value $delay \
        [get_property [lindex $paths 0] slack]]
    }
  }
}
