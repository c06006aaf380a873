#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_part.py - lane count, macros and cells of the part
# ----------------------------------------------------------------------------
"""Hold the build's package and synthesized netlist to the three-lane part.

The package must set LANES to the part's count, the netlist must hold
exactly the part's macros, and its cells must lie within a band around
the lane study's count. Cells are counted as the synthesis log's FLOW-040
figure counts them: every instance in the netlist's one module, standard
cells of every threshold flavour, tie cells and macros alike. With --log
the count must equal that figure.
"""

import argparse
import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
DECLARATIONS = {"module", "input", "output", "inout", "wire", "reg", "assign",
                "supply0", "supply1", "tri", "parameter", "localparam"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
LANES = re.compile(r"^\s*localparam\s+int\s+LANES\s*=\s*([^;]*);", re.M)
LOG_CELLS = re.compile(r"\[FLOW-040\] (\d+) cells")


class Report:
    def __init__(self):
        self.faults = 0

    def check(self, good, passed, failed):
        if good:
            print(f"pass {passed}")
        else:
            self.faults += 1
            print(f"FAIL {failed}")


def read_text(path, report, what):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        report.check(False, "", f"{what}: {error}")
        return None


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


# ============================================================================
# Package
# ============================================================================

def check_package(path, lanes, report):
    text = read_text(path, report, "package")
    if text is None:
        return
    found = LANES.findall(strip_comments(text))
    if len(found) != 1:
        report.check(False, "", f"package: {path} sets LANES {len(found)} times, once expected")
        return
    value = found[0].strip()
    if not value.isdigit():
        report.check(False, "", f"package: {path} sets LANES to '{value}', not a number")
        return
    report.check(int(value) == lanes, f"package: {path} sets LANES = {value}",
                 f"package: {path} sets LANES = {value}, the part has {lanes}")


# ============================================================================
# Netlist
# ============================================================================

def count_instances(path, report):
    """Masters of every instance in the netlist's one module, or None."""
    text = read_text(path, report, "netlist")
    if text is None:
        return None
    masters = {}
    modules = 0
    for number, statement in enumerate(strip_comments(text).split(";"), 1):
        statement = re.sub(r"^(\s*endmodule\b)+", "", statement).strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        keyword = words[0].split("(")[0]
        if keyword == "module":
            modules += 1
        if keyword in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            report.check(False, "", f"netlist: statement {number} not understood: '{statement[:60]}'")
            return None
        masters[match[1]] = masters.get(match[1], 0) + 1
    if modules != 1:
        report.check(False, "", f"netlist: {path} holds {modules} modules, one flat module expected")
        return None
    return masters


def check_netlist(path, macros, study_cells, band_pct, log, report):
    masters = count_instances(path, report)
    if masters is None:
        return
    cells = sum(masters.values())
    found = {master: count for master, count in masters.items() if not STANDARD_CELL.search(master)}

    # Macros, exactly the part's kinds and counts
    wanted = ", ".join(f"{count} {master}" for master, count in macros.items())
    held = ", ".join(f"{found.get(master, 0)} {master}" for master in macros)
    others = ", ".join(f"{count} {master}" for master, count in found.items() if master not in macros)
    total = sum(found.values())
    text = f"netlist: {total} macros ({held}{', and ' + others if others else ''})"
    report.check(found == macros, f"{text}", f"{text}, the part has {sum(macros.values())} ({wanted})")

    # Cells against the lane study
    low, high = study_cells * (1 - band_pct / 100.0), study_cells * (1 + band_pct / 100.0)
    change = 100.0 * (cells - study_cells) / study_cells
    text = f"cells: {cells} in the netlist, {change:+.1f}% against the lane study's {study_cells}"
    report.check(low <= cells <= high, f"{text}, within {band_pct:g}%",
                 f"{text}, outside {band_pct:g}% ({low:.0f} to {high:.0f})")

    # The same count as the synthesis log's
    if log:
        text = read_text(log, report, "log")
        if text is None:
            return
        figures = LOG_CELLS.findall(text)
        if len(figures) != 1:
            report.check(False, "", f"log: {log} gives the FLOW-040 cell figure {len(figures)} times, once expected")
            return
        report.check(int(figures[0]) == cells, f"log: {log} counts {figures[0]} cells, as counted here",
                     f"log: {log} counts {figures[0]} cells, the netlist {cells}, so it differs from the synthesis log's")


# ============================================================================
# Main
# ============================================================================

def macro_counts(text):
    counts = {}
    for item in text.split():
        master, _, count = item.partition("=")
        if not count.isdigit():
            raise argparse.ArgumentTypeError(f"'{item}' is not MASTER=COUNT")
        counts[master] = int(count)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--package", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--macros", type=macro_counts, required=True, help="'MASTER=COUNT ...'")
    parser.add_argument("--study-cells", type=int, required=True)
    parser.add_argument("--band-pct", type=float, required=True)
    parser.add_argument("--log")
    args = parser.parse_args()

    report = Report()
    check_package(args.package, args.lanes, report)
    check_netlist(args.netlist, args.macros, args.study_cells, args.band_pct, args.log, report)
    if report.faults:
        print(f"check_part: FAIL ({report.faults} faults)")
        sys.exit(1)
    print("check_part: PASS")


if __name__ == "__main__":
    main()
