source flow/common/kit.tcl
set level $::env(LEVEL)
set sdc_path $::env(SDC)
set copy_path $::env(COPY)
sta::set_thread_count $thread_count

# The kit's SIMPLE libraries have timing groups on output pins.
sta::suppress_msg 1212

# The netlist of the level with the slow corner's views
foreach lib [cell_libs SS] {
  read_liberty $lib
}
dict for {macro lib} $macro_libs {
  read_liberty $lib
}
if {$level eq "htf_top"} {
  read_liberty [string map {%CORNER% SS} $::env(SLICE_LIB)]
}
read_verilog $::env(NETLIST)
link_design $level

# Every warning or error of the reader fails the check. The constraints are
# then written again, and must come out as they went in.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_path} message]
set output [sta::redirect_string_end]
puts -nonewline $output
if {$failed} {
  puts "FAIL: $sdc_path: $message"
  exit 1
}
set complaints [regexp -all -line {^(Warning|Error)} $output]
if {$complaints} {
  puts "FAIL: $sdc_path: $complaints warnings or errors on reading"
  exit 1
}
write_sdc -no_timestamp $copy_path

# Commands of a constraint file, comments left out
proc constraint_commands {path} {
  set channel [open $path]
  set commands {}
  set command ""
  foreach line [split [read $channel] \n] {
    append command $line
    if {[string index $line end] eq "\\"} {
      append command \n
      continue
    }
    if {$command ne "" && ![string match "#*" $command]} {
      lappend commands $command
    }
    set command ""
  }
  close $channel
  return $commands
}
set written [constraint_commands $sdc_path]
set read_back [constraint_commands $copy_path]
if {$written ne $read_back} {
  set count 0
  foreach line $written {
    if {$line ni $read_back && [incr count] <= 10} {
      puts "lost: $line"
    }
  }
  foreach line $read_back {
    if {$line ni $written && [incr count] <= 20} {
      puts "added: $line"
    }
  }
  puts "FAIL: $sdc_path reads back with [llength $read_back] commands for [llength $written]"
  exit 1
}
puts "PASS: $sdc_path reads back into sta with [llength $written] commands unchanged"
