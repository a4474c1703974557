#!/usr/bin/env python3
"""Estimated saving of each clock gate group, from release 1.2's sign-off power per instance and the enable duty."""
import argparse
import csv
import re
import sys

import measure_netlist

FREQUENCY = 100e6
# Energy of one change of D with the clock held low, the master latch open (Liberty, sg13g2_sdfrbpq_1)
D_CHANGE_J = 20e-15

# Gate groups of the gated RTL and the register groups of release 1.2's duty table that they take.
# The kind is the duty table's: "existing" groups recirculated through a multiplexer, "stage valid" groups
# loaded every cycle, "none" had no enable.
GROUPS = [
    (r"u_voq\.g_queue\[\*\]\.g_slot\[\*\]\.u_gate_entry", "voq entries", "isolated"),
    (r"u_ramp_filter\.u_gate_window", None, "none"),
    (r"u_ramp_filter\.u_gate_pre$", "ramp_filter pre-add stage", "plain"),
    (r"u_ramp_filter\.u_gate_product", "ramp_filter product stage", "plain"),
    (r"u_ramp_filter\.u_gate_term", "ramp_filter term stage", "plain"),
    (r"u_ramp_filter\.u_gate_sum", "ramp_filter accumulator stage", "plain"),
    (r"u_ramp_filter\.u_gate_rounded", "ramp_filter round stage", "plain"),
    (r"u_ramp_filter\.u_buffer", "ramp_filter output buffer entries", "plain"),
    (r"u_ray_dispatch\.g_slot", "ray_dispatch sample slots", "plain"),
    (r"u_direction\.u_gate_view", "ray_direction view operands", "plain"),
    (r"u_direction\.u_gate_ray", "ray_direction ray inputs", "plain"),
    (r"u_direction\.u_gate_legs", "ray_direction leg multiples", "plain"),
    (r"u_direction\.u_gate_result", "ray_direction difference", "plain"),
    (r"u_divider\.u_gate_operand", "ray_divider divisor and payload", "plain"),
    (r"u_divider\.u_gate_step", "ray_divider remainder and quotient", "plain"),
    (r"u_intercept\.u_gate_ray", "ray_intercept ray inputs", "plain"),
    (r"u_intercept\.u_gate_source", "ray_intercept source", "plain"),
    (r"u_intercept\.u_gate_start", "ray_intercept start", "plain"),
    (r"u_retire\.g_queue", "retire voxel queue entries", "plain"),
    (r"u_ray_lane\.u_gate_ray", "ray_lane loaded constants", "plain"),
    (r"u_bank\.u_gate_input", "bank input stage", "plain"),
    (r"u_bank\.u_gate_read", "bank read stage", "plain"),
    (r"u_bank\.u_gate_add", "bank add stage", "plain"),
    (r"u_bank\.u_gate_retire", "bank retired accumulator", "plain"),
    (r"u_bank\.u_gate_voxel", "bank voxel conversion", "plain"),
    (r"u_regfile\.", None, "gated before"),
]
# Release 1.2 flip-flops that hold their value through the whole run on the free-running clk
HOLDING = re.compile(r"^u_regfile\.ack_rdata\[")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_tsv(path, key):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"{path}: {error}")
    if not rows or key not in rows[0]:
        fail(f"{path} has no column {key}")
    return rows


parser = argparse.ArgumentParser()
parser.add_argument("--instances", required=True, help="release 1.2's power/instances.tsv from sign-off")
parser.add_argument("--netlist", required=True, help="release 1.2's final netlist")
parser.add_argument("--duty", required=True, help="release 1.2's duty table from make gate-duty (whole run)")
parser.add_argument("--enables", required=True, help="the gated RTL's gate table from make gate-enables")
parser.add_argument("--out", required=True)
args = parser.parse_args()

power = {}
for row in read_tsv(args.instances, "total_w"):
    power[row["instance"]] = (float(row["internal_w"]) + float(row["switching_w"]), row["cell"])
netlist = measure_netlist.load(args.netlist)

# Unit figures of release 1.2
def instance_power(instance):
    name = instance.name.lstrip("\\")
    if name not in power:
        fail(f"{name} has no power in {args.instances}")
    return power[name][0]


