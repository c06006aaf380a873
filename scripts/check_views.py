#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py - hand-off views against the final layout
# ----------------------------------------------------------------------------
"""Hold the abstract, the timing models, the parasitics and the written
constraints to the final DEF and netlist.

Every file must parse in full. A file that cannot be read, or a section
that is missing, is a failure like any mismatch.
"""

import argparse
import re
import sys

DESIGN = "chives_dbf"

# Nominal conditions of the kit's corner libraries
CORNER_CONDITIONS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}
CORNER_ORDER = ["ss", "tt", "ff"]

# Clock periods of each mode, in ps. core_clk runs at the grade's period in
# func and mbist, which --func-period gives.
SHIFT_PERIOD = 10000.0
RING_PERIOD = 10000.0
TAP_PERIOD = 20000.0
CLOCK_PORTS = {"core_clk", "ring_clk", "tap_tck"}
ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]


def mode_periods(func_period):
    grade = {"core_clk": func_period, "ring_clk": RING_PERIOD, "tap_tck": TAP_PERIOD}
    return {"func": grade, "mbist": dict(grade),
            "shift": {"core_clk": SHIFT_PERIOD, "ring_clk": RING_PERIOD, "tap_tck": TAP_PERIOD}}


class ViewError(Exception):
    pass


class Report:
    def __init__(self):
        self.faults = 0

    def fault(self, message):
        self.faults += 1
        if self.faults <= 200:
            print(f"FAIL {message}")

    def check(self, condition, good, bad):
        if condition:
            print(f"pass {good}")
        else:
            self.fault(bad)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error}")


def plain(name):
    return name.replace("\\", "").strip()


def sample(names, count=5):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


# ============================================================================
# DEF
# ============================================================================

