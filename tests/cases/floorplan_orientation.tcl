set check floorplan
set expected "macro orientation"

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend memories [$inst getName]
  }
}
set first [$block findInst [lindex [lsort -dictionary $memories] 0]]
$first setPlacementStatus PLACED
$first setOrient R0
$first setPlacementStatus FIRM
