#!/usr/bin/env python3
"""Pin table of the integration notes, written from the block's abstract LEF."""
import argparse
import hashlib
import os
import re
import sys
from collections import OrderedDict

BIT = re.compile(r"^(\w+)\[(\d+)\]$")
SIDE_ORDER = ("south", "west", "north", "east")
SIGNAL_STATEMENTS = ("DIRECTION", "USE", "SHAPE")


class LefError(Exception):
    pass


# LEF reading
def parse(path):
    """Outline and pins of the one macro in the file; any line of a pin block that is not understood fails."""
    with open(path) as handle:
        lines = handle.read().splitlines()

    size = None
    units = None
    pins = OrderedDict()
    pin = None
    port = None
    layer = None
    macro = None
    macro_ended = False
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        where = f"{path}:{number}"
        if pin is None:
            match = re.match(r"^DATABASE MICRONS (\d+) ;$", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"^SIZE ([\d.]+) BY ([\d.]+) ;$", line)
            if match:
                size = (float(match.group(1)), float(match.group(2)))
            match = re.match(r"^MACRO (\S+)$", line)
            if match:
                if macro is not None:
                    raise LefError(f"{where}: a second macro, {match.group(1)}")
                macro = match.group(1)
            match = re.match(r"^PIN (\S+)$", line)
            if match:
                pin = {"name": match.group(1), "direction": None, "use": "SIGNAL", "rects": []}
                if pin["name"] in pins:
                    raise LefError(f"{where}: pin {pin['name']} is defined twice")
            if macro is not None and line == f"END {macro}":
                macro_ended = True
            if line == "END LIBRARY" and not macro_ended:
                raise LefError(f"{where}: the library ends inside the macro")
            continue

        # Inside a pin
        if not line:
            continue
        if port is None:
            if line == f"END {pin['name']}":
                if not pin["rects"]:
                    raise LefError(f"{where}: pin {pin['name']} has no shape")
                if pin["direction"] is None:
                    raise LefError(f"{where}: pin {pin['name']} has no direction")
                pins[pin["name"]] = pin
                pin = None
            elif line == "PORT":
                port = True
                layer = None
            else:
                match = re.match(r"^(\w+) (\w+) ;$", line)
                if not match or match.group(1) not in SIGNAL_STATEMENTS:
                    raise LefError(f"{where}: unparsed line in pin {pin['name']}: {raw.strip()!r}")
                key = match.group(1).lower()
                if key != "shape":
                    pin[key] = match.group(2)
            continue

        # Inside a port
        if line == "END":
            port = None
            continue
        match = re.match(r"^LAYER (\w+) ;$", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"^RECT\s+(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;$", line)
        if match and layer is not None:
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            pin["rects"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            continue
        raise LefError(f"{where}: unparsed line in a port of pin {pin['name']}: {raw.strip()!r}")

    if pin is not None:
        raise LefError(f"{path}: the file ends inside pin {pin['name']}")
    if size is None:
        raise LefError(f"{path}: no SIZE statement")
    if units is None:
        raise LefError(f"{path}: no DATABASE MICRONS statement")
    if not pins:
        raise LefError(f"{path}: no pins")
    if not macro_ended:
        raise LefError(f"{path}: the macro has no END statement")
    return size, pins


# Geometry
def touches(value, edge):
    return abs(value - edge) < 1e-6


def sides(rect, size):
    _, x0, y0, x1, y1 = rect
    width, height = size
    found = []
    if touches(y0, 0.0):
        found.append("south")
    if touches(x0, 0.0):
        found.append("west")
    if touches(y1, height):
        found.append("north")
    if touches(x1, width):
        found.append("east")
    return found


def signal_place(pin, size):
    """Side, layer, centre along the edge and shape size of a signal pin with one shape on one edge."""
    if len(pin["rects"]) != 1:
        raise LefError(f"signal pin {pin['name']} has {len(pin['rects'])} shapes, expected one")
    rect = pin["rects"][0]
    edges = sides(rect, size)
    if len(edges) != 1:
        raise LefError(f"signal pin {pin['name']} touches {len(edges)} edges of the outline, expected one")
    layer, x0, y0, x1, y1 = rect
    side = edges[0]
    along = (x0 + x1) / 2.0 if side in ("south", "north") else (y0 + y1) / 2.0
    shape = (round(x1 - x0, 3), round(y1 - y0, 3))
    return {"side": side, "layer": layer, "along": round(along, 3), "shape": shape}


def split_bus(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def signal_rows(pins, size):
    """One row for each scalar pin and for each bus whose bits share a side, layer and shape at an even step."""
    placed = OrderedDict()
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        placed[name] = dict(signal_place(pin, size), direction=pin["direction"])

    buses = OrderedDict()
    for name in placed:
        base, index = split_bus(name)
        if index is not None:
            buses.setdefault(base, {})[index] = name

    rows = []
    for name, place in placed.items():
        base, index = split_bus(name)
        if index is None:
            rows.append(dict(place, name=name, last=None, step=None))
            continue
        bits = buses[base]
        if index != min(bits):
            continue
        indices = sorted(bits)
        if indices != list(range(indices[0], indices[-1] + 1)):
            missing = sorted(set(range(indices[0], indices[-1] + 1)) - set(indices))
            raise LefError(f"bus {base} lacks bits {missing}")
        members = [placed[bits[i]] for i in indices]
        first = members[0]
        alike = all(m["side"] == first["side"] and m["layer"] == first["layer"] and m["shape"] == first["shape"]
                    and m["direction"] == first["direction"] for m in members)
        steps = {round(b["along"] - a["along"], 3) for a, b in zip(members, members[1:])}
        label = f"{base}[{indices[0]}:{indices[-1]}]" if len(indices) > 1 else bits[indices[0]]
        if alike and len(steps) <= 1:
            step = steps.pop() if steps else None
            rows.append(dict(first, name=label, last=members[-1]["along"] if step else None, step=step))
        else:
            for i in indices:
                rows.append(dict(placed[bits[i]], name=bits[i], last=None, step=None))

    def order(row):
        descending = row["side"] in ("west", "east")
        return (SIDE_ORDER.index(row["side"]), -row["along"] if descending else row["along"])

    return sorted(rows, key=order)


def supply_rows(pins, size):
    """Straps of each supply pin that span the die, grouped by width, and its other shapes one by one."""
    width, height = size
    rows = []
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        rects = sorted(set(pin["rects"]))
        kept = [r for r in rects if not any(o != r and o[0] == r[0] and o[1] <= r[1] and o[2] <= r[2]
                                            and o[3] >= r[3] and o[4] >= r[4] for o in rects)]
        straps = OrderedDict()
        others = []
        for layer, x0, y0, x1, y1 in kept:
            if touches(y0, 0.0) and touches(y1, height):
                straps.setdefault((layer, "vertical", round(x1 - x0, 3)), []).append((x0 + x1) / 2.0)
            elif touches(x0, 0.0) and touches(x1, width):
                straps.setdefault((layer, "horizontal", round(y1 - y0, 3)), []).append((y0 + y1) / 2.0)
            else:
                others.append((layer, x0, y0, x1, y1))
        for (layer, direction, strap_width), centres in straps.items():
            centres.sort()
            steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            axis = "x" if direction == "vertical" else "y"
            if len(steps) == 1:
                where = f"{axis} = {centres[0]:.2f} to {centres[-1]:.2f}, step {steps.pop():.2f}"
            elif len(centres) == 1:
                where = f"{axis} = {centres[0]:.2f}"
            else:
                where = f"{axis} = " + ", ".join(f"{c:.2f}" for c in centres)
            span = "full height" if direction == "vertical" else "full width"
            rows.append((name, layer, f"{len(centres)} {direction} straps, {strap_width:.2f} wide, {span}", where))
        for layer, x0, y0, x1, y1 in others:
            corners = f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})"
            rows.append((name, layer, f"{x1 - x0:.2f} x {y1 - y0:.2f}", corners))
    if not rows:
        raise LefError("the abstract has no supply pin")
    return rows


