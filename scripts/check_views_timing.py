"""Compares each port's slack on the timing models with the block's own, in one mode at one corner."""

import argparse
import csv
import sys

# The database has supply ports, which the netlist of the small top leaves out; neither side times them.
SUPPLIES = {"VDD", "VSS"}


def read_table(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[(row["port"], row["check"])] = row
    if not rows:
        sys.exit(f"{path} holds no port timing")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--label", required=True, help="mode and corner, for the messages")
    parser.add_argument("--better", type=float, required=True, help="ns the model may read better than the block")
    parser.add_argument("--worse", type=float, required=True, help="ns the model may read worse than the block")
    args = parser.parse_args()

    block = read_table(args.block)
    model = read_table(args.model)
    findings = []
    compared = {}
    untimed = 0
    extreme = {}
    for key in sorted(set(block) | set(model)):
        port, check = key
        if port in SUPPLIES and key not in model and block[key]["slack"] == "none":
            continue
        if key not in block or key not in model:
            findings.append(f"{port} {check}: only in the {'block' if key in block else 'model'}")
            continue
        block_slack = block[key]["slack"]
        model_slack = model[key]["slack"]
        if (block_slack == "none") != (model_slack == "none"):
            findings.append(f"{port} {check}: timed only in the {'model' if block_slack == 'none' else 'block'}")
            continue
        if block_slack == "none":
            untimed += 1
            continue
        difference = float(model_slack) - float(block_slack)
        group = (block[key]["direction"], check)
        compared[group] = compared.get(group, 0) + 1
        low, high = extreme.get(group, ((port, difference), (port, difference)))
        extreme[group] = (min(low, (port, difference), key=lambda item: item[1]),
                          max(high, (port, difference), key=lambda item: item[1]))
        message = (f"slack {float(model_slack):.4f} on the model against {float(block_slack):.4f} ns on the block")
        if difference > args.better:
            findings.append(f"{port} {check}: the model reads {difference:.4f} ns better than the block ({message})")
        elif difference < -args.worse:
            findings.append(f"{port} {check}: the model reads {-difference:.4f} ns worse than the block ({message})")

    print(f"Timing models against the block, {args.label}: better by at most {args.better:.3f} ns, "
          f"worse by at most {args.worse:.3f} ns")
    for group in sorted(extreme):
        (low_port, low), (high_port, high) = extreme[group]
        print(f"  {group[0]} {group[1]}: {compared[group]} ports, model minus block from {low:+.4f} ({low_port}) "
              f"to {high:+.4f} ns ({high_port})")
    print(f"  untimed in both: {untimed} port checks")
    if not compared:
        findings.append("no port was timed in both")
    for finding in findings:
        print(f"VIEW CHECK FAILED: {args.label}: {finding}")
    if findings:
        sys.exit(f"{len(findings)} findings in the models of {args.label}")
    print(f"the models of {args.label} agree with the block")


if __name__ == "__main__":
    main()
