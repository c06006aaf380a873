#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drc_windows.py - die windows covered by sign-off DRC draws
# ----------------------------------------------------------------------
"""Reads the window GDS files that each DRC draw of the sign-off leaves,
maps every window to its tile of the die's grid, and counts the
tiles and standard cells of the filled DEF that the draws together cover.

The deck splits the die evenly into as many columns and rows as 10 um
windows need to span it: 24 x 12 on a 235.6 x 117.8 um die (9.82 um
square), 23 x 12 on a 223.6 x 111.8 um die (9.72 x 9.32 um).

A window file keeps every shape that it touches whole, so its extent is
read from the long shapes of the routing layers: x from the vertical
layers (M3, M5, M7, M9) and y from the horizontal ones (M2, M4, M6, M8).
The grid straps on M5 to M9 run over the macros too. The extent found can
fall short of the window by up to a strap pitch where no wire runs near
its edge, so a cell counts as covered only when its whole box lies inside
it. With --cells, only the cells listed in that file (the first word of
each line after the header, as in a change's cell report) count. With
--boxes, every box of that file (lines of name, x0, y0, x1, y1 in um) must
lie wholly inside one drawn window, and the cells count only when --cells
is given as well."""

import argparse
import glob
import os
import re
import sys

import klayout.db as kdb

WINDOW_UM = 10
VERTICAL_LAYERS = ((30, 0), (50, 0), (70, 0), (90, 0))
HORIZONTAL_LAYERS = ((20, 0), (40, 0), (60, 0), (80, 0))
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?!PLACED|FIXED|FIRM)\S+\s+\S+\s+)*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
MACRO_SIZE = re.compile(r"^MACRO\s+(\S+)|^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", re.M)


def window_boxes(folder):
    """Drawn area of each window of one draw, as (x0, y0, x1, y1) in um."""
    files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not files:
        sys.exit(f"drc_windows: no window files in {folder}")
    boxes = []
    for path in files:
        layout = kdb.Layout()
        layout.read(path)
        extent = []
        for layers in (VERTICAL_LAYERS, HORIZONTAL_LAYERS):
            region = kdb.Region()
            for layer_number in layers:
                layer = layout.find_layer(*layer_number)
                if layer is not None:
                    region += kdb.Region(layout.top_cell().begin_shapes_rec(layer))
            if region.is_empty():
                sys.exit(f"drc_windows: {path} has no shape on layers {layers}")
            extent.append(region.bbox())
        x_box, y_box = extent
        boxes.append(tuple(value * layout.dbu for value in (x_box.left, y_box.bottom, x_box.right, y_box.top)))
    return boxes


