set check floorplan
set expected "scan share"

set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set flop [odb::dbInst_create $block $master extra_plain_flop]
set core [$block getCoreArea]
$flop setLocation [expr {[$core xMin] + 20000}] [expr {[$core yMin] + 5400}]
$flop setPlacementStatus PLACED
