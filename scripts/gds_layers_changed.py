#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gds_layers_changed.py - GDS layers that differ between two layouts
# ----------------------------------------------------------------------
"""Flattens the top cell of two GDS files and XORs every layer and
datatype that either holds, tile by tile. A layer has changed when the XOR
leaves any area or when its flat text labels differ. Only geometry and
labels are compared, so the dates and the cell structure of the two files
do not count."""

import argparse
import os
import re
import sys
import time
from collections import Counter
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

GDS_HEADER = b"\x00\x06\x00\x02"
TILE_UM = 10.0


def fail(message):
    sys.exit(f"gds_layers_changed: FAIL {message}")


# ======================================================================
# Layer names of the kit
# ======================================================================

def default_layer_properties():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform and os.environ.get("FLOW_HOME"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    if not platform:
        return None
    return os.path.join(platform, "KLayout", "asap7.lyp")


def layer_names(properties_path):
    """Name of each (layer, datatype) from the kit's layer properties, and
    from the layer map of its technology file where those give none."""
    if not properties_path or not os.path.isfile(properties_path):
        fail(f"no layer properties file of the kit ({properties_path or 'PLATFORM_DIR and FLOW_HOME unset'})")
    names = {}
    try:
        root = ElementTree.parse(properties_path).getroot()
    except ElementTree.ParseError as error:
        fail(f"cannot read {properties_path}: {error}")
    for entry in root.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if not source:
            continue
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if label:
            names[(int(source.group(1)), int(source.group(2)))] = label

    technology_path = os.path.join(os.path.dirname(properties_path), "asap7.lyt")
    if os.path.isfile(technology_path):
        for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(technology_path).read()):
            names.setdefault((int(number), int(datatype)), name)
    if not names:
        fail(f"{properties_path} names no layer")
    return names


# ======================================================================
# Inputs
# ======================================================================

def read_layout(path):
    try:
        with open(path, "rb") as stream:
            header = stream.read(4)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if header != GDS_HEADER:
        fail(f"{path} is not a GDS file")

    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {str(error).splitlines()[0]}")

    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    top = tops[0]
    if top.bbox().empty():
        fail(f"{path} is empty: top cell {top.name} holds no shape")
    return layout, top


def placements(layout, top):
    """Flat placements of each cell without a shape, such as a macro that
    the file references but does not define. The XOR cannot see them."""
    ghosts = [cell.cell_index() for cell in layout.each_cell()
              if cell.cell_index() != top.cell_index() and cell.bbox().empty()]
    found = {}
    if not ghosts:
        return found
    instances = kdb.RecursiveInstanceIterator(layout, top)
    instances.targets = ghosts
    while not instances.at_end():
        name = instances.inst_cell().name
        found.setdefault(name, Counter())[str(instances.trans() * instances.inst_trans())] += 1
        instances.next()
    return found


def flat_labels(top, layer):
    return Counter((text.string, text.trans.disp.x, text.trans.disp.y)
                   for text in kdb.Texts(top.begin_shapes_rec(layer)).each())


# ======================================================================
# Comparison
# ======================================================================

def compare(old, new, threads, tile):
    old_layout, old_top = old
    new_layout, new_top = new
    keys = sorted({(info.layer, info.datatype) for layout in (old_layout, new_layout)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    if not keys:
        fail("neither layout has a layer")

    processor = kdb.TilingProcessor()
    processor.dbu = old_layout.dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    outputs = []
    script = []
    for number, key in enumerate(keys):
        old_layer = old_layout.layer(*key)
        new_layer = new_layout.layer(*key)
        processor.input(f"a{number}", old_top.begin_shapes_rec(old_layer))
        processor.input(f"b{number}", new_top.begin_shapes_rec(new_layer))
        region = kdb.Region()
        outputs.append(region)
        processor.output(f"x{number}", region)
        script.append(f"_output(x{number}, a{number} ^ b{number}, true)")
    processor.queue("; ".join(script))
    processor.execute("layer XOR")

    rows = []
    for number, key in enumerate(keys):
        difference = outputs[number].merged()
        old_labels = flat_labels(old_top, old_layout.layer(*key))
        new_labels = flat_labels(new_top, new_layout.layer(*key))
        labels = sum(((old_labels - new_labels) + (new_labels - old_labels)).values())
        rows.append((key, difference.count(), difference.area(), labels))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="GDS of the earlier release")
    parser.add_argument("new", help="GDS of the later release")
    parser.add_argument("--output", help="table file, else standard output")
    parser.add_argument("--layer-properties", default=default_layer_properties(),
                        help="the kit's KLayout layer properties, for the layer names")
    parser.add_argument("--threads", type=int, default=4, choices=(1, 2, 3, 4))
    args = parser.parse_args()

    names = layer_names(args.layer_properties)
    start = time.monotonic()
    old = read_layout(args.old)
    new = read_layout(args.new)
    if old[1].name != new[1].name:
        fail(f"top cells differ: {old[1].name} in {args.old}, {new[1].name} in {args.new}")
    if abs(old[0].dbu - new[0].dbu) > 1e-9 * old[0].dbu:
        fail(f"database units differ: {old[0].dbu} um in {args.old}, {new[0].dbu} um in {args.new}")
    rows = compare(old, new, args.threads, TILE_UM)
    if not rows:
        fail("no layer was compared")
    old_placements = placements(*old)
    new_placements = placements(*new)

    square = old[0].dbu ** 2
    lines = [
        f"# Flat XOR of every layer of {args.new} against {args.old}",
        f"# top cell {old[1].name}, database unit {old[0].dbu:g} um, {TILE_UM:g} um tiles",
        "",
        f"{'layer':<9} {'name':<18} {'xor polygons':>12}  {'xor area um2':>14}  {'labels differing':>16}  changed",
    ]
    changed = []
    for key, polygons, area, labels in rows:
        name = names.get(key, "-")
        differs = polygons > 0 or area > 0 or labels > 0
        if differs:
            changed.append(f"{name} ({key[0]}/{key[1]})")
        lines.append(f"{f'{key[0]}/{key[1]}':<9} {name:<18} {polygons:>12}  {area * square:>14.6f}  {labels:>16}  "
                     f"{'yes' if differs else 'no'}")

    moved = []
    if old_placements or new_placements:
        lines += ["", "Cells without a shape in the files are compared by their placements only.", "",
                  f"{'cell':<28} {'old':>5} {'new':>5} {'differing':>9}  changed"]
        for name in sorted(set(old_placements) | set(new_placements)):
            before = old_placements.get(name, Counter())
            after = new_placements.get(name, Counter())
            differing = sum(((before - after) + (after - before)).values())
            if differing:
                moved.append(name)
            lines.append(f"{name:<28} {sum(before.values()):>5} {sum(after.values()):>5} {differing:>9}  "
                         f"{'yes' if differing else 'no'}")

    lines.append("")
    if changed:
        lines.append(f"changed: {len(changed)} of {len(rows)} layers: {', '.join(changed)}")
    else:
        lines.append(f"changed: none of {len(rows)} layers")
    summary = lines[-1]
    if moved:
        lines.append(f"placements changed: {', '.join(moved)}")
    text = "\n".join(lines) + "\n"

    if args.output:
        with open(args.output, "w") as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)
    print(f"gds_layers_changed: {summary} ({time.monotonic() - start:.0f} s, {args.threads} threads)",
          file=sys.stderr if not args.output else sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
