set case_input slice_placed
set case_expects {"partition utilization, placed"}

# A netlist of 12 columns in the outline sized for 16
proc damage {block} {
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      lappend memories [list [$inst getName] $inst]
    }
  }
  foreach entry [lrange [lsort -dictionary -index 0 $memories] 12 end] {
    odb::dbInst_destroy [lindex $entry 1]
  }
}
