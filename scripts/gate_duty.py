#!/usr/bin/env python3
"""Load enable duty of the clock gating candidates, measured on a given commit's RTL in the sustained bench run."""
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH_FILES = ["tb/backprojector_tb_pkg.sv", "tb/gate_duty_probe.sv", "tb/backprojector_tb.sv"]
BENCH_INCLUDES = ["tb/backprojector_tb_runs.svh"]
WINDOWS = {0: "engine", 1: "run"}
WINDOW_TEXT = {
    "engine": "clk cycles with the engine in RUNNING or STOPPING, from the start of the workload until the engine "
              "is idle after the stop (the cycles that the CYCLES register counts)",
    "run": "every clk cycle with the core out of reset, from reset release to the end of the run",
}

# Instances of each group in the design, so that a bind that matched nothing fails the run
INSTANCES = {
    "voq entries": 96,
    "ramp_filter window rings": 1,
    "ramp_filter position": 1,
    "ramp_filter pre-add stage": 1,
    "ramp_filter product stage": 1,
    "ramp_filter term stage": 1,
    "ramp_filter accumulator stage": 1,
    "ramp_filter round stage": 1,
    "ramp_filter output buffer entries": 2,
    "ingress buffer entries": 2,
    "ray_dispatch sample slots": 16,
    "ray_direction view operands": 1,
    "ray_direction ray inputs": 1,
    "ray_direction leg multiples": 1,
    "ray_direction accumulators": 1,
    "ray_direction difference": 1,
    "ray_divider remainder and quotient": 1,
    "ray_divider divisor and payload": 1,
    "ray_intercept ray inputs": 1,
    "ray_intercept source": 1,
    "ray_intercept addend": 1,
    "ray_intercept partial sum": 1,
    "ray_intercept start": 1,
    "ray_lane loaded constants": 6,
    "ray_lane position": 6,
    "ray_lane high product": 6,
    "ray_lane product": 6,
    "ray_lane emit position": 6,
    "ray_lane output slot": 6,
    "retire voxel queue entries": 32,
    "retire output register": 1,
    "bank sweep pointer": 8,
    "bank input stage": 8,
    "bank read stage": 8,
    "bank read data register": 8,
    "bank add stage": 8,
    "bank write history": 8,
    "bank retired accumulator": 8,
    "bank voxel conversion": 8,
    "crossbar payload": 8,
    "islip grant pointer": 8,
    "islip accept pointer": 6,
    "regfile view geometry (gated)": 4,
    "regfile coefficients and shift (gated)": 1,
    "regfile acknowledge": 1,
    "regfile last line interval": 1,
    "regfile longest line interval": 1,
    "lite_slave request address": 1,
    "lite_slave write data": 1,
    "lite_slave read data": 1,
}

COLUMNS = ["group", "module", "kind", "instances", "flip_flops_per_instance", "flip_flops", "enable",
           "enable_duty", "duty_min", "duty_max", "d_changes_per_bit_per_cycle_enable_low",
           "isolated_d_changes_per_bit_per_cycle_enable_low", "cycles_register_changed", "note"]


def run(command, log=None, cwd=ROOT):
    if log is None:
        return subprocess.run(command, cwd=cwd, shell=isinstance(command, str), check=False).returncode
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, shell=isinstance(command, str), stdout=handle,
                              stderr=subprocess.STDOUT, check=False).returncode


def tail(path, lines=20):
    with open(path, errors="replace") as handle:
        return "".join(handle.readlines()[-lines:])


def digest(paths):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(path.encode())
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


def build(args):
    source = os.path.join(args.build, "source")
    os.makedirs(source, exist_ok=True)
    status = run(f"git -C {ROOT} archive {args.commit} rtl design.json | tar -x -C {source}")
    if status != 0:
        sys.exit(f"cannot take rtl/ and design.json from commit {args.commit}")
    with open(os.path.join(source, "design.json")) as handle:
        rtl = [os.path.join(source, path) for path in json.load(handle)["files"]]

    # the kit's cells with their timing checks removed, as the probe bench builds them
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    cells_source = os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
    models = [os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
              os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_1024x32_c2_bm_bist.v"),
              os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    for path in [cells_source] + models:
        if not os.path.exists(path):
            sys.exit(f"missing kit model {path}")
    cells = os.path.join(args.build, "cells.v")
    with open(cells_source) as handle:
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", handle.read(), flags=re.S)
    with open(cells, "w") as handle:
        handle.write(re.sub(r"\bdelayed_(\w+)", r"\1", text))

    bench = [os.path.join(ROOT, path) for path in BENCH_FILES]
    inputs = [cells] + models + rtl + bench + [os.path.join(ROOT, path) for path in BENCH_INCLUDES]
    stamp = os.path.join(args.build, "bench.sha256")
    binary = os.path.join(args.build, "obj", "bench")
    key = digest(inputs)
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read().strip() == key:
        print(f"bench binary is up to date ({binary})")
        return
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--output-groups", "4", "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "-j", str(args.threads),
               "--top-module", "backprojector_tb", "-Mdir", os.path.join(args.build, "obj"), "-o", "bench",
               "-I" + os.path.join(ROOT, "tb"), cells] + models + rtl + bench
    log = os.path.join(args.build, "verilator.log")
    print(f"building the bench on {args.commit}'s RTL ({len(rtl)} files), log {log}")
    if run(command, log) != 0 or not os.path.exists(binary):
        sys.exit(f"Verilator failed:\n{tail(log)}")
    with open(stamp, "w") as handle:
        handle.write(key + "\n")


def simulate(args):
    log = os.path.join(args.build, "workload.log")
    binary = os.path.join(args.build, "obj", "bench")
    status = run([binary, "+test=workload", "+period_ns=10"], log)
    print(f"bench +test=workload +period_ns=10 exited with {status}, log {log}")
    return log, status


