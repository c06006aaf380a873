#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_picture.py - picture of the cells that a change added
# ----------------------------------------------------------------------------
"""Usage: eco_picture.py [--wires WIRES] DEF CELLS PNG LEF...

Draws the die of DEF at 4 pixels a micron: macros in dark grey, the
release's standard cells in light grey, the added cells listed in CELLS
(the change's cell report) in red and its registers in blue. Where the
report has a kind column, as the spare report has, each kind takes its own
colour instead: grid red, control blue, tap green, used spare green. With
--wires (a metal change's wire report), the wires that it added are drawn
in magenta and those that it cut in orange. A listed cell that the DEF
does not hold is an error.
"""

import re
import struct
import sys
import zlib

import numpy

SCALE = 4
KIND_COLOURS = {"grid": (220, 30, 30), "control": (30, 60, 220), "tap": (0, 150, 60), "used": (0, 150, 60)}
WIRE_COLOURS = {"new": (200, 0, 200), "cut": (255, 140, 0)}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)?", re.M)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def read_wires(path):
    wires = []
    lines = open(path).read().splitlines()
    for line in lines[1:]:
        words = line.split()
        if len(words) != 7 or words[1] not in WIRE_COLOURS:
            sys.exit(f"eco_picture: {path}: unparsed wire line '{line}'")
        wires.append((words[1], [float(value) for value in words[3:]]))
    if not wires:
        sys.exit(f"eco_picture: {path} lists no wire")
    return wires


def read_def(path):
    """Units, die box in um and COMPONENTS section of a DEF."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    return units, die, text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]


def main(argv):
    wires = []
    if len(argv) > 2 and argv[1] == "--wires":
        wires = read_wires(argv[2])
        argv = argv[:1] + argv[3:]
    if len(argv) < 5:
        sys.exit(__doc__)
    def_path, cells_path, png_path = argv[1:4]
    sizes = read_sizes(argv[4:])

    units, die, section = read_def(def_path)

    lines = open(cells_path).read().splitlines()
    header = lines[0].split()
    kind_column = header.index("kind") if "kind" in header else None
    added = {}
    for line in lines[1:]:
        words = line.split()
        if words:
            added[words[0]] = words[kind_column] if kind_column is not None else None

    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    marks = []
    found = set()
    for name, master, x, y, _ in COMPONENT.findall(section):
        name = name.replace("\\", "")
        if master not in sizes or re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        size_x, size_y = sizes[master]
        x0, y0 = float(x) / units, float(y) / units
        box = (int(x0 * SCALE), int(y0 * SCALE),
               int((x0 + size_x) * SCALE) + 1, int((y0 + size_y) * SCALE) + 1)
        if name in added:
            found.add(name)
            if added[name] is not None:
                if added[name] not in KIND_COLOURS:
                    sys.exit(f"eco_picture: {name} has kind {added[name]}, which has no colour")
                colour = KIND_COLOURS[added[name]]
            else:
                colour = (30, 60, 220) if master.startswith("SDF") else (220, 30, 30)
            marks.append((box, colour))
        elif master.startswith("fakeram"):
            image[box[1]:box[3], box[0]:box[2]] = (120, 120, 120)
        else:
            image[box[1]:box[3], box[0]:box[2]] = (215, 215, 215)

    missing = sorted(set(added) - found)
    if missing:
        sys.exit(f"eco_picture: {len(missing)} added cells are not in {def_path}, first {missing[0]}")

    for change, (x0, y0, x1, y1) in sorted(wires, key=lambda wire: wire[0] == "new"):
        left, bottom = int(x0 * SCALE), int(y0 * SCALE)
        right, top = int(x1 * SCALE), int(y1 * SCALE)
        image[max(bottom - 1, 0):top + 2, max(left - 1, 0):right + 2] = WIRE_COLOURS[change]

    # Added cells drawn last, over the wires, and widened to 3 pixels, so that each is seen
    for (x0, y0, x1, y1), colour in marks:
        image[max(y0 - 1, 0):y1 + 1, max(x0 - 1, 0):x1 + 1] = colour
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)

    write_png(png_path, image[::-1].copy())
    print(f"eco_picture: {len(found)} cells and {len(wires)} wires drawn in {png_path}")


if __name__ == "__main__":
    main(sys.argv)
