#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_compare.py - class tables of power_breakdown.py side by side
# ----------------------------------------------------------------------------
"""Print the classes of several breakdown tables (LABEL=FILE) in one table,
with each table's change against the first. A class that a table lacks
counts as 0 mW there; a file that is not a breakdown table stops the
script. --rst writes the table as reStructuredText."""

import argparse
import sys


def read(path):
    rows = {}
    with open(path) as stream:
        if stream.readline().rstrip("\n") != "class\tmW":
            sys.exit(f"power_compare: {path} is not a breakdown table")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                rows[fields[0]] = float(fields[1])
            except (IndexError, ValueError):
                sys.exit(f"power_compare: unread line {number} of {path}")
    if "total" not in rows:
        sys.exit(f"power_compare: {path} has no total")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("tables", nargs="+", help="LABEL=FILE, the first is the base")
    parser.add_argument("--rst", action="store_true")
    args = parser.parse_args()
    labels, tables = [], []
    for item in args.tables:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"power_compare: {item} is not LABEL=FILE")
        labels.append(label)
        tables.append(read(path))
    order = []
    for table in tables:
        for name in table:
            if name not in order and name != "total":
                order.append(name)
    order.append("total")
    head = ["Class"] + [labels[0]] + [f"{label} (change)" for label in labels[1:]]
    lines = []
    for name in order:
        base = tables[0].get(name, 0.0)
        cells = [name, f"{base:.3f}"]
        for table in tables[1:]:
            value = table.get(name, 0.0)
            cells.append(f"{value:.3f} ({value - base:+.3f})")
        lines.append(cells)
    widths = [max(len(row[i]) for row in [head] + lines) for i in range(len(head))]
    if args.rst:
        rule = "  ".join("=" * width for width in widths)
        print(rule)
        print("  ".join(cell.ljust(width) for cell, width in zip(head, widths)).rstrip())
        print(rule)
        for row in lines:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        print(rule)
    else:
        for row in [head] + lines:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


if __name__ == "__main__":
    main()
