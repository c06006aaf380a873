#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sim_netlist.py - netlist copy for simulation with the kit's cell models
# ----------------------------------------------------------------------------
"""Copy a netlist with every cell renamed to its RVT twin.

The kit's behavioural models exist for the RVT cells only. The threshold
flavours share their logic, so the copy simulates as the layout would.
"""

import re
import sys

CELL = re.compile(r"^(\s+[A-Za-z0-9]+_ASAP7_75t_)(L|SL)(\s)", re.MULTILINE)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: sim_netlist.py TOP NETLIST OUTPUT")
    top, source, target = sys.argv[1:]
    try:
        with open(source) as stream:
            text = stream.read()
    except OSError as error:
        sys.exit(f"sim_netlist: {error}")
    if not re.search(rf"^module {re.escape(top)}\b", text, re.MULTILINE):
        sys.exit(f"sim_netlist: {source} holds no module {top}")
    if not text.rstrip().endswith("endmodule"):
        sys.exit(f"sim_netlist: {source} ends before its last endmodule")

    text, renamed = CELL.subn(r"\1R\3", text)
    with open(target, "w") as stream:
        stream.write(text)
    print(f"sim_netlist: {source} -> {target}, {renamed} cells renamed to RVT")


if __name__ == "__main__":
    main()
