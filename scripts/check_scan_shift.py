#!/usr/bin/env python3
"""Scan shift check: traces every chain of the scan-inserted netlist and flushes a pattern through it in Verilator."""
import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from measure_netlist import NetlistError, kit_libraries, load, plant  # noqa: E402

CHAINS = 16
LITE_CHAIN = 15
MARGIN = 64
BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")

# Clock gate model
# read_liberty writes no model for a cell with a statetable, so the gate is written here. The latch
# is open while CLK is low, as in sg13g2_slgcp_1.
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""

failures = []


def fail(message):
    failures.append(message)
    print(f"SCAN CHECK FAILED: {message}")


# Structure
def through_buffers(netlist, net, pin_name):
    """Loads on pin pin_name reached from net through buffers and delay cells."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in netlist.loads.get(current, []):
            if BUFFER.match(instance.cell.name):
                pending.append(instance.pins[next(name for name, direction in instance.cell.directions.items()
                                                  if direction == "output")])
            elif pin == pin_name and instance.cell.flop:
                found.append(instance)
    return found, seen


def source_port(netlist, net, allow_gates):
    """The input port behind a net, through buffers, inverters and (for clocks) clock gates."""
    for _ in range(64):
        if net in netlist.ports and netlist.ports[net] == "input":
            return net
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        instance, _ = drivers[0]
        cell = instance.cell.name
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = instance.pins["A"]
        elif allow_gates and instance.cell.clock_gate:
            net = instance.pins["CLK"]
        else:
            return None
    return None


def trace_chains(netlist):
    """The flops of each chain from scan_in, and whether the chain reaches its scan_out."""
    chains = []
    for chain in range(CHAINS):
        flops = []
        complete = False
        net = f"scan_in[{chain}]"
        end = netlist.output_net(f"scan_out[{chain}]")
        while True:
            loads, reached = through_buffers(netlist, net, "SCD")
            if end in reached:
                complete = not loads
                if loads:
                    fail(f"chain {chain}: the net after {len(flops)} flops reaches scan_out[{chain}] and {len(loads)} more flops")
                break
            if len(loads) != 1:
                where = flops[-1].name if flops else f"scan_in[{chain}]"
                fail(f"chain {chain} is broken after {len(flops)} flops: {where} feeds {len(loads)} scan inputs "
                     f"and not scan_out[{chain}]")
                break
            flop = loads[0]
            if flop in flops:
                fail(f"chain {chain} loops at {flop.name}")
                break
            flops.append(flop)
            net = flop.pins["Q"]
        chains.append((flops, complete))
    return chains


def check_structure(netlist, chains):
    on_chains = {}
    clocks = ["lite_clk" if chain == LITE_CHAIN else "clk" for chain in range(CHAINS)]
    for chain, (flops, _) in enumerate(chains):
        if not flops:
            fail(f"chain {chain} is empty")
        for flop in flops:
            on_chains[flop.name] = chain
            enable = source_port(netlist, flop.pins.get("SCE", ""), False)
            if enable != "scan_en":
                fail(f"chain {chain}: SCE of {flop.name} comes from {enable or 'logic'}, not scan_en")
            clock = source_port(netlist, flop.pins.get("CLK", ""), True)
            if clock != clocks[chain]:
                fail(f"chain {chain}: {flop.name} is clocked from {clock or 'logic'}, expected {clocks[chain]}")
    flops = [instance for instance in netlist.instances.values() if instance.cell.flop]
    latches = [instance for instance in netlist.instances.values() if instance.cell.latch and not instance.cell.clock_gate]
    missing = [flop.name for flop in flops if flop.name not in on_chains]
    if missing:
        fail(f"{len(missing)} of {len(flops)} flip-flops are on no chain, such as {missing[:3]}")
    if latches:
        fail(f"{len(latches)} latches in the netlist, such as {latches[0].name}")
    return len(flops)


def read_report(path):
    lengths = {}
    try:
        with open(path) as handle:
            header = handle.readline().split()
            if header[:3] != ["chain", "clock", "flops"]:
                raise ValueError(f"unexpected header {header}")
            for line in handle:
                if not line.strip():
                    continue
                fields = line.split()
                lengths[int(fields[0])] = int(fields[2])
    except (OSError, ValueError, IndexError) as error:
        fail(f"chain report {path} could not be read: {error}")
    return lengths


# Simulation
def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
            return False
        except OSError as error:
            fail(f"{command[0]} could not run: {error}")
            return False
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read()[-2000:]
        print(tail)
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
        return False
    return True


def write_models(work, netlist):
    liberty = kit_libraries()
    models = f"{work}/cells.v"
    script = f"read_liberty -ignore_miss_func {liberty[0]}; write_verilog -noattr {models}"
    if not run(["yosys", "-q", "-p", script], f"{work}/cells.log", 300):
        return None
    with open(models, "a") as handle:
        handle.write(CLOCK_GATE_MODEL)

    # The SRAM is off the chains, so a stub with its outputs low stands for it.
    stub = f"{work}/sram_stub.v"
    with open(stub, "w") as handle:
        for cell in {instance.cell for instance in netlist.instances.values() if instance.cell.name.startswith("RM_")}:
            widths = {}
            for instance in netlist.instances.values():
                if instance.cell is cell:
                    for pin in instance.pins:
                        found = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                        if found:
                            widths[found.group(1)] = max(widths.get(found.group(1), 0), int(found.group(2)) + 1)
            ports = []
            for pin, direction in sorted(cell.directions.items()):
                width = f"[{widths[pin] - 1}:0] " if pin in widths else ""
                ports.append(f"  {direction} {width}{pin}")
            handle.write(f"module {cell.name} (\n" + ",\n".join(ports) + "\n);\n")
            for pin, direction in sorted(cell.directions.items()):
                if direction == "output":
                    handle.write(f"  assign {pin} = '0;\n")
            handle.write("endmodule\n")
    return [models, stub]


def write_bench(work, netlist, cycles):
    held = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "lite_rst_n": 1}
    connections = []
    for port, direction in sorted(netlist.ports.items()):
        if port in ("clk", "lite_clk", "scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}('{held.get(port, 0)})")
        else:
            connections.append(f"    .{port}()")
    connections = ",\n".join(connections)
    bench = f"""module scan_shift_tb;
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic [{CHAINS - 1}:0] scan_in = '0;
  wire [{CHAINS - 1}:0] scan_out;
  logic [{CHAINS - 1}:0] pattern [0:{cycles - 1}];

  backprojector dut (
{connections}
  );

  // Both clocks shift at 20 MHz on the same edges. The pattern changes, and scan_out is sampled,
  // at the falling edge before each shift.
  initial begin
    $readmemb("pattern.mem", pattern);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      #25;
      clk = 1'b0;
      lite_clk = 1'b0;
      $display("OUT %b", scan_out);
      scan_in = pattern[cycle];
      #25;
      clk = 1'b1;
      lite_clk = 1'b1;
    end
    $display("SCAN SHIFT DONE");
    $finish;
  end
