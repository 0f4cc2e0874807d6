set check floorplan
set expected "pin side"

set die [$block getDieArea]
foreach pin [[$block findBTerm vote_valid] getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create [$block findBTerm vote_valid]]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] \
  50004 [expr {[$die yMax] - 480}] 50028 [$die yMax]
$pin setPlacementStatus FIRM
