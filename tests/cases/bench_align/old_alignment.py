#!/usr/bin/env python3
"""Release 1.3's CLEAR alignment worked from the bench's clocks.

The bench's core clock rises at 237 ps + k * P, ring_clk at 3,119 ps +
10,000 ps * j, and a frame started at a negedge of ring_clk puts byte 2 on
the ring edge 35 ns later. Release 1.3's bench takes a negedge whose byte 2
edge has residue 0 modulo 3 and lies at 0.42 to 0.55 of the core period,
and counts offsets from the last core edge at that negedge. The CLEAR
launches 55 ns after the negedge and acts on the fourth core edge after the
launch (a core edge at the launch time still sees the old value). Where the
negedge falls on a core edge, the bench reads the edge count before or
after that edge as the simulator orders the two, so both offsets count.

For each whole-picosecond period from 850 to 1,000 ps this prints the
launch phases that the window admits and the CLEAR offsets that they give,
and counts the periods with more than one offset or with no admitted edge.

    old_alignment.py [--list]
"""
import sys

CORE_START, RING_START, RING = 237, 3119, 10000
LO, HI = 0.42, 0.55
NEGEDGES = 30000        # about 300 us of negedges, far more than a run uses


def alignment(period):
    """Admitted launch phases and the CLEAR offsets that they give"""
    phases, offsets = set(), set()
    for j in range(NEGEDGES):
        negedge = RING_START + 5000 + RING * j
        ring_edges = j + 1                        # posedges up to the negedge
        if (ring_edges + 4) % 3:
            continue
        last = CORE_START + ((negedge - CORE_START) // period) * period
        if last > negedge:
            continue
        phase = (negedge + 35000 - last) % period
        if not (LO * period <= phase <= HI * period):
            continue
        launch = negedge + 55000
        first_after = CORE_START + ((launch - CORE_START) // period + 1) * period
        clear = first_after + 3 * period          # fourth core edge after the launch
        phases.add((launch - CORE_START) % period)
        offsets.add((clear - last) // period)
        if last == negedge:
            offsets.add((clear - last) // period + 1)
    return phases, offsets


def main():
    varying, never = [], []
    for period in range(850, 1001):
        phases, offsets = alignment(period)
        if not offsets:
            never.append(period)
        elif len(offsets) > 1:
            varying.append(period)
        if "--list" in sys.argv or period in (888, 941, 960, 1000):
            shown = sorted(phases) if len(phases) <= 8 else f"{min(phases)} to {max(phases)}"
            print(f"{period} ps: launch phases {shown}, CLEAR offsets {sorted(offsets)}")
    print(f"{len(varying)} of 151 periods give more than one CLEAR offset: {varying}")
    print(f"{len(never)} of 151 periods admit no edge: {never}")


if __name__ == "__main__":
    main()
