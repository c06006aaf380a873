#!/usr/bin/env python3
# ----------------------------------------------------------------------
# metal_wires.py - cut and splice branches of a metal-only change
# ----------------------------------------------------------------------
"""prune: cuts the branch to every pin that leaves a net from the net's
released wiring, writes the DEF and the route plan of the new branches.
splice: adds the branches routed in the scratch session to that DEF.
compare: checks a final DEF against its start for a metal-only change."""

import argparse
import re
import sys
from collections import defaultdict

CUT_LAYERS = {"M1", "M2", "M3", "M4"}
CUT_VIAS = {"VIA12", "VIA23", "VIA34"}
VIA_NAME = re.compile(r"^VIA(\d)(\d)$")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


class WireError(Exception):
    pass


# ============================================================================
# DEF nets
# ============================================================================

def split_def(text):
    """Head up to the NETS section, the net entries, and the tail."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        raise WireError("no NETS section")
    body = text[start.end():end.start()]
    entries = re.findall(r"^\s*- .*?;\s*$\n?", body, re.M | re.S)
    if sum(len(entry) for entry in entries) != len(body):
        raise WireError("NETS section holds text outside its entries")
    return text[:start.end()], entries, text[end.start():]


def entry_name(entry):
    return entry.split()[1]


def split_entry(entry):
    """Connections and attributes, and the routing statements."""
    match = re.search(r"\+ ROUTED\s", entry)
    if not match:
        return entry.rstrip().rstrip(";").rstrip(), []
    head = entry[:match.start()].rstrip()
    routing = entry[match.end():].rstrip().rstrip(";")
    statements = [" ".join(part.split()) for part in re.split(r"\sNEW\s", " " + routing)]
    return head, [statement for statement in statements if statement]


def join_entry(head, statements):
    if not statements:
        return head + " ;\n"
    lines = [head, "      + ROUTED " + statements[0]]
    lines += ["      NEW " + statement for statement in statements[1:]]
    return "\n".join(lines) + " ;\n"


# ============================================================================
# Statement geometry
# ============================================================================

def layer_number(layer):
    match = re.match(r"^M(\d)$", layer)
    if not match:
        raise WireError(f"layer {layer} is not a metal layer")
    return int(match.group(1))


def parse_statement(statement):
    """Layer, centre points, via and patch of one routing statement."""
    words = statement.split()
    layer = words[0]
    layer_number(layer)
    rest = statement[len(layer):].strip()
    if rest.startswith("TAPER"):
        rest = rest[len("TAPER"):].strip()

    points = []
    while rest.startswith("("):
        match = POINT.match(rest)
        if not match:
            raise WireError(f"unparsed point in '{statement}'")
        x, y, extension = match.groups()
        if extension is not None:
            raise WireError(f"point with an extension in '{statement}'")
        x = points[-1][0] if x == "*" else int(x)
        y = points[-1][1] if y == "*" else int(y)
        points.append((x, y))
        rest = rest[match.end():].strip()
    if not points or len(points) > 2:
        raise WireError(f"statement '{statement}' has {len(points)} points")

    via = rect = None
    if rest.startswith("RECT"):
        numbers = re.match(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)$", rest)
        if not numbers:
            raise WireError(f"unparsed patch in '{statement}'")
        dx0, dy0, dx1, dy1 = map(int, numbers.groups())
        x, y = points[-1]
        rect = (x + dx0, y + dy0, x + dx1, y + dy1)
    elif rest:
        if not VIA_NAME.match(rest):
            raise WireError(f"unknown via or keyword in '{statement}'")
        via = rest
        bottom, top = map(int, VIA_NAME.match(rest).groups())
        if bottom != layer_number(layer) or top != bottom + 1:
            raise WireError(f"via {via} does not start on {layer} in '{statement}'")
    return {"layer": layer, "points": points, "via": via, "rect": rect, "text": statement}


def cuttable(shape):
    return shape["layer"] in CUT_LAYERS and (shape["via"] is None or shape["via"] in CUT_VIAS)


def nodes(shape):
    """Points of the statement on each layer that it touches."""
    found = [(shape["layer"], point) for point in shape["points"]]
    if shape["via"]:
        top = f"M{layer_number(shape['layer']) + 1}"
        found.append((top, shape["points"][-1]))
    return found


def covers(shape, layer, point):
    """The statement's own metal on LAYER holds POINT."""
    x, y = point
    if shape["layer"] == layer:
        if len(shape["points"]) == 2:
            (x0, y0), (x1, y1) = shape["points"]
            if min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1) and (x0 == x1 or y0 == y1):
                return True
        elif shape["points"][0] == point:
            return True
        if shape["rect"]:
            rx0, ry0, rx1, ry1 = shape["rect"]
            if rx0 <= x <= rx1 and ry0 <= y <= ry1:
                return True
    if shape["via"] and shape["points"][-1] == point:
        top = f"M{layer_number(shape['layer']) + 1}"
        return layer in (shape["layer"], top)
    return False


