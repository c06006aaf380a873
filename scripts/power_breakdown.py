#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py - power of a layout by class and by unit
# ----------------------------------------------------------------------------
"""Split the instance powers of a power run into classes that add up.

Inputs: a table of instance powers (instance, cell, internal, switching,
leakage and total in watts), the layout's DEF for its connections, the cell
and macro LEFs for pin directions, the typical-corner Liberty files for the
clock-pin energy of the registers, the switching activity of the run
(the sign-off's Tcl file of pin densities, or the net lines of
scripts/saif_activity.py) and the SRAM figures.

Classes:
  SRAMs             the specification's figures and the nets that they drive
  clock network     tree buffers and inverters, clock gates, every cell that
                    drives a clock pin, and the registers' clock-pin
                    internal power (Liberty energy times clock activity)
  register data     the rest of the registers' internal and switching power
  hold buffers      cells of the hold stages
  spares            the spare groups
  leakage           leakage of every cell but the SRAMs
  port buffers      input and output buffers of the ports
  fill and taps     fill, decap, tap and end cells
  logic: UNIT       combinational cells whose fan-out cone reaches registers
                    or macros of that unit only
  logic: shared     cones that reach several units
  logic: ports      cones that reach output ports only

Any cell that falls in no class stops the script, as does a cell of the
table that the DEF lacks, a register master without clock-pin energy or
an activity file that names no clock pin.
"""

import argparse
import collections
import gzip
import re
import sys

UNITS = [
    ("staging", r"u_smp_stage\."),
    ("rotation lanes", r"g_lane\[\d+\]\.u_rot_lane\."),
    ("MAC lanes", r"g_lane\[\d+\]\.u_mac_lane\."),
    ("beam tree", r"u_beam_tree\."),
    ("rounding", r"u_out_round\."),
    ("memory control", r"u_coef_mem\."),
    ("bus stage 1", r"u_dlb_stage1\."),
    ("bus stage 2", r"u_dlb_stage2\."),
    ("ring", r"u_ring_node\."),
    ("TAP", r"u_tap_ctrl\."),
    ("BIST", r"u_mbist_ctrl\."),
    ("reset synchronizers", r"u_(core|ring)_rst_sync\."),
]
UNIT_RES = [(name, re.compile(pattern)) for name, pattern in UNITS]

SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|ASYNC)")
MACRO = re.compile(r"^fakeram")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL|FILLERxp)")
FILL_NAME = re.compile(r"^(FILLER_|PHY_EDGE_ROW_|TAP_TAPCELL_ROW_)")
HOLD = re.compile(r"^(hold|routed_hold)\d*")
SPARE = re.compile(r"^spare_g\d+_")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
CLOCK_NAME = re.compile(r"^(clkbuf|clkinv|clkload|clkgate)")
CLOCK_PINS = {"CLK", "clk"}


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def unit_of(name):
    for unit, pattern in UNIT_RES:
        if pattern.match(name):
            return unit
    return None


def read_lefs(paths):
    """Pin directions of every macro in the LEF files."""
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    if not directions:
        fail("the LEF files hold no macro")
    return directions


def read_def(path):
    """Instances with their masters, and the connections of every net."""
    masters = {}
    nets = []
    section = None
    pending = ""
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            pending += " " + stripped
            if not stripped.endswith(";"):
                continue
            record, pending = pending.strip(), ""
            if section == "components":
                words = record.split()
                if len(words) < 3 or words[0] != "-":
                    fail(f"unread component in {path}: {record[:80]}")
                masters[words[1].replace("\\", "")] = words[2]
            else:
                head = record.split("+", 1)[0]
                words = head.split()
                if len(words) < 2 or words[0] != "-":
                    fail(f"unread net in {path}: {record[:80]}")
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                nets.append((words[1].replace("\\", ""),
                             [(inst.replace("\\", ""), pin) for inst, pin in pins]))
    if not masters or not nets:
        fail(f"{path} has no COMPONENTS or NETS section")
    return masters, nets


