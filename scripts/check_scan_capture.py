#!/usr/bin/env python3
"""Scan capture check: one pattern shifted in, one capture clock in test mode, and the unloaded chains compared with
the next state of the same netlist started from that pattern by deposit."""
import argparse
import os
import random
import re
import shutil
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_scan_shift  # noqa: E402
from check_scan_shift import BUFFER, CHAINS, read_report, trace_chains, write_models  # noqa: E402
from measure_netlist import NetlistError, load, plant  # noqa: E402

HELD = {"rst_n": 1, "lite_rst_n": 1, "test_mode": 1}
NOT_DRIVEN = ("clk", "lite_clk", "scan_en", "scan_in")

failures = []


def fail(message):
    failures.append(message)
    print(f"SCAN CAPTURE CHECK FAILED: {message}")


# The shift check's helpers report through this module's own list.
check_scan_shift.fail = fail


def escaped(name):
    """A netlist name as a hierarchical reference can use it."""
    return f"{name} " if name.startswith("\\") else name


def shown(name):
    return name[1:] if name.startswith("\\") else name


def state_registers(models, cell_names):
    """The registers of each flip-flop model, which a deposit must set together."""
    with open(models) as handle:
        text = handle.read()
    registers = {}
    for cell in cell_names:
        found = re.search(rf"^module {cell}\(.*?^endmodule", text, flags=re.S | re.M)
        if not found:
            raise NetlistError(f"no model of {cell} in {models}")
        body = found.group(0)
        names = re.findall(r"^\s*reg (\w+);", body, flags=re.M)
        loads = re.findall(r"else (\w+) <= (\w+);", body)
        sources = {source for _, source in loads}
        if not names or sorted(target for target, _ in loads) != sorted(names) or len(sources) != 1:
            raise NetlistError(f"the model of {cell} does not hold its state in registers loaded from one "
                               "expression, so it cannot be deposited")
        registers[cell] = names
    return registers


def clocked_flops(netlist, net):
    """Flip-flops clocked from a net through buffers. CTS leaves some buffers with no load, which end the walk."""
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
                pending.extend(instance.pins[name] for name, direction in instance.cell.directions.items()
                               if direction == "output" and name in instance.pins)
            elif pin == "CLK" and instance.cell.flop:
                found.append(instance)
    return found


def port_values(netlist, generator):
    """Constant values of the functional inputs in the capture cycle, the same for both netlists."""
    values = {}
    for port, direction in sorted(netlist.ports.items()):
        if direction != "input" or port in NOT_DRIVEN:
            continue
        msb, lsb = netlist.vectors.get(port, (0, 0))
        width = abs(msb - lsb) + 1
        value = HELD[port] if port in HELD else generator.getrandbits(width)
        values[port] = f"{width}'d{value}"
    return values


def connections(netlist, values, clock, lite_clock, scan_enable, scan_in, scan_out):
    lines = []
    for port, direction in sorted(netlist.ports.items()):
        if port == "clk":
            lines.append(f"    .clk({clock})")
        elif port == "lite_clk":
            lines.append(f"    .lite_clk({lite_clock})")
        elif port == "scan_en":
            lines.append(f"    .scan_en({scan_enable})")
        elif port == "scan_in":
            lines.append(f"    .scan_in({scan_in})")
        elif port == "scan_out":
            lines.append(f"    .scan_out({scan_out})")
        elif direction == "input":
            lines.append(f"    .{port}({values[port]})")
        else:
            lines.append(f"    .{port}()")
    return ",\n".join(lines)


def chain_vector(instance, flops, pin):
    """The chain's bits as one vector, scan_in end last."""
    return "{" + ", ".join(f"{instance}.{escaped(flop.name)}.{pin}" for flop in reversed(flops)) + "}"


