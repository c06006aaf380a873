#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# build_patch.py - cells and connections of a functional change
# ----------------------------------------------------------------------------
"""Usage: build_patch.py CHANGED_NETLIST NEW_REGISTERS CHANGED_POINTS
                      PATCH_LIST TERM_NETLIST PATCH_TCL LEF...

Writes PATCH_TCL, the data that the layout change script reads:

  fullscale_cells      every cell to create, as {NAME MASTER {PIN REF ...}}
  fullscale_registers  the new registers, as {NAME MASTER CLOCK GATES}
  fullscale_or_points  changed registers, as {REGISTER PIN REF}

A REF is {net NAME} for a net that the change creates, {pin INSTANCE PIN}
for the net on a pin of a released cell, or {port NAME}. CLOCK is the clock
port that reaches the register in the changed netlist and GATES the clock
gates on the way, so that the layout joins it to a leaf of the same clock.

Each new register is copied with its fan-in from the changed netlist. The
copy stops at ports and at named cells (registers, clock gates, macros and
the reset bypass cells), which keep their names through synthesis; the
generated gates between them are copied under new names. Each changed
register must have an entry in PATCH_LIST, whose term (an output of the
synthesized term module) is ORed into the pin. A changed point without an
entry, an entry without a changed point, or a term input that names no cell
stops the run.
"""

import re
import sys

