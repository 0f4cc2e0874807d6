set check floorplan
set expected "scan: chain 2 starts at none"

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set chain_flop ""
set net [[$block findBTerm {scan_in[2]}] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    set chain_flop [$iterm getInst]
  }
}
while {![string match SDFH* [[$chain_flop getMaster] getName]]} {
  set next ""
  foreach iterm [[[$chain_flop findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set next [$iterm getInst]
    }
  }
  set chain_flop $next
}
set qn [[$chain_flop findITerm QN] getNet]
foreach iterm [$qn getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}
