#!/usr/bin/env python3
# ----------------------------------------------------------------------
# congestion_map.py - global route demand map of a layout
# ----------------------------------------------------------------------
"""Usage: congestion_map.py GUIDES CONGESTION DEF PNG LEF...

Draws the die of DEF at 4 pixels a micron. Each gcell is shaded by the
nets that the route guides of GUIDES run through it on M2 to M7, against
the tracks that those layers hold in a gcell, in eighths from black (none)
through blue and green to yellow (all). Macros are outlined in white, and the
gcells that the congestion report CONGESTION lists over the router's
derated capacity are filled in magenta."""

import re
import sys

import numpy

sys.path.insert(0, __file__.rsplit("/", 2)[0] + "/scripts")
from eco_picture import COMPONENT, read_def, read_sizes, write_png  # noqa: E402

SCALE = 4
PITCH_UM = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
BBOX = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def fail(message):
    print(f"congestion_map: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read_guides(path):
    boxes = []
    net = None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields == ["("]:
            continue
        if fields == [")"]:
            net = None
        elif len(fields) == 1:
            net = fields[0]
        elif net is not None and len(fields) == 5:
            boxes.append((fields[4], *(int(value) for value in fields[:4])))
        else:
            fail(f"unread line {number} in {path}: {line.strip()}")
    if not boxes:
        fail(f"{path} holds no guide")
    return boxes


def main(argv):
    if len(argv) < 6:
        fail(__doc__.splitlines()[0])
    guides_path, report_path, def_path, png_path, *lefs = argv[1:]
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    width_um = int(die.group(3)) / units
    height_um = int(die.group(4)) / units

    boxes = read_guides(guides_path)
    gcell = min(x1 - x0 for _, x0, _, x1, _ in boxes if x1 > x0)
    columns = int(round(width_um * units / gcell)) + 1
    rows = int(round(height_um * units / gcell)) + 1
    demand = numpy.zeros((rows, columns))
    for layer, x0, y0, x1, y1 in boxes:
        if layer in PITCH_UM:
            demand[y0 // gcell:max(y1 // gcell, y0 // gcell + 1), x0 // gcell:max(x1 // gcell, x0 // gcell + 1)] += 1
    capacity = sum(gcell / units / pitch for pitch in PITCH_UM.values())
    # Eight steps of use keep the picture small
    share = numpy.round(numpy.clip(demand / capacity, 0.0, 1.0) * 8) / 8

    image = numpy.zeros((int(height_um * SCALE), int(width_um * SCALE), 3), dtype=numpy.uint8)
    size = gcell / units * SCALE
    palette = numpy.array([(0, 0, 0), (30, 60, 200), (0, 170, 120), (240, 220, 40)], dtype=float)
    for row in range(rows):
        for column in range(columns):
            level = share[row, column] * (len(palette) - 1)
            low = int(min(level, len(palette) - 2))
            colour = palette[low] + (palette[low + 1] - palette[low]) * (level - low)
            top = image.shape[0] - int((row + 1) * size)
            image[max(top, 0):image.shape[0] - int(row * size), int(column * size):int((column + 1) * size)] = colour

    over = 0
    for line in open(report_path):
        match = BBOX.search(line)
        if match:
            x0, y0, x1, y1 = (float(value) * SCALE for value in match.groups())
            image[image.shape[0] - int(y1):image.shape[0] - int(y0), int(x0):int(x1)] = (230, 0, 230)
            over += 1

    sizes = read_sizes(lefs)
    macros = 0
    _, _, components = read_def(def_path)
    for match in COMPONENT.finditer(components):
        master, x, y, orient = match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)
        if not master.startswith("fakeram"):
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        left, bottom = int(x / units * SCALE), int(y / units * SCALE)
        right, top = int(left + w * SCALE), int(bottom + h * SCALE)
        for x_pixel in (left, right - 1):
            image[image.shape[0] - top:image.shape[0] - bottom, x_pixel] = (255, 255, 255)
        for y_pixel in (bottom, top - 1):
            image[image.shape[0] - 1 - y_pixel, left:right] = (255, 255, 255)
        macros += 1
    if macros == 0:
        fail(f"{def_path} places no macro")

    write_png(png_path, image)
    print(f"congestion_map: {len(boxes)} guides over {rows} x {columns} gcells of {gcell / units:.2f} um, "
          f"{over} gcells over the derated capacity, peak {share.max() * 100:.0f}% of the tracks, {macros} macros, "
          f"wrote {png_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