def contacts(first, second):
    """Layer and point of each place where two statements meet."""
    found = {node for node in nodes(second) if covers(first, *node)}
    found |= {node for node in nodes(first) if covers(second, *node)}
    return found


def touches(first, second):
    return any(covers(second, layer, point) for layer, point in nodes(first)) or \
        any(covers(first, layer, point) for layer, point in nodes(second))


def on_pin(shape, pin):
    x0, y0, x1, y1 = pin["box"]
    for layer, (x, y) in nodes(shape):
        if layer == pin["layer"] and x0 <= x <= x1 and y0 <= y <= y1:
            return True
    if shape["layer"] == pin["layer"] and len(shape["points"]) == 2:
        (sx0, sy0), (sx1, sy1) = shape["points"]
        if min(sx0, sx1) <= x1 and max(sx0, sx1) >= x0 and min(sy0, sy1) <= y1 and max(sy0, sy1) >= y0:
            return True
    if shape["layer"] == pin["layer"] and shape["rect"]:
        rx0, ry0, rx1, ry1 = shape["rect"]
        if rx0 <= x1 and rx1 >= x0 and ry0 <= y1 and ry1 >= y0:
            return True
    return False


# ============================================================================
# Cut
# ============================================================================

def prune_net(name, statements, leaving, staying):
    """Removes the branch to each leaving pin down to its junction."""
    shapes = [parse_statement(statement) for statement in statements]
    neighbours = defaultdict(set)
    for first in range(len(shapes)):
        for second in range(first + 1, len(shapes)):
            if touches(shapes[first], shapes[second]):
                neighbours[first].add(second)
                neighbours[second].add(first)

    # Leaves are taken off from the leaving pins inward until each branch
    # meets a junction, a staying pin or a held via
    removed = set()
    zone = set()
    for pin in leaving:
        touching = {index for index, shape in enumerate(shapes) if on_pin(shape, pin)}
        if not touching:
            raise WireError(f"{name}: no wire reaches {pin['name']}")
        zone |= touching
    changed = True
    while changed:
        changed = False
        for index in sorted(zone - removed):
            if not cuttable(shapes[index]):
                continue
            if any(on_pin(shapes[index], other) for other in staying):
                continue
            # A statement that meets the rest of the net at one place only
            # hangs from it, a via with one side open among them
            alive = neighbours[index] - removed
            places = set()
            for other in alive:
                places |= contacts(shapes[index], shapes[other])
            if len(places) > 1:
                continue

            # The wire under a held via stays, so the via keeps its landing
            if any(not cuttable(shapes[other]) for other in alive):
                continue
            removed.add(index)
            zone |= alive
            changed = True

    # What is left hanging from one staying pin alone joins nothing
    if staying:
        left = [index for index in range(len(shapes)) if index not in removed]
        seen = set()
        for first in left:
            if first in seen:
                continue
            part, stack = {first}, [first]
            while stack:
                for other in neighbours[stack.pop()] - removed:
                    if other not in part:
                        part.add(other)
                        stack.append(other)
            seen |= part
            reached = [pin for pin in staying if any(on_pin(shapes[index], pin) for index in part)]
            if len(reached) < 2 and all(cuttable(shapes[index]) for index in part) and part & zone:
                removed |= part

    for pin in leaving:
        # A via down to the pin under a wire that runs on is dropped alone
        for index, shape in enumerate(shapes):
            if index in removed or not on_pin(shape, pin):
                continue
            if shape["via"] and len(shape["points"]) == 1 and cuttable(shape) and \
                    not any(on_pin(shape, other) for other in staying):
                removed.add(index)
                continue
            raise WireError(f"{name}: '{shape['text']}' still reaches {pin['name']} after the cut")

    kept = [statement for index, statement in enumerate(statements) if index not in removed]
    cut = [statement for index, statement in enumerate(statements) if index in removed]
    return kept, cut


# ============================================================================
# Inputs
# ============================================================================

def read_pins(path):
    pins = defaultdict(lambda: defaultdict(list))
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 9 or words[0] not in ("leave", "join", "pin"):
                raise WireError(f"{path}:{number}: unparsed line")
            kind, net, inst, pin, layer = words[:5]
            box = tuple(map(int, words[5:]))
            pins[net][kind].append({"name": f"{inst}/{pin}", "inst": inst, "pin": pin,
                                    "layer": layer, "box": box})
    return pins


