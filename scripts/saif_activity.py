#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# saif_activity.py - net activity of one scope of a SAIF file
# ----------------------------------------------------------------------------
"""Write the nets of one instance of a SAIF file as lines of
'{name} density duty': transitions per ns over the whole run, and the share
of the run at 1. Names keep their escapes before [ and ], so that the router
matches them as written; the escapes before the file's hierarchy dots go.
Nets of instances below the scope are left out. A file without a DURATION
or TIMESCALE, a scope that it lacks, or a net line that does not read
stops the script.
"""

import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")


def fail(message):
    sys.exit(f"saif_activity: {message}")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: saif_activity.py SAIF SCOPE OUTPUT  (SCOPE as top/inst)")
    path, scope, output = sys.argv[1:]
    wanted = scope.split("/")
    with open(path) as stream:
        lines = [line.strip() for line in stream]
    text = "\n".join(lines[:20])
    duration = re.search(r"\(DURATION (\d+(?:\.\d+)?)\)", text)
    scale = re.search(r"\(TIMESCALE (\d+) (\w+)\)", text)
    if not duration or not scale or scale.group(2) not in UNITS:
        fail(f"{path} has no DURATION or TIMESCALE that reads")
    ticks = float(duration.group(1))
    tick_ns = int(scale.group(1)) * UNITS[scale.group(2)]
    run_ns = ticks * tick_ns

    # Open groups, innermost last: instance names and NET blocks
    stack = []
    nets = []
    for number, line in enumerate(lines, 1):
        if line.startswith("(INSTANCE "):
            stack.append(("instance", line.split(None, 1)[1].replace("\\", "")))
        elif line == "(NET":
            stack.append(("net", None))
        elif stack and stack[-1][0] == "net" and line.startswith("(") and line.endswith("))"):
            match = NET.match(line)
            if not match:
                fail(f"unread line {number} of {path}: {line[:60]}")
            inside = [name for kind, name in stack if kind == "instance"]
            if inside == wanted:
                name, t0, t1, tx, toggles = match.groups()
                nets.append((name.replace("\\.", "."), int(toggles) / run_ns, int(t1) / ticks))
        elif line == ")":
            if stack:
                stack.pop()
        elif stack and stack[-1][0] == "net":
            fail(f"unread line {number} of {path}: {line[:60]}")
    if not nets:
        fail(f"{path} has no nets in scope {scope}")
    with open(output, "w") as stream:
        for name, density, duty in nets:
            stream.write(f"{{{name}}} {density:.6g} {duty:.6g}\n")
    print(f"saif_activity: {len(nets)} nets of {scope} over {run_ns:.1f} ns -> {output}")


if __name__ == "__main__":
    main()
