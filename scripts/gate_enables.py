#!/usr/bin/env python3
"""Enable duty and flip-flop count of every clock gate, from a bench log of make gate-enables and the netlist."""
import argparse
import re
import sys

import measure_netlist


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Counts from the run
try:
    lines = open(args.log).read().splitlines()
except OSError as error:
    fail(f"bench log: {error}")
last = [line for line in lines if not line.startswith(("- ", "GATE_ENABLE"))]
if not last or last[-1] != "BENCH PASS":
    fail(f"the bench run ends with {last[-1] if last else 'nothing'!r}, not with BENCH PASS")
counts = {}
for line in lines:
    if not line.startswith("GATE_ENABLE"):
        continue
    fields = line.split("\t")
    if len(fields) != 4:
        fail(f"unparsed line: {line}")
    path = re.sub(r"^backprojector_tb\.dut\.", "", fields[1])
    path = re.sub(r"\.u_enable_count$", "", path)
    counts[path] = (int(fields[2]), int(fields[3]))
if not counts:
    fail("no gate counts in the log")

# Flip-flops behind each gate
netlist = measure_netlist.load(args.netlist)
gates = {}
for instance in netlist.instances.values():
    if not instance.cell.clock_gate:
        continue
    name = re.sub(r"\.u_cell$", "", instance.name.lstrip("\\"))
    flops = 0
    for load, _ in netlist.loads.get(instance.pins["GCLK"], []):
        if load.cell.flop:
            flops += 1
    gates[name] = flops
missing = sorted(set(gates) - set(counts))
extra = sorted(set(counts) - set(gates))
if missing:
    fail(f"{len(missing)} gates of the netlist have no count, e.g. {missing[0]}")
if extra:
    fail(f"{len(extra)} counted gates are not in the netlist, e.g. {extra[0]}")

# Table by gate and by group
groups = {}
with open(args.out, "w") as handle:
    handle.write("gate\tgroup\tflip_flops\tenabled_cycles\tcycles\tduty\n")
    for name in sorted(gates):
        enabled, cycles = counts[name]
        if cycles == 0:
            fail(f"gate {name} saw no clock cycle")
        group = re.sub(r"\[\d+\]", "[*]", name)
        duty = enabled / cycles
        handle.write(f"{name}\t{group}\t{gates[name]}\t{enabled}\t{cycles}\t{duty:.4f}\n")
        groups.setdefault(group, []).append((gates[name], duty))
print(f"{'group':60s} gates flip-flops  duty (min to max)")
for group, members in sorted(groups.items()):
    flops = sum(count for count, _ in members)
    weighted = sum(count * duty for count, duty in members) / max(flops, 1)
    low = min(duty for _, duty in members)
    high = max(duty for _, duty in members)
    print(f"{group:60s} {len(members):5d} {flops:10d}  {weighted:.4f} ({low:.4f} to {high:.4f})")
total = sum(gates.values())
print(f"{len(gates)} gates, {total} flip-flops behind them")
