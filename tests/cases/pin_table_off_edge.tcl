set check pin-table
set expected {pin stub_in_data[7] at (5.000}

# One stub input pin moved 5 um in from the west edge
set term [$block findBTerm {stub_in_data[7]}]
set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set shape [list [expr {[$box xMin] + 5000}] [$box yMin] [expr {[$box xMax] + 5000}] [$box yMax]]
foreach pin [$term getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $term]
odb::dbBox_create $pin $layer {*}$shape
$pin setPlacementStatus FIRM