def read_boxes(path, width, height):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"drc_windows: cannot read {path}: {error.strerror}")
    boxes = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if len(fields) != 5:
                raise ValueError
            x0, y0, x1, y1 = (float(value) for value in fields[1:])
        except ValueError:
            sys.exit(f"drc_windows: {path} line {number} is not 'name x0 y0 x1 y1': {line.strip()}")
        if not (0 <= x0 <= x1 <= width and 0 <= y0 <= y1 <= height):
            sys.exit(f"drc_windows: {path} line {number} is not a box inside the die: {line.strip()}")
        boxes.append((fields[0], (x0, y0, x1, y1)))
    if not boxes:
        sys.exit(f"drc_windows: {path} lists no box")
    return boxes


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for match in MACRO_SIZE.finditer(open(path).read()):
            if match.group(1):
                name = match.group(1)
            elif name:
                sizes[name] = (float(match.group(2)), float(match.group(3)))
                name = None
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", help="report of the cells that alone count")
    parser.add_argument("--boxes", help="boxes that must each lie inside a drawn window")
    parser.add_argument("draws", nargs="+", help="SEED=FOLDER of each sign-off DRC draw")
    args = parser.parse_args()

    text = open(args.def_file).read()
    die = re.search(r"DIEAREA\s+\(\s*0\s+0\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    if not die:
        sys.exit("drc_windows: no DIEAREA in the DEF")
    width, height = int(die.group(1)) / units, int(die.group(2)) / units
    # In database units, so that 240.0 um gives 24 columns and not 25
    window_dbu = WINDOW_UM * units
    columns = -(-int(die.group(1)) // window_dbu)
    rows = -(-int(die.group(2)) // window_dbu)
    pitch_x, pitch_y = width / columns, height / rows
    changed = read_boxes(args.boxes, width, height) if args.boxes else None
    count_cells = changed is None or args.cells is not None

    sizes = cell_sizes(args.lef)
    listed = None
    if args.cells:
        listed = {line.split()[0] for line in open(args.cells).read().splitlines()[1:] if line.split()}
        if not listed:
            sys.exit(f"drc_windows: {args.cells} lists no cell")
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS")
    cells = []
    for match in COMPONENT.finditer(text[start:end]):
        master = match.group(2)
        if master.startswith("fakeram"):
            continue
        if listed is not None:
            if match.group(1).replace("\\", "") not in listed:
                continue
            listed.discard(match.group(1).replace("\\", ""))
        if master not in sizes:
            sys.exit(f"drc_windows: no size for {master}")
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        size_x, size_y = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        cells.append((x, y, x + size_x, y + size_y))
    if not cells:
        sys.exit("drc_windows: no standard cells in the DEF")
    if listed:
        sys.exit(f"drc_windows: {len(listed)} listed cells are not in the DEF, first {sorted(listed)[0]}")

    def tile_of(box):
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        return min(columns - 1, int(centre_x / pitch_x)), min(rows - 1, int(centre_y / pitch_y))

    def tile_box(tile):
        return (tile[0] * pitch_x, tile[1] * pitch_y, (tile[0] + 1) * pitch_x, (tile[1] + 1) * pitch_y)

    def overlaps(a, b):
        return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]

    cell_tiles = {(column, row) for column in range(columns) for row in range(rows)
                  if count_cells and any(overlaps(cell, tile_box((column, row))) for cell in cells)}

    covered_tiles = set()
    drawn = []
    drawn_seeds = []
    if count_cells:
        print(f"die {width:.1f} x {height:.1f} um, {columns * rows} windows, {len(cell_tiles)} with standard cells, {len(cells)} cells")
    else:
        box_tiles = {tile_of(box) for _, box in changed}
        print(f"die {width:.1f} x {height:.1f} um, {columns * rows} windows, {len(box_tiles)} with boxes, {len(changed)} boxes")
    print("draw      windows  new  tiles covered")
    for entry in args.draws:
        seed, folder = entry.split("=", 1)
        boxes = window_boxes(folder)
        tiles = {tile_of(box) for box in boxes}
        new = tiles - covered_tiles
        covered_tiles |= tiles
        drawn.extend(boxes)
        drawn_seeds.extend([seed] * len(boxes))
        print(f"{seed:<9} {len(boxes):>7}  {len(new):>3}  {len(covered_tiles):>3}")

    def inside(cell):
        return any(box[0] <= cell[0] and box[1] <= cell[1] and cell[2] <= box[2] and cell[3] <= box[3]
                   for box in drawn)

    status = 0
    if count_cells:
        missing_tiles = sorted(cell_tiles - covered_tiles)
        uncovered = [cell for cell in cells if not inside(cell)]
        print(f"tiles with cells never drawn: {len(missing_tiles)} {missing_tiles}")
        print(f"tiles without cells, never drawn: {columns * rows - len(cell_tiles) - len(covered_tiles - cell_tiles)}")
        print(f"cells outside every drawn window: {len(uncovered)} of {len(cells)}")
        for cell in uncovered[:20]:
            print(f"  cell at ({cell[0]:.3f}, {cell[1]:.3f}) to ({cell[2]:.3f}, {cell[3]:.3f})")
        status = 0 if not uncovered and not missing_tiles else 1

    if changed is not None:
        # First draw whose window holds each box whole
        outside = 0
        print(f"{'box':<32} {'x0':>9} {'y0':>9} {'x1':>9} {'y1':>9}  drawn by")
        for name, box in changed:
            seeds = [seed for seed, window in zip(drawn_seeds, drawn)
                     if window[0] <= box[0] and window[1] <= box[1] and box[2] <= window[2] and box[3] <= window[3]]
            if not seeds:
                outside += 1
            print(f"{name:<32} {box[0]:>9.3f} {box[1]:>9.3f} {box[2]:>9.3f} {box[3]:>9.3f}  {seeds[0] if seeds else 'none'}")
        print(f"boxes outside every drawn window: {outside} of {len(changed)}")
        if outside:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
