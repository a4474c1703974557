#!/usr/bin/env python3
"""Power with the engine idle: the final netlist simulated through reset and configuration, then OpenSTA on its VCD."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_scan_shift  # noqa: E402
from measure_netlist import NetlistError, load  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLK_NS = 10
LITE_NS = 20
RESET_LITE_CYCLES = 8
STATUS = 0x008
BENCH_SCOPE = "idle_power_tb/dut"
GROUPS = ["clock", "sequential", "combinational", "macro", "pad", "total"]

failures = []


def fail(message):
    failures.append(message)
    print(f"IDLE POWER FAILED: {message}")


def read_case(path, shift):
    """Register writes of the workload's configuration: the case file's rows, with SHIFT as the bench sets it."""
    writes = []
    with open(path) as handle:
        for line in handle:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) != 3:
                raise ValueError(f"{path}: unparsed row '{line.strip()}'")
            offset, value, name = int(fields[0], 16), int(fields[1], 16), fields[2]
            if name == "SHIFT" and shift is not None:
                value = shift
            writes.append((offset, value, name))
    if not writes:
        raise ValueError(f"{path} holds no register")
    return writes


def write_bench(work, netlist, writes, settle, window):
    driven = {"clk", "lite_clk", "rst_n", "lite_rst_n", "s_axil_awaddr", "s_axil_awvalid", "s_axil_wdata",
              "s_axil_wstrb", "s_axil_wvalid", "s_axil_bready", "s_axil_araddr", "s_axil_arvalid", "s_axil_rready",
              "m_axis_tready"}
    read = {"s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp", "s_axil_arready", "s_axil_rvalid",
            "s_axil_rdata", "s_axil_rresp"}
    missing = sorted((driven | read) - set(netlist.ports))
    if missing:
        raise NetlistError(f"the netlist lacks the ports {missing}")
    declarations = []
    connections = []
    for port, direction in sorted(netlist.ports.items()):
        bounds = netlist.vectors.get(port)
        vector = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        if port in driven:
            declarations.append(f"  logic {vector}{port} = '0;")
            connections.append(f"    .{port}({port})")
        elif port in read:
            declarations.append(f"  wire {vector}{port};")
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    configuration = "\n".join(f"    write_register(12'h{offset:03x}, 32'h{value:08x}); // {name}"
                              for offset, value, name in writes)
    bench = f"""module idle_power_tb;
{chr(10).join(declarations)}

  backprojector dut (
{",".join(chr(10) + connection for connection in connections).lstrip(chr(10))}
  );

  // clk at 100 MHz, and lite_clk at half its rate with rising edges on clk's
  always #{CLK_NS / 2} clk = !clk;
  always #{LITE_NS / 2} lite_clk = !lite_clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic stop(string message);
    $display("IDLE BENCH FAIL: %s", message);
    $finish;
  endtask

  // register port
  task automatic write_register(logic [11:0] address, logic [31:0] value);
    int waited = 0;
    @(negedge lite_clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = value;
    s_axil_wstrb = 4'hf;
    s_axil_wvalid = 1'b1;
    do begin
      @(posedge lite_clk);
      if (++waited > 200) stop($sformatf("write of 0x%03h not taken", address));
    end while (!(s_axil_awready && s_axil_wready));
    @(negedge lite_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (!s_axil_bvalid) begin
      @(posedge lite_clk);
      if (++waited > 400) stop($sformatf("write of 0x%03h not answered", address));
    end
    if (s_axil_bresp != 2'd0) stop($sformatf("write of 0x%03h answered %0d", address, s_axil_bresp));
    @(posedge lite_clk);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    int waited = 0;
    @(negedge lite_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do begin
      @(posedge lite_clk);
      if (++waited > 200) stop($sformatf("read of 0x%03h not taken", address));
    end while (!s_axil_arready);
    @(negedge lite_clk);
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid) begin
      @(posedge lite_clk);
      if (++waited > 400) stop($sformatf("read of 0x%03h not answered", address));
    end
    value = s_axil_rdata;
    if (s_axil_rresp != 2'd0) stop($sformatf("read of 0x%03h answered %0d", address, s_axil_rresp));
    @(posedge lite_clk);
  endtask

  task automatic wait_idle(string what);
    logic [31:0] status;
    longint limit = cycle + 4000;
    do begin
      read_register(12'h{STATUS:03x}, status);
      if (status[0]) begin
        $display("IDLE STATUS 0x%02h %s at cycle %0d", status[6:0], what, cycle);
        return;
      end
    end while (cycle < limit);
    stop($sformatf("engine not idle %s (STATUS 0x%02h)", what, status[6:0]));
  endtask

  initial begin
    real start_ns;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    m_axis_tready = 1'b1;
    repeat ({RESET_LITE_CYCLES}) @(posedge lite_clk);
    @(negedge lite_clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    wait_idle("after reset");
{configuration}
    wait_idle("after the configuration");
    repeat ({settle}) @(posedge clk);

    // The window opens between a rising and a falling edge of clk, where no edge of either clock lies.
    #{CLK_NS / 4};
    start_ns = $realtime;
    $dumpfile("idle.vcd");
    $dumpvars(0, dut);
    #{window * CLK_NS};
    $display("IDLE WINDOW %0.3f %0.3f %0d", start_ns, $realtime, {window});
    $finish;
  end
endmodule
"""
    with open(f"{work}/idle_power_tb.sv", "w") as handle:
        handle.write(bench)


def run(command, log, timeout, cwd=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd,
                                    env=dict(os.environ), check=False)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
            return False
        except OSError as error:
            fail(f"{command[0]} could not run: {error}")
            return False
    if result.returncode != 0:
        with open(log, errors="replace") as handle:
            print(handle.read()[-2000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
        return False
    return True


def simulate(args, netlist_path):
    netlist = load(netlist_path)
    writes = read_case(args.case, args.shift)
    models = check_scan_shift.write_models(args.work, netlist)
    if models is None:
        fail("the cell models could not be written")
        return None
    write_bench(args.work, netlist, writes, args.settle, args.window)
    # Cells and nets that the flow names with a leading underscore are traced only with --trace-underscore. The run is
    # short, and the trace declarations of the whole netlist take most of an hour to compile with optimization.
    build = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "--timescale", "1ns/1ps",
             "-j", str(args.jobs), "--build-jobs", str(args.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-MULTIDRIVEN",
             "--output-split-cfuncs", "500", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             "--top-module", "idle_power_tb", "-Mdir", f"{args.work}/obj", "-CFLAGS", "-O0", "-o", "idle_power_tb",
             f"{args.work}/idle_power_tb.sv", netlist_path] + models
    print(f"building the simulation of {netlist_path} ({len(netlist.instances)} instances)")
    if not run(build, f"{args.work}/build.log", args.timeout):
        return None
    log = f"{args.work}/simulation.log"
    if not run([os.path.abspath(f"{args.work}/obj/idle_power_tb")], log, args.timeout, cwd=args.work):
        return None
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith(("IDLE STATUS", "IDLE BENCH FAIL")):
            print(line)
    window = next((line.split() for line in lines if line.startswith("IDLE WINDOW")), None)
    if any(line.startswith("IDLE BENCH FAIL") for line in lines) or window is None:
        fail(f"the simulation did not reach the window, see {log}")
        return None
    print(f"{len(writes)} configuration writes; VCD from {window[2]} ns to {window[3]} ns, {window[4]} cycles of clk")
    return f"{args.work}/idle.vcd", float(window[2]), float(window[3])


def vcd_span(path):
    """First and last time stamps of a VCD, in ns, and its time unit."""
    unit = None
    first = last = None
    with open(path) as handle:
        header = ""
        for line in handle:
            header += line
            if "$enddefinitions" in line:
                break
        found = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", header)
        if not found:
            raise ValueError(f"{path} names no time scale")
        units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
        scale = int(found.group(1)) * units[found.group(2)]
        unit = f"{found.group(1)} {found.group(2)}"
        for line in handle:
            if line.startswith("#"):
                stamp = int(line[1:])
                if first is None:
                    first = stamp
                last = stamp
    if first is None:
        raise ValueError(f"{path} holds no time stamp")
    return first * scale, last * scale, unit


def plant_vcd(source, target, kind):
    """A copy of the VCD with half of its variables removed."""
    if kind != "half":
        raise ValueError(f"unknown VCD plant {kind}")
    dropped = 0
    kept = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("$var") or line.lstrip().startswith("$var"):
                if (dropped + kept) % 2 == 0:
                    dropped += 1
                    continue
                kept += 1
            writer.write(line)
    print(f"planted: {dropped} of {dropped + kept} VCD variables removed")


CLOCK_PIN = re.compile(r"(^|/)(CLK|A_CLK|B_CLK|clk|lite_clk)$")


def read_pins(path):
    """Pins that the VCD annotated and those it left, from OpenSTA's listing."""
    annotated = {}
    unannotated = []
    section = None
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if text.startswith("Annotated pins:"):
                section = "annotated"
            elif text.startswith("Unannotated pins:"):
                section = "unannotated"
            elif section == "annotated" and text.strip():
                origin, _, pin = text.strip().partition(" ")
                annotated.setdefault(origin, []).append(pin.strip())
            elif section == "unannotated" and text.strip():
                unannotated.append(text.strip())
            elif section is None and re.match(r"^(vcd|saif|input|unannotated)\s+\d+$", text.strip()):
                continue
            elif text.strip():
                raise ValueError(f"{path}: unparsed line '{text}'")
    if section != "unannotated":
        raise ValueError(f"{path} has no list of unannotated pins")
    return annotated, unannotated


def power(args, vcd, scope, label):
    result = f"{args.work}/power_{label}"
    log = f"{result}.log"
    os.environ.update({"ODB": args.odb, "SPEF": args.spef, "VCD": vcd, "SCOPE": scope, "RESULT": result,
                       "THREADS": str(args.jobs)})
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(args.jobs), "-exit",
               os.path.join(ROOT, "scripts", "idle_power.tcl")]
    print(f"OpenSTA on {args.odb} with {args.spef}, VCD scope {scope}")
    if not run(command, log, args.timeout, cwd=ROOT):
        return None
    with open(log, errors="replace") as handle:
        text = handle.read()
    for line in re.findall(r"^.*STA-(?:145[0-3]|0820).*$", text, flags=re.M):
        fail(f"read_vcd: {line.strip()}")
    if not re.search(r"Annotated \d+ pin activities", text):
        fail(f"read_vcd printed no annotation count, see {log}")
    try:
        annotated, unannotated = read_pins(f"{result}_pins.txt")
        with open(f"{result}_power.json") as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"OpenSTA's results could not be read: {error}")
        return None
    figures = {"power_mw": {}}
    for group in GROUPS:
        entry = report.get(group.capitalize())
        if entry is None or "total" not in entry:
            fail(f"the power report has no {group} group")
            continue
        figures["power_mw"][group] = 1e3 * float(entry["total"])
        figures.setdefault("power_parts_mw", {})[group] = {part: 1e3 * float(entry[part])
                                                          for part in ("internal", "switching", "leakage")}
    from_vcd = annotated.get("vcd", [])
    others = sum(len(pins) for origin, pins in annotated.items() if origin != "vcd")
    figures["pins"] = len(from_vcd) + others + len(unannotated)
    figures["annotated"] = len(from_vcd)
    figures["clock_pins"] = sum(1 for pin in from_vcd + unannotated if CLOCK_PIN.search(pin))
    figures["clock_annotated"] = sum(1 for pin in from_vcd if CLOCK_PIN.search(pin))
    figures["unannotated_examples"] = unannotated[:10]
    return figures


def judge(figures, args):
    pins = figures["pins"]
    annotated = figures["annotated"]
    clock_pins = figures["clock_pins"]
    clock_annotated = figures["clock_annotated"]
    if pins == 0:
        fail("OpenSTA listed no pin")
        return
    coverage = annotated / pins
    print(f"activity from the VCD on {annotated} of {pins} pins ({100 * coverage:.2f}%), "
          f"clock pins {clock_annotated} of {clock_pins}")
    if coverage < args.min_coverage:
        fail(f"the VCD gives the activity of {100 * coverage:.1f}% of the pins, under {100 * args.min_coverage:.0f}%"
             f" (unannotated, such as {figures['unannotated_examples'][:3]})")
    if clock_pins == 0 or clock_annotated < clock_pins * args.min_coverage:
        fail(f"the VCD gives the activity of {clock_annotated} of {clock_pins} clock pins")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", default="build/flow", help="flow folder with the final netlist and database")
    parser.add_argument("--netlist", help="default: the flow folder's only *final*.v")
    parser.add_argument("--odb", help="default: FLOW/9_final.odb")
    parser.add_argument("--spef", help="default: FLOW/parasitics/9_final_typ.spef")
    parser.add_argument("--work", default="build/idle_power")
    parser.add_argument("--label", default="idle")
    parser.add_argument("--case", default=os.path.join(ROOT, "tests/cases/workload_geometry.txt"))
    parser.add_argument("--shift", type=lambda text: int(text, 0), default=8,
                        help="SHIFT as the workload run writes it")
    parser.add_argument("--settle", type=int, default=200, help="clk cycles between the configuration and the window")
    parser.add_argument("--window", type=int, default=2000, help="clk cycles in the VCD")
    parser.add_argument("--min-coverage", type=float, default=0.95)
    parser.add_argument("--vcd", help="read this VCD instead of simulating")
    parser.add_argument("--scope", default=BENCH_SCOPE, help="the design's scope in the VCD")
    parser.add_argument("--plant-vcd", choices=["half"], help="remove half of the VCD's variables first")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    flow = os.path.abspath(args.flow)
    if args.netlist is None:
        found = sorted(name for name in os.listdir(flow) if re.fullmatch(r".*final.*\.v", name)) \
            if os.path.isdir(flow) else []
        if len(found) != 1:
            fail(f"{flow} holds {len(found)} final netlists ({found}), name one with --netlist")
            return 1
        args.netlist = os.path.join(flow, found[0])
    args.odb = os.path.abspath(args.odb or os.path.join(flow, "9_final.odb"))
    args.spef = os.path.abspath(args.spef or os.path.join(flow, "parasitics", "9_final_typ.spef"))
    args.case = os.path.abspath(args.case)
    for path in (args.netlist, args.odb, args.spef, args.case):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if failures:
        return 1
    args.work = os.path.abspath(args.work)
    if args.vcd is None:
        if os.path.isdir(args.work):
            shutil.rmtree(args.work)
    os.makedirs(args.work, exist_ok=True)

    try:
        if args.vcd:
            vcd = os.path.abspath(args.vcd)
        else:
            simulated = simulate(args, args.netlist)
            if simulated is None:
                return 1
            vcd = simulated[0]
        if args.plant_vcd:
            planted = f"{args.work}/planted_{args.plant_vcd}.vcd"
            plant_vcd(vcd, planted, args.plant_vcd)
            vcd = planted
        first, last, unit = vcd_span(vcd)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        fail(f"{type(error).__name__}: {error}")
        return 1
    print(f"window: {first:.1f} ns to {last:.1f} ns of the VCD ({last - first:.1f} ns, "
          f"{(last - first) / CLK_NS:.2f} clk cycles, time unit {unit})")
    if abs((last - first) - args.window * CLK_NS) > CLK_NS:
        fail(f"the VCD spans {last - first:.1f} ns, not the window of {args.window} clk cycles")
        return 1

    figures = power(args, vcd, args.scope, args.label)
    if figures is None:
        return 1
    judge(figures, args)
    figures.update({"window_ns": [first, last], "vcd": vcd, "netlist": args.netlist, "odb": args.odb,
                    "spef": args.spef, "scope": args.scope})
    with open(f"{args.work}/idle_power_{args.label}.json", "w") as handle:
        json.dump(figures, handle, indent=2)
    mw = figures.get("power_mw", {})
    if all(group in mw for group in GROUPS):
        print(f"idle power at typ, func mode, over {last - first:.1f} ns from {first:.1f} ns: "
              f"total {mw['total']:.3f} mW (clock {mw['clock']:.3f}, sequential {mw['sequential']:.3f}, "
              f"combinational {mw['combinational']:.3f}, macro {mw['macro']:.3f}, pad {mw['pad']:.3f})")
    if failures:
        print(f"{len(failures)} idle power checks failed")
        return 1
    print("idle power measured")
    return 0


if __name__ == "__main__":
    sys.exit(main())
