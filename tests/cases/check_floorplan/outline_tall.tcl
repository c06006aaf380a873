# Die grown to 242 x 130 um, no longer 2:1
[block] setDieArea [odb::Rect 0 0 [dbu 242.0] [dbu 130.0]]
