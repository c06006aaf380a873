#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# inventory.py - spare cell groups of the final layout
# ----------------------------------------------------------------------------
"""Usage:
  inventory.py check --def DEF --lef LEF... --units UNITS --dont-use PATTERNS
                     --output TSV [--patch-list FILE [--strict]]
  inventory.py nearest --def DEF --lef LEF... (--cell NAME | --point X Y)
                       [--kind KIND] [--count N]
"""

import argparse
import math
import os
import re
import sys
from fnmatch import fnmatchcase

# ============================================================================
# Group plan
# ============================================================================

LVT = "_ASAP7_75t_L"

GROUP_PLAN = {
    "sdfh0":   "SDFHx1",
    "sdfh1":   "SDFHx1",
    "ao22":    "AO22x1",
    "aoi22":   "AOI22x1",
    "oai22":   "OAI22x1",
    "nand2_0": "NAND2x1",
    "nand2_1": "NAND2x1",
    "nor2_0":  "NOR2x1",
    "nor2_1":  "NOR2x1",
    "and2":    "AND2x2",
    "or2":     "OR2x2",
    "xor2":    "XOR2x1",
    "inv0":    "INVx2",
    "inv1":    "INVx2",
    "buf0":    "BUFx2",
    "buf1":    "BUFx2",
    "tielo0":  "TIELOx1",
    "tielo1":  "TIELOx1",
}

# A group beside the TAP swaps its second scan flop for a flop with
# asynchronous set and reset, held idle by a tie-high of its own
TAP_PLAN = {cell: kind for cell, kind in GROUP_PLAN.items() if cell != "sdfh1"}
TAP_PLAN.update({"dffasr0": "DFFASRHQNx1", "tiehi": "TIEHIx1"})

FLOP_KINDS  = {"SDFHx1", "DFFASRHQNx1"}
RESET_KINDS = {"DFFASRHQNx1"}
TIE_KINDS   = {"TIELOx1": "low", "TIEHIx1": "high"}
TIE_NETS    = {"tielo0": "lo0", "tielo1": "lo1", "tiehi": "hi"}
HIGH_PINS   = {"SETN", "RESETN"}

# Synthesis never maps SDFHx1 (SDF* is on the don't-use list) because the
# scan stage swaps every DFFHQNx1 for it, so a spare SDFHx1 is tested as
# the DFFHQNx1 that it stands for.
SYNTHESIZED_TWIN = {"SDFHx1": "DFFHQNx1"}

# Grid groups stand at the centres of a 7 x 3 grid over the core
GRID = (7, 3)

# Reach in um, centre to centre, and the spares that a register needs
CELL_REACH  = 40.0
UNIT_REACH  = 20.0
UNIT_FLOPS  = 2
UNIT_GATES  = 8

SPARE    = re.compile(r"^spare_(g\d+)_(\w+)$")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC)")
FAULT_LINES = 20


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def kind_of(master):
    return master.split("_ASAP7")[0]


# ============================================================================
# LEF
# ============================================================================

def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            with open(path) as stream:
                lines = stream.readlines()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")

        name = macro = pin = None
        definitions = False
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]

            # Property definitions also start lines with MACRO
            if key == "PROPERTYDEFINITIONS" or definitions:
                definitions = words != ["END", "PROPERTYDEFINITIONS"]
                continue

            if key == "MACRO":
                if macro is not None:
                    raise InputError(f"{path}:{number}: macro {name} is not closed")
                name = words[1]
                macro = {"class": "", "size": None, "pins": {}}
            elif macro is None:
                continue
            elif key == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin is not None:
                if key == "DIRECTION":
                    macro["pins"][pin]["direction"] = words[1]
                elif key == "USE":
                    macro["pins"][pin]["use"] = words[1]
                elif key == "END" and words[1:2] == [pin]:
                    pin = None
            elif key == "CLASS":
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{path}:{number}: SIZE line not understood")
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "END" and words[1:2] == [name]:
                if macro["size"] is None:
                    raise InputError(f"{path}: macro {name} has no SIZE")
                macros[name] = macro
                name = macro = None
        if macro is not None:
            raise InputError(f"{path}: macro {name} is not closed")

    if not macros:
        raise InputError("no macro in the LEF files")
    return macros


# ============================================================================
# DEF
# ============================================================================

ROTATED = {"E", "W", "FE", "FW"}