ORIENT = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def parse_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise ViewError(f"{path}: UNITS, DIEAREA or PINS missing")
    dbu = int(units.group(1))
    die = tuple(int(value) / dbu for value in die.groups())

    pins = {}
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"- (\S+) \+ NET \S+(.*)", statement, re.S)
        if not head:
            raise ViewError(f"{path}: pin entry not understood: {statement[:60]}")
        name = plain(head.group(1))
        body = head.group(2)
        direction = re.search(r"\+ DIRECTION (\w+)", body)
        use = re.search(r"\+ USE (\w+)", body)
        shapes = set()
        for port in body.split("+ PORT")[1:]:
            layers = re.findall(r"\+ LAYER (\w+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not layers or not place or place.group(3) not in ORIENT:
                raise ViewError(f"{path}: port of pin {name} not understood")
            turn = ORIENT[place.group(3)]
            origin_x, origin_y = int(place.group(1)), int(place.group(2))
            for layer, *corners in layers:
                x0, y0, x1, y1 = (int(value) for value in corners)
                ax, ay = turn(x0, y0)
                bx, by = turn(x1, y1)
                box = (min(ax, bx) + origin_x, min(ay, by) + origin_y,
                       max(ax, bx) + origin_x, max(ay, by) + origin_y)
                shapes.add((layer, *(round(value / dbu - offset, 3)
                                     for value, offset in zip(box, (die[0], die[1], die[0], die[1])))))
        if not direction or not use or not shapes:
            raise ViewError(f"{path}: pin {name} has no direction, use or shape")
        pins[name] = {"direction": direction.group(1), "use": use.group(1), "shapes": shapes}
    if len(pins) != int(section.group(1)):
        raise ViewError(f"{path}: {len(pins)} pins read, the section gives {section.group(1)}")
    return {"die": die, "pins": pins}


# ============================================================================
# LEF
# ============================================================================

def parse_lef(path):
    text = read_text(path)
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise ViewError(f"{path}: {len(macros)} complete macros, one expected")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (-?[\d.]+) (-?[\d.]+) ;", body, re.M)
    if not size:
        raise ViewError(f"{path}: macro {name} has no SIZE")
    if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
        raise ViewError(f"{path}: macro {name} has an origin off 0 0")

    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", pin_body)
        use = re.search(r"USE (\w+) ;", pin_body)
        shapes = set()
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 6:
                    raise ViewError(f"{path}: pin {pin}: RECT line not understood: {line.strip()}")
                shapes.add((layer, *(round(float(value), 3) for value in words[1:5])))
        if not direction or not use or not shapes:
            raise ViewError(f"{path}: pin {pin} has no direction, use or shape")
        pins[plain(pin)] = {"direction": direction.group(1), "use": use.group(1), "shapes": shapes}

    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructed = set()
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                obstructed.add(layer)
    return {"name": name, "size": (float(size.group(1)), float(size.group(2))),
            "pins": pins, "obstructed": obstructed}


# ============================================================================
# Verilog netlist
# ============================================================================

CONNECTION = re.compile(r"\.[\w$]+\s*\(([^()]*)\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;", re.M)


def bits(name, high, low):
    if not high:
        return [name]
    low, high = sorted((int(high), int(low)))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def parse_netlist(path, top):
    text = read_text(path)
    module = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);\n(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ViewError(f"{path}: module {top} not found whole")
    header = {plain(name) for name in module.group(1).replace("\n", " ").split(",")}
    ports, nets = {}, set()
    for kind, high, low, name in DECLARATION.findall(module.group(2)):
        for bit in bits(plain(name), high, low):
            if kind == "wire":
                nets.add(bit)
            else:
                ports[bit] = kind
    declared = {re.sub(r"\[\d+\]$", "", bit) for bit in ports}
    if declared != header:
        raise ViewError(f"{path}: header and declarations of {top} differ: {sample(declared ^ header)}")

    # A port counts as one connection of its net
    connections = dict.fromkeys(nets, 0)
    connections.update(dict.fromkeys(ports, 1))
    for argument in CONNECTION.findall(module.group(2)):
        for net in argument.strip().strip("{}").split(","):
            net = plain(net)
            if net in connections:
                connections[net] += 1
            elif net:
                raise ViewError(f"{path}: instance pin on undeclared net {net}")
    return {"ports": ports, "nets": set(connections),
            "wired": {net for net, count in connections.items() if count >= 2}}


# ============================================================================
# Liberty timing model
# ============================================================================

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def parse_liberty(path):
    stack = []
    library = {"name": None, "attributes": {}, "cells": {}}
    cell = pin = timing = table = None
    in_values = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if in_values or (table is not None and "values" in line):
            numbers = line.split("values", 1)[-1]
            table.extend(float(value) for value in NUMBER.findall(numbers))
            in_values = not line.rstrip().endswith(");")
            continue
        group = GROUP.match(line)
        if group:
            kind, argument = group.groups()
            stack.append(kind)
            if kind == "library" and len(stack) == 1:
                library["name"] = argument
            elif kind == "cell" and len(stack) == 2:
                cell = library["cells"].setdefault(argument, {})
            elif kind == "pin" and cell is not None:
                pin = cell.setdefault(plain(argument), {"direction": None, "arcs": []})
            elif kind == "timing" and pin is not None:
                timing = {"related": None, "type": None, "delays": []}
                pin["arcs"].append(timing)
            elif kind in ("cell_rise", "cell_fall") and timing is not None:
                table = timing["delays"]
            continue
        if line.strip() == "}":
            if not stack:
                raise ViewError(f"{path}:{number}: closing brace outside any group")
            kind = stack.pop()
            if kind == "cell":
                cell = None
            elif kind == "pin":
                pin = None
            elif kind == "timing":
                timing = None
            elif kind in ("cell_rise", "cell_fall"):
                table = None
            continue
        attribute = ATTRIBUTE.match(line)
        if not attribute:
            continue
        key, value = attribute.group(1), attribute.group(2).strip()
        if len(stack) == 1:
            library["attributes"][key] = value
        elif pin is not None and timing is None and key == "direction":
            pin["direction"] = value
        elif timing is not None and key == "related_pin":
            timing["related"] = value
        elif timing is not None and key == "timing_type":
            timing["type"] = value
    if stack or library["name"] is None:
        raise ViewError(f"{path}: the library is not closed or has no name")
    return library


# ============================================================================
# SPEF
# ============================================================================

def parse_spef(path):
    names, nets, ports, design = {}, set(), {}, None
    section = None
    try:
        stream = open(path)
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET "):
                section = "nets"
                net = line.split()[1]
                nets.add(plain(names.get(net, net)))
            elif section == "names" and line.startswith("*"):
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif section == "ports" and line.strip() and not line.startswith("*"):
                port, direction = line.split()[:2]
                ports[plain(names.get(port, port))] = direction
            elif section in ("names", "ports") and not line.strip():
                section = None
    if design is None or not nets:
        raise ViewError(f"{path}: no *DESIGN line or no *D_NET")
    return {"design": design, "nets": nets, "ports": ports}


# ============================================================================
# SDC
# ============================================================================

PORTS = re.compile(r"\[get_ports (?:\{([^}]*)\}|([^\s\]{}]+))\]")


def parse_sdc(path):
    text = read_text(path).replace("\\\n", " ")
    clocks = {}
    for name, period in re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", text, re.M):
        clocks[name] = float(period)
    driven, named = set(), set()
    for line in text.splitlines():
        for braced, bare in PORTS.findall(line):
            ports = {plain(port) for port in (braced or bare).split()}
            named |= ports
            if line.startswith("set_driving_cell "):
                driven |= ports
    return {"clocks": clocks, "driven": driven, "ports": named}


# ============================================================================
# Checks
# ============================================================================

def check_netlist(report, layout, netlist):
    directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    signal = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    report.check(set(signal) == set(netlist["ports"]),
                 f"netlist top has the {len(signal)} signal pins of the DEF",
                 f"netlist top and DEF pins differ: {sample(set(signal) ^ set(netlist['ports']))}")
    wrong = [name for name, kind in netlist["ports"].items()
             if name in signal and directions[kind] != signal[name]["direction"]]
    report.check(not wrong, "netlist port directions equal the DEF's",
                 f"netlist direction differs from the DEF at {sample(wrong)}")


def check_lef(report, layout, abstract):
    die = layout["die"]
    width, height = round(die[2] - die[0], 3), round(die[3] - die[1], 3)
    report.check(abstract["name"] == DESIGN, f"LEF macro {DESIGN}",
                 f"LEF macro is {abstract['name']}, not {DESIGN}")
    report.check(abstract["size"] == (width, height), f"LEF size {width} x {height} um equals the DEF die",
                 f"LEF size {abstract['size'][0]} x {abstract['size'][1]} um, DEF die {width} x {height} um")
    names, lef_names = set(layout["pins"]), set(abstract["pins"])
    report.check(names == lef_names, f"LEF has the {len(names)} pins of the DEF",
                 f"LEF and DEF pins differ: {sample(names ^ lef_names)}")
    wrong = {"direction": [], "use": [], "shapes": []}
    for name in names & lef_names:
        for key in wrong:
            if layout["pins"][name][key] != abstract["pins"][name][key]:
                wrong[key].append(name)
    labels = {"direction": "direction", "use": "use", "shapes": "shape"}
    for key, found in wrong.items():
        report.check(not found, f"LEF pin {labels[key]} equals the DEF's for every pin",
                     f"LEF pin {labels[key]} differs from the DEF at {sample(found)}")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = abstract["pins"].get(net)
        report.check(pin is not None and pin["use"] == use,
                     f"LEF power pin {net} ({use}, {len(pin['shapes']) if pin else 0} shapes)",
                     f"LEF has no {use} pin {net}")
    missing = [layer for layer in ROUTING_LAYERS if layer not in abstract["obstructed"]]
    report.check(not missing, "LEF obstructs M1 to M9", f"LEF leaves {sample(missing)} without obstruction")


def clock_to_output(library):
    worst = 0.0
    for pin in library["cells"][DESIGN].values():
        for arc in pin["arcs"]:
            if arc["type"] in ("rising_edge", "falling_edge") and arc["related"] in CLOCK_PORTS:
                worst = max([worst] + arc["delays"])
    return worst


def check_liberty(report, corner, library, netlist):
    expected_name = f"{DESIGN}_{corner}"
    report.check(library["name"] == expected_name, f"{corner} Liberty is library {expected_name}",
                 f"{corner} Liberty is library {library['name']}, not {expected_name}")
    report.check(list(library["cells"]) == [DESIGN], f"{corner} Liberty holds the one cell {DESIGN}",
                 f"{corner} Liberty holds the cells {sample(library['cells'])}")
    if DESIGN not in library["cells"]:
        return
    voltage, temperature = CORNER_CONDITIONS[corner]
    try:
        found = (float(library["attributes"]["nom_voltage"]), float(library["attributes"]["nom_temperature"]))
    except (KeyError, ValueError):
        found = None
    report.check(found == (voltage, temperature), f"{corner} Liberty at {voltage} V and {temperature:g} C",
                 f"{corner} Liberty nominal conditions are {found}, {voltage} V and {temperature:g} C expected")
    pins = library["cells"][DESIGN]
    ports = netlist["ports"]
    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports)
    report.check(not missing and not extra, f"{corner} Liberty has the {len(ports)} ports of the netlist",
                 f"{corner} Liberty misses {sample(missing) or 'none'}, adds {sample(extra) or 'none'}")
    wrong = [name for name, kind in ports.items() if name in pins and pins[name]["direction"] != kind]
    report.check(not wrong, f"{corner} Liberty port directions equal the netlist's",
                 f"{corner} Liberty direction differs from the netlist at {sample(wrong)}")


