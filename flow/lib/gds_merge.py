# ----------------------------------------------------------------------
# gds_merge.py - stream a DEF with the cells' own layouts
# ----------------------------------------------------------------------
"""Reads the final DEF with the technology's layer map, replaces each
standard cell's LEF abstract by its layout from the kit's GDS, and writes
the merged GDS. Macros without a layout stay as their abstracts."""

import os
import sys

import klayout.db as db


def main():
    platform = os.environ["PLATFORM_DIR"]
    def_path, gds_path = sys.argv[1], sys.argv[2]
    lefs = sys.argv[3:]

    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # Cell layouts from the kit, one library per threshold flavour
    replaced = 0
    for vt in ("R", "L", "SL"):
        library = db.Layout()
        library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
        for source in library.each_cell():
            target = layout.cell(source.name)
            if target is None or target.cell_index() == top.cell_index():
                continue
            target.clear()
            target.copy_tree(source)
            replaced += 1

    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.is_empty():
            missing.append(cell.name)
    if missing:
        print("gds_merge: cells without a layout: " + " ".join(sorted(missing)[:20]))

    layout.write(gds_path)
    print(f"gds_merge: {replaced} cell layouts merged, wrote {gds_path}")


if __name__ == "__main__":
    main()