def read_def(path, macros):
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}")

    dbu = None
    rows = []
    declared = {}
    components = {}
    nets = {}
    section = None
    statement = []
    net = None
    mode = None
    with stream:
        for number, line in enumerate(stream, 1):
            if section is None:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    dbu = int(words[3])
                elif words[:1] == ["ROW"]:
                    if len(words) < 13 or words[6] != "DO" or words[10] != "STEP":
                        raise InputError(f"{path}:{number}: row not understood")
                    rows.append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
                elif words[:1] in (["COMPONENTS"], ["NETS"], ["SPECIALNETS"]):
                    section = words[0]
                    declared[section] = int(words[1])
                continue

            if line.startswith("END "):
                if line.split()[1] != section or statement or net is not None:
                    raise InputError(f"{path}:{number}: {section} does not end cleanly")
                section = None
                continue

            # Components, one statement over one or more lines
            if section == "COMPONENTS":
                statement += line.split()
                if not statement or statement[-1] != ";":
                    continue
                if statement[0] != "-" or len(statement) < 4:
                    raise InputError(f"{path}:{number}: component not understood")
                name, master = statement[1], statement[2]
                place = None
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "COVER"):
                        try:
                            place = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                        except (IndexError, ValueError):
                            raise InputError(f"{path}:{number}: place of {name} not understood")
                components[name] = {"master": master, "place": place}
                statement = []
                continue

            # Nets: connections up to the first +, then only USE and the end
            if net is None:
                words = line.split()
                if not words:
                    continue
                if words[0] != "-" or len(words) < 2:
                    raise InputError(f"{path}:{number}: net not understood")
                net = {"name": words[1], "pins": [], "use": "SIGNAL", "special": section == "SPECIALNETS"}
                words = words[2:]
                mode = "pins"
            elif mode == "pins":
                words = line.split()
            else:
                if "USE" in line:
                    words = line.split()
                    for index, word in enumerate(words[:-1]):
                        if word == "USE":
                            net["use"] = words[index + 1]
                if line.rstrip().endswith(";"):
                    nets[net["name"]] = net
                    net = None
                continue

            index = 0
            while index < len(words):
                word = words[index]
                if mode == "pins" and word == "(":
                    try:
                        close = words.index(")", index)
                    except ValueError:
                        raise InputError(f"{path}:{number}: connection not closed on its line")
                    if close - index < 3:
                        raise InputError(f"{path}:{number}: connection not understood")
                    net["pins"].append((words[index + 1], words[index + 2]))
                    index = close + 1
                    continue
                if word == "+":
                    mode = "properties"
                elif word == "USE" and index + 1 < len(words):
                    net["use"] = words[index + 1]
                elif word == ";":
                    nets[net["name"]] = net
                    net = None
                    break
                elif mode == "pins":
                    raise InputError(f"{path}:{number}: net {net['name']}: '{word}' not understood")
                index += 1

    # Whole sections only
    if dbu is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS line")
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise InputError(f"{path}: no {name} section")
    if section is not None:
        raise InputError(f"{path}: {section} is not closed")
    if len(components) != declared["COMPONENTS"]:
        raise InputError(f"{path}: {len(components)} components read, the section gives {declared['COMPONENTS']}")
    signal_nets = sum(1 for net in nets.values() if not net["special"])
    if signal_nets != declared["NETS"]:
        raise InputError(f"{path}: {signal_nets} nets read, the section gives {declared['NETS']}")

    # Core from the rows, one row pitch above the top row
    if not rows:
        raise InputError(f"{path}: no ROW lines")
    heights = sorted({y for _, y, _ in rows})
    pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
    core = (min(x for x, _, _ in rows) / dbu, heights[0] / dbu,
            max(x + width for x, _, width in rows) / dbu, (heights[-1] + pitch) / dbu)

    # Cell centres in um
    unknown = sorted({component["master"] for component in components.values()} - set(macros))
    if unknown:
        raise InputError(f"{path}: masters missing from the LEFs: {', '.join(unknown[:5])}")
    for component in components.values():
        place = component["place"]
        if place is None:
            component["centre"] = None
            continue
        width, height = macros[component["master"]]["size"]
        if place[2] in ROTATED:
            width, height = height, width
        component["centre"] = (place[0] / dbu + width / 2, place[1] / dbu + height / 2)
    return components, nets, core


def pin_nets(nets, names):
    on_pin = {}
    for net in nets.values():
        for component, pin in net["pins"]:
            if component in names:
                on_pin.setdefault((component, pin), []).append(net)
    return on_pin


# ============================================================================
# Control units
# ============================================================================

