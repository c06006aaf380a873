#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# saif_activity.py - net activity of one scope of a SAIF file
# ----------------------------------------------------------------------------
"""Write the nets of one instance of a SAIF file as lines of
'{name} density duty': transitions per ns over the file's span, and the
share of the span at 1. Names keep their escapes before [ and ], so that the
router matches them as written; the escapes before the file's hierarchy dots
go. Nets of instances below the scope are left out.

With --minus LATER --span-ns NS, the file holds the activity from a time A
to the end of the run and LATER that of the same run from a later time B to
its end; their difference is the activity from A to B, whose length must be
NS. A file without a DURATION or TIMESCALE, a scope that it lacks, a net line
that does not read, two files whose nets or timescales differ, a count that
falls, or a difference whose length is not NS stops the script.
"""

import argparse
import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")


def fail(message):
    sys.exit(f"saif_activity: {message}")


def read_saif(path, scope):
    """The tick length in ns, the duration in ticks and the nets of the
    scope as {name: (t1, toggles)}, in the file's order."""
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

    # Open groups, innermost last: instance names and NET blocks
    stack = []
    nets = {}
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
                nets[name.replace("\\.", ".")] = (int(t1), int(toggles))
        elif line == ")":
            if stack:
                stack.pop()
        elif stack and stack[-1][0] == "net":
            fail(f"unread line {number} of {path}: {line[:60]}")
    if not nets:
        fail(f"{path} has no nets in scope {scope}")
    return tick_ns, ticks, nets


def main():
    parser = argparse.ArgumentParser(usage="saif_activity.py SAIF SCOPE OUTPUT [--minus LATER --span-ns NS]  "
                                           "(SCOPE as top/inst)")
    parser.add_argument("saif")
    parser.add_argument("scope")
    parser.add_argument("output")
    parser.add_argument("--minus", help="the same run's activity from a later time to its end")
    parser.add_argument("--span-ns", type=float, help="the length that the difference must have")
    args = parser.parse_args()
    if (args.minus is None) != (args.span_ns is None):
        fail("--minus and --span-ns go together")
    tick_ns, ticks, nets = read_saif(args.saif, args.scope)
    if args.minus:
        later_tick_ns, later_ticks, later = read_saif(args.minus, args.scope)
        if later_tick_ns != tick_ns:
            fail(f"{args.saif} and {args.minus} have different timescales")
        if set(later) != set(nets):
            fail(f"{args.saif} and {args.minus} hold different nets in {args.scope}")
        ticks -= later_ticks
        if abs(ticks * tick_ns - args.span_ns) > tick_ns:
            fail(f"the difference spans {ticks * tick_ns:.3f} ns, not {args.span_ns:.3f}")
        difference = {}
        for name, (t1, toggles) in nets.items():
            t1_later, toggles_later = later[name]
            if t1 < t1_later or toggles < toggles_later:
                fail(f"net {name} has less activity in {args.saif} than in the later {args.minus}")
            difference[name] = (t1 - t1_later, toggles - toggles_later)
        nets = difference
    run_ns = ticks * tick_ns
    if run_ns <= 0:
        fail(f"a span of {run_ns} ns")
    with open(args.output, "w") as stream:
        for name, (t1, toggles) in nets.items():
            stream.write(f"{{{name}}} {toggles / run_ns:.6g} {t1 / ticks:.6g}\n")
    print(f"saif_activity: {len(nets)} nets of {args.scope} over {run_ns:.1f} ns -> {args.output}")


if __name__ == "__main__":
    main()
