#!/usr/bin/env python3
"""Sign-off power per instance of two runs, summed by unit for the flip-flops and by cell kind for the rest."""
import csv
import re
import sys
from collections import defaultdict

UNITS = [
    ("request queues", r"u_voq\."),
    ("banks", r"u_bank\."),
    ("ray lanes", r"u_ray_lane\."),
    ("ray dispatch", r"^u_ray_dispatch\."),
    ("ramp filter", r"^u_ramp_filter\."),
    ("retirement", r"^u_retire\."),
    ("register file and slave", r"^u_(regfile|lite_slave)\."),
    ("crossbar and scheduler", r"^u_(crossbar|islip)\."),
    ("ingress, band control, resets", r"^u_(ingress|band_control|reset_core|reset_lite)\."),
]


def kind(name, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAM macros"
    if cell.startswith("sg13g2_slgcp"):
        return "clock gates"
    if cell.startswith("sg13g2_sdfrbpq") or cell.startswith("sg13g2_dfrbp"):
        for unit, pattern in UNITS:
            if re.search(pattern, name):
                return f"flip-flops, {unit}"
        return "flip-flops, other"
    if re.match(r"(clkbuf|clkload|delaybuf|clock_trim|lite_clk_delay|.*_split_\d+_buffer|.*_leaf)", name):
        return "clock tree buffers"
    if cell.startswith("sg13g2_mux2"):
        return "mux2"
    return "other logic"


def read(path):
    sums = defaultdict(float)
    with open(path) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if "total_w" not in (rows.fieldnames or []):
            sys.exit(f"{path} has no total_w column")
        for row in rows:
            sums[kind(row["instance"], row["cell"])] += float(row["total_w"])
    if not sums:
        sys.exit(f"{path} has no instances")
    return sums


before = read(sys.argv[1])
after = read(sys.argv[2])
print(f"{'part':44s} {'before mW':>10s} {'after mW':>10s} {'change':>8s}")
for part in sorted(set(before) | set(after)):
    b = before[part] * 1e3
    a = after[part] * 1e3
    print(f"{part:44s} {b:10.2f} {a:10.2f} {a - b:+8.2f}")
print(f"{'total':44s} {sum(before.values()) * 1e3:10.2f} {sum(after.values()) * 1e3:10.2f} "
      f"{(sum(after.values()) - sum(before.values())) * 1e3:+8.2f}")
