#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_report.py - scaled powers, drop maps and bump currents
# ----------------------------------------------------------------------------
"""Instance powers for the router's drop analysis at a multiple of the
workload power, and the maps and bump table made from its results."""

import argparse
import csv
import json
import math
import re
import struct
import sys
import tomllib
import zlib

import numpy

NETS = ("VDD", "VSS")
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
IR_ITEM = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)$")
# The power check's note of its window: the drop is judged at the power of
# the workload's busy span, so a run that counted the whole run is refused
WINDOW_NOTE = re.compile(r"^activity is counted from ([\d.]+) to ([\d.]+) ns of the run's ([\d.]+)$")
BUMP_ROW = re.compile(r"^#\s+(\d+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+(VDD|VSS)\s+[\d. ]+$")
BUMP_PAD = re.compile(r"^#\s*([\d.]+) um pad at \d+ points")
MAC_LANE = re.compile(r"^g_lane\[\d+\]\.u_mac_lane\.")
LANE_TILE = 5.0
LANE_REGISTERS = 3
LANE_MIN_TILES = 4

# First line of the power grid document's section that is written here
SECTION_MARKER = ".. Section 4 is written by make drop-125 (scripts/drop_report.py)."


def fail(message):
    sys.exit(f"drop_report: {message}")


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(str(error))


def read_rows(path, header, delimiter=","):
    text = read_text(path)
    rows = list(csv.reader(text.splitlines(), delimiter=delimiter))
    if not rows or rows[0] != header:
        fail(f"{path} does not start with the header {delimiter.join(header)}")
    for line_number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            fail(f"{path}:{line_number}: {len(row)} fields, {len(header)} expected")
    if len(rows) < 2:
        fail(f"{path} holds no rows")
    return rows[1:]


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


def read_toml(path):
    try:
        return tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")


# ============================================================================
# Sign-off data
# ============================================================================

