source flow/common/openroad.tcl

set check $::env(CHECK)
set database $::env(CHECK_DB)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : ""}]
set timed_endpoints [expr {[info exists ::env(CHECK_ENDPOINTS)] ? $::env(CHECK_ENDPOINTS) : 1}]
set macros [expr {[info exists ::env(CHECK_MACROS)] ? $::env(CHECK_MACROS) : {}}]
set extra_libs [expr {[info exists ::env(CHECK_LIBS)] ? $::env(CHECK_LIBS) : {}}]

read_db $database
read_kit_libs SS $macros
foreach lib $extra_libs {
  read_liberty $lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

switch $check {
  constraints {
    # Every name in the SDC matches an object, and every endpoint is timed.
    sta::redirect_string_begin
    read_sdc $sdc
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    foreach line [split $messages \n] {
      if {[regexp {not found} $line]} {
        lappend failures "$sdc: $line"
      }
    }
    if {$timed_endpoints} {
      sta::redirect_string_begin
      check_setup -verbose -unconstrained_endpoints -no_clock -loops
      set messages [sta::redirect_string_end]
      puts -nonewline $messages
      if {[string trim $messages] ne ""} {
        lappend failures "$sdc: [lindex [split [string trim $messages] \n] 0]"
      }
    }
  }
  scan_enable {
    # The mode times the scan enable: some SE pin has a setup and a hold check
    # from the port.
    read_sdc $sdc
    set enable [get_ports $::env(CHECK_PORT)]
    foreach delay {max min} {
      set ends 0
      foreach path_end [find_timing_paths -from $enable -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
        if {[get_property [get_property $path_end endpoint] lib_pin_name] eq "SE"} {
          incr ends
        }
      }
      set kind [expr {$delay eq "max" ? "setup" : "hold"}]
      puts "$sdc: $kind checks from [get_full_name $enable] at $ends SE pins (counted to 1000)"
      if {!$ends} {
        lappend failures "$sdc: no $kind check from [get_full_name $enable] at an SE pin"
      }
    }
  }
  macros {
    # Every macro is placed and fixed, inside the core, on the manufacturing
    # grid, and clear of every other macro.
    set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set name [$inst getName]
      set box [$inst getBBox]
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is [$inst getPlacementStatus], not fixed"
      }
      if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
          [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
      }
      lassign [$inst getOrigin] x y
      if {$grid > 1 && ($x % $grid || $y % $grid)} {
        lappend failures "$name is off the manufacturing grid"
      }
      foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
          lappend failures "$name overlaps $other"
        }
      }
      lappend boxes $name $box
    }
    if {[llength $boxes] == 0} {
      lappend failures "no macro in the design"
    }
    puts "[expr {[llength $boxes] / 2}] macros"
  }
  supply {
    # Every supply pin is on its net, and both nets connect to the pins.
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
      }
    }
    set_kit_rc
    foreach net {VDD VSS} {
      if {[catch {check_power_grid -net $net} message]} {
        lappend failures "$net: $message"
      }
    }
  }
  default {
    error "unknown check $check"
  }
}

if {[llength $failures]} {
  puts "CHECK $check: FAIL"
  puts [join [lrange $failures 0 49] \n]
  if {[llength $failures] > 50} {
    puts "... [expr {[llength $failures] - 50}] more"
  }
  exit 1
}
puts "CHECK $check: PASS"
