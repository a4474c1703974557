"""Runs the cycle model over spreading orders, queue depths and lane counts, and picks the parameters."""

import argparse
import csv
import os
import sys
from multiprocessing import Pool

from model import cycle_model, workload

LANE_COUNTS = range(6, 11)
DEPTHS = range(2, 5)
GRANT_TARGET = 0.8
PLANNED_LANES = 8


def line_budget(lanes):
    return 11000 * 8 // lanes if lanes < 8 else 11000


def workloads():
    cases = {"scanner": workload.scanner_views()}
    cases.update(workload.stress_views())
    return cases


def _run(job):
    name, lanes, depth, order, lines, ray_interval = job
    result = cycle_model.simulate(WORKLOADS[name], lanes, depth, order, lines, ray_interval)
    return {
        "workload": name, "order": order, "lanes": lanes, "voq_depth": depth, "ray_interval": ray_interval,
        "lines": lines, "updates_per_line": result.updates // lines,
        "grants_per_lane": round(result.grants_per_lane, 4),
        "steady_grants_per_lane": round(result.steady_grants_per_lane, 4),
        "line_cycles_max": result.line_cycles_max, "line_cycles_mean": round(result.line_cycles_mean),
        "retire_hold_cycles": result.retire_hold_cycles, "dispatch_blocked_cycles": result.dispatch_blocked_cycles,
        "cycles": result.cycles,
    }


WORKLOADS = workloads()


def run_all(jobs, processes):
    with Pool(processes) as pool:
        return pool.map(_run, jobs, chunksize=1)


def pick(rows, **keys):
    found = [row for row in rows if all(row[k] == v for k, v in keys.items())]
    if len(found) != 1:
        raise LookupError(f"{len(found)} rows for {keys}")
    return found[0]


def meets(rows, order, lanes, depth):
    """Grant figure on the sustained scanner run, line budget on it and on the full line."""
    scanner = pick(rows, workload="scanner", order=order, lanes=lanes, voq_depth=depth)
    full = pick(rows, workload="full_line", order=order, lanes=lanes, voq_depth=depth)
    grant_ok = scanner["grants_per_lane"] >= GRANT_TARGET
    budget_ok = max(scanner["line_cycles_max"], full["line_cycles_max"]) <= line_budget(lanes)
    return grant_ok, budget_ok


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lines", type=int, default=8)
    parser.add_argument("--ray-interval", type=int, default=16)
    parser.add_argument("--processes", type=int, default=3)
    parser.add_argument("--csv", default="build/model/parameters.csv")
    args = parser.parse_args(argv)

    orders = list(cycle_model.ORDERS)
    jobs = [(name, lanes, depth, order, args.lines, args.ray_interval)
            for name in WORKLOADS for order in orders for lanes in LANE_COUNTS for depth in DEPTHS]
    rows = run_all(jobs, args.processes)
    os.makedirs(os.path.dirname(args.csv) or ".", exist_ok=True)
    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    # order: best worst case over every workload, averaged over the lane counts and depths
    names = list(WORKLOADS)
    print("order            " + " ".join(f"{n:>11s}" for n in names) + "  worst-case score")
    scores = {}
    for order in orders:
        per_workload = []
        for name in names:
            figures = [pick(rows, workload=name, order=order, lanes=lanes, voq_depth=depth)["grants_per_lane"]
                       for lanes in LANE_COUNTS for depth in DEPTHS]
            per_workload.append(sum(figures) / len(figures))
        worst = [min(pick(rows, workload=name, order=order, lanes=lanes, voq_depth=depth)["grants_per_lane"]
                     for name in names) for lanes in LANE_COUNTS for depth in DEPTHS]
        scores[order] = sum(worst) / len(worst)
        print(f"{order:16s} " + " ".join(f"{f:11.3f}" for f in per_workload) + f"  {scores[order]:.3f}")
    order = max(scores, key=scores.get)
    print(f"chosen order {order}: {cycle_model.ORDERS[order]}")

    # lanes and depth with the chosen order
    print("lanes depth  scanner grants  line max  full line max  budget  slope-1 grants  worst stress  meets")
    candidates = {}
    for depth in DEPTHS:
        for lanes in LANE_COUNTS:
            scanner = pick(rows, workload="scanner", order=order, lanes=lanes, voq_depth=depth)
            full = pick(rows, workload="full_line", order=order, lanes=lanes, voq_depth=depth)
            slope = pick(rows, workload="slope_-1", order=order, lanes=lanes, voq_depth=depth)
            worst = min(pick(rows, workload=name, order=order, lanes=lanes, voq_depth=depth)["grants_per_lane"]
                        for name in names)
            grant_ok, budget_ok = meets(rows, order, lanes, depth)
            candidates[(lanes, depth)] = grant_ok and budget_ok
            print(f"{lanes:5d} {depth:5d}  {scanner['grants_per_lane']:14.3f}  {scanner['line_cycles_max']:8d}"
                  f"  {full['line_cycles_max']:13d}  {line_budget(lanes):6d}  {slope['grants_per_lane']:14.3f}"
                  f"  {worst:12.3f}  {'grant' if grant_ok else '-'} {'budget' if budget_ok else '-'}")
    depth = min((d for d in DEPTHS if candidates[(PLANNED_LANES, d)]), default=None)
    if depth is None:
        print(f"no depth meets the figures at {PLANNED_LANES} lanes")
        return 1
    lanes_ok = [lanes for lanes in LANE_COUNTS if candidates[(lanes, depth)]]
    print(f"chosen VOQ_DEPTH {depth}; lane counts that meet both figures at that depth: {lanes_ok}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