holding = [instance_power(i) for i in netlist.instances.values() if i.cell.flop and HOLDING.match(i.name.lstrip("\\"))]
if len(holding) < 8:
    fail(f"only {len(holding)} holding flip-flops found")
hold_w = sum(holding) / len(holding)

leaf_w = 0.0
leaf_sinks = 0
recirculation = []
for net, drivers in netlist.drivers.items():
    if len(drivers) != 1:
        continue
    driver, _ = drivers[0]
    loads = netlist.loads.get(net, [])
    sinks = [load for load, pin in loads if load.cell.flop and pin == load.cell.clock_pin]
    if sinks and re.match(r"^sg13g2_buf_\d+$", driver.cell.name):
        leaf_w += instance_power(driver)
        leaf_sinks += len(sinks)
    if driver.cell.name.startswith("sg13g2_mux2_"):
        for load, pin in loads:
            if load.cell.flop and pin == "D":
                q = load.pins.get("Q")
                if q in (driver.pins.get("A0"), driver.pins.get("A1")):
                    recirculation.append(instance_power(driver))
if not leaf_sinks or not recirculation:
    fail("no leaf clock buffers or no recirculation multiplexers found")
leaf_w /= leaf_sinks
mux_w = sum(recirculation) / len(recirculation)
gates_before = [instance_power(i) for i in netlist.instances.values() if i.cell.clock_gate]
if not gates_before:
    fail("release 1.2's netlist has no clock gate")
gate_w = sum(gates_before) / len(gates_before)
print(f"release 1.2, per flip-flop: holding {hold_w * 1e6:.2f} uW, leaf clock {leaf_w * 1e6:.2f} uW; "
      f"recirculation mux2 {mux_w * 1e6:.2f} uW ({len(recirculation)}); idle gate {gate_w * 1e6:.2f} uW")

# Duty table of release 1.2 and the gated RTL's gates
duty = {row["group"]: row for row in read_tsv(args.duty, "enable_duty")}
groups = {}
for row in read_tsv(args.enables, "duty"):
    groups.setdefault(row["group"], []).append(row)

rows = []
for group, members in sorted(groups.items()):
    match = [entry for entry in GROUPS if re.search(entry[0], group)]
    if len(match) != 1:
        fail(f"gate group {group} matches {len(match)} sizing entries")
    _, duty_group, data = match[0]
    flops = sum(int(member["flip_flops"]) for member in members)
    gates = len(members)
    enable = sum(int(member["flip_flops"]) * float(member["duty"]) for member in members) / flops
    if data == "gated before":
        rows.append((group, gates, flops, enable, 0.0, "-", 0.0))
        continue
    recirculating = 0
    changes = 0.0
    if duty_group is not None:
        if duty_group not in duty:
            fail(f"{duty_group} is not in {args.duty}")
        entry = duty[duty_group]
        column = "isolated_d_changes_per_bit_per_cycle_enable_low" if data == "isolated" else \
            "d_changes_per_bit_per_cycle_enable_low"
        changes = float(entry[column])
        if entry["kind"] == "existing":
            recirculating = flops
    clock = flops * (1 - enable) * (hold_w + leaf_w)
    d_pins = flops * (1 - enable) * changes * D_CHANGE_J * FREQUENCY
    saving = clock + recirculating * mux_w - d_pins - gates * gate_w
    rows.append((group, gates, flops, enable, changes, recirculating, saving))

with open(args.out, "w") as handle:
    handle.write("group\tgates\tflip_flops\tenable_duty\td_changes_per_bit_cycle\trecirculation_muxes\tsaving_mw\n")
    for row in rows:
        handle.write("\t".join(str(value) if not isinstance(value, float) else f"{value:.4f}" for value in row[:5])
                     + f"\t{row[5]}\t{row[6] * 1e3:.3f}\n")
total = sum(row[6] for row in rows)
print(f"{'group':58s} gates  flops  duty  D/bit  muxes  saving mW")
for group, gates, flops, enable, changes, muxes, saving in rows:
    print(f"{group:58s} {gates:5d} {flops:6d} {enable:5.3f} {changes:6.3f} {str(muxes):>6s} {saving * 1e3:9.3f}")
print(f"estimated saving {total * 1e3:.2f} mW")