def read_units(path):
    try:
        with open(path) as stream:
            lines = stream.readlines()
    except OSError as error:
        raise InputError(f"cannot read units file {path}: {error.strerror}")

    units = []
    for number, line in enumerate(lines, 1):
        text = line.rstrip("\n")
        if not text.strip() or text.lstrip().startswith("#"):
            continue
        words = text.split()
        if text[0] in " \t":
            if not units:
                raise InputError(f"{path}:{number}: continuation line before any unit")
            units[-1]["patterns"] += words
            continue
        if len(words) < 3 or words[1] not in ("any", "reset"):
            raise InputError(f"{path}:{number}: expected NAME any|reset PATTERN...")
        if any(unit["name"] == words[0] for unit in units):
            raise InputError(f"{path}:{number}: unit {words[0]} given twice")
        units.append({"name": words[0], "flops": words[1], "patterns": words[2:]})
    if not units:
        raise InputError(f"{path}: no unit")

    # * is the only wildcard, so a bracket in a name is matched as itself
    for unit in units:
        alternatives = ("".join(".*" if char == "*" else re.escape(char) for char in pattern)
                        for pattern in unit["patterns"])
        unit["match"] = re.compile("(?:" + "|".join(alternatives) + r")\Z")
    return units


def top_module(name):
    parts = plain(name).split(".")
    if len(parts) > 2 and re.match(r"g_\w+\[\d+\]$", parts[0]):
        return ".".join(parts[:2])
    return parts[0]


# ============================================================================
# Faults
# ============================================================================

class Report:
    def __init__(self, quiet=False):
        self.counts = {}
        self.quiet = quiet

    def fault(self, cause, message):
        count = self.counts.get(cause, 0) + 1
        self.counts[cause] = count
        if count <= FAULT_LINES and not self.quiet:
            print(f"FAIL {cause}: {message}")

    def close(self):
        for cause, count in self.counts.items():
            if count > FAULT_LINES:
                print(f"FAIL {cause}: {count - FAULT_LINES} more faults of this cause not listed")
        return sum(self.counts.values())


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


# ============================================================================
# Spares
# ============================================================================

def find_spares(components, report):
    groups = {}
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            report.fault("name", f"{name} is not spare_<group>_<cell>")
            continue
        group, cell = match.groups()
        groups.setdefault(group, {})[cell] = name
        if component["centre"] is None:
            report.fault("place", f"{name} is not placed")
    return groups


def check_mix(groups, components, report):
    for group, cells in sorted(groups.items()):
        plan = TAP_PLAN if "dffasr0" in cells or "tiehi" in cells else GROUP_PLAN
        for cell in sorted(set(plan) - set(cells)):
            report.fault("mix", f"group {group} misses {cell} ({plan[cell]})")
        for cell in sorted(set(cells) - set(plan)):
            report.fault("mix", f"group {group} has {cells[cell]}, which its plan does not hold")
        for cell, name in sorted(cells.items()):
            master = components[name]["master"]
            if cell in plan and kind_of(master) != plan[cell]:
                report.fault("mix", f"{name} is {master}, planned {plan[cell]}")
            if not master.endswith(LVT):
                report.fault("vt", f"{name} is {master}, not LVT ({LVT})")


def check_dont_use(groups, components, macros, patterns, report):
    users = {}
    for cells in groups.values():
        for name in cells.values():
            users.setdefault(components[name]["master"], []).append(name)
    for master, names in sorted(users.items()):
        kind = kind_of(master)
        tested = master.replace(kind, SYNTHESIZED_TWIN[kind], 1) if kind in SYNTHESIZED_TWIN else master
        if tested not in macros:
            report.fault("dont-use", f"{master} has no synthesized twin {tested} in the LEFs")
            continue
        note = f" (tested as its synthesized twin {tested})" if tested != master else ""
        for pattern in patterns:
            if fnmatchcase(tested, pattern):
                report.fault("dont-use", f"{master}{note} matches the don't-use pattern {pattern}, "
                                         f"used by {len(names)} spares ({names[0]} first)")


def tie_nets(groups, components, on_pin, report):
    levels = {}
    for group, cells in sorted(groups.items()):
        for cell, name in sorted(cells.items()):
            kind = kind_of(components[name]["master"])
            if kind not in TIE_KINDS:
                continue
            pin = "L" if kind == "TIELOx1" else "H"
            nets = on_pin.get((name, pin), [])
            if not nets:
                report.fault("tie", f"{name} {pin} drives no net")
                continue
            expected = f"spare_{group}_{TIE_NETS.get(cell, '?')}"
            for net in nets:
                if plain(net["name"]) != expected:
                    report.fault("tie", f"{name} {pin} drives {plain(net['name'])}, planned {expected}")
                levels[net["name"]] = (group, TIE_KINDS[kind])

                # A released pin on a tie net would change the function
                members = set(cells.values())
                others = [f"{plain(component)} {other}" for component, other in net["pins"] if component not in members]
                if others:
                    report.fault("tie", f"tie net {plain(net['name'])} also reaches {', '.join(others[:3])}, "
                                        f"outside {group}")
    return levels


