"""Density of a block's GDS: the kit's density deck, and a table of every window that must agree with it."""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

DECK = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
GLOBAL_LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
WINDOW = 800.0
STEP = 400.0
MINIMUM = 25.0
MAXIMUM = 75.0
# Own figures and the deck's are both exact areas, so they may differ by rounding only.
AGREEMENT = 0.01


def windows(box):
    """The deck's windows: a grid from the lower left corner, with rows and columns added along the top and
    right edges where the grid falls short of them, all inside the chip."""
    width, height = box.width(), box.height()
    columns = max(1 + int((width - WINDOW) // STEP), 1)
    rows = max(1 + int((height - WINDOW) // STEP), 1)
    xs = [box.left + STEP * i for i in range(columns)]
    ys = [box.bottom + STEP * j for j in range(rows)]
    found = {(x, y) for x in xs for y in ys}
    top = box.bottom + max(height - WINDOW, 0)
    right = box.left + max(width - WINDOW, 0)
    if height > WINDOW + (rows - 1) * STEP:
        found |= {(x, top) for x in xs}
    if width > WINDOW + (columns - 1) * STEP:
        found |= {(right, y) for y in ys}
        if height > WINDOW + (rows - 1) * STEP:
            found.add((right, top))
    return sorted(found, key=lambda corner: (corner[1], corner[0]))


def run_deck(gds, top, work, threads):
    work.mkdir(parents=True, exist_ok=True)
    stem = f"{Path(gds).stem}_{top}_density"
    # A report left by an earlier run would pass for this one's if the deck stopped early.
    for stale in (work / f"{stem}.lyrdb", work / f"{stem}.log"):
        stale.unlink(missing_ok=True)
    command = [sys.executable, str(DECK), f"--path={gds}", f"--topcell={top}", "--density_only",
               f"--density_thr={threads}", f"--run_dir={work}"]
    with open(work / "run_drc.log", "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=False)
    return work / f"{stem}.lyrdb", work / f"{stem}.log"


def read_globals(log_path, faults):
    pattern = re.compile(r"(\w+)\s+Density % =\s*([\d.]+)%\s*\[(.*)\]")
    found = {}
    for line in log_path.read_text(errors="replace").splitlines():
        match = pattern.search(line)
        if match:
            limits = dict(re.findall(r"(Min|Max) = ([\d.]+)%", match.group(3)))
            found[match.group(1)] = (float(match.group(2)), limits)
    for layer in GLOBAL_LAYERS:
        if layer not in found:
            faults.append(f"the deck's log gives no global density of {layer}")
    return found


def read_markers(report_path, faults):
    markers = []
    root = ElementTree.parse(report_path).getroot()
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        texts = [value.text or "" for value in item.iter("value")]
        window = ratio = None
        for text in texts:
            match = re.search(r"window_bbox_um\s*: \(([\d.]+),([\d.]+)\)", text)
            if match:
                window = (float(match.group(1)), float(match.group(2)))
            match = re.search(r"ratio_percent\s*: ([\d.]+)", text)
            if match:
                ratio = float(match.group(1))
        if re.fullmatch(r"M\dFil\.[hk]", rule) and (window is None or ratio is None):
            faults.append(f"unparsed {rule} marker: {texts}")
        markers.append((rule, window, ratio))
    return markers


def window_densities(gds, top_name, corners):
    """Merged drawing and fill (datatypes 0 and 22) less slits (24) of each metal, per window."""
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(top_name)
    index = {(info.layer, info.datatype): layer for layer, info in zip(layout.layer_indexes(), layout.layer_infos())}
    densities = {}
    for name, number in METALS.items():
        region = db.Region()
        for datatype in (0, 22):
            if (number, datatype) in index:
                region += db.Region(top.begin_shapes_rec(index[(number, datatype)]))
        if (number, 24) in index:
            region -= db.Region(top.begin_shapes_rec(index[(number, 24)]))
        region.merge()
        for x, y in corners:
            box = db.DBox(x, y, x + WINDOW, y + WINDOW).to_itype(layout.dbu)
            densities[(name, x, y)] = 100.0 * region.area(box) * layout.dbu ** 2 / (WINDOW * WINDOW)
    return densities


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="backprojector")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    faults = []
    start = time.time()
    report_path, log_path = run_deck(args.gds, args.top, args.work, args.threads)
    deck_seconds = time.time() - start
    if not report_path.exists() or not log_path.exists():
        sys.exit(f"DENSITY CHECK FAILED: the deck wrote no report in {args.work} (see run_drc.log)")
    globals_found = read_globals(log_path, faults)
    markers = read_markers(report_path, faults)

    layout = db.Layout()
    layout.read(args.gds)
    box = layout.cell(args.top).dbbox()
    corners = windows(box)
    start = time.time()
    densities = window_densities(args.gds, args.top, corners)
    own_seconds = time.time() - start

    # Windows
    print(f"{len(corners)} windows of {WINDOW:.0f} x {WINDOW:.0f} um at a {STEP:.0f} um step over "
          f"{box.width():.2f} x {box.height():.2f} um; MnFil.h {MINIMUM:.0f}% and MnFil.k {MAXIMUM:.0f}%")
    print(f"{'window (um)':<22}" + "".join(f"{name:>9}" for name in METALS))
    flagged = set()
    for x, y in corners:
        cells = []
        for name in METALS:
            value = densities[(name, x, y)]
            mark = " "
            if value < MINIMUM:
                mark = "<"
                flagged.add((f"M{name[-1]}Fil.h", x, y))
            elif value > MAXIMUM:
                mark = ">"
                flagged.add((f"M{name[-1]}Fil.k", x, y))
            cells.append(f"{value:8.2f}{mark}")
        print(f"({x:7.2f}, {y:7.2f})    " + "".join(cells))
    for name in METALS:
        values = [densities[(name, x, y)] for x, y in corners]
        print(f"{name}: lowest window {min(values):.2f}%, highest {max(values):.2f}%")

    # The deck's markers against the table
    deck_windows = set()
    for rule, window, ratio in markers:
        if not re.fullmatch(r"M\dFil\.[hk]", rule) or window is None:
            continue
        corner = min(corners, key=lambda c: abs(c[0] - window[0]) + abs(c[1] - window[1]))
        if abs(corner[0] - window[0]) + abs(corner[1] - window[1]) > 0.01:
            faults.append(f"{rule} marker at {window} is no window of the table")
            continue
        deck_windows.add((rule, *corner))
        own = densities[(f"Metal{rule[1]}", *corner)]
        if abs(own - ratio) > AGREEMENT:
            faults.append(f"{rule} at {corner}: the deck reads {ratio:.3f}%, the table {own:.3f}%")
        faults.append(f"{rule} window ({corner[0]:.2f}, {corner[1]:.2f}) at {ratio:.2f}%")
    for rule, x, y in sorted(flagged - deck_windows):
        faults.append(f"{rule} window ({x:.2f}, {y:.2f}) fails in the table but the deck has no marker")

    # Global densities, which are the chip's rules
    print(f"\n{'layer':<11}{'density':>9}  kit's global limits")
    for layer in GLOBAL_LAYERS:
        if layer not in globals_found:
            continue
        value, limits = globals_found[layer]
        bounds = " to ".join(f"{limits[key]}%" for key in ("Min", "Max") if key in limits)
        low = "Min" in limits and value < float(limits["Min"])
        high = "Max" in limits and value > float(limits["Max"])
        state = "below" if low else "above" if high else "within"
        print(f"{layer:<11}{value:8.2f}%  {bounds:<16} {state}")
    others = sorted({rule for rule, _, _ in markers if not re.fullmatch(r"M\dFil\.[hk]", rule)})
    print(f"other markers of the deck: {', '.join(others) if others else 'none'}")
    print(f"deck {deck_seconds:.0f} s, table {own_seconds:.0f} s")

    if faults:
        print("\n".join(f"DENSITY CHECK FAILED: {fault}" for fault in faults))
        sys.exit(1)
    print("DENSITY CHECK PASSED: every window of Metal1 to Metal5 lies between "
          f"{MINIMUM:.0f}% and {MAXIMUM:.0f}%, and the deck agrees")


if __name__ == "__main__":
    main()
