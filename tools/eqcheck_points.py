#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eqcheck_points.py - register and point lists from an equivalence report
# ----------------------------------------------------------------------------
"""Usage: eqcheck_points.py unmatched REPORT EXIT LIST
       eqcheck_points.py differences REPORT EXIT LIST

unmatched: the run pairs the resynthesized netlist (golden) with the
release netlist register by register. It must end in 0, or in 2 for
registers without a partner and nothing else. LIST gets the golden
registers without a partner, one a line. A release register without a
partner is an error, since the change may remove no released cell.

differences: the run compares the golden with its new registers cut to
inputs. It must end in 0 or 1, with every point decided and no list cut
short. LIST gets each differing point as 'REGISTER PIN', one a line.
"""

import json
import sys


def fail(message):
    sys.exit(f"eqcheck_points: {message}")


def read(path, code):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if report.get("exit_code") != code:
        fail(f"report exit {report.get('exit_code')} but the run ended with {code}")
    return report


def unmatched(report, code):
    if code == 0:
        return []
    reasons = [reason.get("code") for reason in report.get("reasons", [])]
    if code != 2 or reasons != ["unmatched-registers"]:
        fail(f"exit {code}, {report.get('verdict')}: {report.get('why')}")
    registers = report.get("diagnosis", {}).get("unmatched", [])
    if not registers:
        fail("no register without a partner is listed")
    release = [item["register"] for item in registers if item.get("design") != "golden"]
    if release:
        fail("release registers without a partner: " + ", ".join(release))
    return [item["register"] for item in registers]


def differences(report, code):
    if code not in (0, 1):
        fail(f"exit {code}, {report.get('verdict')}: {report.get('why')}")
    comparison = report.get("comparison", {})
    diagnosis = report.get("diagnosis", {})
    if comparison.get("differences_truncated"):
        fail("the list of differences is cut short")
    if diagnosis.get("undecided", 0) != 0:
        fail(f"{diagnosis['undecided']} points undecided")
    found = comparison.get("differences", [])
    if len(found) != comparison.get("differences_found", -1):
        fail("the number of differences and the list disagree")
    if code == 1 and not found:
        fail("not equivalent, but no differing point is listed")
    points = []
    for item in found:
        register, _, pin = item["golden"].rpartition(":")
        if not register or item["candidate"] != item["golden"]:
            fail(f"point {item['golden']} against {item['candidate']} is not one register pin")
        points.append(f"{register} {pin}")
    return points


def main(argv):
    if len(argv) != 5 or argv[1] not in ("unmatched", "differences"):
        sys.exit(__doc__)
    kind, path, code, target = argv[1], argv[2], int(argv[3]), argv[4]
    report = read(path, code)
    lines = unmatched(report, code) if kind == "unmatched" else differences(report, code)
    with open(target, "w") as stream:
        stream.writelines(line + "\n" for line in lines)
    print(f"eqcheck_points: {len(lines)} {kind} listed in {target}")


if __name__ == "__main__":
    main(sys.argv)
