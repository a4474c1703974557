#!/usr/bin/env python3
"""Antenna ratios of a GDS, counting a driver or diode only from the metal layer that joins it to the gate.

The kit's antenna deck takes a gate as protected on every layer once any diffusion joins its net on the
finished stack, and check_antennas does not see the gates and wires inside the SRAMs. This check runs a copy
of the kit's deck, made at run time outside the repository, in which each layer's share of the cumulative
ratio counts unless a diffusion area over 0.16 um2 (a driver's drain or a diode) is joined to the gate by that
layer and those below it, and the limit without a diode (Ant.b, Ant.d) holds on every net. Every marker of the
deck fails the check; so do a deck whose text no longer matches, a run that fails or does not finish, and a
report that cannot be read, with one exception: a gate whose cumulative metal ratio (Ant.b) is over 200 by the
deck but not over 220 stands, and is listed. The deck measures gates and wires on the drawn layout, which gives
ratios up to about a tenth above those of the technology LEF's model that the limit of 200 is set in (on run
14's GDS, a gate at 202.4 here read 179.8 in check_antennas).

--plant writes a small GDS on which the check must fail: an inverter's input on a long Metal2 wire that meets
its driver only on Metal3. The kit's own deck passes it.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECKS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
STDCELL_GDS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

# (pattern, replacement, expected count); the deck's text must match each exactly that often
LIMIT = 200.0
STANDS = 220.0

EDITS = [
    # No gate is taken as protected by a diode found on the whole stack
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    # Each layer's ratio is evaluated with the diffusion that the same connectivity joins
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    # and counts only where no such diffusion is joined
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def make_deck(path):
    with open(os.path.join(DECKS, "antenna.drc")) as handle:
        text = handle.read()
    for pattern, replacement, expected in EDITS:
        text, count = re.subn(pattern, lambda match, r=replacement: r, text)
        if count != expected:
            sys.exit(f"ANTENNA CHECK FAILED: the kit's antenna deck matched '{pattern}' {count} times, "
                     f"expected {expected}")
    text, count = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{DECKS}'", text, flags=re.M)
    if count != 1:
        sys.exit(f"ANTENNA CHECK FAILED: the kit's antenna deck set script_dir {count} times, expected 1")
    with open(path, "w") as handle:
        handle.write(text)


def plant(path):
    import klayout.db as db
    lib = db.Layout()
    lib.read(STDCELL_GDS)
    layout = db.Layout()
    layout.dbu = lib.dbu
    top = layout.create_cell("antenna_plant")
    inv = layout.create_cell("sg13g2_inv_1")
    inv.copy_tree(lib.cell(lib.cell_by_name("sg13g2_inv_1")))
    um = lambda value: int(round(value / layout.dbu))
    # Driver at x = 0, load at x = 10 um; pins from the cell's LEF: A at x 0.31 to 0.625, Y at x 0.855 to 1.085
    for x in (0, 10):
        top.insert(db.CellInstArray(inv.cell_index(), db.Trans(um(x), 0)))
    layer = {name: layout.layer(number, 0) for name, number in
             (("Metal1", 8), ("Via1", 19), ("Metal2", 10), ("Via2", 29), ("Metal3", 30))}
    box = lambda name, x1, y1, x2, y2: top.shapes(layer[name]).insert(db.Box(um(x1), um(y1), um(x2), um(y2)))
    # Driver output Y up to Metal3
    box("Via1", 0.875, 2.0, 1.065, 2.19)
    box("Metal2", 0.8, 1.95, 1.14, 2.3)
    box("Via2", 0.875, 2.0, 1.065, 2.19)
    box("Metal3", 0.8, 1.55, 10.65, 2.3)
    # Load input A: Via1, and 400 um of Metal2 that reaches the driver's net only through Via2
    box("Via1", 10.37, 1.59, 10.56, 1.78)
    box("Metal2", 10.3, 1.55, 10.65, 1.85)
    box("Metal2", 10.3, 1.55, 10.5, 401.55)
    box("Via2", 10.37, 1.59, 10.56, 1.78)
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds")
    parser.add_argument("--top", default="backprojector")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--plant", help="write the planted GDS here and stop")
    parser.add_argument("--judge", action="store_true", help="judge the report of an earlier run in --work again")
    args = parser.parse_args()
    if args.plant:
        plant(args.plant)
        print(f"planted GDS written to {args.plant}")
        return 0
    if not args.gds or not os.path.isfile(args.gds):
        sys.exit(f"ANTENNA CHECK FAILED: no GDS at {args.gds}")
    os.makedirs(args.work, exist_ok=True)
    args.work = os.path.abspath(args.work)
    args.gds = os.path.abspath(args.gds)
    deck = os.path.join(args.work, "antenna_strict.drc")
    report = os.path.join(args.work, "antenna.lyrdb")
    log = os.path.join(args.work, "antenna.log")
    if args.judge:
        return judge(args, report)
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    make_deck(deck)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={args.threads}"]
    print(" ".join(command), flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(args.work, "klayout.log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        sys.exit(f"ANTENNA CHECK FAILED: klayout ended with status {result.returncode}")
    if "Executing rule Ant.i" not in result.stdout:
        sys.exit("ANTENNA CHECK FAILED: the deck did not reach its last rule")
    return judge(args, report)


def judge(args, report):
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        sys.exit(f"ANTENNA CHECK FAILED: report {report} unreadable: {error}")
    categories = [c.findtext("name") for c in root.iter("category")]
    if not any(name and name.startswith("Ant.b_") for name in categories):
        sys.exit("ANTENNA CHECK FAILED: the report has no Ant.b category")
    counts = {}
    gates = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        counts[category] = counts.get(category, 0) + 1
        texts = [v.text for v in item.iter("value") if v.text]
        shape = next((t for t in texts if t.startswith("polygon:")), None)
        ratios = dict((name, float(value)) for name, value in
                      (re.match(r"\[#(\w+)\] float: (\S+)", t).groups() for t in texts if re.match(r"\[#\w+\] float:", t)))
        ratio = cumulative(category, ratios)
        key = shape or f"item {sum(counts.values())}"
        if key not in gates or ratio > gates[key][1]:
            gates[key] = (category, ratio)
    print(f"{args.gds}: {len(categories)} rule categories, {sum(counts.values())} markers on {len(gates)} gate shapes")
    for category in sorted(counts):
        print(f"  {category}: {counts[category]}")
    worst = sorted(gates.items(), key=lambda entry: (-entry[1][1] if entry[1][1] == entry[1][1] else -1e9))
    failing = 0
    for shape, (category, ratio) in worst:
        stands = category.startswith("Ant.b_") and LIMIT <= ratio <= STANDS
        failing += not stands
        print(f"  gate {centre(shape)}: {category}, cumulative ratio {ratio:.1f}"
              + (f" (stands, at most {STANDS:.0f})" if stands else ""))
    if failing:
        print(f"ANTENNA CHECK FAILED: {failing} gate shapes over the limit, {len(gates) - failing} more over {LIMIT:.0f} "
              f"that stand")
        return 1
    print(f"ANTENNA CHECK PASSED: {len(gates)} gate shapes over {LIMIT:.0f}, none over {STANDS:.0f}")
    return 0


METALS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
METAL_NAMES = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["v1", "v2", "v3", "v4", "tv1", "tv2"]
VIA_NAMES = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


def cumulative(category, ratios):
    """The cumulative ratio that a marker of Ant.b or Ant.d stands for; the single ratio of other rules is unknown."""
    match = re.match(r"Ant\.[bd]_(\w+)$", category)
    if not match:
        return float("nan")
    level = match.group(1)
    if level in METAL_NAMES:
        names = METALS[:METAL_NAMES.index(level) + 1]
    else:
        names = VIAS[:VIA_NAMES.index(level) + 1]
    return sum(ratios.get(f"{name}_ratio", 0.0) for name in names)


def centre(shape):
    if not shape:
        return "(no shape)"
    points = [tuple(map(float, point.split(","))) for point in re.findall(r"[-\d.]+,[-\d.]+", shape)]
    xs = [x for x, y in points]
    ys = [y for x, y in points]
    return f"({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f})"

if __name__ == "__main__":
    sys.exit(main())
