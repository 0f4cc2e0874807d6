set check pin-table
set expected {track output pin track_out_data[0] lies on the south edge}

# One track output pin on the die's south edge instead of the notch
set term [$block findBTerm {track_out_data[0]}]
set layer [[ord::get_db_tech] findLayer M5]
foreach pin [$term getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $term]
odb::dbBox_create $pin $layer 300000 0 300024 300
$pin setPlacementStatus FIRM
