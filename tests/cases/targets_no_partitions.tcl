set case_input top_final
set case_expects {"channels between partitions" "SLVT share, chip"}

proc damage {block} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "htf_slice"} {
      odb::dbInst_destroy $inst
    }
  }
}
