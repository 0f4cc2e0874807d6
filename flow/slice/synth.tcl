yosys -import
source flow/common/kit.tcl
source flow/slice/config.tcl

set out_dir $::env(BUILD_DIR)
set rtl_files $::env(RTL_FILES)

# LIBRARIES
foreach lib [cell_libs SS] {
  read_liberty -lib $lib
}
read_liberty -lib [dict get $macro_libs $column_macro]

# ELABORATION
read_slang --threads $thread_count --ignore-assertions --top $design {*}$rtl_files
hierarchy -check -top $design

# GENERIC SYNTHESIS
# Adders stay generic gates for ABC, since the kit's full adder cells are slow.
synth -top $design -flatten -noabc
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

# FLOPS
dfflibmap -liberty [flop_lib SS] -dont_use DFFHQx4*
opt

# MAPPING FOR DELAY
# Each gate drives about four BUFx2 inputs, as the kit assumes.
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
abc -D $synth_delay_ps -constr $constraints_file {*}$abc_options
opt_clean -purge

# TIES AND PASS-THROUGH WIRES
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
splitnets
insbuf -buf [cell_name BUFx2] A Y
opt_clean -purge

# REPORTS
set stat_options {}
foreach lib [cell_libs SS] {
  lappend stat_options -liberty $lib
}
lappend stat_options -liberty [dict get $macro_libs $column_macro]
tee -o $out_dir/synth_stat.txt stat {*}$stat_options
tee -o $out_dir/synth_check.txt check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
