set check floorplan
set expected "utilization"

set core [$block getCoreArea]
set shrink [expr {[$core dy] / 8}]
$block setCoreArea [odb::new_Rect [$core xMin] [expr {[$core yMin] + $shrink}] [$core xMax] [$core yMax]]