def read_taps(path):
    taps = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if words and words[0] == "tap":
                if len(words) != 5:
                    raise WireError(f"{path}:{number}: tap needs NET LAYER X Y")
                try:
                    point = (round(float(words[3]) * 1000), round(float(words[4]) * 1000))
                except ValueError:
                    raise WireError(f"{path}:{number}: tap point is not a number") from None
                taps[words[1]] = (words[2], point)
    return taps


def tap_segment(net, statements, layer, point):
    """The kept wire of NET on LAYER through POINT."""
    for statement in statements:
        shape = parse_statement(statement)
        if shape["layer"] == layer and len(shape["points"]) == 2 and cuttable(shape) and \
                covers(dict(shape, via=None, rect=None), layer, point):
            return shape
    raise WireError(f"tap of {net}: no kept wire on {layer} runs through {point[0] / 1000:g} {point[1] / 1000:g}")


def nearest_segment(statements, x, y):
    best = None
    for statement in statements:
        shape = parse_statement(statement)
        if len(shape["points"]) != 2 or not cuttable(shape) or shape["layer"] == "M1":
            continue
        (x0, y0), (x1, y1) = shape["points"]
        length = abs(x1 - x0) + abs(y1 - y0)
        if length < 100:
            continue
        mx, my = (x0 + x1) / 2, (y0 + y1) / 2
        score = abs(mx - x) + abs(my - y)
        if best is None or score < best[0]:
            best = (score, shape["layer"], mx, my)
    return best


def centre(pin):
    x0, y0, x1, y1 = pin["box"]
    return (x0 + x1) / 2, (y0 + y1) / 2


def plain(name):
    return name.replace("\\", "")


# ============================================================================
# Commands
# ============================================================================

