set check floorplan
set expected "pin layer"

set box [lindex [[lindex [[$block findBTerm rst_n] getBPins] 0] getBoxes] 0]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
foreach pin [[$block findBTerm rst_n] getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create [$block findBTerm rst_n]]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M3] $left $bottom $right $top
$pin setPlacementStatus FIRM
