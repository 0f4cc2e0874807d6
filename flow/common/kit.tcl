# KIT PATHS
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# The first flavour gives flops, ties, taps and clock buffers.
set vt_flavours {L R}
set primary_vt [lindex $vt_flavours 0]

set thread_count 4
if {[info exists ::env(THREADS)]} {
  set thread_count $::env(THREADS)
}

# LEF
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# MACROS
# Both memories have one typical Liberty view, used at every corner.
set macro_lefs [dict create \
  fakeregfile_128x64 $lef_dir/fakeregfile_128x64.lef \
  fakeram_256x64 $lef_dir/fakeram_256x64.lef]
set macro_libs [dict create \
  fakeregfile_128x64 $lib_dir/fakeregfile_128x64.lib \
  fakeram_256x64 $lib_dir/fakeram_256x64.lib]

# LIBERTY
proc vt_name {vt} {
  return [dict get {L LVT R RVT SL SLVT} $vt]
}

proc cell_libs {corner {flavours ""}} {
  global lib_dir vt_flavours
  if {$flavours eq ""} {
    set flavours $vt_flavours
  }
  set libs {}
  foreach vt $flavours {
    set name [vt_name $vt]
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${name}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${name}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${name}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
  }
  return $libs
}

proc flop_lib {corner} {
  global lib_dir primary_vt
  return $lib_dir/asap7sc7p5t_SEQ_[vt_name $primary_vt]_${corner}_nldm_220123.lib
}

# CELL CHOICES
proc cell_name {base {vt ""}} {
  global primary_vt
  if {$vt eq ""} {
    set vt $primary_vt
  }
  return ${base}_ASAP7_75t_$vt
}

# The small xp/x1p sizes are kept out as in the kit. DFFHQx4 has no scan
# twin, and scan flops and clock gates are placed only on purpose.
set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}

set tie_high [list [cell_name TIEHIx1] H]
set tie_low [list [cell_name TIELOx1] L]
set tap_cell [cell_name TAPCELL]
set site_name asap7sc7p5t

# SCAN
# Map of each plain flop to the scan flop that replaces it.
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# FILL
# Each flavour has its own fill, since a gap takes the implant of its
# neighbours.
set fill_cells {}
foreach vt $vt_flavours {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells [cell_name $base $vt]
  }
}

# GDS
set cell_gds {}
foreach vt $vt_flavours {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
