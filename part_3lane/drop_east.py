#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_east.py - drop at the east bus stage of the part
# ----------------------------------------------------------------------------
"""Worst drop of each rail at the east bus stage, from the router's drop
analysis that make drop-125 leaves, with its distance from the nearest
bump column and from the nearest bump of its own net."""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import drop_report  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--stage", default="u_dlb_stage2.")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figures = drop_report.read_figures(f"{args.dir}/analysis.tsv")
    supply = drop_report.number(figures["supply_v"], "analysis.tsv")
    if abs(supply - args.supply) > 1e-9:
        drop_report.fail(f"the analysis ran at {supply} V, not {args.supply} V")
    bumps, _ = drop_report.read_bumps(args.bumps)
    columns = sorted({bump["x"] for bump in bumps})
    limit_1x = drop_report.read_toml(args.limits).get("limits", {}).get("ir_drop_pct")
    if not isinstance(limit_1x, (int, float)):
        drop_report.fail(f"{args.limits} gives no limits.ir_drop_pct")
    limit = limit_1x * args.scale

    faults = 0
    rows = ["net\tpins\tworst_mv\tworst_pct\tshare_of_limit_pct\tinstance\tx_um\ty_um\t"
            "column_x_um\tcolumn_um\town_bump\town_um\trail_worst_mv"]
    for net in drop_report.NETS:
        names, points = drop_report.rail_voltages(f"{args.dir}/{net}.voltage.csv", net, supply)
        stage = [index for index, name in enumerate(names) if name.startswith(args.stage)]
        if not stage:
            print(f"FAIL {net}: no pin of {args.stage}* in {args.dir}/{net}.voltage.csv")
            faults += 1
            continue
        worst = max(stage, key=lambda index: points[index][2])
        x, y, drop = points[worst]
        column = min(columns, key=lambda value: abs(value - x))
        own = min((bump for bump in bumps if bump["net"] == net),
                  key=lambda bump: math.hypot(bump["x"] - x, bump["y"] - y))
        own_um = math.hypot(own["x"] - x, own["y"] - y)
        pct = 100.0 * drop / supply
        share = 100.0 * pct / limit
        rail_mv = 1000.0 * max(point[2] for point in points)
        text = (f"{net}: east bus stage {1000.0 * drop:.2f} mV ({pct:.3f}%, {share:.0f}% of the {limit:g}% limit) "
                f"at {names[worst]} ({x:.1f}, {y:.1f}) um over {len(stage)} pins, {abs(x - column):.1f} um from "
                f"the bump column at x = {column:g} um, {own_um:.1f} um from {net} bump {own['i']},{own['j']}; "
                f"rail worst {rail_mv:.2f} mV")
        if pct > limit:
            print(f"FAIL {text}")
            faults += 1
        else:
            print(f"pass {text}")
        rows.append("\t".join(str(value) for value in (
            net, len(stage), round(1000.0 * drop, 3), round(pct, 4), round(share, 1), names[worst], round(x, 3),
            round(y, 3), column, round(abs(x - column), 1), f"{own['i']},{own['j']}", round(own_um, 1),
            round(rail_mv, 3))))

    if faults:
        print(f"drop_east: FAIL ({faults} faults)")
        sys.exit(1)
    with open(args.out, "w") as stream:
        stream.write("\n".join(rows) + "\n")
    print(f"drop_east: PASS, {args.out}")


if __name__ == "__main__":
    main()
