#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cut_chain.py - netlist copy with one scan connection cut
# ----------------------------------------------------------------------------
"""Tie the scan input of one flop low in a copy of a netlist.

The flop is the one at the given position among the scan flops in file
order, so that the cut lands inside a chain and not at its port.
"""

import re
import sys

SCAN_FLOP = re.compile(r"^\s+SDFHx\d_ASAP7_75t_\w+\s+(\S+)\s*\(", re.MULTILINE)
SCAN_INPUT = re.compile(r"\.SI\(([^)]*)\)")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: cut_chain.py NETLIST OUTPUT POSITION")
    source, target, position = sys.argv[1], sys.argv[2], int(sys.argv[3])
    with open(source) as stream:
        text = stream.read()
    flops = list(SCAN_FLOP.finditer(text))
    if position >= len(flops):
        sys.exit(f"cut_chain: {len(flops)} scan flops, none at {position}")
    flop = flops[position]
    end = text.index(";", flop.end())
    connection = SCAN_INPUT.search(text, flop.end(), end)
    if connection is None:
        sys.exit(f"cut_chain: {flop[1]} has no SI connection")
    text = text[:connection.start()] + ".SI(1'b0)" + text[connection.end():]
    with open(target, "w") as stream:
        stream.write(text)
    print(f"cut_chain: SI of {flop[1]} (was {connection[1]}) tied low")


if __name__ == "__main__":
    main()