def signoff_checks(path):
    """The sign-off's total power, its power window in ns and its 1x drop
    of each rail."""
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        if not isinstance(checks.get(name), dict) or "items" not in checks[name]:
            fail(f"{path} holds no {name} check")
    try:
        power_mw = float(checks["power"]["figures"]["power_mw"]["value"])
    except (KeyError, TypeError, ValueError):
        fail(f"{path} gives no power_mw figure")
    windows = [WINDOW_NOTE.match(note) for note in checks["power"].get("notes", [])]
    windows = [match for match in windows if match]
    if len(windows) != 1:
        fail(f"{path}: the power check notes no window of the workload run, so its power is not the busy span's")
    window = (float(windows[0][1]), float(windows[0][2]))
    drops = {}
    for item in checks["ir"]["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = IR_ITEM.match(item.get("text", ""))
        if not match:
            fail(f"{path}: unparsed ir item {name}: '{item.get('text')}'")
        drops[name[5:]] = {
            "pct": float(match[1]), "limit_pct": float(match[2]), "mv": float(match[3]),
            "instance": match[4], "x": float(match[5]), "y": float(match[6]),
        }
    for net in NETS:
        if net not in drops:
            fail(f"{path} gives no drop of {net}")
    return power_mw, window, drops


def prepare(args):
    limits = read_toml(args.limits)
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    if not macro_mw:
        fail(f"{args.limits} gives no power.macro_mw")
    power_mw, _, _ = signoff_checks(args.report)

    rows = read_rows(args.power, POWER_HEADER, "\t")
    total = 0.0
    added = 0.0
    macros = {name: 0 for name in macro_mw}
    lines = ["instance\tcell\twatts"]
    for line_number, row in enumerate(rows, 2):
        name, cell = row[0], row[1]
        watts = number(row[5], f"{args.power}:{line_number}")
        total += watts
        if cell in macro_mw:
            watts += macro_mw[cell] / 1000.0
            added += macro_mw[cell] / 1000.0
            macros[cell] += 1
        lines.append(f"{name}\t{cell}\t{watts * args.scale:.6e}")
    for name, count in macros.items():
        if count == 0:
            fail(f"{args.power} holds no instance of {name}")

    # The sign-off's total is the instances' sum with the SRAM figures added
    own_mw = 1000.0 * (total + added)
    if abs(own_mw - power_mw) > 1e-3 * power_mw:
        fail(f"{args.power} sums to {own_mw:.3f} mW with the SRAM figures, the sign-off gives {power_mw:.3f} mW")
    with open(f"{args.out}/power.tsv", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    counts = ", ".join(f"{count} x {name} at {macro_mw[name] * args.scale:g} mW" for name, count in macros.items())
    print(f"drop_report: {len(rows)} instances, {own_mw:.3f} mW at 1x, "
          f"{own_mw * args.scale:.3f} mW at {args.scale:g}x, {counts}")


# ============================================================================
# Analysis results
# ============================================================================

def read_bumps(path):
    bumps = []
    pad = None
    for line in read_text(path).splitlines():
        match = BUMP_ROW.match(line)
        if match:
            bumps.append({"i": int(match[1]), "j": int(match[2]), "x": float(match[3]),
                          "y": float(match[4]), "net": match[5]})
        match = BUMP_PAD.match(line)
        if match:
            pad = float(match[1])
    if not bumps or pad is None:
        fail(f"{path} lists no bumps or no pad size")
    return bumps, pad


def read_sources(path):
    sources = []
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        fields = [field.strip() for field in line.split(",")]
        if len(fields) != 4:
            fail(f"{path}:{line_number}: unparsed line '{line}'")
        sources.append([number(field, f"{path}:{line_number}") for field in fields])
    if not sources:
        fail(f"{path} holds no sources")
    return sources


def read_figures(path):
    figures = {}
    for row in read_rows(path, ["figure", "value"], "\t"):
        figures[row[0]] = row[1]
    for name in ("instances", "power_w", "supply_v", "source_um", "m8_ohm_sq", "m9_ohm_sq"):
        if name not in figures:
            fail(f"{path} gives no {name}")
    return figures


def read_layout(path):
    die = None
    macros = []
    for row in read_rows(path, ["kind", "name", "master", "x0", "y0", "x1", "y1"], "\t"):
        box = [number(value, path) for value in row[3:]]
        if row[0] == "die":
            die = box
        elif row[0] == "macro":
            macros.append({"name": row[1], "master": row[2], "box": box})
    if die is None or not macros:
        fail(f"{path} gives no die or no macros")
    return die, macros


def rail_voltages(path, net, supply):
    """Drop at every instance pin, in volts, with the pin's place."""
    rows = read_rows(path, VOLTAGE_HEADER)
    names = []
    points = numpy.empty((len(rows), 3))
    for index, row in enumerate(rows):
        if row[1] != net:
            fail(f"{path}: pin {row[0]}/{row[1]} is not on {net}")
        where = f"{path}:{index + 2}"
        x, y, volts = number(row[3], where), number(row[4], where), number(row[5], where)
        points[index] = (x, y, supply - volts if net == "VDD" else volts)
        names.append(row[0].replace("\\", ""))
    return names, points


def bump_currents(path, sources, source_bump):
    """Current into the grid at each bump, from the wire pieces that leave a
    source node. A piece between two source nodes carries none."""
    half = sources[0][2] / 2.0 + 1e-4
    centres = numpy.array([(source[0], source[1]) for source in sources])

    def source_of(layer, x, y):
        if layer != "M9":
            return -1
        near = numpy.nonzero((numpy.abs(centres[:, 0] - x) <= half) & (numpy.abs(centres[:, 1] - y) <= half))[0]
        return int(near[0]) if len(near) else -1

    currents = {index: 0.0 for index in set(source_bump)}
    pieces = 0
    for index, row in enumerate(read_rows(path, CURRENT_HEADER)):
        if row[0] != "M9" and row[3] != "M9":
            continue
        where = f"{path}:{index + 2}"
        first = source_of(row[0], number(row[1], where), number(row[2], where))
        second = source_of(row[3], number(row[4], where), number(row[5], where))
        if (first < 0) == (second < 0):
            continue
        currents[source_bump[max(first, second)]] += abs(number(row[6], where))
        pieces += 1
    if pieces == 0:
        fail(f"{path}: no wire piece leaves a source")
    return currents


def assign_sources(sources, bumps, net, pad):
    """Index of the bump whose pad holds each feed point."""
    owners = []
    for x, y, _, _ in sources:
        near = [index for index, bump in enumerate(bumps)
                if bump["net"] == net and abs(bump["x"] - x) <= pad / 2 and abs(bump["y"] - y) <= pad / 2]
        if len(near) != 1:
            fail(f"the {net} feed point at ({x}, {y}) lies under {len(near)} {net} pads")
        owners.append(near[0])
    return owners


# ============================================================================
# Pictures
# ============================================================================

# Characters of 5 by 7 dots, row by row
GLYPHS = {
    "A": ".###.#...##...#######...##...##...#", "B": "####.#...##...#####.#...##...#####.",
    "C": ".###.#...##....#....#....#...#.###.", "D": "####.#...##...##...##...##...#####.",
    "E": "######....#....####.#....#....#####", "F": "######....#....####.#....#....#....",
    "G": ".###.#...##....#.####...##...#.####", "H": "#...##...##...#######...##...##...#",
    "I": ".###...#....#....#....#....#...###.", "J": "..###...#....#....#....#.#..#..##..",
    "K": "#...##..#.#.#..##...#.#..#..#.#...#", "L": "#....#....#....#....#....#....#####",
    "M": "#...###.###.#.##.#.##...##...##...#", "N": "#...##...###..##.#.##..###...##...#",
    "O": ".###.#...##...##...##...##...#.###.", "P": "####.#...##...#####.#....#....#....",
    "Q": ".###.#...##...##...##.#.##..#..##.#", "R": "####.#...##...#####.#.#..#..#.#...#",
    "S": ".#####....#.....###.....#....#####.", "T": "#####..#....#....#....#....#....#..",
    "U": "#...##...##...##...##...##...#.###.", "V": "#...##...##...##...##...#.#.#...#..",
    "W": "#...##...##...##.#.##.#.##.#.#.#.#.", "X": "#...##...#.#.#...#...#.#.#...##...#",
    "Y": "#...##...#.#.#...#....#....#....#..", "Z": "#####....#...#...#...#...#....#####",
    "0": ".###.#...##..###.#.###..##...#.###.", "1": "..#...##....#....#....#....#...###.",
    "2": ".###.#...#....#...#...#...#...#####", "3": "#####...#...#.....#.....##...#.###.",
    "4": "...#...##..#.#.#..#.#####...#....#.", "5": "######....####.....#....##...#.###.",
    "6": "..##..#...#....####.#...##...#.###.", "7": "#####....#...#...#...#....#....#...",
    "8": ".###.#...##...#.###.#...##...#.###.", "9": ".###.#...##...#.####....#...#..##..",
    "m": "..........##.#.#.#.##.#.##...##...#", "u": "..........#...##...##...##..##.##.#",
    "x": "..........#...#.#.#...#...#.#.#...#", " ": "...................................",
    ".": "..........................##...##..", ",": ".....................##....#...#...",
    "%": "##...##..#...#...#...#...#..##...##", "(": "...#...#...#....#....#.....#.....#.",
    ")": ".#.....#.....#....#....#...#...#...", "-": "...............#####...............",
    ":": "......##...##........##...##.......", "/": ".........#...#...#...#...#.........",
    "=": "..........#####.....#####..........", "+": ".......#....#..#####..#....#.......",
}

# Drop scale from none to the worst
SCALE_COLOURS = [(48, 18, 59), (63, 94, 204), (31, 167, 210), (64, 209, 133),
                 (178, 228, 52), (250, 186, 57), (232, 92, 28), (144, 12, 0)]
LEVELS = 64
OVERLAY = {"background": (255, 255, 255), "text": (20, 20, 20), "macro": (205, 205, 205),
           "lanes": (255, 255, 255), "VDD": (225, 25, 25), "VSS": (30, 90, 255),
           "worst": (255, 0, 255), "frame": (60, 60, 60)}


def palette():
    colours = []
    anchors = numpy.array(SCALE_COLOURS, dtype=float)
    for level in range(LEVELS):
        position = level / (LEVELS - 1) * (len(anchors) - 1)
        low = min(int(position), len(anchors) - 2)
        share = position - low
        colours.append(tuple(int(round(value)) for value in anchors[low] * (1 - share) + anchors[low + 1] * share))
    index = {}
    for name, colour in OVERLAY.items():
        index[name] = len(colours)
        colours.append(colour)
    return colours, index


def write_png(path, pixels, colours):
    height, width = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    plte = bytes(value for colour in colours for value in colour)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", plte)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


class Canvas:
    def __init__(self, width, height, fill):
        self.pixels = numpy.full((height, width), fill, dtype=numpy.uint8)

    def box(self, x0, y0, x1, y1, colour, width=1):
        height, full = self.pixels.shape
        x0, x1 = max(0, min(x0, x1)), min(full - 1, max(x0, x1))
        y0, y1 = max(0, min(y0, y1)), min(height - 1, max(y0, y1))
        for step in range(width):
            self.pixels[y0 + step, x0:x1 + 1] = colour
            self.pixels[y1 - step, x0:x1 + 1] = colour
            self.pixels[y0:y1 + 1, x0 + step] = colour
            self.pixels[y0:y1 + 1, x1 - step] = colour

    def fill(self, x0, y0, x1, y1, colour):
        self.pixels[max(0, y0):y1 + 1, max(0, x0):x1 + 1] = colour

    def ring(self, x, y, radius, colour, width=2):
        rows, columns = numpy.ogrid[:self.pixels.shape[0], :self.pixels.shape[1]]
        distance = numpy.sqrt((columns - x) ** 2 + (rows - y) ** 2)
        self.pixels[(distance >= radius - width / 2) & (distance <= radius + width / 2)] = colour

    def text(self, x, y, text, colour, scale=2):
        for character in text:
            glyph = GLYPHS.get(character)
            if glyph is None:
                fail(f"no glyph for '{character}'")
            glyph = glyph.ljust(35, ".")
            for row in range(7):
                for column in range(5):
                    if glyph[row * 5 + column] == "#":
                        self.fill(x + column * scale, y + row * scale,
                                  x + column * scale + scale - 1, y + row * scale + scale - 1, colour)
            x += 6 * scale
        return x


def mac_area(names, points, die, tile):
    """Tiles of the die that hold MAC lane registers, closed over one tile so
    that the gaps between registers do not split the outline. Synthesis
    keeps names for registers and clock gates only."""
    columns = int(math.ceil((die[2] - die[0]) / tile))
    rows = int(math.ceil((die[3] - die[1]) / tile))
    counts = numpy.zeros((rows, columns))
    for name, (x, y, _) in zip(names, points):
        if MAC_LANE.match(name):
            counts[min(rows - 1, int((y - die[1]) / tile)), min(columns - 1, int((x - die[0]) / tile))] += 1
    if counts.sum() == 0:
        fail("no instance of g_lane[*].u_mac_lane is in the voltage file")
    mask = counts >= LANE_REGISTERS

    def shifted(array, value):
        padded = numpy.pad(array, 1, constant_values=value)
        return [padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns] for dy in (-1, 0, 1) for dx in (-1, 0, 1)]

    grown = numpy.logical_or.reduce(shifted(mask, False))
    area = numpy.logical_and.reduce(shifted(grown, False)) | mask

    # Stray registers away from their lane make no area
    seen = numpy.zeros_like(area)
    for start in zip(*numpy.nonzero(area)):
        if seen[start]:
            continue
        part, stack = [], [start]
        seen[start] = True
        while stack:
            row, column = stack.pop()
            part.append((row, column))
            for other in ((row - 1, column), (row + 1, column), (row, column - 1), (row, column + 1)):
                if 0 <= other[0] < rows and 0 <= other[1] < columns and area[other] and not seen[other]:
                    seen[other] = True
                    stack.append(other)
        if len(part) < LANE_MIN_TILES:
            for square in part:
                area[square] = False
    return area, int(counts.sum())


def drop_map(path, names, points, lanes, macros, die, bumps, pad, worst, scale_text, title, scale=4):
    colours, index = palette()
    width_um, height_um = die[2] - die[0], die[3] - die[1]
    map_width, map_height = int(math.ceil(width_um * scale)), int(math.ceil(height_um * scale))
    margin, top, bottom = 12, 16 + 22 * len(title), 64
    canvas = Canvas(map_width + 2 * margin, map_height + top + bottom, index["background"])

    # Worst drop of the pins in each square micron, each macro at its own
    # figure, and the squares without a pin from their neighbours
    columns, rows = int(math.ceil(width_um)), int(math.ceil(height_um))
    grid = numpy.full((rows, columns), -numpy.inf)
    column = numpy.clip((points[:, 0] - die[0]).astype(int), 0, columns - 1)
    row = numpy.clip((points[:, 1] - die[1]).astype(int), 0, rows - 1)
    numpy.maximum.at(grid, (row, column), points[:, 2])
    drop_of = dict(zip(names, points[:, 2]))
    for macro in macros:
        if macro["name"] not in drop_of:
            fail(f"macro {macro['name']} has no voltage")
        x0, y0, x1, y1 = macro["box"]
        grid[int(y0 - die[1]):int(math.ceil(y1 - die[1])), int(x0 - die[0]):int(math.ceil(x1 - die[0]))] = drop_of[macro["name"]]
    while numpy.isneginf(grid).any():
        padded = numpy.pad(grid, 1, constant_values=-numpy.inf)
        grown = numpy.max([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                           for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = numpy.where(numpy.isneginf(grid), grown, grid)

    levels = numpy.clip(numpy.round(grid / worst["drop"] * (LEVELS - 1)), 0, LEVELS - 1).astype(numpy.uint8)
    image = numpy.kron(levels, numpy.ones((scale, scale), dtype=numpy.uint8))[:map_height, :map_width]
    canvas.pixels[top:top + map_height, margin:margin + map_width] = image[::-1]

    def place(x, y):
        return margin + int(round((x - die[0]) * scale)), top + map_height - 1 - int(round((y - die[1]) * scale))

    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        (left, low), (right, high) = place(x0, y0), place(x1, y1)
        canvas.box(left, high, right, low, index["macro"])

    # Outline of the MAC lanes: each tile edge that borders a tile outside
    size = int(round(LANE_TILE * scale))
    for tile_row, tile_column in zip(*numpy.nonzero(lanes)):
        left, low = place(die[0] + tile_column * LANE_TILE, die[1] + tile_row * LANE_TILE)
        right, high = left + size, low - size
        edges = [(tile_row - 1, tile_column, (left, low - 1, right, low)),
                 (tile_row + 1, tile_column, (left, high, right, high + 1)),
                 (tile_row, tile_column - 1, (left, high, left + 1, low)),
                 (tile_row, tile_column + 1, (right - 1, high, right, low))]
        for other_row, other_column, (x0, y0, x1, y1) in edges:
            inside = 0 <= other_row < lanes.shape[0] and 0 <= other_column < lanes.shape[1]
            if not inside or not lanes[other_row, other_column]:
                canvas.fill(x0, y0, x1, y1, index["lanes"])

    for bump in bumps:
        (left, low) = place(bump["x"] - pad / 2, bump["y"] - pad / 2)
        (right, high) = place(bump["x"] + pad / 2, bump["y"] + pad / 2)
        canvas.box(left, high, right, low, index[bump["net"]], 3)
        label = f"{bump['net']} {bump['i']},{bump['j']}"
        canvas.fill(left + 3, high + 3, left + 5 + 6 * len(label), high + 12, index["background"])
        canvas.text(left + 5, high + 4, label, index[bump["net"]], 1)

    x, y = place(worst["x"], worst["y"])
    canvas.ring(x, y, 12, index["worst"], 3)
    canvas.fill(x - 1, y - 1, x + 1, y + 1, index["worst"])
    canvas.box(margin - 1, top - 1, margin + map_width, top + map_height, index["frame"])

    # Title and key
    for line, text in enumerate(title):
        if 12 * len(text) > map_width:
            fail(f"title line '{text}' is wider than the map")
        canvas.text(margin, 8 + 22 * line, text, index["text"])
    bar_y = top + map_height + 12
    for level in range(LEVELS):
        canvas.fill(margin + 4 * level, bar_y, margin + 4 * level + 3, bar_y + 13, level)
    canvas.text(margin, bar_y + 20, "0", index["text"])
    canvas.text(margin + 4 * LEVELS - 12 * len(scale_text) + 2, bar_y + 20, scale_text, index["text"])
    x = margin + 4 * LEVELS + 24
    for net in NETS:
        canvas.box(x, bar_y, x + 14, bar_y + 13, index[net], 3)
        x = canvas.text(x + 22, bar_y, f"{net} BUMP", index["text"]) + 16
    canvas.fill(x, bar_y + 2, x + 16, bar_y + 11, index["frame"])
    canvas.fill(x + 2, bar_y + 6, x + 14, bar_y + 7, index["lanes"])
    x = canvas.text(x + 24, bar_y, "MAC LANES", index["text"]) + 16
    canvas.ring(x + 7, bar_y + 7, 6, index["worst"], 2)
    canvas.text(x + 22, bar_y, "WORST", index["text"])
    canvas.text(margin + 4 * LEVELS + 24, bar_y + 24,
                f"MACROS IN GREY. MAC LANES: {LANE_TILE:g} um TILES WITH {LANE_REGISTERS} OR MORE OF THEIR REGISTERS",
                index["text"], 1)
    write_png(path, canvas.pixels, colours)


# ============================================================================
# Report
# ============================================================================

def section(rails, bumps, currents, power_mw, window, args):
    """Section 4 of the power grid document."""
    lines = [SECTION_MARKER, "", "4 Bump currents", "===============", "",
             "The currents below come from the router's static drop analysis of the",
             f"{args.layout_name} at {args.scale:g} times the workload power of its sign-off run",
             f"over the span in which every lane is busy, {window[0]:g} to {window[1]:g} ns of the",
             f"workload run ({power_mw:.2f} mW at 1x). Every instance's power is scaled, the SRAMs'",
             f"specification figures too, and the feed points of section 3 are held",
             f"at {args.supply:.2f} V and 0 V. The totals and worst drops of the two rails are",
             f"below, with each drop's share of the specification's {args.limit:g}% at that",
             "power. The sign-off judges the limit on its own analysis.",
             ""]
    rule = "====  ==========  ==========  ==========  ==========  ================"
    lines += [rule,
              f"{'Rail':4s}  {'Current':10s}  {'Worst':10s}  {'Worst':10s}  {'Share of':10s}  Worst point",
              f"{'':4s}  {'mA':10s}  {'drop mV':10s}  {'drop':10s}  {'limit':10s}  x, y um",
              rule]
    for net in NETS:
        rail = rails[net]
        drop_pct = f"{rail['worst_pct']:.2f}%"
        share = f"{rail['share_pct']:.0f}%"
        lines.append(f"{net:4s}  {rail['current_ma']:<10.2f}  {rail['worst_mv']:<10.2f}  "
                     f"{drop_pct:10s}  {share:10s}  {rail['x']:.2f}, {rail['y']:.2f}")
    lines += [rule, "", "Each bump's current is below, with its share of its rail's total.", ""]
    rule = "===  ===  ========  ========  ====  ==========  ========"
    lines += [rule, f"{'i':3s}  {'j':3s}  {'x um':8s}  {'y um':8s}  {'Net':4s}  {'Current mA':10s}  Share", rule]
    for index, bump in enumerate(bumps):
        current = currents[index]
        share = 100.0 * current / rails[bump["net"]]["current_ma"]
        lines.append(f"{bump['i']:<3d}  {bump['j']:<3d}  {bump['x']:<8.1f}  {bump['y']:<8.1f}  "
                     f"{bump['net']:4s}  {current:<10.2f}  {share:.1f}%")
    lines += [rule, ""]
    return "\n".join(line.rstrip() for line in lines) + "\n"


def report(args):
    figures = read_figures(f"{args.dir}/analysis.tsv")
    supply = number(figures["supply_v"], "analysis.tsv")
    power_w = number(figures["power_w"], "analysis.tsv")
    if abs(supply - args.supply) > 1e-9:
        fail(f"the analysis ran at {supply} V, not {args.supply} V")
    bumps, pad = read_bumps(args.bumps)
    die, macros = read_layout(f"{args.dir}/layout.tsv")
    power_mw, window, signoff = signoff_checks(args.report)
    limit_1x = read_toml(args.limits).get("limits", {}).get("ir_drop_pct")
    if not isinstance(limit_1x, (int, float)):
        fail(f"{args.limits} gives no limits.ir_drop_pct")
    args.limit = limit_1x * args.scale
    for net in NETS:
        if abs(signoff[net]["limit_pct"] - limit_1x) > 1e-9:
            fail(f"the sign-off judged {net} against {signoff[net]['limit_pct']}%, the limits give {limit_1x}%")

    rails = {}
    currents = {}
    pictures = []
    summary = ["net\tsignoff_1x_mv\tsignoff_1x_pct\tscaled_mv\tscaled_pct\trouter_mv\trouter_pct\t"
               "share_of_limit_pct\tinstance\tx_um\ty_um\tnearest_bump\tnearest_net\tnearest_um\t"
               "own_bump\town_um\tcurrent_ma"]
    for net in NETS:
        sources = read_sources(f"{args.dir}/{net}.vsrc")
        owners = assign_sources(sources, bumps, net, pad)
        flows = bump_currents(f"{args.dir}/{net}.current.csv", sources, owners)
        names, points = rail_voltages(f"{args.dir}/{net}.voltage.csv", net, supply)
        if len(names) != int(figures["instances"]):
            fail(f"{net}.voltage.csv holds {len(names)} pins for {figures['instances']} instances")

        # The bumps must carry the whole current of the instances' power
        total_ma = 1000.0 * sum(flows.values())
        expected_ma = 1000.0 * power_w / supply
        if abs(total_ma - expected_ma) > 5e-3 * expected_ma:
            fail(f"the {net} bumps carry {total_ma:.2f} mA, the instances draw {expected_ma:.2f} mA")
        for index, flow in flows.items():
            currents[index] = 1000.0 * flow

        worst_index = int(numpy.argmax(points[:, 2]))
        x, y, drop = points[worst_index]
        distance = [math.hypot(bump["x"] - x, bump["y"] - y) for bump in bumps]
        nearest = int(numpy.argmin(distance))
        own = min((index for index, bump in enumerate(bumps) if bump["net"] == net), key=lambda index: distance[index])
        worst_pct = 100.0 * drop / args.supply
        rail = {"worst_mv": 1000.0 * drop, "worst_pct": worst_pct, "share_pct": 100.0 * worst_pct / args.limit,
                "x": x, "y": y, "instance": names[worst_index], "current_ma": total_ma}
        rails[net] = rail

        once = signoff[net]
        near = bumps[nearest]
        title = [f"{net} DROP AT {args.scale:g}x WORKLOAD POWER, ROUTER ANALYSIS OF THE FINAL LAYOUT",
                 f"WORST {rail['worst_mv']:.2f} mV = {worst_pct:.2f}% = {rail['share_pct']:.0f}% OF THE {args.limit:g}% LIMIT, "
                 f"AT ({x:.1f}, {y:.1f}) um",
                 f"{distance[own]:.1f} um FROM {net} BUMP {bumps[own]['i']},{bumps[own]['j']}, "
                 f"NEAREST BUMP {near['net']} {near['i']},{near['j']} AT {distance[nearest]:.1f} um"]
        pictures.append((args.maps[NETS.index(net)], names, points, {"x": x, "y": y, "drop": drop},
                         f"{1000.0 * drop:.2f} mV", title))
        summary.append("\t".join(str(value) for value in (
            net, once["mv"], once["pct"], round(once["mv"] * args.scale, 3), round(once["pct"] * args.scale, 4),
            round(rail["worst_mv"], 3), round(worst_pct, 4), round(rail["share_pct"], 1), rail["instance"],
            round(x, 3), round(y, 3), f"{near['i']},{near['j']}", near["net"], round(distance[nearest], 1),
            f"{bumps[own]['i']},{bumps[own]['j']}", round(distance[own], 1), round(total_ma, 3))))
        print(f"drop_report: {net} sign-off 1x {once['mv']:.2f} mV ({once['pct']:.3f}%), "
              f"scaled {once['mv'] * args.scale:.2f} mV ({once['pct'] * args.scale:.3f}%), "
              f"router {rail['worst_mv']:.2f} mV ({worst_pct:.3f}%, {rail['share_pct']:.0f}% of {args.limit:g}%) "
              f"at {rail['instance']} ({x:.2f}, {y:.2f}), nearest bump {near['i']},{near['j']} {near['net']} "
              f"{distance[nearest]:.1f} um, {net} bump {bumps[own]['i']},{bumps[own]['j']} {distance[own]:.1f} um, "
              f"{total_ma:.2f} mA")

    # Outputs only once every input has been read
    if sorted(currents) != list(range(len(bumps))):
        fail("a bump carries no current in the analysis")
    lanes, registers = mac_area(pictures[0][1], pictures[0][2], die, LANE_TILE)
    for path, names, points, worst, scale_text, title in pictures:
        drop_map(path, names, points, lanes, macros, die, bumps, pad, worst, scale_text, title)
    print(f"drop_report: maps {' '.join(args.maps)}, MAC lane outline from {registers} registers")
    with open(f"{args.dir}/bumps.tsv", "w") as stream:
        stream.write("i\tj\tx_um\ty_um\tnet\tcurrent_ma\n")
        for index, bump in enumerate(bumps):
            stream.write(f"{bump['i']}\t{bump['j']}\t{bump['x']}\t{bump['y']}\t{bump['net']}\t{currents[index]:.3f}\n")

    text = read_text(args.doc)
    start = text.find(SECTION_MARKER)
    head = text[:start] if start >= 0 else text.rstrip("\n") + "\n\n"
    with open(args.doc, "w") as stream:
        stream.write(head + section(rails, bumps, currents, power_mw, window, args))
    with open(f"{args.dir}/summary.tsv", "w") as stream:
        stream.write("\n".join(summary) + "\n")
    print(f"drop_report: wrote {args.doc} section 4 and {args.dir}/summary.tsv")


def main():
    parser = argparse.ArgumentParser(prog="drop_report.py")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--power", required=True)
    first.add_argument("--report", required=True)
    first.add_argument("--limits", required=True)
    first.add_argument("--scale", type=float, required=True)
    first.add_argument("--out", required=True)
    second = commands.add_parser("report")
    second.add_argument("--dir", required=True)
    second.add_argument("--report", required=True)
    second.add_argument("--bumps", required=True)
    second.add_argument("--scale", type=float, required=True)
    second.add_argument("--supply", type=float, required=True)
    second.add_argument("--limits", required=True)
    second.add_argument("--doc", required=True)
    second.add_argument("--maps", nargs=2, required=True)
    second.add_argument("--layout-name", default="final layout")
    args = parser.parse_args()
    prepare(args) if args.command == "prepare" else report(args)


if __name__ == "__main__":
    main()