endmodule
"""
    with open(f"{work}/scan_shift_tb.sv", "w") as handle:
        handle.write(bench)


def simulate(work, netlist_path, netlist, lengths, jobs, timeout):
    cycles = 2 * max(lengths.values()) + MARGIN
    generator = random.Random(1)
    pattern = [[generator.getrandbits(1) for _ in range(CHAINS)] for _ in range(cycles)]
    with open(f"{work}/pattern.mem", "w") as handle:
        for word in pattern:
            handle.write("".join(str(word[chain]) for chain in reversed(range(CHAINS))) + "\n")
    models = write_models(work, netlist)
    if models is None:
        return
    write_bench(work, netlist, cycles)
    build = ["verilator", "--binary", "--timing", "-j", str(jobs), "--build-jobs", str(jobs), "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb", "-Mdir", f"{work}/obj",
             "-CFLAGS", "-O1", "-o", "scan_shift_tb", f"{work}/scan_shift_tb.sv", netlist_path] + models
    print(f"building the shift simulation of {netlist_path}")
    if not run(build, f"{work}/build.log", timeout):
        return
    log = f"{work}/simulation.log"
    binary = os.path.abspath(f"{work}/obj/scan_shift_tb")
    with open(log, "w") as handle:
        try:
            subprocess.run([binary], cwd=work, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, check=False)
        except subprocess.TimeoutExpired:
            fail(f"the shift simulation timed out after {timeout} s")
            return
    with open(log) as handle:
        lines = handle.read().splitlines()
    outputs = [line.split()[1] for line in lines if line.startswith("OUT ")]
    if "SCAN SHIFT DONE" not in lines or len(outputs) != cycles:
        fail(f"the shift simulation stopped after {len(outputs)} of {cycles} cycles, see {log}")
        return
    for chain in range(CHAINS):
        observed = [outputs[cycle][CHAINS - 1 - chain] for cycle in range(cycles)]
        expected_length = lengths[chain]
        shifted = [str(pattern[cycle - expected_length][chain]) for cycle in range(expected_length, cycles)]
        compared = observed[expected_length:]
        errors = sum(1 for a, b in zip(compared, shifted) if a != b)
        if errors == 0:
            print(f"chain {chain:2d}: {len(compared)} bits out of scan_out[{chain}] after {expected_length} shifts, all as shifted in")
            continue
        delay = next((d for d in range(cycles - MARGIN)
                      if all(observed[c] == str(pattern[c - d][chain]) for c in range(d, cycles))), None)
        seen = f"the pattern comes out after {delay} shifts" if delay is not None else "the pattern never comes out"
        fail(f"chain {chain}: {errors} of {len(compared)} bits differ at a delay of {expected_length}; {seen}")


def plant_case(case_path, netlist_path, netlist, work):
    """A copy of the netlist with the fault that a case file names, and the chain report of the original."""
    with open(case_path) as handle:
        case = json.load(handle)
    chains = trace_chains(netlist)
    if failures:
        raise NetlistError(f"{netlist_path} fails before any fault is planted")
    report = f"{work}/reference_chains.txt"
    with open(report, "w") as handle:
        handle.write("chain clock flops first last\n")
        for chain, (flops, _) in enumerate(chains):
            clock = "lite_clk" if chain == LITE_CHAIN else "clk"
            handle.write(f"{chain} {clock} {len(flops)} {flops[0].name} {flops[-1].name}\n")
    flop = chains[case["chain"]][0][case["position"]]
    target = f"{work}/{os.path.splitext(os.path.basename(case_path))[0]}.v"
    old = plant(netlist_path, target, flop.name, case["pin"], case["value"])
    print(f"planted: {case['pin']} of {flop.name}, flop {case['position']} of chain {case['chain']}, "
          f"tied to {case['value']} in place of {old}")
    return target, report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--report", help="chain report of the flow, whose lengths must match the netlist's")
    parser.add_argument("--plant", help="case file of a fault to plant in a copy of the netlist")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    if os.path.isdir(arguments.work):
        shutil.rmtree(arguments.work)
    os.makedirs(arguments.work)
    path = arguments.netlist
    try:
        netlist = load(path)
        if arguments.plant:
            path, arguments.report = plant_case(arguments.plant, path, netlist, arguments.work)
            netlist = load(path)
        chains = trace_chains(netlist)
        flop_count = check_structure(netlist, chains)
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        fail(f"{type(error).__name__}: {error}")
        return 1
    lengths = {chain: len(flops) for chain, (flops, complete) in enumerate(chains) if complete}
    if arguments.report:
        reported = read_report(arguments.report)
        for chain in range(CHAINS):
            if chain not in reported:
                fail(f"chain {chain} is not in {arguments.report}")
            elif chain in lengths and lengths[chain] != reported[chain]:
                fail(f"chain {chain} holds {lengths[chain]} flops in the netlist and {reported[chain]} in {arguments.report}")
            elif chain not in lengths:
                lengths[chain] = reported[chain]
    if len(lengths) != CHAINS:
        fail("the chain lengths are not known for every chain, so the shift simulation cannot be judged")
        return 1
    print(f"{flop_count} flip-flops, chains of {sorted(set(lengths.values()))} flops expected")

    simulate(arguments.work, path, netlist, lengths, arguments.jobs, arguments.timeout)
    if failures:
        print(f"{len(failures)} scan checks failed")
        return 1
    print("scan shift check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
