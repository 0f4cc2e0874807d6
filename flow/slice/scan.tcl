source flow/common/openroad.tcl
source flow/slice/config.tcl
set build_dir $::env(BUILD_DIR)

read_kit_lefs [list $column_macro]
read_kit_libs SS [list $column_macro]
read_verilog $build_dir/synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "no net on port $scan_enable_port"
}

# SWAP TO SCAN FLOPS
# A new instance takes the old one's name and signal nets, and SE joins the
# scan enable. SI stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    continue
  }
  set scan_master [$db findMaster [cell_name [dict get $scan_swap $size] $vt]]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# EVERY REGISTER A CLOCKED SCAN FLOP
set plain {}
foreach inst [all_registers -cells] {
  set cell [get_property [get_lib_cells -of_objects $inst] name]
  if {![string match SDFH* $cell] && $cell ne $column_macro} {
    lappend plain "[get_full_name $inst] ($cell)"
  }
}
puts "scan flops: $swapped"
if {[llength $plain]} {
  error "registers without a scan twin:\n[join $plain \n]"
}
read_sdc constraints/htf_slice_func.sdc
set unclocked [llength [all_registers -cells]]
foreach clock [all_clocks] {
  set unclocked [expr {$unclocked - [llength [all_registers -cells -clock $clock]]}]
}
if {$unclocked} {
  error "$unclocked registers without a clock"
}

write_db $build_dir/1_scan.odb
