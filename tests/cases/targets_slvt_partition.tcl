set case_input slice_final
set case_expects {"SLVT share, partition" "SLVT share, chip"}

# Every other logic cell swapped to its SLVT twin
proc damage {block} {
  set db [$block getDataBase]
  odb::read_lef $db $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> base]} {
      continue
    }
    set twin [$db findMaster ${base}SL]
    if {$twin ne "NULL" && [incr count] % 2 == 0} {
      $inst swapMaster $twin
    }
  }
}
