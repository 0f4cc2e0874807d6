source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/scan_order.tcl

set_thread_count $thread_count

# The kit's SIMPLE libraries have timing groups on output pins.
suppress_message STA 1212
# The fast SIMPLE libraries split some XOR and half adder arcs by sense where
# the slow ones do not. The slow corner is read first and sets the arcs.
suppress_message STA 1111

proc read_kit_lefs {macros} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macros {
    read_lef [dict get $macro_lefs $macro]
  }
}

# Liberty of the cells and the named macros for each corner. A single corner
# gets no corner name.
proc read_kit_libs {corners macros} {
  global macro_libs
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set corner_option {}
    if {[llength $corners] > 1} {
      set corner_option [list -corner $corner]
    }
    foreach lib [cell_libs $corner] {
      read_liberty {*}$corner_option $lib
    }
    foreach macro $macros {
      read_liberty {*}$corner_option [dict get $macro_libs $macro]
    }
  }
}

# Wire RC of the kit, with clock wires estimated on M5 in place of the kit's
# 51 ohm/um. M8 and M9 get the extraction rules' resistance, which the kit
# leaves out and grid analysis needs.
proc set_kit_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc set_kit_dont_use {} {
  global dont_use_patterns
  foreach pattern $dont_use_patterns {
    set_dont_use [get_lib_cells $pattern]
  }
}

# The flow times scan shift together with the functional paths. The scan
# enable is left free, so that repair buffers its tree and the chains and the
# enable get hold repair, which sign-off checks in shift mode. The enable
# switches only between shift cycles of 10 ns, where the shift mode times its
# setup against its port budget; in the flow a maximum delay from the port
# stands for that budget (each level's configuration derives it), so that
# repair builds the enable's tree to it and not a chain of repeaters.
proc read_flow_sdc {sdc scan_enable scan_enable_max_delay} {
  read_sdc $sdc
  unset_case_analysis [get_ports $scan_enable]
  set_max_delay $scan_enable_max_delay -from [get_ports $scan_enable]
}

# INPUT SLEW LIMIT OF A VIEW
# write_timing_model gives the view's inputs no max_transition, so a level
# that places the view would drive them with any slew: repair leaves the net
# alone and sign-off's electrical check passes over it. Each input gets the
# cells' own limit (the kit's default_max_transition, 320 ps at every corner).
set view_input_max_transition 320

proc limit_view_inputs {lib_path} {
  global view_input_max_transition
  set channel [open $lib_path]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "$lib_path: the view's time unit is not 1ps"
  }
  foreach port [all_inputs] {
    set name [string map {[ \\[ ] \\]} [get_full_name $port]]
    set pattern [format {^( *pin\("%s"\) \{\n( *)direction : input;)$} $name]
    if {[regsub -line $pattern $text "\\1\n\\2max_transition : $view_input_max_transition;" text] != 1} {
      error "$lib_path: no input pin [get_full_name $port] in the view"
    }
  }
  set channel [open $lib_path w]
  puts -nonewline $channel $text
  close $channel
}
