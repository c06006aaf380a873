#!/usr/bin/env python3
# ----------------------------------------------------------------------
# channel_usage.py - track use across the bus channel of a routed DEF
# ----------------------------------------------------------------------
"""Counts the horizontal wires that cross a vertical cut through the bus
channel, by layer, and sets them against the tracks that the channel holds
there and those that supply straps take. With --guides the wires are the
nets whose global-route guides cross the cut, and the DEF gives the straps
only."""

import argparse
import re
import sys

PITCH_UM = {"M2": 0.036, "M4": 0.048, "M6": 0.064}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def sections(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    special_start = text.find("\nSPECIALNETS ")
    special_end = text.find("\nEND SPECIALNETS")
    if special_start < 0 or special_end < 0:
        raise ValueError("the DEF has no SPECIALNETS section")
    return text[start:end], text[special_start:special_end]


def crossings(section, cut, low, high, units):
    """Yield (layer, y0, y1) of every horizontal segment that crosses x = cut."""
    pattern = r"(?:ROUTED|NEW)\s+(M\d)\s+(?:(\d+)\s+)?(?:\+\s*SHAPE\s+\w+\s+)?(.*?)(?=\+|\bNEW\b|;)"
    for route in re.finditer(pattern, section, re.S):
        layer, width, body = route.group(1), route.group(2), route.group(3)
        if layer not in PITCH_UM:
            continue
        x_prev = y_prev = None
        for match in POINT.finditer(body):
            x = x_prev if match.group(1) == "*" else int(match.group(1))
            y = y_prev if match.group(2) == "*" else int(match.group(2))
            if x_prev is not None and y == y_prev and min(x, x_prev) <= cut <= max(x, x_prev):
                half = int(width) // 2 if width else 0
                if low <= y <= high:
                    yield layer, y - half, y + half
            x_prev, y_prev = x, y


def guide_crossings(path, cut, low, high):
    """Yield (layer, net) of every net whose guide on a layer crosses x = cut."""
    net = None
    boxes = 0
    seen = set()
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields == ["("]:
            continue
        if fields == [")"]:
            net = None
        elif len(fields) == 1:
            net = fields[0]
        elif net is not None and len(fields) == 5:
            boxes += 1
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            layer = fields[4]
            if layer in PITCH_UM and x0 < cut < x1 and y1 > low and y0 < high and (layer, net) not in seen:
                seen.add((layer, net))
                yield layer, net
        else:
            raise ValueError(f"unread line {number} in {path}: {line.strip()}")
    if boxes == 0:
        raise ValueError(f"{path} holds no guide")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--cut", type=float, required=True, help="x of the cut in um")
    parser.add_argument("--low", type=float, required=True, help="channel bottom in um")
    parser.add_argument("--high", type=float, required=True, help="channel top in um")
    parser.add_argument("--guides", help="route guides of the same layout, counted in place of its wires")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    try:
        signal, special = sections(text)
    except ValueError as error:
        print(f"channel_usage: FAIL, {arguments.def_file}: {error}", file=sys.stderr)
        return 1
    cut = round(arguments.cut * units)
    low = round(arguments.low * units)
    high = round(arguments.high * units)

    wires = {layer: 0 for layer in PITCH_UM}
    if arguments.guides:
        try:
            for layer, _ in guide_crossings(arguments.guides, cut, low, high):
                wires[layer] += 1
        except (OSError, ValueError) as error:
            print(f"channel_usage: FAIL, {error}", file=sys.stderr)
            return 1
    else:
        for layer, _, _ in crossings(signal, cut, low, high, units):
            wires[layer] += 1
    straps = {layer: 0.0 for layer in PITCH_UM}
    for layer, y0, y1 in crossings(special, cut, low, high, units):
        straps[layer] += (y1 - y0) / units

    height = arguments.high - arguments.low
    print(f"cut at x = {arguments.cut:.1f} um, channel {arguments.low:.1f} to {arguments.high:.1f} um")
    print(f"{'layer':6} {'tracks':>7} {'strap':>7} {'wires':>7} {'used':>7}")
    for layer, pitch in PITCH_UM.items():
        tracks = int(height / pitch)
        strap_tracks = int(round(straps[layer] / pitch))
        used = 100.0 * (wires[layer] + strap_tracks) / tracks
        print(f"{layer:6} {tracks:7d} {strap_tracks:7d} {wires[layer]:7d} {used:6.1f}%")
    if sum(wires.values()) == 0:
        print("channel_usage: no routed wire crosses the cut", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
