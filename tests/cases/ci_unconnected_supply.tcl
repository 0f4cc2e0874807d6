set check supply
set expected "is unconnected"

foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