def parse(log, status):
    failures = []
    if status != 0:
        failures.append(f"the bench exited with status {status}")
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    bench_lines = [line for line in lines if not line.startswith(("- ", "DUTY"))]
    last = bench_lines[-1] if bench_lines else "(no output)"
    if last != "BENCH PASS":
        failures.append(f"the bench run ends with '{last}', not with BENCH PASS")

    windows = None
    counters = []
    for line in lines:
        if line.startswith("DUTY_WINDOW"):
            fields = line.split("\t")
            if len(fields) != 3 or not all(field.isdigit() for field in fields[1:]):
                failures.append(f"unparsed line: {line}")
                continue
            windows = {"engine": int(fields[1]), "run": int(fields[2])}
        elif line.startswith("DUTY"):
            fields = [field.strip() for field in line.split("\t")]
            numbers = fields[8:13] + fields[14:15]
            if len(fields) != 15 or fields[1] not in ("0", "1") or not all(field.isdigit() for field in numbers):
                failures.append(f"unparsed line: {line}")
                continue
            counters.append({
                "window": WINDOWS[int(fields[1])], "group": fields[2], "module": fields[3], "kind": fields[4],
                "enable": fields[5], "note": fields[6], "path": re.sub(r"\.unnamedblk\d+$", "", fields[7]),
                "width": int(fields[8]), "observed": int(fields[9]), "enabled": int(fields[10]),
                "changes": int(fields[11]), "loaded": int(fields[12]), "isolated": fields[13] == "isolated",
                "isolated_changes": int(fields[14])})
    if windows is None:
        failures.append("the run printed no DUTY_WINDOW line, so the window was not counted")
    elif windows["engine"] == 0:
        failures.append("the engine window holds no cycle")
    if not counters:
        failures.append("the run printed no DUTY line, so no probe was bound")
    return windows, counters, failures


def ratio(numerator, denominator):
    return numerator / denominator if denominator else None


def aggregate(counters, window, failures):
    groups = {}
    for counter in counters:
        if counter["window"] == window:
            groups.setdefault(counter["group"], []).append(counter)
    rows = []
    for name, expected in INSTANCES.items():
        members = groups.pop(name, [])
        if len(members) != expected:
            failures.append(f"{window} window: group '{name}' has {len(members)} instances, expected {expected}")
            continue
        widths = {member["width"] for member in members}
        if len(widths) != 1:
            failures.append(f"{window} window: group '{name}' has instances of widths {sorted(widths)}")
            continue
        width = widths.pop()
        unobserved = [member["path"] for member in members if member["observed"] == 0]
        if unobserved:
            failures.append(f"{window} window: group '{name}' observed zero cycles in {unobserved[0]}")
            continue
        observed = sum(member["observed"] for member in members)
        enabled = sum(member["enabled"] for member in members)
        low = observed - enabled
        duties = [member["enabled"] / member["observed"] for member in members]
        first = members[0]
        changes = ratio(sum(member["changes"] for member in members), low * width)
        isolated = ratio(sum(member["isolated_changes"] for member in members), low * width)
        rows.append({
            "group": name, "module": first["module"], "kind": first["kind"], "instances": len(members),
            "flip_flops_per_instance": width, "flip_flops": width * len(members), "enable": first["enable"],
            "enable_duty": enabled / observed, "duty_min": min(duties), "duty_max": max(duties),
            "d_changes_per_bit_per_cycle_enable_low": changes if first["kind"] != "none" else None,
            "isolated_d_changes_per_bit_per_cycle_enable_low": isolated if first["isolated"] else None,
            "cycles_register_changed": sum(member["loaded"] for member in members) / observed,
            "note": first["note"]})
    for name in groups:
        failures.append(f"{window} window: group '{name}' is not in the expected list")
    return rows


def cell(value):
    if value is None:
        return "-"
    if isinstance(value, float):
        return f"{value:.4f}"
    return str(value)


def write_tsv(path, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(cell(row[column]) for column in COLUMNS) + "\n")


def print_table(rows):
    shown = ["group", "instances", "flip_flops_per_instance", "enable_duty", "duty_min", "duty_max",
             "d_changes_per_bit_per_cycle_enable_low", "isolated_d_changes_per_bit_per_cycle_enable_low",
             "cycles_register_changed"]
    headings = ["group", "inst", "ff", "duty", "min", "max", "d/bit/cyc", "isolated", "changed"]
    table = [headings] + [[cell(row[column]) for column in shown] for row in rows]
    widths = [max(len(line[i]) for line in table) for i in range(len(shown))]
    for line in table:
        print("  ".join(text.ljust(widths[i]) if i == 0 else text.rjust(widths[i]) for i, text in enumerate(line)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--commit", default="5b63da0", help="commit whose rtl/ and design.json are measured")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "gate_duty"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--log", help="read this bench log instead of building and running the bench")
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)

    if args.log:
        log, status = args.log, 0
    else:
        build(args)
        log, status = simulate(args)
    windows, counters, failures = parse(log, status)

    for window in ("engine", "run"):
        rows = aggregate(counters, window, failures)
        if not rows or windows is None:
            continue
        path = os.path.join(args.build, "duty.tsv" if window == "engine" else "duty_run.tsv")
        write_tsv(path, rows)
        print(f"\nWindow '{window}': {WINDOW_TEXT[window]}, {windows[window]} cycles of 10 ns ({path})")
        print_table(rows)

    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        sys.exit(1)
    print(f"\ngate duty measured on {args.commit}'s RTL: {len(INSTANCES)} groups, "
          f"{sum(1 for counter in counters if counter['window'] == 'engine')} instances")


if __name__ == "__main__":
    main()
