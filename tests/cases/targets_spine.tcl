set case_input top_final
set case_expects {"spine u_slice1 | u_slice0"}

proc damage {block} {
  set inst [$block findInst u_slice1]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + 25000}]
}