def check_corner_order(report, libraries):
    delays = {corner: clock_to_output(library) for corner, library in libraries.items() if DESIGN in library["cells"]}
    order = [corner for corner in CORNER_ORDER if corner in delays]
    text = ", ".join(f"{corner} {delays[corner]:.1f} ps" for corner in order)
    falling = all(delays[slow] > delays[fast] and delays[fast] > 0 for slow, fast in zip(order, order[1:]))
    report.check(len(order) == len(CORNER_ORDER) and falling,
                 f"worst clock-to-output falls from slow to fast: {text}",
                 f"worst clock-to-output does not fall from slow to fast: {text}")


def check_spef(report, path, spef, netlist):
    report.check(spef["design"] == DESIGN, f"{path} is of {DESIGN}", f"{path} is of {spef['design']}")
    missing = netlist["wired"] - spef["nets"]
    single = len(netlist["nets"] - netlist["wired"])
    report.check(not missing, f"{path} names all {len(netlist['wired'])} nets of two or more connections "
                              f"({single} nets of one pin or none carry no wire)",
                 f"{path} misses {len(missing)} nets of the netlist: {sample(missing)}")
    directions = {"input": "I", "output": "O", "inout": "B"}
    wrong = [name for name, kind in netlist["ports"].items() if spef["ports"].get(name) != directions[kind]]
    report.check(not wrong, f"{path} lists every port with its direction",
                 f"{path} port missing or of the wrong direction: {sample(wrong)}")


