set check floorplan
set expected "outline: width"

set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 2000}] [$die yMax]]
