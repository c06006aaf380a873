#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_lengths.py - chain lengths from the scan report
# ----------------------------------------------------------------------------
"""Turn the flow's scan report into plusargs of the shift testbench.

Every line must be the header or one chain. Chains 0 to 7 are on core_clk,
chain 8 on ring_clk, and each must appear once.
"""

import re
import sys

CHAINS = 9
RING_CHAIN = 8
HEADER = re.compile(r"^chain\s+clock\s+length$")
ROW = re.compile(r"^(\d+)\s+(\w+)\s+(\d+)$")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_lengths.py REPORT PLUSARGS")
    source, target = sys.argv[1:]
    try:
        with open(source) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        sys.exit(f"scan_lengths: {error}")

    lengths = {}
    header = False
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line:
            continue
        if HEADER.match(line) and not header:
            header = True
            continue
        match = ROW.match(line)
        if not header or not match:
            sys.exit(f"scan_lengths: {source}:{number}: unparsed line '{line}'")
        chain, clock, length = int(match[1]), match[2], int(match[3])
        want = "ring_clk" if chain == RING_CHAIN else "core_clk"
        if chain >= CHAINS or chain in lengths:
            sys.exit(f"scan_lengths: {source}:{number}: chain {chain} unexpected or repeated")
        if clock != want:
            sys.exit(f"scan_lengths: {source}:{number}: chain {chain} on {clock}, not {want}")
        if length == 0:
            sys.exit(f"scan_lengths: {source}:{number}: chain {chain} is empty")
        lengths[chain] = length

    missing = [chain for chain in range(CHAINS) if chain not in lengths]
    if missing:
        sys.exit(f"scan_lengths: {source} lacks chains {missing}")
    with open(target, "w") as stream:
        for chain in range(CHAINS):
            stream.write(f"+length{chain}={lengths[chain]}\n")
    print("scan_lengths: " + " ".join(str(lengths[chain]) for chain in range(CHAINS)))


if __name__ == "__main__":
    main()
