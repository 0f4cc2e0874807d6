set case_input slice_abstract
set case_expects {"partition ports on spine edge, abstract"}

# One vote pin moved 20 um up the west edge
proc damage {text} {
  set start [string first "PIN vote_valid" $text]
  regexp -start $start -indices {RECT\s+[^;]*;} $text shape
  return [string replace $text {*}$shape "RECT  0 20 0.48 20.024 ;"]
}
