#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_outputs.py - copy a netlist with top-level outputs made wires
# ----------------------------------------------------------------------------
"""Usage: drop_outputs.py NETLIST COPY PORT...

Scan outputs are compared in no functional mode, so the equivalence check
takes them off both designs. Each named output of the top module (the last
module of the file) leaves the port list, and its declaration becomes a
wire. A port that is not found is an error.
"""

import re
import sys


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    source, copy, names = argv[1], argv[2], argv[3:]
    text = open(source).read()

    starts = [match.start() for match in re.finditer(r"^\s*module\s", text, re.M)]
    if not starts:
        sys.exit(f"drop_outputs: no module in {source}")
    head, top = text[:starts[-1]], text[starts[-1]:]

    header_end = top.index(";") + 1
    header, body = top[:header_end], top[header_end:]

    for name in names:
        escaped = re.escape(name)
        header, removed = re.subn(rf"\s*,\s*\\?{escaped}\b(?=\s*[,)])|\\?{escaped}\b\s*,\s*", " ", header, count=1)
        if not removed:
            sys.exit(f"drop_outputs: {name} is not in the port list of {source}")
        body, declared = re.subn(rf"^(\s*)output\b((?:\s*(?:wire|logic))?\s*(?:\[[^\]]*\])?\s*\\?{escaped}\s*;)",
                                 r"\1wire\2", body, count=1, flags=re.M)
        if not declared:
            sys.exit(f"drop_outputs: no output declaration of {name} in {source}")

    with open(copy, "w") as out:
        out.write(head + header + body)


if __name__ == "__main__":
    main(sys.argv)
