# ----------------------------------------------------------------------
# make_windows.py - small die, cells and DRC window files
# ----------------------------------------------------------------------
"""Writes a 240 x 120 um die with two cells, a LEF with their size, and the
window files of three draws, into the folder given; with a second argument
'narrow', a 223.6 x 111.8 um die (23 x 12 windows of 9.722 x 9.317 um) with
one cell in each of the last two columns and one draw of their windows."""

import os
import sys

import klayout.db as kdb

WIRE = 0.072

# Draw a: two windows on row 1, draw b: one on row 3, draw c: draw a's first
DRAWS = {
    "a": [(10, 10, 20, 20), (30, 10, 40, 20)],
    "b": [(10, 30, 20, 40)],
    "c": [(10, 10, 20, 20)],
}

DEF_TEXT = """VERSION 5.8 ;
DESIGN chives_dbf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 120000 ) ;
COMPONENTS 2 ;
    - u_first INVx2_ASAP7_75t_L + PLACED ( 12000 12000 ) N ;
    - u_second INVx2_ASAP7_75t_L + PLACED ( 32000 12000 ) FS ;
END COMPONENTS
END DESIGN
"""

LEF_TEXT = """MACRO INVx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END INVx2_ASAP7_75t_L
"""


# The narrow die: windows of columns 21 and 22 on row 0, a cell in each
NARROW_DRAWS = {
    "d": [(204.1652, 0.0, 213.8870, 9.3167), (213.8870, 0.0, 223.6, 9.3167)],
}

NARROW_DEF_TEXT = """VERSION 5.8 ;
DESIGN chives_dbf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 223600 111800 ) ;
COMPONENTS 2 ;
    - u_first INVx2_ASAP7_75t_L + PLACED ( 206000 2000 ) N ;
    - u_second INVx2_ASAP7_75t_L + PLACED ( 222000 2000 ) N ;
END COMPONENTS
END DESIGN
"""


def window(path, box):
    """Long wires at the window's edges, as the deck's window files keep
    every routing shape that they touch whole."""
    x0, y0, x1, y1 = box
    layout = kdb.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("chives_dbf")
    vertical = layout.layer(30, 0)
    horizontal = layout.layer(20, 0)
    for x in (x0, x1 - WIRE):
        top.shapes(vertical).insert(kdb.DBox(x, y0, x + WIRE, y1))
    for y in (y0, y1 - WIRE):
        top.shapes(horizontal).insert(kdb.DBox(x0, y, x1, y + WIRE))
    layout.write(path)


def main():
    folder = sys.argv[1]
    narrow = sys.argv[2:] == ["narrow"]
    if sys.argv[2:] and not narrow:
        sys.exit(f"make_windows: unknown die {sys.argv[2]}")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "layout.def"), "w") as stream:
        stream.write(NARROW_DEF_TEXT if narrow else DEF_TEXT)
    with open(os.path.join(folder, "cells.lef"), "w") as stream:
        stream.write(LEF_TEXT)
    for seed, boxes in (NARROW_DRAWS if narrow else DRAWS).items():
        os.makedirs(os.path.join(folder, seed, "drc"), exist_ok=True)
        for number, box in enumerate(boxes):
            window(os.path.join(folder, seed, "drc", f"window{number}.gds"), box)


if __name__ == "__main__":
    main()
