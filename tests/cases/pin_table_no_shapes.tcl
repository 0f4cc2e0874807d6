set check pin-table
set expected {pin pclk has no shapes}

set term [$block findBTerm pclk]
foreach pin [$term getBPins] {
  odb::dbBPin_destroy $pin
}
