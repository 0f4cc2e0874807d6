set case_input top_final
set case_expects {"channel u_slice0 | u_slice2"}

proc damage {block} {
  set inst [$block findInst u_slice0]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - 5000}] $y
}