def prune(arguments):
    with open(arguments.def_path) as handle:
        head, entries, tail = split_def(handle.read())
    pins = read_pins(arguments.pins)
    taps = read_taps(arguments.patch_list)

    index = {entry_name(entry): number for number, entry in enumerate(entries)}
    plan, report, faults = [], [], []
    for net in sorted(pins):
        if net not in index:
            raise WireError(f"net {net} is not in {arguments.def_path}")
        entry_head, statements = split_entry(entries[index[net]])
        leaving = pins[net]["leave"]
        joining = pins[net]["join"]
        joined = {pin["name"] for pin in joining}
        staying = [pin for pin in pins[net]["pin"] if pin["name"] not in joined]

        if leaving:
            kept, cut = prune_net(net, statements, leaving, staying)
            if statements and not kept and staying and not joining:
                raise WireError(f"{net}: the cut left no wire")
            entries[index[net]] = join_entry(entry_head, kept)
            report.append(f"cut    {net}: {len(cut)} of {len(statements)} statements, to "
                          + ", ".join(plain(pin["name"]) for pin in leaving))
            for statement in cut:
                report.append(f"       - {statement}")

        if not joining:
            continue
        if not staying:
            plan.append(f"route {net} new " + " ".join(pin["name"] for pin in joining))
            report.append(f"route  {net}: new net, {len(joining)} pins")
            continue
        kept = split_entry(entries[index[net]])[1]
        if not kept:
            pins_now = staying + joining
            plan.append(f"route {net} new " + " ".join(pin["name"] for pin in pins_now))
            report.append(f"route  {net}: no released wire left, {len(pins_now)} pins")
            continue
        if net not in taps:
            x = sum(centre(pin)[0] for pin in joining) / len(joining)
            y = sum(centre(pin)[1] for pin in joining) / len(joining)
            best = nearest_segment(kept, x, y)
            hint = f"tap {net} {best[1]} {best[2] / 1000:.3f} {best[3] / 1000:.3f}" if best else "no wire"
            faults.append(f"net {net} gains {', '.join(plain(p['name']) for p in joining)} and has no tap line; "
                          f"nearest kept wire: {hint}")
            continue
        layer, point = taps[net]
        segment = tap_segment(net, kept, layer, point)
        (x0, y0), (x1, y1) = segment["points"]
        plan.append(f"route {net} wire {layer} {min(x0, x1)} {min(y0, y1)} {max(x0, x1)} {max(y0, y1)} "
                    + " ".join(pin["name"] for pin in joining))
        report.append(f"route  {net}: from its {layer} wire '{segment['text']}' to "
                      + ", ".join(plain(pin["name"]) for pin in joining))

    for net in taps:
        if net not in pins or not pins[net]["join"]:
            faults.append(f"tap line for {net}, which gains no pin")
    if faults:
        for fault in faults:
            print(f"metal wires: {fault}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as handle:
        handle.write(head + "".join(entries) + tail)
    with open(arguments.plan, "w") as handle:
        handle.write("\n".join(plan) + "\n")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(f"metal wires: {len(plan)} nets to route, "
          f"{sum(1 for line in report if line.startswith('cut'))} nets cut")
    return 0


def splice(arguments):
    with open(arguments.def_path) as handle:
        head, entries, tail = split_def(handle.read())
    with open(arguments.routed) as handle:
        _, routed_entries, _ = split_def(handle.read())
    routed = {entry_name(entry): split_entry(entry)[1] for entry in routed_entries}
    with open(arguments.plan) as handle:
        nets = [line.split()[1] for line in handle if line.startswith("route ")]
    if arguments.net:
        if arguments.net not in nets:
            raise WireError(f"net {arguments.net} is not in {arguments.plan}")
        nets = [arguments.net]

    index = {entry_name(entry): number for number, entry in enumerate(entries)}
    added = 0
    for net in nets:
        statements = routed.get(net)
        if not statements:
            raise WireError(f"net {net} has no routing in {arguments.routed}")
        for statement in statements:
            shape = parse_statement(statement)
            if not cuttable(shape):
                raise WireError(f"{net}: routed statement '{statement}' lies above M4")
        entry_head, kept = split_entry(entries[index[net]])
        entries[index[net]] = join_entry(entry_head, kept + statements)
        added += len(statements)

    with open(arguments.output, "w") as handle:
        handle.write(head + "".join(entries) + tail)
    print(f"metal wires: {added} statements added to {len(nets)} nets")
    return 0


def sections(text):
    """Every part of a DEF but its NETS section and comment lines."""
    head, entries, tail = split_def(text)
    head = re.sub(r"^NETS \d+ ;\n", "", head, flags=re.M)
    keep = [line for line in (head + tail).splitlines() if not line.startswith("#")]
    groups = re.search(r"^GROUPS .*?^END GROUPS$", "\n".join(keep), re.M | re.S)

    # The group members come back in another order from a DEF round trip
    text = "\n".join(keep)
    if groups:
        members = sorted(re.findall(r"[^\s;]+", groups.group(0)))
        text = text.replace(groups.group(0), " ".join(members))
    return text, {entry_name(entry): entry for entry in entries}


def patch_nets(path, start_nets):
    """Nets that the patch list changes, with the tie nets that lose a pin."""
    nets = set()
    pins_on = {}
    for name, entry in start_nets.items():
        if name.startswith("spare_"):
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", split_entry(entry)[0]):
                pins_on[(inst, pin)] = name
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "spare":
                for word in words[2:]:
                    pin, _, net = word.partition("=")
                    if not net:
                        raise WireError(f"{path}:{number}: '{word}' is not PIN=NET")
                    nets.add(net)
                    if (words[1], pin) in pins_on:
                        nets.add(pins_on[(words[1], pin)])
            elif words[0] == "move":
                if len(words) != 5:
                    raise WireError(f"{path}:{number}: move needs INSTANCE PIN OLD NEW")
                nets |= {words[3], words[4]}
            elif words[0] != "tap":
                raise WireError(f"{path}:{number}: unknown line '{words[0]}'")
    return nets


def extent(shape):
    """Box in um of a statement's centre line, patch or via point."""
    if shape["rect"]:
        x0, y0, x1, y1 = shape["rect"]
    else:
        xs = [x for x, _ in shape["points"]]
        ys = [y for _, y in shape["points"]]
        x0, y0, x1, y1 = min(xs), min(ys), max(xs), max(ys)
    return tuple(value / 1000 for value in (x0, y0, x1, y1))


def write_boxes(wires_path, boxes_path, margin=0.06, piece=1.0):
    """Wire boxes widened by the widest half width and via enclosure, and
    long ones cut into pieces of 1 um, so that each piece of a wire that
    runs through several DRC windows can lie whole inside one of them."""
    lines = open(wires_path).read().splitlines()[1:]
    with open(boxes_path, "w") as handle:
        for number, line in enumerate(lines):
            words = line.split()
            x0, y0, x1, y1 = map(float, words[3:])
            steps = max(1, int(max(x1 - x0, y1 - y0) / piece + 0.999))
            for step in range(steps):
                if x1 - x0 >= y1 - y0:
                    a0, a1 = x0 + (x1 - x0) * step / steps, x0 + (x1 - x0) * (step + 1) / steps
                    box = (a0, y0, a1, y1)
                else:
                    a0, a1 = y0 + (y1 - y0) * step / steps, y0 + (y1 - y0) * (step + 1) / steps
                    box = (x0, a0, x1, a1)
                handle.write(f"{words[0]}:{words[1]}:{words[2]}:{number}.{step} {box[0] - margin:.3f} "
                             f"{box[1] - margin:.3f} {box[2] + margin:.3f} {box[3] + margin:.3f}\n")


def write_wires(path, changed, start_nets, final_nets):
    """Every statement that the change cut or added, one a line."""
    lines = ["net                  change layer    x0_um      y0_um      x1_um      y1_um"]
    for name in changed:
        before = split_entry(start_nets[name])[1] if name in start_nets else []
        now = split_entry(final_nets[name])[1]
        for change, statements, other in (("cut", before, set(now)), ("new", now, set(before))):
            for statement in statements:
                if statement in other:
                    continue
                shape = parse_statement(statement)
                layer = shape["layer"] if not shape["via"] else shape["via"]
                box = " ".join(f"{value:10.3f}" for value in extent(shape))
                lines.append(f"{plain(name):<20} {change:<6} {layer:<6} {box}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def compare(arguments):
    with open(arguments.start) as handle:
        start_rest, start_nets = sections(handle.read())
    with open(arguments.final) as handle:
        final_rest, final_nets = sections(handle.read())

    faults = []
    if start_rest != final_rest:
        faults.append("the DEF differs outside its NETS section (cells, pins, special nets or rows)")
    removed = sorted(set(start_nets) - set(final_nets))
    if removed:
        faults.append(f"{len(removed)} nets removed, {removed[0]} first")

    changed = []
    for name, entry in sorted(final_nets.items()):
        if start_nets.get(name) == entry:
            continue
        changed.append(name)
        kept = split_entry(start_nets[name])[1] if name in start_nets else []
        now = split_entry(entry)[1]
        before = set(kept)
        for statement in kept:
            if not cuttable(parse_statement(statement)) and statement not in now:
                faults.append(f"{name}: held statement '{statement}' is gone")
        for statement in now:
            if statement not in before and not cuttable(parse_statement(statement)):
                faults.append(f"{name}: new statement '{statement}' lies above M4")
        if kept and name in start_nets:
            head_before = split_entry(start_nets[name])[0].split("+")[1:]
            head_now = split_entry(entry)[0].split("+")[1:]
            if head_before != head_now:
                faults.append(f"{name}: its attributes changed")

    with open(arguments.report, "w") as handle:
        handle.write(f"# nets changed against {arguments.start}\n")
        handle.write("\n".join(changed) + "\n")
    if arguments.wires:
        write_wires(arguments.wires, changed, start_nets, final_nets)
        if arguments.boxes:
            write_boxes(arguments.wires, arguments.boxes)
    listed = patch_nets(arguments.patch_list, start_nets)
    for name in sorted(set(changed) - listed):
        faults.append(f"{name} changed, but the patch list does not change it")
    for name in sorted(listed - set(changed)):
        faults.append(f"{name} is changed by the patch list, but not in the final DEF")
    for fault in faults:
        print(f"metal wires: FAIL {fault}")
    if faults:
        return 1
    print(f"metal wires: {len(changed)} nets changed, every other net and every held shape as in the start")
    return 0


def main(argv):
    parser = argparse.ArgumentParser(prog="metal_wires.py")
    commands = parser.add_subparsers(dest="command", required=True)

    prune_parser = commands.add_parser("prune")
    prune_parser.add_argument("--def", dest="def_path", required=True)
    prune_parser.add_argument("--pins", required=True)
    prune_parser.add_argument("--patch-list", required=True)
    prune_parser.add_argument("--output", required=True)
    prune_parser.add_argument("--plan", required=True)
    prune_parser.add_argument("--report", required=True)

    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--def", dest="def_path", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--plan", required=True)
    splice_parser.add_argument("--output", required=True)
    splice_parser.add_argument("--net")

    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--start", required=True)
    compare_parser.add_argument("--final", required=True)
    compare_parser.add_argument("--report", required=True)
    compare_parser.add_argument("--patch-list", required=True)
    compare_parser.add_argument("--wires")
    compare_parser.add_argument("--boxes")

    arguments = parser.parse_args(argv)
    try:
        return {"prune": prune, "splice": splice, "compare": compare}[arguments.command](arguments)
    except (WireError, OSError) as error:
        print(f"metal wires: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
