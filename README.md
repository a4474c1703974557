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
| Clock, placed | 100 MHz at slow, 1.08 V, 125 C, WNS no worse than -0.5 ns at placement | WNS -0.015 ns, TNS -0.015 ns (ideal clocks) | run 2 (`runs/place_run2.rst`) |
| Clock, after the clock tree | no negative slack | slow setup +0.090 ns, hold +0.123 ns; fast hold +0.062 ns (estimated wires) | run 3 (`runs/runs.rst`) |
| Global routing | no overflow, no negative slack | 0 overflow; slow setup -0.198 ns, hold +0.218 ns; fast hold +0.080 ns (estimated wires) | run 3 |
| Grants per lane while lanes hold requests | at least 0.8 | 0.856 | bench `test=workload` (`runs/bench_mutants.rst`) |
| Line cycles | 11,000 x 8 / LANES = 14,667 at 6 lanes | 12,256 | bench `test=workload` (`runs/bench_mutants.rst`) |
| Grant-to-write latency | at most 7 cycles | 6 | `make measure` on run 1's placed database |
| Cells | planned 33,000 | 52,100 (12,318 flip-flops) | run 2 synthesis |
| Utilization at floorplan | 46% | 45.95% | run 2 |
| Outline | 3:2, long edge south | die 3,407.0 x 2,271.4 um | run 2 |
| Macro area | at least 2,113,000 um2 | 2,113,338 um2 | run 2 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | `runs/bench_mutants.rst` |
| Static IR drop | 3% per rail | not measured | |
| Setup and hold with extracted parasitics, every corner | no negative slack | not measured | |

## What is closed and what is open

Closed: the specification, the bit-exact Python reference model and the cycle model, the two Murphi models,
the RTL at full size, the testbench (ten runs, all passing), the constraints for both modes, and the flow
through placement, which meets the placement timing target. The clock tree and global routing of run 3 are
clean at the flow's own estimate.

Open: detailed routing, the ECO stage, GDS, the hand-off views and a whole sign-off run have scripts but have
not been run. Coverage has not been measured. The design is not signed off, and the RTL is not frozen. The
sign-off items that stand open are listed in `signoff/pending`.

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

It runs the model tests, `signoff run signoff/backprojector.toml --only lock,design,bench,mutants`, the flow
through placement with its checks, and `signoff run --early` on the placed database. It takes about 45 minutes
on 8 threads, most of it placement and the mutation runs. `make place` builds the placed
database alone, and `make model` runs the Murphi models (outside CI). The project's own checks are
`make check-scan` (a scan shift simulation through every chain), `make check-reset-x` (a four-state Icarus
simulation after reset) and `make measure` (utilization, clock trees and the grant-to-write latency), each with
a `-selftest` target that shows it failing on a bad input. `make grt` continues to the clock tree and global
routing, and `make signoff` to GDS, the views and a whole sign-off run.
