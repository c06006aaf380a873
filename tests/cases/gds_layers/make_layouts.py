# ----------------------------------------------------------------------
# make_layouts.py - small GDS pairs for the layer XOR check
# ----------------------------------------------------------------------
"""Writes a small layout in the kit's layer numbers and copies of it with
one kind of change each, into the folder given."""

import os
import sys
import time

import klayout.db as kdb

M1, V1, M2, V2, M3 = (19, 0), (21, 0), (20, 0), (25, 0), (30, 0)
M2_LABEL = (20, 251)
DBU = 0.00025


def base(top_name="chives_dbf", dbu=DBU):
    layout = kdb.Layout()
    layout.dbu = dbu
    top = layout.create_cell(top_name)
    gate = layout.create_cell("NAND2x1_ASAP7_75t_L")
    macro = layout.create_cell("fakeram_256x64")
    macro.ghost_cell = True
    gate.shapes(layout.layer(*M1)).insert(kdb.DBox(0.1, 0.1, 0.2, 0.9))
    gate.shapes(layout.layer(*V1)).insert(kdb.DBox(0.12, 0.5, 0.18, 0.56))
    gate.shapes(layout.layer(*M2)).insert(kdb.DBox(0.05, 0.5, 0.5, 0.56))
    for column in range(8):
        top.insert(kdb.DCellInstArray(gate.cell_index(), kdb.DTrans(column * 1.08, 0.0)))
    top.shapes(layout.layer(*M3)).insert(kdb.DBox(2.0, 0.0, 2.072, 4.0))
    top.shapes(layout.layer(*M2_LABEL)).insert(kdb.DText("smp_valid", kdb.DTrans(2.036, 3.9)))
    top.insert(kdb.DCellInstArray(macro.cell_index(), kdb.DTrans(kdb.DTrans.M90, 20.0, 0.0)))
    return layout


def write(layout, folder, name):
    layout.write(os.path.join(folder, name))


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write(base(), folder, "base.gds")

    # Same geometry, a later date stamp
    time.sleep(1.1)
    write(base(), folder, "copy.gds")

    # Same geometry, flat
    layout = base()
    layout.top_cell().flatten(-1, True)
    write(layout, folder, "flat.gds")

    # One wire and its via added
    layout = base()
    top = layout.top_cell()
    top.shapes(layout.layer(*M2)).insert(kdb.DBox(2.0, 2.0, 6.0, 2.072))
    top.shapes(layout.layer(*V2)).insert(kdb.DBox(2.0, 2.0, 2.072, 2.072))
    write(layout, folder, "m2_v2.gds")

    # One placement of the gate moved by a track, same shape count and area
    layout = base()
    top = layout.top_cell()
    instance = next(top.each_inst())
    instance.dcell_inst = kdb.DCellInstArray(instance.cell_index, kdb.DTrans(0.0, 0.27))
    write(layout, folder, "moved.gds")

    # A label moved
    layout = base()
    labels = layout.top_cell().shapes(layout.layer(*M2_LABEL))
    labels.clear()
    labels.insert(kdb.DText("smp_valid", kdb.DTrans(2.036, 3.0)))
    write(layout, folder, "label.gds")

    # A macro placement moved
    layout = base()
    top = layout.top_cell()
    for instance in top.each_inst():
        if instance.cell.name == "fakeram_256x64":
            instance.dcell_inst = kdb.DCellInstArray(instance.cell_index, kdb.DTrans(kdb.DTrans.M90, 21.0, 0.0))
    write(layout, folder, "macro.gds")

    write(base(top_name="chives_dbf_other"), folder, "other_top.gds")
    write(base(dbu=0.001), folder, "other_dbu.gds")

    empty = kdb.Layout()
    empty.dbu = DBU
    empty.create_cell("chives_dbf")
    write(empty, folder, "empty.gds")

    layout = base()
    layout.create_cell("stray_top").shapes(layout.layer(*M1)).insert(kdb.DBox(0, 0, 1, 1))
    write(layout, folder, "two_tops.gds")

    # Cut short at a record boundary
    with open(os.path.join(folder, "base.gds"), "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data) // 2:
        position += (data[position] << 8) | data[position + 1]
    with open(os.path.join(folder, "truncated.gds"), "wb") as stream:
        stream.write(data[:position])


if __name__ == "__main__":
    main()
