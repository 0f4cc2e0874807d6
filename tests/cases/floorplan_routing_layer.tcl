set check floorplan
set expected "routing layers"

set core [$block getCoreArea]
set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [[ord::get_db_tech] findLayer M7] \
  [$core xMin] [$core yMin] [expr {[$core xMin] + 500}] [$core yMax] STRIPE
