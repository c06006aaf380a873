# Die 10 nm taller than half its width, far inside a loose ratio tolerance
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [dbu 0.010]}]]