INSTANCE = re.compile(r"^  (\S+) (\\\S+|\S+) +\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
GENERATED = re.compile(r"^_\d+_$")
PREFIX = "fullscale_"


def fail(message):
    sys.exit(f"build_patch: {message}")


# ============================================================================
# Reading
# ============================================================================

def read_directions(lef_paths):
    """Output pins of every macro in the LEF files."""
    outputs = {}
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return outputs


def read_netlist(path, outputs):
    """Instances, the driver of each net, and the top input ports."""
    text = open(path).read()
    starts = [match.start() for match in re.finditer(r"^module\s", text, re.M)]
    if not starts:
        fail(f"no module in {path}")
    top = text[starts[-1]:]
    if re.search(r"^\s*assign\s", top, re.M):
        fail(f"{path} holds assign statements, which this reader does not follow")

    inputs = set()
    for direction, _, high, low, name in PORT.findall(top):
        if direction != "input":
            continue
        if high:
            for bit in range(int(low), int(high) + 1):
                inputs.add(f"{name}[{bit}]")
        else:
            inputs.add(name)

    instances = {}
    drivers = {}
    for master, name, pins in INSTANCE.findall(top):
        if master in ("input", "output", "wire"):
            continue
        name = name.lstrip("\\")
        if master not in outputs:
            fail(f"no LEF macro {master} for {name}")
        connections = {pin: net.strip() for pin, net in PIN.findall(pins) if net.strip()}
        instances[name] = (master, connections)
        for pin, net in connections.items():
            if pin in outputs[master]:
                drivers[net] = (name, pin)
    return instances, drivers, inputs


def read_lines(path):
    return [line.split() for line in open(path) if line.strip() and not line.startswith("#")]


# ============================================================================
# Cone copy
# ============================================================================

class Patch:
    def __init__(self, instances, drivers, inputs, new_registers, outputs):
        self.instances = instances
        self.drivers = drivers
        self.inputs = inputs
        self.new_registers = set(new_registers)
        self.outputs = outputs
        self.cells = {}
        self.net_names = {}

    def new_net(self, net):
        if net not in self.net_names:
            self.net_names[net] = PREFIX + "n" + re.sub(r"\W", "_", net).strip("_")
        return ["net", self.net_names[net]]

    def reference(self, net):
        """The layout net that stands for a net of the changed netlist."""
        if net in self.inputs:
            return ["port", net]
        if net not in self.drivers:
            fail(f"net {net} has no driver")
        name, pin = self.drivers[net]
        if name in self.new_registers:
            return self.new_net(net)
        if not GENERATED.match(name):
            return ["pin", name, pin]
        self.copy(name)
        return self.new_net(net)

    def copy(self, name):
        """Copy a generated cell and its fan-in."""
        if name in self.cells:
            return
        master, connections = self.instances[name]
        self.cells[name] = None
        pins = []
        for pin, net in sorted(connections.items()):
            if pin in self.outputs[master]:
                pins.append([pin, self.new_net(net)])
            else:
                pins.append([pin, self.reference(net)])
        self.cells[name] = [PREFIX + name.strip("_"), master, pins]


def clock_of(instances, drivers, inputs, net):
    """Clock port and clock gates behind a register's clock net."""
    gates = []
    for _ in range(32):
        if net in inputs:
            return net, gates
        if net not in drivers:
            fail(f"clock net {net} has no driver")
        name, pin = drivers[net]
        master, connections = instances[name]
        if pin == "GCLK":
            gates.append(name)
            net = connections["CLK"]
        elif set(connections) - {pin} == {"A"}:
            net = connections["A"]
        else:
            fail(f"clock net {net} is driven by {name} ({master}), no buffer or clock gate")
    fail(f"clock net {net} has no port within 32 cells")


# ============================================================================
# Output
# ============================================================================

def tcl(value):
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if re.search(r"[\s{}\\$\[\]\"]", text):
        return "{" + text + "}"
    return text


def main(argv):
    if len(argv) < 8:
        sys.exit(__doc__)
    netlist, new_list, point_list, patch_list, term_netlist, target = argv[1:7]
    outputs = read_directions(argv[7:])

    instances, drivers, inputs = read_netlist(netlist, outputs)
    new_registers = [words[0] for words in read_lines(new_list)]
    points = {(words[0], words[1]) for words in read_lines(point_list)}
    for name in new_registers:
        if name not in instances:
            fail(f"new register {name} is not in {netlist}")

    def full_name(base):
        found = [name for name in instances
                 if name == base or name.startswith(base + "$")]
        if len(found) != 1:
            fail(f"{len(found)} cells of the changed netlist match {base}, one expected")
        return found[0]

    # New registers and their fan-in
    patch = Patch(instances, drivers, inputs, new_registers, outputs)
    registers = []
    for name in sorted(new_registers):
        master, connections = instances[name]
        pins = []
        for pin, net in sorted(connections.items()):
            if pin == "CLK":
                continue
            if pin in outputs[master]:
                pins.append([pin, patch.new_net(net)])
            else:
                pins.append([pin, patch.reference(net)])
        clock, gates = clock_of(instances, drivers, inputs, connections["CLK"])
        patch.cells[name] = [name, master, pins]
        registers.append([name, master, clock, gates])

    # Term module, its inputs bound to released or new cells
    term_instances, term_drivers, term_inputs = read_netlist(term_netlist, outputs)
    bindings = {}
    or_entries = []
    for words in read_lines(patch_list):
        if words[0] == "in" and len(words) == 4:
            port, cell, pin = words[1], full_name(words[2]), words[3]
            if cell in patch.new_registers:
                bindings[port] = patch.new_net(instances[cell][1][pin])
            else:
                bindings[port] = ["pin", cell, pin]
        elif words[0] == "or" and len(words) == 4:
            or_entries.append((full_name(words[1]), words[2], words[3]))
        else:
            fail(f"{patch_list}: line not understood: {' '.join(words)}")
    unbound = sorted(term_inputs - set(bindings))
    if unbound:
        fail("term inputs without a binding: " + ", ".join(unbound))

    term = Patch(term_instances, term_drivers, term_inputs, [], outputs)
    term.net_names = {}
    or_points = []
    for register, pin, output in or_entries:
        if (register, pin) not in points:
            fail(f"{register} {pin} is in {patch_list} but is no changed point")
        reference = term.reference(output)
        or_points.append([register, pin, reference])
    for register, pin in sorted(points):
        if not any(entry[0] == register and entry[1] == pin for entry in or_entries):
            fail(f"changed point {register} {pin} has no patch in {patch_list}")

    # Term cells and nets take their own names, and term ports their bindings
    def bind(reference):
        if reference[0] == "port":
            return bindings[reference[1]]
        if reference[0] == "net":
            return ["net", reference[1].replace(PREFIX, PREFIX + "term_", 1)]
        return reference

    term_cells = []
    for name, cell in sorted(term.cells.items()):
        cell_name, master, pins = cell
        term_cells.append([cell_name.replace(PREFIX, PREFIX + "term_", 1), master,
                           [[pin, bind(reference)] for pin, reference in pins]])
    or_points = [[register, pin, bind(reference)] for register, pin, reference in or_points]

    cells = [patch.cells[name] for name in sorted(patch.cells)] + term_cells
    with open(target, "w") as stream:
        stream.write("# Generated by eco/build_patch.py from the changed netlist; do not edit\n")
        stream.write("set fullscale_cells {\n")
        for cell in cells:
            stream.write("  " + tcl(cell) + "\n")
        stream.write("}\nset fullscale_registers {\n")
        for register in registers:
            stream.write("  " + tcl(register) + "\n")
        stream.write("}\nset fullscale_or_points {\n")
        for point in or_points:
            stream.write("  " + tcl(point) + "\n")
        stream.write("}\n")
    gates = len(cells) - len(registers)
    print(f"build_patch: {len(registers)} registers, {gates} gates, "
          f"{len(or_points)} changed points patched, written to {target}")


if __name__ == "__main__":
    main(sys.argv)
