set case_input top_final
set case_expects {"partition ports facing the spine, top"}

# A north copy turned to the south copies' orientation in its own place
proc damage {block} {
  set inst [$block findInst u_slice4]
  set bottom [[$inst getBBox] yMin]
  $inst setPlacementStatus PLACED
  $inst setOrient MX
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {$y + $bottom - [[$inst getBBox] yMin]}]
}
