source flow/common/openroad.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
set build_dir $::env(BUILD_DIR)
set out_path $::env(OUT)
source [dict get {htf_slice flow/slice/config.tcl htf_top flow/top/config.tcl} $level]

# The port budgets count from the register nearest the mean clock arrival
# at both repair corners, as in the flow's final stage.
read_db $build_dir/final.odb
if {$level eq "htf_top"} {
  read_kit_libs $repair_corners [list $ram_macro]
  read_slice_libs $repair_corners
} else {
  read_kit_libs $repair_corners [list $column_macro]
}
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/final.spef
}

set ::clock_tree_built 1
set source_sdc constraints/${level}_$mode.sdc
read_sdc $source_sdc
write_sdc -no_timestamp $out_path.new

# The source and the units go under the writer's own header. The memory's
# derates come twice, once for each corner's copy of its view, and the copy
# is dropped. A command may run over several lines.
set channel [open $out_path.new]
set commands {}
set seen {}
set command ""
foreach line [split [read -nonewline $channel] \n] {
  append command $line
  if {[string index $line end] eq "\\"} {
    append command \n
    continue
  }
  if {[string match "#*" $command] || ![dict exists $seen $command]} {
    dict set seen $command 1
    lappend commands $command
  }
  set command ""
}
close $channel
set note [list "# $mode mode of $level, from $source_sdc on [file normalize $build_dir/final.odb]" \
  "# Times in ps, capacitance in fF. Port delays count from the clock arrival at their -reference_pin," \
  "# the register nearest the mean clock arrival of this layout."]
set channel [open $out_path w]
puts $channel [join [linsert $commands 3 {*}$note] \n]
close $channel
file delete $out_path.new