def read_instances(path):
    rows = {}
    with open(path) as stream:
        head = stream.readline().rstrip("\n").split("\t")
        if head[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} is not a table of instance powers")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unread line {number} of {path}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"unread line {number} of {path}")
            rows[fields[0].replace("\\", "")] = (fields[1], *values)
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_liberty_clock_energy(paths, masters):
    """Energy of one edge at each register's clock pin (fJ): the rising and
    falling tables of every supply pin summed for each state of the cell
    (its 'when' condition), at an input slew of 20 ps, and the mean of the
    states taken, each state counting alike."""
    wanted = set(masters)
    energy = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell \((\S+?)\) \{", text):
            master = match.group(1)
            if master not in wanted:
                continue
            start = match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            pin = re.search(r"\n\s*pin \((CLK|clk)\) \{", body)
            if not pin:
                continue
            pin_body = body[pin.end():]
            stop = re.search(r"\n\s*pin \(", pin_body)
            pin_body = pin_body[:stop.start()] if stop else pin_body
            states = collections.defaultdict(float)
            groups = pin_body.split("internal_power ()")[1:]
            for group in groups:
                when = re.search(r'when : "([^"]*)"', group)
                state = when.group(1) if when else ""
                tables = re.findall(r"(rise_power|fall_power) \([^)]*\) \{(.*?)\}", group, re.S)
                if len(tables) != 2:
                    fail(f"{path}: {master}/CLK has a power group without its two tables")
                for kind, table in tables:
                    index = re.search(r'index_1 \("([^"]*)"\)', table)
                    values = re.search(r'values \(\s*\\?\s*"([^"]*)"', table)
                    if not values:
                        fail(f"{path}: unread power table of {master}/CLK")
                    numbers = [float(v) for v in values.group(1).split(",")]
                    if index:
                        slews = [float(v) for v in index.group(1).split(",")]
                        numbers = [interpolate(slews, numbers, 20.0)]
                    states[state] += numbers[0] / 2
            if not states:
                fail(f"{path}: {master} has no clock-pin power tables")
            energy[master] = sum(states.values()) / len(states)
    missing = wanted - set(energy)
    if missing:
        fail("no clock-pin energy for " + " ".join(sorted(missing)))
    return energy


def interpolate(xs, ys, x):
    if x <= xs[0]:
        return ys[0]
    for (x0, y0), (x1, y1) in zip(zip(xs, ys), zip(xs[1:], ys[1:])):
        if x <= x1:
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    return ys[-1]


def read_activity(path):
    """Transitions per second of every pin or net named by the file."""
    density = {}
    if path.endswith(".txt"):
        # scripts/saif_activity.py: '{net} density duty', transitions per ns
        pattern = re.compile(r"^\{(\S+)\} (\S+) (\S+)$")
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                match = pattern.match(line.rstrip("\n"))
                if not match:
                    fail(f"unread line {number} of {path}")
                density[match.group(1).replace("\\", "")] = float(match.group(2)) * 1e9
        kind = "net"
    else:
        # One line of density and duty for each pin, then the loop that
        # applies them, which is not read
        pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
        applier = False
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                match = pattern.match(line.rstrip("\n"))
                if match and not applier:
                    density[match.group(1).replace("\\", "")] = float(match.group(2))
                elif line.startswith("foreach ") and density and not applier:
                    applier = True
                elif not applier or "::so::activity(" in line and line.startswith("set "):
                    fail(f"unread line {number} of {path}")
        if not applier:
            fail(f"{path} ends before the loop that applies its densities")
        kind = "pin"
    if not density:
        fail(f"{path} names no activity")
    return density, kind


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--instances", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-mw", nargs="+", required=True, help="MASTER=MW")
    parser.add_argument("--output", required=True)
    parser.add_argument("--cells", help="write the class of every cell to this file")
    args = parser.parse_args()

    macro_mw = {}
    for item in args.macro_mw:
        master, _, value = item.partition("=")
        try:
            macro_mw[master] = float(value)
        except ValueError:
            fail(f"unread SRAM figure {item}")

    rows = read_instances(args.instances)
    masters, nets = read_def(args.def_path)
    directions = read_lefs(args.lef)
    density, kind = read_activity(args.activity)

    missing = [name for name in rows if name not in masters]
    if missing:
        fail(f"{len(missing)} instances of the table are not in the DEF, such as {missing[0]}")

    def direction(inst, pin):
        master = masters.get(inst)
        if master is None:
            fail(f"net pin of unknown instance {inst}")
        if master not in directions or pin not in directions[master]:
            fail(f"no direction for {master}/{pin}")
        return directions[master][pin]

    # Driver and loads of every net; ports count as loads of the nets
    # that drive them out
    loads = collections.defaultdict(list)
    driven_by = {}
    clock_driver = set()
    clock_net = {}
    for net, pins in nets:
        driver = None
        sinks = []
        for inst, pin in pins:
            if inst == "PIN":
                sinks.append(("PORT", pin))
                continue
            if direction(inst, pin) == "OUTPUT":
                driver = inst
            else:
                sinks.append((inst, pin))
        if driver is None:
            continue
        driven_by[net] = driver
        for sink in sinks:
            loads[driver].append(sink)
            if sink[1] in CLOCK_PINS and sink[0] != "PORT":
                clock_driver.add(driver)
                clock_net[sink[0]] = net

    sequential = {name for name, master in masters.items() if SEQUENTIAL.match(master)}
    macros = {name for name, master in masters.items() if MACRO.match(master)}

    # A clock gate that synthesis inferred has a generated name: it counts
    # for the unit of the registers behind it, through the tree's cells
    gate_units = {}

    def unit_of_sink(sink):
        unit = unit_of(sink)
        if unit or not masters[sink].startswith("ICG"):
            return unit
        if sink not in gate_units:
            found = set()
            stack, seen = [sink], set()
            while stack:
                inst = stack.pop()
                for load, pin in loads.get(inst, []):
                    if load == "PORT" or load in seen:
                        continue
                    seen.add(load)
                    if load in sequential:
                        found.add(unit_of(load))
                    elif CLOCK_NAME.match(load) or masters[load].startswith(("BUF", "INV")):
                        stack.append(load)
            gate_units[sink] = found.pop() if len(found) == 1 and None not in found else None
        return gate_units[sink]

    # Units reached by each combinational cell's cone
    reach = {}

    def reached(start):
        stack = [(start, False)]
        while stack:
            inst, expanded = stack.pop()
            if inst in reach:
                continue
            if expanded:
                found = set()
                for sink, pin in loads.get(inst, []):
                    if sink == "PORT":
                        found.add("ports")
                    elif sink in sequential or sink in macros:
                        unit = unit_of_sink(sink)
                        found.add(unit if unit else "top:" + sink)
                    else:
                        found |= reach.get(sink, set())
                reach[inst] = found
                continue
            stack.append((inst, True))
            for sink, pin in loads.get(inst, []):
                if sink != "PORT" and sink not in sequential and sink not in macros and sink not in reach:
                    stack.append((sink, False))
        return reach[start]

    seq_masters = {masters[name] for name in sequential if name in rows}
    energy = read_liberty_clock_energy(args.liberty, seq_masters)

    classes = collections.defaultdict(float)
    cell_class = {}
    unclassed = []
    no_clock = []
    for name, (cell, internal, switching, leakage, total) in rows.items():
        dynamic = internal + switching
        if name in macros:
            classes["SRAMs"] += switching
            cell_class[name] = "SRAMs"
            continue
        classes["leakage"] += leakage
        if FILL.match(cell) or FILL_NAME.match(name):
            label = "fill and taps"
        elif SPARE.match(name):
            label = "spares"
        elif HOLD.match(name):
            label = "hold buffers"
        elif name in sequential and not cell.startswith("ICG"):
            pin = name + ".CLK"
            if kind == "pin":
                rate = density.get(pin)
            else:
                rate = density.get(clock_net.get(name, ""))
            if rate is None:
                no_clock.append(name)
                rate = 0.0
            clock_part = energy[cell] * 1e-15 * rate
            clock_part = min(clock_part, internal)
            classes["clock network"] += clock_part
            classes["register data"] += dynamic - clock_part
            cell_class[name] = "register"
            continue
        elif cell.startswith("ICG") or CLOCK_NAME.match(name) or name in clock_driver:
            label = "clock network"
        elif PORT_BUFFER.match(name):
            label = "port buffers"
        elif name in masters:
            units = reached(name)
            tops = {u for u in units if u.startswith("top:")}
            if tops:
                unclassed.append(f"{name} reaches {sorted(tops)[0][4:]}, a register of no unit")
                continue
            if not units:
                label = "logic: unread"
            elif units == {"ports"}:
                label = "logic: ports"
            else:
                named = units - {"ports"}
                label = "logic: " + (named.pop() if len(named) == 1 else "shared")
        else:
            unclassed.append(name)
            continue
        classes[label] += dynamic
        cell_class[name] = label

    if no_clock:
        fail(f"{len(no_clock)} registers have no clock activity, such as {no_clock[0]}")
    if unclassed:
        fail(f"{len(unclassed)} cells fall in no class, such as {unclassed[0]}")

    for master, figure in macro_mw.items():
        count = sum(1 for name in macros if masters[name] == master)
        if count == 0:
            fail(f"no SRAM of master {master} in the DEF")
        classes["SRAMs"] += count * figure * 1e-3
    unknown = {masters[name] for name in macros} - set(macro_mw)
    if unknown:
        fail("no figure for SRAM master " + " ".join(sorted(unknown)))

    # The table's total, with each SRAM's own internal and leakage power
    # replaced by its figure
    total_w = sum(row[4] for row in rows.values()) + sum(
        macro_mw[masters[name]] * 1e-3 - rows[name][1] - rows[name][3] for name in macros if name in rows)
    added = sum(classes.values())
    if abs(added - total_w) > 1e-9 * max(1.0, total_w) + 1e-9:
        fail(f"classes add up to {added * 1e3:.4f} mW, the table to {total_w * 1e3:.4f} mW")

    order = ["SRAMs", "clock network", "register data", "hold buffers", "spares", "leakage",
             "port buffers", "fill and taps"] + [f"logic: {unit}" for unit, _ in UNITS] + \
            ["logic: shared", "logic: ports", "logic: unread"]
    extra = sorted(set(classes) - set(order))
    with open(args.output, "w") as stream:
        stream.write("class\tmW\n")
        for label in order + extra:
            if label in classes:
                stream.write(f"{label}\t{classes[label] * 1e3:.4f}\n")
        stream.write(f"total\t{added * 1e3:.4f}\n")
    if args.cells:
        with open(args.cells, "w") as stream:
            for name in sorted(cell_class):
                stream.write(f"{name}\t{cell_class[name]}\n")
    for label in order + extra:
        if label in classes:
            print(f"{label:28s} {classes[label] * 1e3:9.4f} mW")
    print(f"{'total':28s} {added * 1e3:9.4f} mW")


if __name__ == "__main__":
    main()
