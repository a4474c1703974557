"""Writes the late and early timing models of one mode and corner from the measured port arcs."""

import argparse
import csv
import re
import sys


def read_table(path):
    with open(path) as handle:
        rows = list(csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"))
    if not rows:
        sys.exit(f"{path} holds no rows")
    return rows


def model_figures(arcs_path, drive_path):
    """Arc figures from the pin, the pin capacitances and the port loads of the outputs.

    The arcs file holds each worst path as measured on the block from the port, with the sign-off driver
    in it. The driver's delay into the lumped pin capacitance comes off every delay that starts at an input
    port, the clock's included, since the chip's timing adds its own driver there."""
    drive = {(row["port"], row["transition"], row["side"]): float(row["delay"]) for row in read_table(drive_path)}
    rows = read_table(arcs_path)
    capacitance = {row["port"]: float(row["data"]) for row in rows if row["kind"] == "capacitance"}
    arcs = {}
    loads = {}
    for row in rows:
        kind = row["kind"]
        if kind == "capacitance":
            continue
        port, clock, transition = row["port"], row["related"], row["transition"]
        data = float(row["data"])
        if kind == "setup":
            latency = float(row["clock"]) - drive[(clock, "rise", "early")]
            value = data - drive[(port, transition, "late")] + float(row["margin"]) - latency
        elif kind == "hold":
            latency = float(row["clock"]) - drive[(clock, "rise", "late")]
            value = latency + float(row["margin"]) - (data - drive[(port, transition, "early")])
        elif kind == "path_setup":
            # The resets are bounded by a maximum delay that ignores clock latency, so their arc holds
            # the delay to the farthest reset pin and its recovery time alone.
            value = data - drive[(port, transition, "late")] + float(row["margin"])
        else:
            value = data - drive[(clock, "rise", kind)]
            loads[port] = float(row["load"])
        key = (port, clock, kind, transition)
        if key in arcs:
            sys.exit(f"{arcs_path}: {key} given twice")
        arcs[key] = value
    if not arcs:
        sys.exit(f"{arcs_path} holds no arcs")
    return arcs, capacitance, loads


def interpolate(index, values, point):
    """Linear interpolation as an STA tool does it, extrapolating from the end segments."""
    for number in range(len(index) - 1):
        if point <= index[number + 1] or number == len(index) - 2:
            low, high = index[number], index[number + 1]
            share = (point - low) / (high - low)
            return values[number] + share * (values[number + 1] - values[number])
    raise ValueError("table with fewer than two points")


def numbers(line):
    inside = re.search(r'\("(.*)"\)', line).group(1)
    return [float(value) for value in inside.split(",")]


def rewrite_group(group, pin, pin_capacitance, arcs, loads, derate, side, used):
    """The lines of one timing() group with the measured figures, or None where the block has no such arc."""
    text = "".join(group)
    related = re.search(r'related_pin : "(\S+)"', text)
    timing_type = re.search(r"timing_type : (\w+)", text).group(1)

    if timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
        # Informative insertion delay of the clock pin: the skeleton's, derated
        scale = derate[side_of_tree(timing_type)]
        return [re.sub(r'values\("([-0-9.]+)"\)', lambda match: f'values("{float(match.group(1)) * scale:.5f}")', line)
                for line in group]

    if timing_type in ("setup_rising", "hold_rising"):
        kinds = ["setup", "path_setup"] if timing_type == "setup_rising" else ["hold"]
        found = [kind for kind in kinds if (pin, related.group(1), kind, "rise") in arcs]
        if not found:
            return None
        lines = []
        for line in group:
            match = re.match(r"\s*(rise|fall)_constraint", line)
            if match:
                transition = match.group(1)
            if "values(" in line:
                key = (pin, related.group(1), found[0], transition)
                if key not in arcs:
                    sys.exit(f"no {transition} figure for {pin} {timing_type} {related.group(1)}")
                used.add(key)
                line = re.sub(r'values\("[^"]*"\)', f'values("{arcs[key]:.5f}")', line)
            lines.append(line)
        return lines

    if timing_type == "rising_edge":
        if (pin, related.group(1), side, "rise") not in arcs:
            return None
        lines = []
        index = None
        table = None
        for line in group:
            match = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition)", line)
            if match:
                table = match.group(1)
            if "index_1(" in line:
                index = numbers(line)
            if "values(" in line and table in ("cell_rise", "cell_fall"):
                transition = table[5:]
                key = (pin, related.group(1), side, transition)
                if key not in arcs:
                    sys.exit(f"no {side} {transition} figure for {pin} from {related.group(1)}")
                used.add(key)
                # The measured arrival holds at the port's own load, to which the chip's timing adds the
                # output pin's capacitance. The skeleton's table, derated, gives the slope around it.
                skeleton = numbers(line)
                anchor = interpolate(index, skeleton, loads[pin] + pin_capacitance)
                values = [arcs[key] + derate[side] * (value - anchor) for value in skeleton]
                line = re.sub(r'values\("[^"]*"\)', 'values("' + ",".join(f"{value:.5f}" for value in values) + '")', line)
            lines.append(line)
        return lines

    sys.exit(f"unexpected timing type {timing_type} on {pin}")


def side_of_tree(timing_type):
    return "late" if timing_type.startswith("max") else "early"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--skeleton", required=True)
    parser.add_argument("--arcs", required=True)
    parser.add_argument("--drive", required=True)
    parser.add_argument("--side", choices=("late", "early"), required=True)
    parser.add_argument("--derate-late", type=float, required=True)
    parser.add_argument("--derate-early", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    derate = {"late": args.derate_late, "early": args.derate_early}

    arcs, capacitance, loads = model_figures(args.arcs, args.drive)
    with open(args.skeleton) as handle:
        skeleton = handle.readlines()

    output = []
    used = set()
    dropped = []
    pin = None
    group = None
    depth = 0
    for line in skeleton:
        if line.startswith("library ("):
            name = re.match(r"library \((\S+)\)", line).group(1)
            line = f"library ({name}_{args.side}) {{\n"
        elif line.strip().startswith("comment "):
            line = (f'  comment : "{args.side} model, written by scripts/views_liberty.py from '
                    f'{args.arcs.rsplit("/", 1)[-1]}; the block derates are in the figures";\n')
        match = re.match(r'\s*pin\("(.+)"\) \{', line)
        if match:
            pin = match.group(1)
        if pin and line.strip().startswith("capacitance :") and group is None:
            if pin in capacitance:
                line = re.sub(r"[0-9.]+;", f"{capacitance[pin]:.6f};", line)
            pin_capacitance = float(re.search(r"([0-9.]+);", line).group(1))
        if line.strip() == "timing() {":
            group = [line]
            depth = 1
            continue
        if group is not None:
            group.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                rewritten = rewrite_group(group, pin, pin_capacitance, arcs, loads, derate, args.side, used)
                if rewritten is None:
                    dropped.append(pin)
                else:
                    output.extend(rewritten)
                group = None
            continue
        output.append(line)

    wanted = {key for key in arcs if key[2] in ("setup", "path_setup", "hold", args.side)}
    missing = sorted(wanted - used)
    if missing:
        sys.exit(f"the skeleton has no arc for {len(missing)} measured figures, first {missing[0]}")
    with open(args.output, "w") as handle:
        handle.writelines(output)
    print(f"{args.output}: {len(used)} figures, {len(dropped)} skeleton arcs without a timed path in the block"
          + (f" ({', '.join(sorted(set(dropped))[:4])}{', ...' if len(set(dropped)) > 4 else ''})" if dropped else ""))


if __name__ == "__main__":
    main()