def check_pins(groups, components, macros, on_pin, levels, report, used=None):
    # Every connection must be a pin of the master
    for (name, pin), connected in sorted(on_pin.items()):
        master = components[name]["master"]
        if pin not in macros[master]["pins"]:
            report.fault("pin", f"{name} ({master}) has no pin {pin}, which net {plain(connected[0]['name'])} names")

    for group, cells in sorted(groups.items()):
        for cell, name in sorted(cells.items()):
            master = components[name]["master"]
            kind = kind_of(master)
            if kind in TIE_KINDS:
                continue
            listed = used.get(name, {}) if used is not None else {}
            note = unlisted_note(used, name)
            for pin, info in sorted(macros[master]["pins"].items()):
                if info["use"] in ("POWER", "GROUND") or pin in listed:
                    continue
                connected = on_pin.get((name, pin), [])
                clocks = [net for net in connected if net["use"] == "CLOCK"]
                scans = [net for net in connected if net["use"] == "SCAN"]
                if clocks:
                    report.fault("clock", f"{name} {pin} is on clock net {plain(clocks[0]['name'])}{note}")
                    continue

                if info["direction"] == "OUTPUT":
                    if not connected:
                        continue
                    net = plain(connected[0]["name"])
                    if kind in FLOP_KINDS and pin == "QN" or scans:
                        report.fault("scan", f"{name} {pin} drives net {net}{note}")
                    else:
                        report.fault("output", f"{name} {pin} drives net {net}{note}")
                    continue

                level = "high" if pin in HIGH_PINS else "low"
                if not connected:
                    report.fault("tie", f"{name} {pin} is on no net, not on a tie-{level} net of {group}{note}")
                    continue
                for net in connected:
                    tie = levels.get(net["name"])
                    if pin == "SI" and tie is None or net["use"] == "SCAN":
                        report.fault("scan", f"{name} {pin} is on net {plain(net['name'])}, "
                                             f"which is not a tie net{note}")
                    elif tie != (group, level):
                        report.fault("tie", f"{name} {pin} is on net {plain(net['name'])}, "
                                            f"not on a tie-{level} net of {group}{note}")


def unlisted_note(used, name):
    if used is None:
        return ""
    if name in used:
        return ", a pin that the patch list leaves tied"
    return ", on a spare that the patch list does not use"


