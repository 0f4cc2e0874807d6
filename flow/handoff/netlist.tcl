source flow/common/openroad.tcl
set build_dir $::env(BUILD_DIR)
set out_path $::env(OUT)

read_db $build_dir/final.odb
if {$::env(SUPPLY_PINS)} {
  write_verilog -include_pwr_gnd $out_path.new
} else {
  write_verilog $out_path.new
}
file rename -force $out_path.new $out_path
