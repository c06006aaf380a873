#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slack_moves.py - endpoint slacks that moved between two sign-off runs
# ----------------------------------------------------------------------------
"""Usage: slack_moves.py BEFORE AFTER SCENE...

Reads the endpoint slack lines of two sign-off run folders, for each scene
(mode/corner, such as func/SS), and lists every endpoint whose setup or
hold slack moved by more than 1 ps, with its worst start point in each run.
An endpoint that only one run times is an error, as is a scene without
slack lines."""

import sys

LIMIT_NS = 0.001


def read(folder, scene):
    path = f"{folder}/timing/{scene}/sta.tsv"
    slacks = {}
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f"slack_moves: {error}")
    with stream:
        for line in stream:
            words = line.rstrip("\n").split("\t")
            if words[0] != "slack":
                continue
            if len(words) < 7:
                sys.exit(f"slack_moves: {path}: unparsed slack line '{line.strip()}'")
            slacks[(words[2], words[5])] = (float(words[4]), words[6])
    if not slacks:
        sys.exit(f"slack_moves: {path} holds no slack line")
    return slacks


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    before_folder, after_folder = argv[1:3]
    for scene in argv[3:]:
        before = read(before_folder, scene)
        after = read(after_folder, scene)
        if set(before) != set(after):
            sys.exit(f"slack_moves: {scene}: {len(set(before) ^ set(after))} endpoints are timed in one run only")
        moved = sorted((after[key][0] - before[key][0], key) for key in before
                       if abs(after[key][0] - before[key][0]) > LIMIT_NS)
        print(f"{scene}: {len(before)} endpoint checks, {len(moved)} moved by more than 1 ps")
        for change, (check, endpoint) in moved:
            print(f"  {check:<6} {endpoint:<44} {before[(check, endpoint)][0] * 1000:9.1f} -> "
                  f"{after[(check, endpoint)][0] * 1000:9.1f} ps  from {before[(check, endpoint)][1]} "
                  f"-> {after[(check, endpoint)][1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
