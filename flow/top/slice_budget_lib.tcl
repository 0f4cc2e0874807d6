read_lef $::env(SLICE_LEF)
set out_file $::env(OUT_LIB)

# DATA PORT BUDGETS
# As the partition's functional constraints give them: an input must arrive
# within 150 ps of the clock edge and not before 20 ps, and an output is
# valid 150 ps before the next edge.
set period_ps 943.0
set input_budget_ps 150.0
set input_hold_ps 20.0
set output_budget_ps 150.0
set setup_ps [expr {$period_ps - $input_budget_ps}]
set output_ps [expr {$period_ps - $output_budget_ps}]

# SCAN PORTS
# The chains of one partition are linked at the top from its scan_out to
# its next scan_in, a path that the data budgets cannot hold. These ports
# are timed as the scan flop at the pin: SDFHx1 at SS, clock to QN with a
# small load and SI setup, with some margin.
set scan_ports {scan_in scan_out}
set scan_setup_ps 40.0
set scan_output_ps 80.0

# Ports without a budget: the clock, the copy index and the test controls
set static_ports {slice_id scan_en test_mode}

set master [[ord::get_db] findMaster htf_slice]
if {$master eq "NULL"} {
  error "no htf_slice in $::env(SLICE_LEF)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

# PORTS BY BUS
set ports {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set bits {}
    if {[dict exists $ports $base]} {
      set bits [dict get $ports $base bits]
    }
    dict set ports $base direction $direction
    dict set ports $base bits [lappend bits $bit]
  } else {
    dict set ports $name direction $direction
    dict set ports $name bits {}
  }
}

proc scalar {value} {
  return "(scalar) { values (\"$value\"); }"
}

proc timing_lines {name direction} {
  global static_ports scan_ports setup_ps input_hold_ps output_ps scan_setup_ps scan_output_ps
  if {$name eq "clk" || $name in $static_ports} {
    return {}
  }
  set setup $setup_ps
  set output $output_ps
  if {$name in $scan_ports} {
    set setup $scan_setup_ps
    set output $scan_output_ps
  }
  if {$direction eq "input"} {
    return [list \
      "timing () { related_pin : \"clk\"; timing_type : setup_rising; rise_constraint [scalar $setup] fall_constraint [scalar $setup] }" \
      "timing () { related_pin : \"clk\"; timing_type : hold_rising; rise_constraint [scalar $input_hold_ps] fall_constraint [scalar $input_hold_ps] }"]
  }
  return [list \
    "timing () { related_pin : \"clk\"; timing_type : rising_edge; cell_rise [scalar $output] cell_fall [scalar $output] rise_transition [scalar 20] fall_transition [scalar 20] }"]
}

# LIBERTY
set lines {}
lappend lines "library (htf_slice_budget) {"
lappend lines "  delay_model : table_lookup;"
lappend lines "  time_unit : \"1ps\";"
lappend lines "  voltage_unit : \"1V\";"
lappend lines "  current_unit : \"1mA\";"
lappend lines "  pulling_resistance_unit : \"1kohm\";"
lappend lines "  leakage_power_unit : \"1nW\";"
lappend lines "  capacitive_load_unit (1, ff);"
lappend lines "  nom_process : 1;"
lappend lines "  nom_voltage : 0.63;"
lappend lines "  nom_temperature : 100;"
dict for {name port} $ports {
  set bits [dict get $port bits]
  if {[llength $bits]} {
    set width [llength $bits]
    lappend lines "  type (bus_$name) { base_type : array; data_type : bit; bit_width : $width; bit_from : [expr {$width - 1}]; bit_to : 0; downto : true; }"
  }
}
lappend lines "  cell (htf_slice) {"
lappend lines "    area : [format %.3f $area];"
lappend lines "    dont_use : true;"
lappend lines "    dont_touch : true;"
dict for {name port} $ports {
  set direction [dict get $port direction]
  if {[llength [dict get $port bits]]} {
    lappend lines "    bus ($name) \{"
    lappend lines "      bus_type : bus_$name;"
  } else {
    lappend lines "    pin ($name) \{"
  }
  lappend lines "      direction : $direction;"
  if {$direction eq "input"} {
    lappend lines "      capacitance : 1.0;"
  }
  if {$name eq "clk"} {
    lappend lines "      clock : true;"
  }
  foreach line [timing_lines $name $direction] {
    lappend lines "      $line"
  }
  lappend lines "    \}"
}
lappend lines "  }"
lappend lines "}"

set channel [open $out_file w]
puts $channel [join $lines \n]
close $channel
puts "wrote $out_file: [dict size $ports] ports"
