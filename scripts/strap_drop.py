#!/usr/bin/env python3
"""Static drop along the block's supply straps between crossings of the chip's grid above them."""
import argparse
import bisect
import math
import re
import sys
from collections import defaultdict

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
BIN = 10.0
ROTATED = ("E", "W", "FE", "FW")


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Instance power
def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path}: header is {header}, expected {HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(HEADER):
                    raise ValueError
                power[unescape(fields[0])] = (fields[1], float(fields[5]))
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read {line.strip()!r}")
    if not power:
        raise InputError(f"{path}: no instances")
    return power


# Cell sizes and the strap layer's sheet resistance
def read_lef(paths, layer):
    sizes = {}
    sheet = None
    for path in paths:
        macro = current = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "LAYER" and len(words) == 2:
                    current = words[1]
                elif words[0] == "END":
                    macro = None if words[1] == macro else macro
                    current = None if words[1] == current else current
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif current == layer and words[:2] == ["RESISTANCE", "RPERSQ"]:
                    sheet = float(words[2])
    if sheet is None:
        raise InputError(f"no sheet resistance of {layer} in {' '.join(paths)}")
    return sizes, sheet


# Die, straps and placement
def read_def(path, net, layer):
    units = die = None
    straps = {}
    places = {}
    sections = set()
    section = None
    statement = []
    stripe = re.compile(rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE "
                        r"\( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)")
    placed = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                    section = words[0]
                    sections.add(section)
                continue
            if words == ["END", section]:
                section = None
                continue

            statement.append(line.strip())
            if not statement[-1].endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = placed.match(text)
                if match:
                    places[unescape(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                                        match.group(5))
                elif not re.match(r"^- \S+ \S+ ", text) or re.search(r"\+ (PLACED|FIXED|COVER) ", text):
                    raise InputError(f"{path}:{number}: cannot read component {text[:80]!r}")
            elif text.startswith(f"- {net} "):
                for width, x1, y1, x2, y2 in stripe.findall(text):
                    if x2 not in ("*", x1):
                        raise InputError(f"{path}:{number}: {net} stripe on {layer} is not vertical")
                    y2 = y1 if y2 == "*" else y2
                    straps[int(x1)] = (int(width), min(int(y1), int(y2)), max(int(y1), int(y2)))

    for name in ("COMPONENTS", "SPECIALNETS"):
        if name not in sections:
            raise InputError(f"{path}: no {name} section")
    if section is not None:
        raise InputError(f"{path}: {section} section is not closed")
    if units is None or die is None or len(die) != 4:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    if not straps:
        raise InputError(f"{path}: no {net} stripes on {layer}")
    for x, (width, bottom, top) in straps.items():
        if bottom > die[1] or top < die[3]:
            raise InputError(f"{path}: {net} strap at x {x / units} um does not span the die")
    return units, die, straps, places


# Drop along one strap
def strap_drop(load, height, step, ohm_per_um):
    """Worst drop and worst feed current; the strap is held at the supply at each feed."""
    # Feeds sit half a step above the bottom edge and every step after it. Beyond the outer feeds the strap hangs free.
    feeds = [step / 2 + index * step for index in range(int(height / step) + 1) if step / 2 + index * step < height]
    if not feeds:
        raise InputError(f"a feed step of {step} um leaves the strap without a feed")
    bounds = [0.0] + feeds + [height]
    nodes = [(index + 0.5) * BIN for index in range(len(load))]
    worst = 0.0
    feed_amps = defaultdict(float)
    for segment, (bottom, top) in enumerate(zip(bounds, bounds[1:])):
        fed_bottom, fed_top = bottom > 0.0, top < height
        length = top - bottom
        inside = [index for index, y in enumerate(nodes) if bottom <= y < top]
        for index in inside:
            position = nodes[index] - bottom
            if fed_bottom and fed_top:
                feed_amps[segment] += load[index] * (length - position) / length
                feed_amps[segment + 1] += load[index] * position / length
            else:
                feed_amps[segment if fed_bottom else segment + 1] += load[index]

        # Superposition of the point loads
        for index in inside:
            y = nodes[index] - bottom
            volts = 0.0
            for other in inside:
                s = nodes[other] - bottom
                if fed_bottom and fed_top:
                    volts += load[other] * min(y, s) * (length - max(y, s)) / length
                elif fed_bottom:
                    volts += load[other] * min(y, s)
                else:
                    volts += load[other] * min(length - y, length - s)
            worst = max(worst, volts * ohm_per_um)
    return worst, max(feed_amps.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power", help="instance power table (signoff power/instances.tsv)")
    parser.add_argument("def_file", metavar="def", help="final layout DEF")
    parser.add_argument("lef", nargs="+", help="technology LEF and the LEFs of every placed cell")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--supply", type=float, default=1.2, help="supply voltage of the power figures")
    parser.add_argument("--steps", type=float, nargs="+", default=[200.0, 400.0, 800.0], help="feed steps in um")
    args = parser.parse_args()

    power = read_power(args.power)
    sizes, sheet = read_lef(args.lef, args.layer)
    units, die, straps, places = read_def(args.def_file, args.net, args.layer)

    unplaced = sorted(name for name, (cell, watts) in power.items() if watts > 0 and name not in places)
    if unplaced:
        raise InputError(f"{args.def_file} leaves {len(unplaced)} of the instances with power unplaced, "
                         f"for example {', '.join(unplaced[:3])}")

    # Each cell draws from the nearest strap, spread over its footprint in bins of at most BIN
    positions = sorted(straps)
    centres = [x / units for x in positions]
    height = (die[3] - die[1]) / units
    bins = math.ceil(height / BIN)
    loads = {x: [0.0] * bins for x in positions}
    for name, (cell, watts) in power.items():
        if watts == 0:
            continue
        placed_cell, x, y, orient = places[name]
        if placed_cell != cell:
            raise InputError(f"{name} is {cell} in {args.power} but {placed_cell} in {args.def_file}")
        if cell not in sizes:
            raise InputError(f"no LEF size for {cell}")
        width, depth = sizes[cell][::-1] if orient in ROTATED else sizes[cell]
        bottom = (y - die[1]) / units
        columns, rows = math.ceil(width / BIN), math.ceil(depth / BIN)
        amps = watts / args.supply / (columns * rows)
        for column in range(columns):
            centre = x / units + (column + 0.5) * width / columns
            index = bisect.bisect(centres, centre)
            if index == len(centres) or (index > 0 and centre - centres[index - 1] < centres[index] - centre):
                index -= 1
            load = loads[positions[index]]
            for row in range(rows):
                load[min(bins - 1, max(0, int((bottom + (row + 0.5) * depth / rows) / BIN)))] += amps

    currents = [sum(load) for load in loads.values()]
    print(f"{len(straps)} {args.net} straps on {args.layer}, {sheet} ohm/sq, die height {height:.2f} um")
    print(f"Total {1e3 * sum(w for _, w in power.values()):.1f} mW, {1e3 * sum(currents):.1f} mA at {args.supply} V")
    print(f"Busiest strap {1e3 * max(currents):.2f} mA, mean {1e3 * sum(currents) / len(currents):.2f} mA")
    print()
    print(f"{'Feed step um':>12}  {'Worst drop mV':>13}  {'Worst drop %':>12}  {'Worst feed mA':>13}")
    for step in args.steps:
        results = [strap_drop(loads[x], height, step, sheet * units / straps[x][0]) for x in positions]
        volts = max(drop for drop, _ in results)
        amps = max(feed for _, feed in results)
        print(f"{step:12.0f}  {1e3 * volts:13.3f}  {100 * volts / args.supply:12.4f}  {1e3 * amps:13.3f}")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError) as error:
        print(f"strap_drop.py: {error}", file=sys.stderr)
        sys.exit(1)