def free_spares(groups, components, macros, on_pin, levels):
    free = []
    for cells in groups.values():
        for name in cells.values():
            master = components[name]["master"]
            if kind_of(master) in TIE_KINDS or components[name]["centre"] is None:
                continue
            usable = True
            for pin, info in macros[master]["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                connected = on_pin.get((name, pin), [])
                if info["direction"] == "OUTPUT":
                    usable &= not connected
                else:
                    usable &= bool(connected) and all(net["name"] in levels for net in connected)
            if usable:
                free.append(name)
    return free


# ============================================================================
# Patch list
# ============================================================================

def read_patch_list(path):
    try:
        with open(path) as stream:
            lines = stream.readlines()
    except OSError as error:
        raise InputError(f"cannot read patch list {path}: {error.strerror}")

    used = {}
    moves = []
    taps = 0
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        key = words[0]

        if key == "spare":
            if len(words) < 3:
                raise InputError(f"{where}: expected spare NAME PIN=NET...")
            name = words[1]
            if name in used:
                raise InputError(f"{where}: spare {name} is listed twice")
            pins = {}
            for word in words[2:]:
                pin, _, net = word.partition("=")
                if not pin or not net or "=" in net:
                    raise InputError(f"{where}: '{word}' is not PIN=NET")
                if pin in pins:
                    raise InputError(f"{where}: pin {pin} of {name} is listed twice")
                pins[pin] = net
            used[name] = pins
        elif key == "move":
            if len(words) != 5:
                raise InputError(f"{where}: expected move INSTANCE PIN OLD NEW")
            if words[3] == words[4]:
                raise InputError(f"{where}: {words[1]} {words[2]} moves to the net that it is on")
            if any(move[:2] == tuple(words[1:3]) for move in moves):
                raise InputError(f"{where}: {words[1]} {words[2]} is moved twice")
            moves.append(tuple(words[1:5]))
        # Tap points guide the router and are not checked here
        elif key == "tap":
            if len(words) < 3:
                raise InputError(f"{where}: expected tap NET and its tap point")
            taps += 1
        else:
            raise InputError(f"{where}: '{key}' is not spare, move or tap")
    if not used:
        raise InputError(f"{path}: no spare line")
    return {"used": used, "moves": moves, "taps": taps}


def check_patch(patch, groups, components, macros, nets, on_pin, levels, report):
    spare_names = {name for cells in groups.values() for name in cells.values()}
    tie_names = {plain(name) for name in levels}
    by_name = {plain(name): name for name in components}
    outputs = []

    # Used spares, each listed pin on exactly its net
    for name, pins in patch["used"].items():
        if name not in spare_names:
            report.fault("patch", f"{name} is not a spare of the layout")
            continue
        master = components[name]["master"]
        if kind_of(master) in TIE_KINDS:
            report.fault("patch", f"{name} is a tie cell, not a spare gate or flop")
            continue
        signal_pins = {pin: info for pin, info in macros[master]["pins"].items()
                       if info["use"] not in ("POWER", "GROUND")}
        if not any(signal_pins.get(pin, {}).get("direction") == "OUTPUT" for pin in pins):
            report.fault("patch", f"{name} is listed without its output")
        for pin, net in pins.items():
            if pin not in signal_pins:
                report.fault("patch", f"{name} ({master}) has no signal pin {pin}")
                continue
            if net in tie_names:
                report.fault("patch", f"{name} {pin} is listed on tie net {net}, which a used pin leaves")
                continue
            if signal_pins[pin]["direction"] == "OUTPUT":
                outputs.append((name, pin, net))
            connected = [plain(found["name"]) for found in on_pin.get((name, pin), [])]
            if not connected:
                report.fault("used", f"{name} {pin} is on no net, the patch list puts it on {net}")
            elif connected != [net]:
                report.fault("used", f"{name} {pin} is on net {', '.join(connected)}, "
                                     f"the patch list puts it on {net}")

    # Released pins that leave one net for another
    moved = {}
    for instance, pin, old, new in patch["moves"]:
        component = by_name.get(instance)
        if component is None:
            report.fault("move", f"{instance} is not a cell of the layout")
            continue
        if component in spare_names:
            report.fault("patch", f"move names spare {instance}, whose pins go on its spare line")
            continue
        if pin not in macros[components[component]["master"]]["pins"]:
            report.fault("move", f"{instance} ({components[component]['master']}) has no pin {pin}")
            continue
        moved[(component, pin)] = (old, new)
    on_moved = pin_nets(nets, {component for component, _ in moved})
    for (component, pin), (old, new) in moved.items():
        connected = [plain(found["name"]) for found in on_moved.get((component, pin), [])]
        if connected != [new]:
            report.fault("move", f"{plain(component)} {pin} is on net {', '.join(connected) or 'none'}, "
                                 f"the patch list moves it from {old} to {new}")

    # A net that a spare drives holds only the pins that the list puts on it,
    # unless it is a released net that its old driver left
    by_net = {plain(name): net for name, net in nets.items()}
    placed = {(name, pin) for name, pins in patch["used"].items() for pin in pins}
    for name, pin, net_name in outputs:
        net = by_net.get(net_name)
        if net is None:
            continue
        drivers = [f"{plain(component)} {other}" for component, other in net["pins"]
                   if component in components
                   and macros[components[component]["master"]]["pins"].get(other, {}).get("direction") == "OUTPUT"]
        if len(drivers) > 1:
            report.fault("driver", f"net {net_name} has {len(drivers)} drivers: {', '.join(drivers[:3])}")
        if any(old == net_name for old, _ in moved.values()):
            continue
        listed = {(spare, other) for spare, other in placed if patch["used"][spare][other] == net_name}
        listed |= {(plain(component), other) for (component, other), (_, new) in moved.items() if new == net_name}
        others = [f"{plain(component)} {other}" for component, other in net["pins"]
                  if (plain(component), other) not in listed]
        if others:
            report.fault("load", f"net {net_name} of {name} {pin} also reaches {', '.join(others[:3])}, "
                                 f"which the patch list does not put on it")


# ============================================================================
# Reach
# ============================================================================

def standard_cell(component, macros):
    cell_class = macros[component["master"]]["class"]
    return cell_class.startswith("CORE") and cell_class not in ("CORE SPACER", "CORE WELLTAP") \
        and "ENDCAP" not in cell_class


def group_places(groups, components):
    places = {}
    for group, cells in groups.items():
        centres = [components[name]["centre"] for name in cells.values() if components[name]["centre"]]
        if centres:
            places[group] = (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres))
    return places


def grid_groups(places, core):
    columns, rows = GRID
    points = [(core[0] + (column + 0.5) * (core[2] - core[0]) / columns,
               core[1] + (row + 0.5) * (core[3] - core[1]) / rows)
              for column in range(columns) for row in range(rows)]
    pairs = sorted((distance(point, place), index, group)
                   for index, point in enumerate(points) for group, place in places.items())
    taken_points = set()
    grid = set()
    for _, index, group in pairs:
        if index not in taken_points and group not in grid:
            taken_points.add(index)
            grid.add(group)
    return grid


