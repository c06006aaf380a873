#!/usr/bin/env python3
# ----------------------------------------------------------------------
# guide_cuts.py - channel track use at cuts, from route guides
# ----------------------------------------------------------------------
"""Counts the nets whose global-route guides cross vertical cuts through
the bus channel on each horizontal layer, adds the tracks that supply
straps take there, and sets both against the tracks of the channel."""

import argparse
import re
import sys

PITCH_UM = {"M2": 0.036, "M4": 0.048, "M6": 0.064}
STRIPE = re.compile(r"(?:ROUTED|FIXED|NEW)\s+(M\d)\s+(\d+)\s+\+\s*SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"guide_cuts: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read_guides(path):
    """Yield (net, layer, x0, y0, x1, y1) of every guide box."""
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields == ["("]:
                continue
            if fields == [")"]:
                net = None
                continue
            if len(fields) == 1:
                net = fields[0]
                continue
            if net is None or len(fields) != 5:
                fail(f"unread line {number} in {path}: {line.strip()}")
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            yield net, fields[4], x0, y0, x1, y1


def read_straps(path):
    """Horizontal supply stripes as (layer, y_centre, half_width, x0, x1)."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.find("\nSPECIALNETS ")
    end = text.find("\nEND SPECIALNETS")
    if start < 0 or end < 0:
        fail(f"{path} has no SPECIALNETS section")
    straps = []
    for match in STRIPE.finditer(text[start:end]):
        layer, width, x0, y0, x1, y1 = match.groups()
        if layer in PITCH_UM and y1 in ("*", y0) and x1 != "*" and x1 != x0:
            x0, x1 = sorted((int(x0), int(x1)))
            straps.append((layer, int(y0), int(width) // 2, x0, x1))
    return units, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("def_file", help="a DEF of the same layout, for its supply straps")
    parser.add_argument("--cuts", type=float, nargs="+", required=True, help="x of each cut in um")
    parser.add_argument("--low", type=float, required=True, help="channel bottom in um")
    parser.add_argument("--high", type=float, required=True, help="channel top in um")
    arguments = parser.parse_args()

    units, straps = read_straps(arguments.def_file)
    if not any(layer == "M6" for layer, *_ in straps):
        fail(f"{arguments.def_file} has no M6 supply strap")
    low = round(arguments.low * units)
    high = round(arguments.high * units)
    cuts = [round(cut * units) for cut in arguments.cuts]

    crossing = {(cut, layer): set() for cut in cuts for layer in PITCH_UM}
    boxes = 0
    for net, layer, x0, y0, x1, y1 in read_guides(arguments.guides):
        boxes += 1
        if layer not in PITCH_UM or y1 <= low or y0 >= high:
            continue
        for cut in cuts:
            if x0 < cut < x1:
                crossing[(cut, layer)].add(net)
    if boxes == 0:
        fail(f"{arguments.guides} holds no guide")

    height = arguments.high - arguments.low
    print(f"channel {arguments.low:.3f} to {arguments.high:.3f} um, {height:.3f} um tall")
    print(f"{'cut_um':>7} {'layer':6} {'tracks':>7} {'strap':>7} {'nets':>7} {'used':>7}")
    for cut, cut_um in zip(cuts, arguments.cuts):
        total_tracks = total_used = 0
        for layer, pitch in PITCH_UM.items():
            tracks = int(height / pitch)
            covered = 0.0
            for strap_layer, y, half, x0, x1 in straps:
                if strap_layer == layer and x0 <= cut <= x1 and low <= y <= high:
                    covered += 2 * half / units
            strap_tracks = int(round(covered / pitch))
            nets = len(crossing[(cut, layer)])
            used = strap_tracks + nets
            print(f"{cut_um:7.1f} {layer:6} {tracks:7d} {strap_tracks:7d} {nets:7d} {100.0 * used / tracks:6.1f}%")
            if layer != "M2":
                total_tracks += tracks
                total_used += used
        print(f"{cut_um:7.1f} {'M4+M6':6} {total_tracks:7d} {'':>7} {'':>7} {100.0 * total_used / total_tracks:6.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
