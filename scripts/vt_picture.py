#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_picture.py - layout picture by threshold flavour
# ----------------------------------------------------------------------------
"""Usage: vt_picture.py DEF SPARES PNG LEF...

Draws the die of DEF at 4 pixels a micron: macros in dark grey, RVT cells
in light grey, LVT cells in blue, SLVT cells in red and the spare cells
that SPARES (the spare stage's cell report) lists in green. Fill, decap
and tap cells are left white. A cell of no known flavour, or a listed
spare that the DEF does not hold, is an error.
"""

import re
import sys

import numpy

from eco_picture import COMPONENT, SCALE, read_def, read_sizes, write_png

FLAVOUR_COLOURS = {"R": (215, 215, 215), "L": (70, 110, 220), "SL": (220, 30, 30)}
SPARE_COLOUR = (0, 150, 60)
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def main(argv):
    if len(argv) < 5:
        sys.exit(__doc__)
    def_path, spares_path, png_path = argv[1:4]
    sizes = read_sizes(argv[4:])

    units, die, section = read_def(def_path)
    spares = {line.split()[0] for line in open(spares_path).read().splitlines()[1:] if line.strip()}

    image = numpy.full((int(die[3] * SCALE) + 1, int(die[2] * SCALE) + 1, 3), 255, dtype=numpy.uint8)
    counts = {flavour: 0 for flavour in FLAVOUR_COLOURS}
    found = set()
    for name, master, x, y, _ in COMPONENT.findall(section):
        name = name.replace("\\", "")
        if re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        if master not in sizes:
            sys.exit(f"vt_picture: no LEF size for {master}")
        size_x, size_y = sizes[master]
        x0, y0 = float(x) / units, float(y) / units
        box = (int(x0 * SCALE), int(y0 * SCALE),
               int((x0 + size_x) * SCALE) + 1, int((y0 + size_y) * SCALE) + 1)
        if master.startswith("fakeram"):
            colour = (120, 120, 120)
        elif name in spares:
            found.add(name)
            colour = SPARE_COLOUR
        else:
            flavour = FLAVOUR.search(master)
            if not flavour:
                sys.exit(f"vt_picture: {name} of {master} has no threshold flavour")
            counts[flavour.group(1)] += 1
            colour = FLAVOUR_COLOURS[flavour.group(1)]
        image[box[1]:box[3], box[0]:box[2]] = colour

    missing = sorted(spares - found)
    if missing:
        sys.exit(f"vt_picture: {len(missing)} spares are not in {def_path}, first {missing[0]}")
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)
    write_png(png_path, image[::-1].copy())
    print(f"vt_picture: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']} and "
          f"{len(found)} spare cells drawn in {png_path}")


if __name__ == "__main__":
    main(sys.argv)