# Reference: the pattern deposited, one clock with scan_en low. The pattern is read at run time, so that
# other seeds need no new build.
def write_reference_bench(work, netlist, chains, shifts, values, registers, gates):
    deposits = []
    for chain, (flops, _) in enumerate(chains):
        for position, flop in enumerate(flops):
            for register in registers[flop.cell.name]:
                deposits.append(f"    reference.{escaped(flop.name)}.{register} = state[{chain}][{position}];")
    enables = [f'    $display("GATE %s %b %b", "{shown(gate.name)}", reference.{escaped(gate.name)}.GATE, '
               f"reference.{escaped(gate.name)}.SCE);" for gate in gates]
    loaded = [f'    $display("LOADED {chain} %b", {chain_vector("reference", flops, "Q")});'
              for chain, (flops, _) in enumerate(chains)]
    captured = [f'    $display("NEXT {chain} %b", {chain_vector("reference", flops, "Q")});'
                for chain, (flops, _) in enumerate(chains)]
    newline = "\n"
    bench = f"""module scan_capture_reference_tb;
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic [{shifts - 1}:0] state [0:{CHAINS - 1}];

  backprojector reference (
{connections(netlist, values, "clk", "lite_clk", "1'b0", "'0", "")}
  );

  initial begin
    $readmemb("{os.path.abspath(work)}/state.mem", state);
    #10;
{newline.join(deposits)}
    #15;
{newline.join(loaded)}
{newline.join(enables)}
    clk = 1'b1;
    lite_clk = 1'b1;
    #25;
{newline.join(captured)}
    $display("REFERENCE DONE");
    $finish;
  end
endmodule
"""
    with open(f"{work}/scan_capture_reference_tb.sv", "w") as handle:
        handle.write(bench)


# Netlist under test: shift in, capture, shift out
def write_test_bench(work, netlist, chains, values, shifts):
    loaded = [f'      $display("LOADED {chain} %b", {chain_vector("dut", flops, "Q")});'
              for chain, (flops, _) in enumerate(chains)]
    newline = "\n"
    bench = f"""module scan_capture_tb;
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [{CHAINS - 1}:0] scan_in = '0;
  wire [{CHAINS - 1}:0] scan_out;
  logic [{CHAINS - 1}:0] pattern [0:{shifts - 1}];

  backprojector dut (
{connections(netlist, values, "clk", "lite_clk", "scan_en", "scan_in", "scan_out")}
  );

  // Both clocks at 20 MHz on the same edges. Inputs change, and scan_out is sampled, at the falling edge.
  initial begin
    $readmemb("{os.path.abspath(work)}/pattern.mem", pattern);
    for (int cycle = 0; cycle < {shifts}; cycle++) begin
      #25;
      clk = 1'b0;
      lite_clk = 1'b0;
      scan_in = pattern[cycle];
      #25;
      clk = 1'b1;
      lite_clk = 1'b1;
    end

    #25;
    clk = 1'b0;
    lite_clk = 1'b0;
    scan_en = 1'b0;
    #1;
{newline.join(loaded)}
    #24;
    clk = 1'b1;
    lite_clk = 1'b1;

    for (int cycle = 0; cycle < {shifts}; cycle++) begin
      #25;
      clk = 1'b0;
      lite_clk = 1'b0;
      scan_en = 1'b1;
      scan_in = '0;
      #1;
      $display("OUT %b", scan_out);
      #24;
      clk = 1'b1;
      lite_clk = 1'b1;
    end
    $display("SCAN CAPTURE DONE");
    $finish;
  end
endmodule
"""
    with open(f"{work}/scan_capture_tb.sv", "w") as handle:
        handle.write(bench)


def build(work, top, netlist_path, models, jobs, timeout):
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--build-jobs", str(jobs), "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", top, "-Mdir", f"{work}/{top}",
               "-CFLAGS", "-O1", "-o", top, f"{work}/{top}.sv", netlist_path] + models
    print(f"building {top} on {netlist_path}", flush=True)
    return check_scan_shift.run(command, f"{work}/{top}_build.log", timeout)


def simulate(work, top, timeout, done):
    log = f"{work}/{top}.log"
    if not check_scan_shift.run([os.path.abspath(f"{work}/{top}/{top}")], log, timeout):
        return None
    with open(log) as handle:
        lines = handle.read().splitlines()
    if done not in lines:
        fail(f"{top} stopped before '{done}', see {log}")
        return None
    return lines


def write_pattern(work, chains, shifts, seed):
    """The flops' values of one seed: state.mem for the deposit and pattern.mem for the shift, scan_in end last."""
    generator = random.Random(seed)
    state = [[generator.getrandbits(1) for _ in flops] for flops, _ in chains]
    with open(f"{work}/state.mem", "w") as handle:
        for chain, (flops, _) in enumerate(chains):
            handle.write("0" * (shifts - len(flops)) + "".join(str(bit) for bit in reversed(state[chain])) + "\n")
    with open(f"{work}/pattern.mem", "w") as handle:
        for cycle in range(shifts):
            position = shifts - 1 - cycle
            word = [state[chain][position] if position < len(flops) else 0 for chain, (flops, _) in enumerate(chains)]
            handle.write("".join(str(bit) for bit in reversed(word)) + "\n")
    return state


