"""Compares the port timing of a Liberty model with the block's own timing at the same corner."""

import argparse
import csv
import sys

# The resets have no port budget. The block bounds them by a maximum delay that ignores clock latency,
# and the model turns that bound into a setup arc against the clock pin, which holds the latency.
RESETS = {"rst_n", "lite_rst_n"}


def read_table(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[(row["port"], row["check"])] = row
    if not rows:
        sys.exit(f"{path} holds no port timing")
    return rows


def derate_share(row, derate):
    """How much better the model reads an input than the block, from the block's derates alone.

    The model was written without derates, and the chip's derates scale delays but not the model's
    setup and hold arcs. On the block, the data path from the port and the capture clock are both
    derated against the check."""
    if row["direction"] != "input":
        return 0.0
    data = float(row["end_arrival"]) - float(row["port_arrival"])
    capture = float(row["capture_latency"])
    if row["check"] == "setup":
        return data * (1 - 1 / (1 + derate)) + capture * (1 / (1 - derate) - 1)
    return data * (1 / (1 - derate) - 1) + capture * (1 - 1 / (1 + derate))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, default=0.1, help="ns, after the derate share")
    parser.add_argument("--derate", type=float, default=0.05)
    parser.add_argument("--known", action="append", default=[],
                        help="PORT:CHECK whose difference is known and listed; it must still differ")
    args = parser.parse_args()
    listed_pairs = {tuple(entry.rsplit(":", 1)) for entry in args.known}
    known = set(listed_pairs)

    block = read_table(args.block)
    model = read_table(args.model)
    findings = []
    listed = []
    compared = {}
    worst = {}
    for key in sorted(set(block) | set(model)):
        port, check = key
        if key not in block or key not in model:
            if port not in ("VDD", "VSS"):
                findings.append(f"{port} {check}: only in the {'block' if key in block else 'model'}")
            continue
        block_slack = block[key]["slack"]
        model_slack = model[key]["slack"]
        if port in RESETS:
            continue
        if (block_slack == "none") != (model_slack == "none"):
            findings.append(f"{port} {check}: timed only in the {'model' if block_slack == 'none' else 'block'}")
            continue
        if block_slack == "none":
            continue
        share = derate_share(block[key], args.derate)
        residual = float(model_slack) - float(block_slack) - share
        group = (block[key]["direction"], check)
        compared[group] = compared.get(group, 0) + 1
        if key not in listed_pairs and (group not in worst or abs(residual) > abs(worst[group][1])):
            worst[group] = (port, residual)
        side = "better" if residual > 0 else "worse"
        message = (f"{port} {check}: the model reads {abs(residual):.3f} ns {side} than the block "
                   f"(slack {float(model_slack):.3f} against {float(block_slack):.3f} ns, derate share {share:.3f} ns)")
        if key in known:
            known.discard(key)
            if abs(residual) > args.tolerance:
                listed.append(message)
            else:
                findings.append(f"{port} {check} is listed as known but is within the tolerance: {message}")
        elif abs(residual) > args.tolerance:
            findings.append(message)

    print(f"Liberty model against the block at the {args.corner} corner, tolerance {args.tolerance:.3f} ns")
    for group in sorted(worst):
        port, residual = worst[group]
        print(f"  {group[0]} {group[1]}: {compared[group]} ports, largest difference of the unlisted {residual:+.3f} ns ({port})")
    if not compared:
        findings.append("no port was timed in both")
    for port, check in sorted(known):
        findings.append(f"{port} {check} is listed as known but was not compared")
    for message in listed:
        print(f"  known difference: {message}")
    for finding in findings:
        print(f"VIEW CHECK FAILED: {args.corner}: {finding}")
    if findings:
        sys.exit(f"{len(findings)} findings in the {args.corner} model")
    print(f"the {args.corner} model matches the block within the tolerance, but for {len(listed)} known {'difference' if len(listed) == 1 else 'differences'}")


if __name__ == "__main__":
    main()
