#!/usr/bin/env python3
"""Four-state reset check: no control output of the netlist is X or Z after both resets, in Icarus Verilog."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from measure_netlist import NetlistError, driver_flop, load, plant  # noqa: E402

CONTROLS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "s_axil_awready", "s_axil_wready",
            "s_axil_arready", "s_axil_bvalid", "s_axil_rvalid", "irq"]
RESET_CYCLES = 4

failures = []


def fail(message):
    failures.append(message)
    print(f"RESET CHECK FAILED: {message}")


def kit_path(*parts):
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", *parts)
    if not os.path.isfile(path):
        raise NetlistError(f"kit file {path} is missing")
    return path


def write_cell_models(work, cells):
    """The kit's cell models, made readable by Icarus and given a unit delay on every register output.

    Icarus stops at the models' edge-sensitive ifnone paths, so the specify blocks go, and with them
    the delayed copies of the inputs, which are renamed to the inputs. With zero delay, a flop behind
    clock buffers would sample data that a flop on the root clock launched in the same time step.
    """
    with open(kit_path("sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")) as handle:
        text = handle.read()
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
    registers = {name for name, cell in cells.items() if (cell.flop or cell.latch) and not cell.clock_gate}

    def delay_outputs(module):
        name = re.match(r"module\s+(\w+)", module.group(0)).group(1)
        if name not in registers:
            return module.group(0)
        return re.sub(r"\b(buf|not)\s*\(\s*(Q|Q_N)\s*,", r"\1 #1 (\2,", module.group(0))

    text, modules = re.subn(r"module\s+\w+.*?endmodule", delay_outputs, text, flags=re.S)
    if modules < 50:
        raise NetlistError(f"only {modules} cell models found in the kit's Verilog")
    models = f"{work}/cells.v"
    with open(models, "w") as handle:
        handle.write(text)
    return [models, kit_path("sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
            kit_path("sg13g2_sram", "verilog", "RM_IHPSG13_2P_1024x32_c2_bm_bist.v"),
            kit_path("sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]


def write_bench(work, netlist, cycles):
    missing = [name for name in CONTROLS if netlist.ports.get(name) != "output"]
    if missing:
        raise NetlistError(f"control outputs {missing} are not outputs of the netlist")
    clocks_and_resets = ("clk", "lite_clk", "rst_n", "lite_rst_n")
    connections = []
    for port, direction in sorted(netlist.ports.items()):
        if port in clocks_and_resets or port in CONTROLS:
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    connections = ",\n".join(connections)
    declarations = "\n".join(f"  wire {name};" for name in CONTROLS)
    controls = ", ".join(CONTROLS)
    bench = f"""`timescale 1ns/10ps
module reset_x_tb;
  reg clk = 1'b0;
  reg lite_clk = 1'b0;
  reg rst_n = 1'b0;
  reg lite_rst_n = 1'b0;
{declarations}
  wire [{len(CONTROLS) - 1}:0] controls = {{{controls}}};
  integer cycle;
  integer reports;

  backprojector dut (
{connections}
  );

  // Every flop starts at X. Both resets are held for {RESET_CYCLES} cycles of lite_clk, the slower
  // clock, and released at a falling edge, with every other input low.
  initial begin
    reports = 0;
    for (cycle = 0; cycle < 2 * {RESET_CYCLES} + {cycles}; cycle = cycle + 1) begin
      #5 clk = 1'b1;
      if (cycle % 2 == 0) lite_clk = 1'b1;
      #5 clk = 1'b0;
      if (cycle % 2 == 1) lite_clk = 1'b0;
      if (cycle == 2 * {RESET_CYCLES} - 1) begin
        rst_n = 1'b1;
        lite_rst_n = 1'b1;
        $display("RELEASE %0t", $time);
      end
      if (cycle >= 2 * {RESET_CYCLES} - 1 && ^controls === 1'bx && reports < 20) begin
        $display("UNKNOWN %0d %b", cycle - 2 * {RESET_CYCLES} + 1, controls);
        reports = reports + 1;
      end
    end
    $display("LAST %b", controls);
    $display("RESET X DONE %0d", cycle - 2 * {RESET_CYCLES});
    $finish;
  end
endmodule
"""
    with open(f"{work}/reset_x_tb.v", "w") as handle:
        handle.write(bench)


def run(command, log, timeout, cwd=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
            return False
        except OSError as error:
            fail(f"{command[0]} could not run: {error}")
            return False
    if result.returncode != 0:
        with open(log) as handle:
            print(handle.read()[-2000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
        return False
    return True


def simulate(work, netlist_path, netlist, cycles, timeout):
    models = write_cell_models(work, netlist.cells)
    write_bench(work, netlist, cycles)
    build = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", f"{work}/reset_x.vvp", "-s", "reset_x_tb",
             f"{work}/reset_x_tb.v", netlist_path] + models
    print(f"building the reset simulation of {netlist_path}")
    if not run(build, f"{work}/build.log", timeout):
        return
    log = f"{work}/simulation.log"
    if not run(["vvp", "-n", "reset_x.vvp"], log, timeout, cwd=work):
        return
    with open(log) as handle:
        lines = handle.read().splitlines()
    done = [line for line in lines if line.startswith("RESET X DONE")]
    if not done or int(done[0].split()[-1]) != cycles:
        fail(f"the reset simulation did not run its {cycles} cycles, see {log}")
        return
    unknown = [line.split() for line in lines if line.startswith("UNKNOWN ")]
    last = next(line.split()[1] for line in lines if line.startswith("LAST "))
    for name, value in zip(CONTROLS, last):
        print(f"{name:15s} {value} after {cycles} cycles")
    if unknown:
        first_cycle, value = unknown[0][1], unknown[0][2]
        names = sorted({CONTROLS[index] for _, _, bits in unknown for index, bit in enumerate(bits) if bit in "xz"})
        fail(f"{', '.join(names)} unknown after the resets, first {first_cycle} clk cycles after release ({value})")
    else:
        print(f"no control output is X or Z in the {cycles} clk cycles after release")


def plant_case(case_path, netlist_path, netlist, work):
    """A copy of the netlist with the fault that a case file names."""
    with open(case_path) as handle:
        case = json.load(handle)
    flop = driver_flop(netlist, netlist.output_net(case["output"]))
    if flop is None:
        raise NetlistError(f"no flop drives {case['output']}")
    target = f"{work}/{os.path.splitext(os.path.basename(case_path))[0]}.v"
    old = plant(netlist_path, target, flop.name, case["pin"], case["value"])
    print(f"planted: {case['pin']} of {flop.name}, the flop behind {case['output']}, tied to {case['value']} in place of {old}")
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plant", help="case file of a fault to plant in a copy of the netlist")
    parser.add_argument("--work", default="build/checks/reset_x")
    parser.add_argument("--cycles", type=int, default=2000)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    if os.path.isdir(arguments.work):
        shutil.rmtree(arguments.work)
    os.makedirs(arguments.work)
    try:
        netlist = load(arguments.netlist)
        path = arguments.netlist
        if arguments.plant:
            path = plant_case(arguments.plant, arguments.netlist, netlist, arguments.work)
            netlist = load(path)
        simulate(arguments.work, path, netlist, arguments.cycles, arguments.timeout)
    except (NetlistError, OSError, ValueError, KeyError, StopIteration) as error:
        fail(f"{type(error).__name__}: {error}")
    if failures:
        print(f"{len(failures)} reset checks failed")
        return 1
    print("reset check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
