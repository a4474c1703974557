# Slice backprojector

The slice backprojector is the reconstruction engine of a dual-plane line-scan X-ray security scanner. It
filters each detector view with a 32-tap ramp filter, steps every filtered sample along its ray through a
64 x 64 voxel slice in six ray lanes, and accumulates the updates in eight banks of two-port SRAM through an
iSLIP-scheduled 8 x 8 crossbar. One slice leaves on a 128-bit stream per belt line. It is one flat hard macro
in IHP SG13G2 at 100 MHz, with eight `RM_IHPSG13_2P_1024x32_c2_bm_bist` macros.

![Placed design](runs/place_run2.png)

## Targets and results

The design is not signed off. Each figure names the run that gave it; the runs are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 100 MHz at slow, 1.08 V, 125 C | placement WNS -0.015 ns, TNS -0.015 ns (ideal clocks) | run 2 (`runs/place_run2.rst`) |
| Grants per lane while lanes hold requests | at least 0.8 | 0.856 | bench `test=workload`, 2026-12-20 01:30 |
| Line cycles | 11,000 x 8 / LANES = 14,667 at 6 lanes | 12,256 | bench `test=workload`, 2026-12-20 01:30 |
| Grant-to-write latency | at most 7 cycles | 6 | `make measure` on run 1's placed database |
| Cells | planned 33,000 | 52,100 (12,318 flip-flops) | run 2 synthesis |
| Utilization at floorplan | 46% | 45.95% | run 2 |
| Outline | 3:2, long edge south | die 3,407.0 x 2,271.4 um | run 2 |
| Macro area | at least 2,113,000 um2 | 2,113,338 um2 | run 2 |
| Static IR drop | 3% per rail | not measured yet | |
| Setup and hold with parasitics, every corner | no negative slack | not measured yet | |

## What is closed and what is open

The specification, the Python reference and cycle models, the Murphi models, the RTL, the testbench and the
flow through placement exist. Open: timing at placement, the clock tree, routing and GDS, and a whole sign-off
run. The list of open sign-off items is `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench |
| `model/` | bit-exact Python reference model, cycle model, Murphi models |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the constraints by mode |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, plan, integration notes and review table |
| `runs/` | run table and run records |
| `tests/cases/` | test inputs written for this project |

## Tools

The project needs the installed `signoff` command (the sign-off checks), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and rumur for `make model`. The IHP SG13G2
kit is read from `$PDK_ROOT`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, `signoff run signoff/backprojector.toml --only lock,design,bench`, the flow through
placement with its checks, and `signoff run --early` on the placed database. `make place` builds the placed
database alone, and `make model` runs the Murphi models (outside CI).
