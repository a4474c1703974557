#!/usr/bin/env python3
"""Grant-to-write latency: register stages from the crossbar register to the SRAM write pins."""
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from measure_netlist import NetlistError, load  # noqa: E402

CROSSBAR = r"u_crossbar\.(xbar_valid|xbar_payload|payload)\["
WRITE_PINS = re.compile(r"^(B_MEN|B_ADDR\[\d+\])$")
MAX_STAGES = 32


def register_stages(netlist, crossbar_pattern):
    """Latency of every SRAM write pin, in cycles after the grant.

    The crossbar register latches at the end of the grant cycle, so its flops are stage 1, and a flop
    whose D input a stage-n flop reaches through logic is stage n + 1. A pin's latency is the first
    stage that reaches it, plus one for the SRAM's own latch. Only D inputs carry a stage, so neither
    scan inputs nor resets shorten a path.
    """
    pattern = re.compile(crossbar_pattern)
    frontier = [instance for instance in netlist.instances.values()
                if instance.cell.flop and pattern.search(instance.name)]
    if not frontier:
        raise NetlistError(f"no crossbar register matches {crossbar_pattern}")
    stage_of = {instance.name: 1 for instance in frontier}
    pins = {}
    stage = 1
    while frontier and stage < MAX_STAGES:
        reached = []
        visited = set()
        pending = [net for flop in frontier for pin, net in flop.pins.items()
                   if flop.cell.directions.get(pin) == "output"]
        while pending:
            net = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for instance, pin in netlist.loads.get(net, []):
                cell = instance.cell
                if cell.name.startswith("RM_"):
                    pins.setdefault((instance.name, pin), stage + 1)
                elif cell.flop:
                    if pin == "D" and instance.name not in stage_of:
                        stage_of[instance.name] = stage + 1
                        reached.append(instance)
                elif not cell.is_sequential():
                    pending.extend(instance.pins[name] for name, direction in cell.directions.items()
                                   if direction == "output" and name in instance.pins)
        frontier = reached
        stage += 1
    return len(stage_of), pins


def measure(netlist_path, crossbar_pattern=CROSSBAR):
    """Per SRAM, the latest write pin's latency and the pins that no crossbar path reaches."""
    netlist = load(netlist_path)
    count, pins = register_stages(netlist, crossbar_pattern)
    rams = sorted((instance for instance in netlist.instances.values() if instance.cell.name.startswith("RM_")),
                  key=lambda instance: instance.name)
    if not rams:
        raise NetlistError(f"no SRAM in {netlist_path}")
    results = {}
    for ram in rams:
        latencies = {}
        unreached = []
        for pin, net in ram.pins.items():
            if not WRITE_PINS.match(pin) or net.startswith("1'b"):
                continue
            if (ram.name, pin) in pins:
                latencies[pin] = pins[(ram.name, pin)]
            else:
                unreached.append(pin)
        results[ram.name] = (latencies, unreached)
    return count, results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=int, default=7)
    parser.add_argument("--crossbar", default=CROSSBAR)
    arguments = parser.parse_args()
    try:
        count, results = measure(arguments.netlist, arguments.crossbar)
    except (NetlistError, OSError) as error:
        print(f"LATENCY CHECK FAILED: {error}")
        return 1
    failed = False
    print(f"{count} flops on paths from the crossbar register")
    for ram, (latencies, unreached) in sorted(results.items()):
        if unreached or not latencies:
            print(f"LATENCY CHECK FAILED: {ram}: {', '.join(unreached) or 'no write pin'} not reached from the crossbar register")
            failed = True
            continue
        latest = max(latencies.values())
        status = "PASS" if latest <= arguments.limit else "FAIL"
        failed |= status == "FAIL"
        print(f"{ram}: grant-to-write latency {latest} cycles (B_MEN {latencies.get('B_MEN')}, "
              f"B_ADDR {min(v for k, v in latencies.items() if k != 'B_MEN')} to {latest}), limit {arguments.limit}: {status}")
    if failed:
        print("LATENCY CHECK FAILED")
        return 1
    print("latency check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