def check_sdc(report, path, sdc, netlist, modes):
    mode = re.search(r"_([a-z]+)\.sdc$", path)
    periods = modes.get(mode.group(1)) if mode else None
    if periods is None:
        report.fault(f"{path}: mode not known from the file name")
        return
    report.check(sdc["clocks"] == periods, f"{path} clocks {sample(f'{n} {p:g}' for n, p in periods.items())} ps",
                 f"{path} clocks are {sdc['clocks']}, {periods} expected")
    unknown = sdc["ports"] - set(netlist["ports"])
    report.check(not unknown, f"{path} names only ports of the netlist", f"{path} names unknown ports {sample(unknown)}")
    inputs = {name for name, kind in netlist["ports"].items() if kind == "input"}
    undriven = inputs - sdc["driven"]
    report.check(not undriven, f"{path} gives every input a driving cell",
                 f"{path} gives no driving cell to {sample(undriven)}")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the final layout.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--func-period", type=float, required=True, metavar="PS",
                        help="core_clk period of func and mbist in ps")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--spef", action="append", required=True)
    parser.add_argument("--sdc", action="append", required=True)
    arguments = parser.parse_args()
    if not 0 < arguments.func_period < SHIFT_PERIOD:
        parser.error(f"--func-period {arguments.func_period:g} ps is not a core clock period")
    modes = mode_periods(arguments.func_period)

    report = Report()
    try:
        layout = parse_def(arguments.layout)
        netlist = parse_netlist(arguments.netlist, DESIGN)
        check_netlist(report, layout, netlist)
        check_lef(report, layout, parse_lef(arguments.lef))

        libraries = {}
        for entry in arguments.lib:
            corner, _, path = entry.partition("=")
            if corner not in CORNER_CONDITIONS or not path:
                raise ViewError(f"--lib {entry}: give CORNER=FILE with a corner of {sample(CORNER_CONDITIONS)}")
            libraries[corner] = parse_liberty(path)
            check_liberty(report, corner, libraries[corner], netlist)
        check_corner_order(report, libraries)

        for path in arguments.spef:
            check_spef(report, path, parse_spef(path), netlist)
        for path in arguments.sdc:
            check_sdc(report, path, parse_sdc(path), netlist, modes)
    except ViewError as error:
        print(f"FAIL {error}")
        print("check_views: FAIL, a view could not be read")
        return 1

    if report.faults:
        print(f"check_views: FAIL, {report.faults} faults")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