def nearest_group(point, places):
    return min(((distance(point, place), group) for group, place in places.items()), default=(math.inf, None))


def check_cell_reach(components, macros, spare_names, places, report):
    worst = (0.0, None, None)
    count = 0
    for name, component in components.items():
        if name in spare_names or component["centre"] is None or not standard_cell(component, macros):
            continue
        count += 1
        reach, group = nearest_group(component["centre"], places)
        if reach > worst[0]:
            worst = (reach, name, group)
        if reach > CELL_REACH:
            report.fault("reach", f"{plain(name)} ({component['master']}) is {reach:.1f} um from the "
                                  f"nearest group {group}, over {CELL_REACH:g} um")
    return count, worst


def check_units(units, registers, groups, components, places, report, free=None, strict=True):
    spares = []
    for group, cells in groups.items():
        for name in cells.values():
            centre = components[name]["centre"]
            kind = kind_of(components[name]["master"])
            if centre is None or kind in TIE_KINDS or free is not None and name not in free:
                continue
            spares.append((name, group, kind, centre))

    results = []
    serves = {group: [] for group in groups}
    reaches = {group: [] for group in groups}
    for unit in units:
        members = [name for name in registers if unit["match"].match(plain(name))]
        if not members:
            report.fault("unit", f"{unit['name']} matches no register")
            continue
        flop_kinds = RESET_KINDS if unit["flops"] == "reset" else FLOP_KINDS
        flop_text = "reset spare flops (DFFASRHQNx1)" if unit["flops"] == "reset" else "spare flops"
        fewest_flops = fewest_gates = (math.inf, None)
        short_flops = short_gates = 0
        reached = set()
        for register in members:
            centre = components[register]["centre"]
            if centre is None:
                report.fault("unit", f"{unit['name']} register {plain(register)} is not placed")
                continue

            # Spares in reach, by group
            counted = {}
            for name, group, kind, place in spares:
                if distance(centre, place) > UNIT_REACH:
                    continue
                if kind in flop_kinds:
                    counted.setdefault(group, [0, 0])[0] += 1
                    reached.add(name)
                elif kind not in FLOP_KINDS:
                    counted.setdefault(group, [0, 0])[1] += 1
            flops = sum(count[0] for count in counted.values())
            gates = sum(count[1] for count in counted.values())
            fewest_flops = min(fewest_flops, (flops, register))
            fewest_gates = min(fewest_gates, (gates, register))
            short_flops += flops < UNIT_FLOPS
            short_gates += gates < UNIT_GATES
            if flops < UNIT_FLOPS and strict:
                report.fault("unit", f"{unit['name']} register {plain(register)} has {flops} {flop_text} "
                                     f"within {UNIT_REACH:g} um, {UNIT_FLOPS} needed")
            if gates < UNIT_GATES and strict:
                report.fault("unit", f"{unit['name']} register {plain(register)} has {gates} spare gates "
                                     f"within {UNIT_REACH:g} um, {UNIT_GATES} needed")

            # Nearest groups that meet the limits at this register
            have_flops = have_gates = 0
            for group in sorted(counted, key=lambda group: (distance(centre, places[group]), group)):
                if unit["name"] not in reaches[group]:
                    reaches[group].append(unit["name"])
                if have_flops >= UNIT_FLOPS and have_gates >= UNIT_GATES:
                    continue
                if unit["name"] not in serves[group]:
                    serves[group].append(unit["name"])
                have_flops += counted[group][0]
                have_gates += counted[group][1]

        results.append({"unit": unit, "registers": len(members), "flops": fewest_flops,
                        "gates": fewest_gates, "reached": sorted(reached),
                        "short_flops": short_flops, "short_gates": short_gates, "flop_text": flop_text})
    return results, serves, reaches


def unit_of(register, units):
    for unit in units:
        if unit["match"].match(plain(register)):
            return unit["name"]
    return None


# ============================================================================
# Inventory table
# ============================================================================

TABLE_COLUMNS = ["group", "kind", "x_um", "y_um", "SDFHx1", "DFFASRHQNx1", "gates", "TIELOx1", "TIEHIx1",
                 "nearest_unit", "distance_um", "serves", "reaches"]


