yosys -import
source flow/common/kit.tcl

set design htf_top
set clock_period_ps 943
set out_dir $::env(BUILD_DIR)
set rtl_files $::env(RTL_FILES)

# LIBRARIES
foreach lib [cell_libs SS] {
  read_liberty -lib $lib
}
# The column memories are named too, because slang parses the partition's
# own files although it elaborates none of them.
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_liberty -lib [dict get $macro_libs $macro]
}

# ELABORATION
# The partitions are hardened on their own, so the top sees only their ports.
read_slang --threads $thread_count --top $design --blackboxed-module htf_slice {*}$rtl_files
hierarchy -check -top $design

# Slang hands the partition's genvars to its black-box instances as
# parameters, which no netlist reader takes, so they are dropped.
set partition_dump [tee -q -s result.string dump t:htf_slice]
foreach {-> name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $partition_dump] {
  setparam -unset $name t:htf_slice
}

# STATION REGISTERS
# The RTL marks the station registers keep. The mark is moved from the
# wires to the flops that drive them, so the equal copies are not merged.
setattr -set keep 1 w:* a:keep %i {%ci1:+$dff[Q]} {t:$dff} %i

# GENERIC SYNTHESIS
# Adders stay generic gates for ABC: the kit's full adder cells are slow.
synth -top $design -flatten -noabc
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

# FLOPS
dfflibmap -liberty [flop_lib SS] -dont_use DFFHQx4*
opt

# MAPPING FOR DELAY
set constraints_file $out_dir/abc.constr
set channel [open $constraints_file w]
puts $channel "set_driving_cell [cell_name BUFx2]"
puts $channel "set_load 3.9"
close $channel

set abc_options {}
foreach lib [cell_libs SS] {
  lappend abc_options -liberty $lib
}
foreach pattern $dont_use_patterns {
  lappend abc_options -dont_use $pattern
}
setundef -zero
abc -D $clock_period_ps -constr $constraints_file {*}$abc_options
opt_clean -purge

# TIES AND PASS-THROUGH WIRES
# One tie cell for each constant pin, so the copy index of every partition
# is tied at its own pins.
hilomap -hicell {*}$tie_high -locell {*}$tie_low
splitnets
insbuf -buf [cell_name BUFx2] A Y
opt_clean -purge

# REPORTS
set stat_options {}
foreach lib [cell_libs SS] {
  lappend stat_options -liberty $lib
}
lappend stat_options -liberty [dict get $macro_libs fakeram_256x64]
tee -o $out_dir/synth_stat.txt stat {*}$stat_options
tee -o $out_dir/synth_check.txt check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