def read_vectors(lines, key, chains):
    vectors = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == key:
            vectors[int(fields[1])] = [int(bit) for bit in reversed(fields[2])]
    for chain, (flops, _) in enumerate(chains):
        if len(vectors.get(chain, [])) != len(flops):
            raise NetlistError(f"{key} of chain {chain} has {len(vectors.get(chain, []))} bits, expected {len(flops)}")
    return vectors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--report", help="chain report of the flow, whose lengths must match the netlist's")
    parser.add_argument("--plant", metavar="GATE",
                        help="clock gate instance whose enable is tied to 0 in the netlist under test, or 'auto' for "
                             "the gate with its enable at 1 in the capture cycle and the most flops that change there")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--search", type=int, default=200,
                        help="seeds tried, from --seed on, for a pattern that sets the planted gate's enable")
    parser.add_argument("--work", default="build/checks/scan_capture")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    if os.path.isdir(arguments.work):
        shutil.rmtree(arguments.work)
    os.makedirs(arguments.work)
    try:
        netlist = load(arguments.netlist)
        chains = trace_chains(netlist)
        broken = [chain for chain, (_, complete) in enumerate(chains) if not complete]
        if broken:
            fail(f"chains {broken} do not reach their scan_out, so no capture can be unloaded")
        if arguments.report:
            reported = read_report(arguments.report)
            for chain, (flops, _) in enumerate(chains):
                if reported.get(chain) != len(flops):
                    fail(f"chain {chain} holds {len(flops)} flops in the netlist and {reported.get(chain)} in "
                         f"{arguments.report}")
        if failures:
            return 1
        gates = sorted((instance for instance in netlist.instances.values() if instance.cell.clock_gate),
                       key=lambda instance: instance.name)
        groups = {gate.name: clocked_flops(netlist, gate.pins["GCLK"]) for gate in gates}
        models = write_models(arguments.work, netlist)
        if models is None:
            return 1
        flop_cells = {flop.cell.name for flops, _ in chains for flop in flops}
        registers = state_registers(models[0], flop_cells)
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        fail(f"{type(error).__name__}: {error}")
        return 1

    shifts = max(len(flops) for flops, _ in chains)
    flop_count = sum(len(flops) for flops, _ in chains)
    values = port_values(netlist, random.Random(f"inputs {arguments.seed}"))
    print(f"{flop_count} flip-flops on {CHAINS} chains of up to {shifts}, {len(gates)} clock gates")
    print("The capture clock is not at speed: its edge comes 50 ns after the last shift and the netlist is simulated "
          "without delays, so this checks the captured function, not its timing.")

    # reference
    wanted = arguments.plant
    if wanted and wanted != "auto":
        wanted = wanted if wanted in groups else "\\" + wanted
        if wanted not in groups:
            fail(f"{arguments.plant} is not a clock gate of {arguments.netlist}")
            return 1
    write_reference_bench(arguments.work, netlist, chains, shifts, values, registers, gates)
    if not build(arguments.work, "scan_capture_reference_tb", arguments.netlist, models, arguments.jobs,
                 arguments.timeout):
        return 1
    seeds = range(arguments.seed, arguments.seed + (arguments.search if wanted else 1))
    chosen = None
    for seed in seeds:
        state = write_pattern(arguments.work, chains, shifts, seed)
        lines = simulate(arguments.work, "scan_capture_reference_tb", arguments.timeout, "REFERENCE DONE")
        if lines is None:
            return 1
        try:
            deposited = read_vectors(lines, "LOADED", chains)
            expected = read_vectors(lines, "NEXT", chains)
        except NetlistError as error:
            fail(str(error))
            return 1
        wrong = [chain for chain in range(CHAINS) if deposited[chain] != state[chain]]
        if wrong:
            fail(f"chains {wrong}: the deposit did not set the reference's flops to the pattern")
            return 1
        printed = {}
        for line in lines:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "GATE":
                printed[fields[1]] = (fields[2], fields[3])
        missing = [shown(gate.name) for gate in gates if shown(gate.name) not in printed]
        if missing:
            fail(f"the reference printed no enable of {missing}")
            return 1
        enables = {gate.name: printed[shown(gate.name)] for gate in gates}
        changed = {flop.name for chain, (flops, _) in enumerate(chains) for position, flop in enumerate(flops)
                   if expected[chain][position] != state[chain][position]}
        if not wanted:
            break
        moved = {gate: sum(1 for flop in groups[gate] if flop.name in changed) for gate in groups}
        candidates = [gate for gate in groups
                      if enables[gate][0] == "1" and moved[gate] > 0 and wanted in ("auto", gate)]
        if candidates:
            chosen = max(candidates, key=lambda gate: moved[gate])
            break
    else:
        fail(f"no seed from {seeds[0]} to {seeds[-1]} sets the enable of "
             f"{'any gate' if wanted == 'auto' else shown(wanted)} to 1 in the capture cycle with a flop of its "
             "group changing")
        return 1

    if seed != seeds[0]:
        print(f"seeds {seeds[0]} to {seed - 1} set no enable of the planted gate with a flop of its group changing")
    print(f"reference, seed {seed}: {len(changed)} of {flop_count} flip-flops change in the capture cycle")
    for gate in gates:
        flops = groups[gate.name]
        enable, test_enable = enables[gate.name]
        moved = sum(1 for flop in flops if flop.name in changed)
        print(f"  gate {shown(gate.name)}: GATE {enable}, SCE {test_enable} in the capture cycle, {len(flops)} flops, "
              f"{moved} of them change")

    # netlist under test
    path = arguments.netlist
    if chosen:
        path = f"{arguments.work}/planted.v"
        try:
            old = plant(arguments.netlist, path, chosen, "GATE", "1'b0")
        except (NetlistError, OSError) as error:
            fail(str(error))
            return 1
        moved = sum(1 for flop in groups[chosen] if flop.name in changed)
        print(f"planted: GATE of {shown(chosen)} tied to 1'b0 in place of {old}. In the capture cycle its enable is 1 "
              f"and SCE {enables[chosen][1]}, and {moved} of its {len(groups[chosen])} flops change in the reference.")
    write_test_bench(arguments.work, netlist, chains, values, shifts)
    if not build(arguments.work, "scan_capture_tb", path, models, arguments.jobs, arguments.timeout):
        return 1
    lines = simulate(arguments.work, "scan_capture_tb", arguments.timeout, "SCAN CAPTURE DONE")
    if lines is None:
        return 1
    try:
        loaded = read_vectors(lines, "LOADED", chains)
    except NetlistError as error:
        fail(str(error))
        return 1
    outputs = [line.split()[1] for line in lines if line.startswith("OUT ")]
    if len(outputs) != shifts:
        fail(f"the capture simulation unloaded {len(outputs)} of {shifts} cycles")
        return 1

    # comparison
    compared = 0
    differences = 0
    in_group = 0
    planted_group = {flop.name for flop in groups[chosen]} if chosen else set()
    for chain, (flops, _) in enumerate(chains):
        if loaded[chain] != state[chain]:
            wrong = sum(1 for a, b in zip(loaded[chain], state[chain]) if a != b)
            fail(f"chain {chain}: {wrong} of {len(flops)} flops did not hold the shifted pattern before the capture")
        observed = [int(outputs[cycle][CHAINS - 1 - chain]) for cycle in range(len(flops))]
        unloaded = list(reversed(observed))
        wrong = [position for position in range(len(flops)) if unloaded[position] != expected[chain][position]]
        compared += len(flops)
        differences += len(wrong)
        in_group += sum(1 for position in wrong if flops[position].name in planted_group)
        if wrong:
            examples = ", ".join(f"{shown(flops[position].name)} {unloaded[position]} "
                                 f"(reference {expected[chain][position]})" for position in wrong[:3])
            fail(f"chain {chain}: {len(wrong)} of {len(flops)} captured bits differ from the reference, such as "
                 f"{examples}")
        else:
            print(f"chain {chain:2d}: {len(flops)} captured bits unloaded, all equal to the reference")
    print(f"{compared} captured bits compared, {differences} differ")
    if chosen and differences:
        print(f"{in_group} of the {differences} differing bits are flops of the planted gate's group, "
              f"{differences - in_group} are not")
    if chosen and not differences:
        print(f"the stuck enable of {shown(chosen)} changed no captured bit, because SCE {enables[chosen][1]} "
              f"{'held the gate open' if enables[chosen][1] == '1' else 'did not open the gate'} in the capture cycle")
    if failures:
        print(f"{len(failures)} scan capture checks failed")
        return 1
    print("scan capture check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
