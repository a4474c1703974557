#!/usr/bin/env python3
"""Targets that sign-off does not measure: outline, utilization, clock trees and grant-to-write latency."""
import argparse
import json
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from measure_latency import measure  # noqa: E402
from measure_netlist import NetlistError  # noqa: E402

# A clock net that still drives more sinks than this has no tree: the tree builder's clusters hold 8.
TREE_FANOUT = 32

rows = []


def row(target, measured, limit, passed):
    status = "info" if passed is None else ("PASS" if passed else "FAIL")
    rows.append((target, measured, limit, status))


def read(path):
    with open(path) as handle:
        return json.load(handle)


def outline(floorplan, database, arguments):
    x0, y0, x1, y1 = database["die_um"]
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    row("die outline", f"{width:.2f} x {height:.2f} um", "3:2, long edge south",
        width > height and abs(aspect - 1.5) <= 1.5 * arguments.aspect_tolerance)
    cx0, cy0, cx1, cy1 = floorplan["core_um"]
    core = (cx1 - cx0) * (cy1 - cy0)
    row("core area", f"{core:,.0f} um2", "-", None)
    row("cell area at the floorplan (flops as scan flops)", f"{floorplan['cell_area_um2']:,.0f} um2", "-", None)
    row("macro area", f"{floorplan['macro_area_um2']:,.0f} um2", "-", None)
    utilization = (floorplan["cell_area_um2"] + floorplan["macro_area_um2"]) / core
    row("utilization at the floorplan", f"{utilization:.1%}",
        f"{arguments.utilization:.0%} +- {arguments.utilization_tolerance:.0%}",
        abs(utilization - arguments.utilization) <= arguments.utilization_tolerance)
    cx0, cy0, cx1, cy1 = database["core_um"]
    placed = (database["cell_area_um2"] + database["macro_area_um2"]) / ((cx1 - cx0) * (cy1 - cy0))
    row(f"utilization of {os.path.basename(database['database'])}", f"{placed:.1%}", "-", None)


def clock_trees(database, arguments):
    corner = database.get("corner", "slow")
    trees = database["clocks"]
    built = {}
    for clock in ("clk", "lite_clk"):
        tree = trees[clock]
        built[clock] = tree["largest_fanout"] <= TREE_FANOUT
        if not built[clock]:
            row(f"{clock} tree", f"not built: a clock net drives {tree['largest_fanout']} pins", "built", False)
            continue
        row(f"{clock} insertion delay, {corner} ({tree['sinks']} flops)",
            f"{tree['mean_ns']:.3f} ns ({tree['min_ns']:.3f} to {tree['max_ns']:.3f})", "-", None)
        row(f"{clock} skew, {corner}", f"{tree['max_ns'] - tree['min_ns']:.3f} ns", f"<= {arguments.skew:.3f} ns",
            tree["max_ns"] - tree["min_ns"] <= arguments.skew)
    if all(built.values()):
        difference = trees["lite_clk"]["mean_ns"] - trees["clk"]["mean_ns"]
        row(f"insertion delay lite_clk - clk, {corner}", f"{difference:+.3f} ns", f"+- {arguments.balance:.3f} ns",
            abs(difference) <= arguments.balance)


def latency(netlist, arguments):
    _, results = measure(netlist)
    latest = 0
    for ram, (latencies, unreached) in sorted(results.items()):
        if unreached or not latencies:
            row(f"grant-to-write latency, {ram}", f"{', '.join(unreached) or 'no write pin'} not reached", "reached", False)
            continue
        latest = max(latest, max(latencies.values()))
    row(f"grant-to-write latency ({len(results)} banks)", f"{latest} cycles", f"<= {arguments.latency} cycles",
        0 < latest <= arguments.latency)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="measure_layout.tcl's JSON of the floorplan database")
    parser.add_argument("--database", required=True, nargs="+",
                        help="measure_layout.tcl's JSON of the placed or final database, one for each corner")
    parser.add_argument("--netlist", required=True, help="synthesized netlist for the latency")
    parser.add_argument("--utilization", type=float, default=0.46)
    parser.add_argument("--utilization-tolerance", type=float, default=0.02)
    parser.add_argument("--aspect-tolerance", type=float, default=0.005)
    parser.add_argument("--skew", type=float, default=0.5)
    parser.add_argument("--balance", type=float, default=0.15)
    parser.add_argument("--latency", type=int, default=7)
    arguments = parser.parse_args()

    sections = [("outline", lambda: outline(read(arguments.floorplan), read(arguments.database[0]), arguments))]
    for path in arguments.database:
        sections.append((f"clock trees of {path}", lambda path=path: clock_trees(read(path), arguments)))
    sections.append(("latency", lambda: latency(arguments.netlist, arguments)))
    for name, section in sections:
        try:
            section()
        except (OSError, ValueError, KeyError, TypeError, IndexError, ZeroDivisionError, NetlistError) as error:
            row(name, f"not measured: {type(error).__name__}: {error}", "-", False)

    widths = [max(len(entry[column]) for entry in rows + [("target", "measured", "limit", "status")]) for column in range(4)]
    for entry in [("target", "measured", "limit", "status")] + rows:
        print("  ".join(text.ljust(width) for text, width in zip(entry, widths)).rstrip())
    failed = [entry[0] for entry in rows if entry[3] == "FAIL"]
    if failed:
        print(f"MEASUREMENT FAILED: {', '.join(failed)}")
        return 1
    print("all measured targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
