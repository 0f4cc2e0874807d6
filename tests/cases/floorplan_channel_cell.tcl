set check floorplan
set expected "keep-out"

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend memories [$inst getName]
  }
}
set first [[$block findInst [lindex [lsort -dictionary $memories] 0]] getBBox]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$first xMax] + 2000}] [expr {[$first yMin] + 5000}]
    break
  }
}