# Each point of the grid takes the nearest group that no nearer point has
# taken, and those are the grid groups, every other group a control group.
# A group reaches a unit when one of its spares is within the unit reach of
# one of the unit's registers, and serves it when it is among the nearest
# of those groups that together meet the unit's limits at one register.
# With a patch list the kind counts, serves and reaches take free spares
# only, and a last column names the used cells.
def write_table(path, groups, components, places, core, units, registers, serves, reaches, used=None):
    grid = grid_groups(places, core)
    placed_registers = [(name, components[name]["centre"]) for name in registers if components[name]["centre"]]
    rows = []
    for group in sorted(groups):
        if group not in places:
            continue
        place = places[group]
        kinds = [kind_of(components[name]["master"]) for name in groups[group].values()
                 if used is None or name not in used]
        reach, register = min(((distance(place, centre), name) for name, centre in placed_registers),
                              default=(math.inf, None))
        near = (unit_of(register, units) or top_module(register)) if register else "-"
        rows.append([group, "grid" if group in grid else "control", f"{place[0]:.2f}", f"{place[1]:.2f}",
                     str(kinds.count("SDFHx1")), str(kinds.count("DFFASRHQNx1")),
                     str(sum(1 for kind in kinds if kind not in FLOP_KINDS and kind not in TIE_KINDS)),
                     str(kinds.count("TIELOx1")), str(kinds.count("TIEHIx1")),
                     near, f"{reach:.2f}", ",".join(serves[group]) or "-", ",".join(reaches[group]) or "-"])
        if used is not None:
            rows[-1].append(",".join(cell for cell, name in sorted(groups[group].items()) if name in used) or "-")

    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as stream:
        stream.write("\t".join(TABLE_COLUMNS + (["used"] if used is not None else [])) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    return rows


# ============================================================================
# Commands
# ============================================================================

def check(arguments):
    report = Report()
    patterns = [pattern for text in arguments.dont_use for pattern in text.split()]
    if not patterns:
        raise InputError("no don't-use pattern given")
    units = read_units(arguments.units)
    patch = read_patch_list(arguments.patch_list) if arguments.patch_list else None
    macros = read_lefs(arguments.lef)
    components, nets, core = read_def(arguments.def_path, macros)

    groups = find_spares(components, report)
    if not groups:
        report.fault("spares", f"no spare cell (spare_<group>_<cell>) in {arguments.def_path}")
        report.close()
        return 1
    spare_names = {name for cells in groups.values() for name in cells.values()}
    on_pin = pin_nets(nets, spare_names)

    # Kinds and connections
    check_mix(groups, components, report)
    check_dont_use(groups, components, macros, patterns, report)
    levels = tie_nets(groups, components, on_pin, report)
    used = patch["used"] if patch else None
    check_pins(groups, components, macros, on_pin, levels, report, used)
    if patch:
        check_patch(patch, groups, components, macros, nets, on_pin, levels, report)

    # Reach, over free spares only when a patch list is given
    places = group_places(groups, components)
    cells, worst = check_cell_reach(components, macros, spare_names, places, report)
    registers = [name for name, component in components.items()
                 if REGISTER.match(component["master"]) and name not in spare_names]
    free = None
    if patch:
        free = set(free_spares(groups, components, macros, on_pin, levels)) - set(used)
    results, serves, reaches = check_units(units, registers, groups, components, places, report,
                                           free, strict=not patch or arguments.strict)
    rows = write_table(arguments.output, groups, components, places, core, units, registers, serves, reaches,
                       used)

    # Summary
    reset_groups = sum(1 for members in groups.values() if "dffasr0" in members)
    grid = sum(row[1] == "grid" for row in rows)
    print(f"inventory: {arguments.def_path}: {len(groups)} groups ({grid} grid, {len(rows) - grid} control, "
          f"{reset_groups} with a reset flop), {len(spare_names)} cells with the ties")
    print(f"inventory: don't-use patterns {' '.join(patterns)}; a spare SDFHx1 is tested as its "
          f"synthesized twin DFFHQNx1, every other kind as it is")
    if worst[1]:
        print(f"inventory: worst reach {worst[0]:.1f} um (limit {CELL_REACH:g}) over {cells} placed standard "
              f"cells, at {plain(worst[1])} to {worst[2]}")
    if patch:
        print(f"inventory: patch list {arguments.patch_list}: {len(used)} used spares, "
              f"{len(patch['moves'])} moved pins, {patch['taps']} tap lines not read")
        for group in sorted(groups):
            names = [name for name in groups[group].values() if name in used]
            if names:
                print(f"  {group:<6}{' '.join(sorted(names))}")
    print(f"inventory: fewest {'free ' if patch else ''}spares within {UNIT_REACH:g} um of a unit register "
          f"(limits {UNIT_FLOPS} flops, {UNIT_GATES} gates)")
    print(f"  {'unit':<16}{'flops':<7}{'registers':>9}{'flops':>7}{'gates':>7}  {'fewest flops at':<44}fewest gates at")
    for result in results:
        flops, flop_register = result["flops"]
        gates, gate_register = result["gates"]
        if flop_register is None:
            continue
        print(f"  {result['unit']['name']:<16}{result['unit']['flops']:<7}{result['registers']:>9}"
              f"{flops:>7}{gates:>7}  {plain(flop_register):<44}{plain(gate_register)}")
    for result in results:
        if result["unit"]["flops"] == "reset":
            listed = ", ".join(result["reached"]) or "none"
            print(f"inventory: {result['unit']['name']} reset flops within {UNIT_REACH:g} um of its registers: {listed}")

    # A unit below its reach rule is listed, and fails only with --strict
    if patch:
        below = 0
        for result in results:
            name = result["unit"]["name"]
            for short, needed, what, (fewest, register) in (
                    (result["short_flops"], UNIT_FLOPS, result["flop_text"], result["flops"]),
                    (result["short_gates"], UNIT_GATES, "spare gates", result["gates"])):
                if short:
                    below += 1
                    print(f"inventory: below rule: {name}, {short} of {result['registers']} registers have fewer "
                          f"than {needed} free {what} within {UNIT_REACH:g} um (fewest {fewest} at {plain(register)})")
        if not below:
            print("inventory: every unit keeps its reach rule over free spares")
        elif not arguments.strict:
            print("inventory: below rule is listed, not failed, without --strict")
    print(f"inventory: table in {arguments.output}")

    faults = report.close()
    if faults:
        print(f"inventory: FAIL, {faults} faults")
        return 1
    print("inventory: PASS")
    return 0


def nearest(arguments):
    macros = read_lefs(arguments.lef)
    components, nets, core = read_def(arguments.def_path, macros)
    groups = find_spares(components, Report(quiet=True))
    spare_names = {name for cells in groups.values() for name in cells.values()}
    on_pin = pin_nets(nets, spare_names)
    levels = tie_nets(groups, components, on_pin, Report(quiet=True))

    if arguments.cell:
        found = [name for name in components if name == arguments.cell or plain(name) == arguments.cell]
        if not found or components[found[0]]["centre"] is None:
            raise InputError(f"no placed cell {arguments.cell}")
        point = components[found[0]]["centre"]
    else:
        point = tuple(arguments.point)

    free = free_spares(groups, components, macros, on_pin, levels)
    if arguments.kind:
        wanted = arguments.kind.lower()
        free = [name for name in free
                if wanted in (kind_of(components[name]["master"]).lower(), components[name]["master"].lower())]
    ranked = sorted((distance(point, components[name]["centre"]), name) for name in free)[:arguments.count]
    if not ranked:
        print(f"nearest: no free spare{' of kind ' + arguments.kind if arguments.kind else ''}")
        return 1

    print(f"{'distance_um':>11}  {'spare':<22}{'master':<24}{'x_um':>9}{'y_um':>9}")
    for reach, name in ranked:
        x, y = components[name]["centre"]
        print(f"{reach:>11.2f}  {name:<22}{components[name]['master']:<24}{x:>9.3f}{y:>9.3f}")
    return 0


def main(argv):
    parser = argparse.ArgumentParser(prog="inventory.py")
    commands = parser.add_subparsers(dest="command", required=True)

    check_parser = commands.add_parser("check")
    check_parser.add_argument("--def", dest="def_path", required=True)
    check_parser.add_argument("--lef", nargs="+", required=True)
    check_parser.add_argument("--units", required=True)
    check_parser.add_argument("--dont-use", action="append", default=[])
    check_parser.add_argument("--output", required=True)
    check_parser.add_argument("--patch-list")
    check_parser.add_argument("--strict", action="store_true")

    nearest_parser = commands.add_parser("nearest")
    nearest_parser.add_argument("--def", dest="def_path", required=True)
    nearest_parser.add_argument("--lef", nargs="+", required=True)
    where = nearest_parser.add_mutually_exclusive_group(required=True)
    where.add_argument("--cell")
    where.add_argument("--point", nargs=2, type=float, metavar=("X", "Y"))
    nearest_parser.add_argument("--kind")
    nearest_parser.add_argument("--count", type=int, default=5)

    arguments = parser.parse_args(argv)
    if arguments.command == "check" and arguments.strict and not arguments.patch_list:
        parser.error("--strict is for a check with --patch-list")
    try:
        return check(arguments) if arguments.command == "check" else nearest(arguments)
    except (InputError, ValueError, IndexError) as error:
        print(f"FAIL input: {error}")
        print(f"inventory: FAIL, an input could not be read")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
