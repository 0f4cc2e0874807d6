source flow/common/openroad.tcl
set build_dir $::env(BUILD_DIR)

read_kit_lefs fakeram_256x64
read_lef $::env(SLICE_LEF)
read_kit_libs SS fakeram_256x64
read_verilog $build_dir/synth.v
link_design htf_top

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net on port scan_en"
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

# CHAIN SPLICE POINTS
# In the RTL each of scan_in[0] to scan_in[7] runs straight to a partition.
# The net is cut open here, and the partition pin waits on a net of its own
# until the top's flops of that chain are stitched in after placement. The
# tie on scan_out[8] goes too, so placement adds no buffers to either end.
set splices 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $iterm disconnect
      $iterm connect [odb::dbNet_create $block scan_splice_$index]
      incr splices
    }
  }
}
puts "chain splice points: $splices"

set tied [[$block findBTerm {scan_out[8]}] getNet]
foreach iterm [$tied getITerms] {
  if {[$iterm isOutputSignal]} {
    odb::dbInst_destroy [$iterm getInst]
  }
}

# EVERY REGISTER A CLOCKED SCAN FLOP
set plain {}
foreach inst [all_registers -cells] {
  set cell [get_property [get_lib_cells -of_objects $inst] name]
  if {![string match SDFH* $cell] && $cell ne "fakeram_256x64"} {
    lappend plain "[get_full_name $inst] ($cell)"
  }
}
puts "scan flops: $swapped"
if {[llength $plain]} {
  error "registers without a scan twin:\n[join $plain \n]"
}
read_sdc constraints/htf_top_func.sdc
set unclocked [llength [all_registers -cells]]
foreach clock [all_clocks] {
  set unclocked [expr {$unclocked - [llength [all_registers -cells -clock $clock]]}]
}
if {$unclocked} {
  error "$unclocked registers without a clock"
}

write_db $build_dir/1_scan.odb
