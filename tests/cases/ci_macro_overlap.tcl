set check macros
set expected "overlaps"

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend memories $inst
  }
}
set anchor [[lindex $memories 0] getBBox]
set moved [lindex $memories 1]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$anchor xMin] + 1000}] [$anchor yMin]
$moved setPlacementStatus FIRM
