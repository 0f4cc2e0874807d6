set case_input slice_abstract
set case_expects {"partition abstract layers"}

# An obstruction on the top's routing layer
proc damage {text} {
  set start [string first "  OBS" $text]
  return [string replace $text $start [expr {$start + 4}] "  OBS\n    LAYER M7 ;\n     RECT  0 0 113 147.42 ;"]
}