# Output
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def render(lef_path, size, pins):
    with open(lef_path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    signals = signal_rows(pins, size)
    supplies = supply_rows(pins, size)
    counted = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))

    lines = [
        f".. Generated by scripts/pin_table.py (make pins) from {os.path.basename(lef_path)}, "
        f"SHA-256 {digest[:16]}; regenerate it rather than edit it.",
        "",
        f"Outline {size[0]:.2f} x {size[1]:.2f} um. Signal pins: {counted}. Supply pins: {len(pins) - counted}.",
        "",
        ".. table:: Signal pins",
        "",
    ]
    header = ("Pins", "Direction", "Side", "Layer", "Shape um", "Centre um", "Last bit um", "Step um")
    body = []
    for row in signals:
        axis = "x" if row["side"] in ("south", "north") else "y"
        body.append((
            f"``{row['name']}``", row["direction"].lower(), row["side"], row["layer"],
            f"{row['shape'][0]:.2f} x {row['shape'][1]:.2f}", f"{axis} = {row['along']:.2f}",
            "" if row["last"] is None else f"{row['last']:.2f}",
            "" if row["step"] is None else f"{row['step']:+.2f}",
        ))
    lines += ["   " + line for line in table(header, body)]
    lines += ["", ".. table:: Supply pins", ""]
    header = ("Net", "Layer", "Shapes", "Position um")
    lines += ["   " + line for line in table(header, supplies)]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        size, pins = parse(arguments.lef)
        text = render(arguments.lef, size, pins)
    except (OSError, LefError) as error:
        print(f"PIN TABLE FAILED: {error}")
        return 1

    # written whole or not at all, so a failed run leaves the old table
    partial = arguments.output + ".new"
    with open(partial, "w") as handle:
        handle.write(text)
    os.replace(partial, arguments.output)
    print(f"{arguments.output}: {len(pins)} pins from {arguments.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
