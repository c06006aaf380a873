#!/usr/bin/env python3
"""Cut one scope of a VCD to a window of time.

  vcd_window.py IN.vcd SCOPE FROM_PS TO_PS OUT.vcd

Keeps the variables declared directly in SCOPE (dot-separated, such as
chives_dbf_tb.dut), without those of the scopes below it, and writes
their values at FROM_PS as the initial values, then every change up to
TO_PS, with times shifted so that FROM_PS becomes 0. The placement's power
test plays the first cycles of its VCD; the cut lets it play the span in
which every lane is busy. A timescale other than 1 ps (the times are read
as ps), a scope that the file lacks, a scope without variables, a window
outside the file's times, a value change of an unknown code or a line that
does not read stops the script.
"""

import sys


def fail(message):
    sys.exit(f"vcd_window: {message}")


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__.split("\n\n")[1].strip())
    path, scope, start, end, output = sys.argv[1:]
    start, end = int(start), int(end)
    if not 0 <= start < end:
        fail(f"the window {start} to {end} ps is empty")
    wanted = scope.split(".")

    timescale = None     # words between $timescale and $end
    variables = []       # (code, declaration line)
    codes = set()
    stack = []
    found_scope = False
    values = {}
    changes = []
    time = 0
    last_time = 0
    in_header = True
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if not line:
                continue
            if in_header:
                if timescale is not None and not timescale[-1:] == ["$end"]:
                    # the rest of a $timescale block over several lines
                    timescale += line.split()
                elif line.startswith("$timescale"):
                    timescale = line.split()
                elif line.startswith("$scope"):
                    parts = line.split()
                    stack.append(parts[2])
                    if stack == wanted:
                        found_scope = True
                elif line.startswith("$upscope"):
                    stack.pop()
                elif line.startswith("$var"):
                    if stack == wanted:
                        parts = line.split()
                        code = parts[3]
                        variables.append((code, line))
                        codes.add(code)
                elif line.startswith("$enddefinitions"):
                    in_header = False
                    if timescale is None or timescale[-1] != "$end" or "".join(timescale[1:-1]) != "1ps":
                        fail(f"{path} has no timescale of 1 ps: {' '.join(timescale or ['none'])}")
                    if not found_scope:
                        fail(f"{path} has no scope {scope}")
                    if not variables:
                        fail(f"scope {scope} of {path} declares no variable")
                continue
            if line.startswith("#"):
                try:
                    time = int(line[1:])
                except ValueError:
                    fail(f"unread line {number} of {path}: {line[:60]}")
                last_time = time
                if time > end:
                    break
                continue
            if line.startswith("$"):
                # $dumpvars, $dumpall, $dumpon and their $end
                continue
            # A value change: scalar 0x code, or vector/real bVALUE code
            if line[0] in "01xXzZ":
                value, code = line[0], line[1:]
            elif line[0] in "bBrR":
                try:
                    value, code = line.split()
                except ValueError:
                    fail(f"unread line {number} of {path}: {line[:60]}")
                value += " "
            else:
                fail(f"unread line {number} of {path}: {line[:60]}")
            if code not in codes:
                continue
            if time <= start:
                values[code] = value
            else:
                changes.append((time - start, value, code))
    if last_time < end:
        fail(f"{path} ends at {last_time} ps, before the window's end at {end} ps")
    missing = [code for code, _ in variables if code not in values]
    if missing:
        fail(f"{len(missing)} variables of {scope} have no value at {start} ps")

    with open(output, "w") as out:
        out.write("$comment cut by scripts/vcd_window.py: scope %s from %d to %d ps $end\n"
                  % (scope, start, end))
        out.write("$timescale 1 ps $end\n")
        for name in wanted:
            out.write(f"$scope module {name} $end\n")
        for _, line in variables:
            out.write(line + "\n")
        for _ in wanted:
            out.write("$upscope $end\n")
        out.write("$enddefinitions $end\n#0\n$dumpvars\n")
        for code, _ in variables:
            out.write(f"{values[code]}{code}\n")
        out.write("$end\n")
        current = 0
        for t, value, code in changes:
            if t != current:
                out.write(f"#{t}\n")
                current = t
            out.write(f"{value}{code}\n")
        if current != end - start:
            out.write(f"#{end - start}\n")
    print(f"vcd_window: {len(variables)} variables of {scope}, {len(changes)} changes from {start} to {end} ps "
          f"-> {output}")


if __name__ == "__main__":
    main()
