#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cut_registers.py - new registers cut to inputs for an equivalence run
# ----------------------------------------------------------------------------
"""Usage: cut_registers.py CHANGED CHANGED_COPY RELEASE RELEASE_COPY REGISTERS

Each register instance listed in the file REGISTERS (one name a line) is
removed from the top module (the last module) of the changed netlist, and
the nets on its outputs are driven by new top inputs, cut_0, cut_1 and so
on. The release netlist gets the same inputs, read by nothing. The
registers that only the changed design has then become free inputs, so
that an equivalence run compares every other point and lists the points
that read them. A listed name that matches no register is an error.
"""

import re
import sys

OUTPUT_PINS = ("Q", "QN")
INSTANCE = re.compile(r"^  (\S+) (\\\S+|\S+) +\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def split_top(path):
    text = open(path).read()
    starts = [match.start() for match in re.finditer(r"^module\s", text, re.M)]
    if not starts:
        sys.exit(f"cut_registers: no module in {path}")
    return text[:starts[-1]], text[starts[-1]:]


def add_inputs(top, ports, assigns):
    header_end = top.index(";") + 1
    header = top[:header_end]
    header = header[:header.rindex(")")] + ", " + ", ".join(ports) + ");"
    declarations = "".join(f"\n  input {port};" for port in ports)
    end = top.rindex("endmodule")
    return header + declarations + top[header_end:end] + assigns + top[end:]


def main(argv):
    if len(argv) != 6:
        sys.exit(__doc__)
    changed, changed_copy, release, release_copy, listing = argv[1:]
    names = {line.strip() for line in open(listing) if line.strip()}
    if not names:
        sys.exit(f"cut_registers: {listing} names no register")

    head, top = split_top(changed)
    cuts = []
    found = set()

    def cut(match):
        name = match.group(2).lstrip("\\")
        if name not in names:
            return match.group(0)
        found.add(name)
        for pin, net in PIN.findall(match.group(3)):
            net = net.strip()
            if pin in OUTPUT_PINS and net:
                cuts.append((net, name))
        return ""

    top = INSTANCE.sub(cut, top)
    missing = sorted(names - found)
    if missing:
        sys.exit("cut_registers: no register instance named " + ", ".join(missing))

    ports = [f"cut_{index}" for index in range(len(cuts))]
    assigns = "".join(f"  assign {net} = {port}; // {name}\n"
                      for port, (net, name) in zip(ports, cuts))
    with open(changed_copy, "w") as stream:
        stream.write(head + add_inputs(top, ports, assigns))

    head, top = split_top(release)
    with open(release_copy, "w") as stream:
        stream.write(head + add_inputs(top, ports, ""))
    print(f"cut_registers: {len(found)} registers cut, {len(ports)} inputs added")


if __name__ == "__main__":
    main(sys.argv)
