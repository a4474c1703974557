# Slice backprojector

The slice backprojector is the reconstruction engine of a dual-plane line-scan X-ray security scanner. It
filters each detector view with a 32-tap ramp filter, steps every filtered sample along its ray through a
64 x 64 voxel slice in six ray lanes, and accumulates the updates in eight banks of two-port SRAM through an
iSLIP-scheduled 8 x 8 crossbar. One slice leaves on a 128-bit stream per belt line. It is one flat hard macro
in IHP SG13G2 at 100 MHz, with eight `RM_IHPSG13_2P_1024x32_c2_bm_bist` macros.

![Routed design, run 5](runs/run5_final.png)

## RTL freeze

The RTL is frozen at commit 5b63da0. Its synthesis (run 4, `make grt` at that commit, 2026-12-20 03:54) has
51,945 cells and 3,103 buffers, 12,365 flip-flops and 1,125,196 um2 of standard-cell area, or 1,283,672 um2
with every flip-flop counted as a scan flip-flop. At 46% utilization with the 2,113,338 um2 of SRAM, the 3:2
outline gives a core of 3,346.56 x 2,207.52 um and a die of 3,407.04 x 2,271.36 um (45.98%). An RTL change
now needs a reason from a report, a review finding or a failing test.

## Targets and results

The design is not signed off. The sign-off candidate is run 5b: run 5's routed database (commit 422cdc4's flow
on the frozen RTL) with the ECO stage of commit e1c8818, signed off in a clean checkout of that commit,
2026-12-20 from 08:46. Where run 5b's sign-off had not reported when these results were written, the row gives
the figure of run 5's sign-off (a clean checkout of cafd284 from 08:08) and says so. `runs/run5.rst` and
`runs/run4.rst` describe the runs.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 100 MHz; setup at slow, hold at slow and fast, extracted parasitics, 5% derate, both modes | setup +0.605 ns (slow); hold +0.189 ns (slow), +0.062 ns (fast) | run 5b sign-off `slack`, 39 of 39 |
| Port budgets | input and output delays of the specification, budgets from the mean register clock arrival | met | run 5b sign-off `slack`, `constrained`, `clocks` |
| Slew, capacitance, fanout | Liberty limits | none over (run 5: two SRAM address pins at 0.606 and 0.596 ns against 0.595) | run 5b sign-off `electrical`, 19 of 19 |
| Grants per lane while lanes hold requests | at least 0.8 | 0.856 | bench `test=workload` |
| Line cycles | 11,000 x 8 / LANES = 14,667 at 6 lanes (locked: 11,000) | 12,256 | bench `test=workload`; pending |
| Grant-to-write latency | at most 7 cycles | 6 | `make measure`, run 5b |
| Cells | planned 33,000, at most 66,000 | 51,945 and 3,103 buffers | run 4 synthesis; run 5b sign-off `size` |
| Utilization at floorplan | 46% | 45.98% | run 4 floorplan |
| Outline | 3:2, long edge south | die 3,407.04 x 2,271.36 um | `make measure`, run 5b |
| Macro area | at least 2,113,000 um2 | 2,113,338 um2 | run 4 floorplan |
| Static IR drop | 3% per rail | 0.07% (VDD), 0.05% (VSS) | run 5b sign-off `ir` |
| Antennas, placement, routing, grid, macros | no violation | none | run 5b sign-off |
| LVS | clean | clean, 10 of 10 (the SRAMs as black boxes) | run 5b sign-off `lvs` |
| DRC | clean, no waiver | not reported at landing; main front-end, back-end and well decks without an item | run 5 sign-off `drc` |
| Equivalence | final netlist equal to synthesis and RTL | equal to synthesis (scan held off); equal to the RTL, 85 of 39,824 points (lane products) by 20,000 random cycles | run 5b sign-off `equiv`, `rtl` |
| Gate-level simulation | every bench run passes | 24 of 24 | run 5b sign-off `gatesim` |
| Coverage | 90% of lines and branches | 99.8% and 99.3% | run 5b sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | `build/mut2/run1`; run 5b sign-off `mutants` passed |
| Scan shift | every chain flushes | 16 chains, every bit as shifted in | `make check-scan`, run 5b |
| Outputs after reset | no control output unknown | none unknown in 2,000 cycles | `make check-reset-x`, run 5b |
| clk spread at the flip-flops | at most 0.5 ns | 0.614 ns slow, 0.284 ns fast | `make measure`, run 5b |
| lite_clk against clk | within 0.15 ns | +0.147 ns slow, +0.049 ns fast | `make measure`, run 5b |

## What is closed and what is open

Closed: the specification, the bit-exact Python reference model and the cycle model, the two Murphi models,
the RTL (frozen), the testbench (twelve runs, all passing, 99.8% of lines and 99.3% of branches covered), the
constraints for both modes, the flow from synthesis to GDS and the hand-off views, and the project's own checks.
Run 5b meets setup and hold at every corner and in both modes on extracted parasitics, with no slew,
capacitance or fanout miss, and passes LVS and the static IR drop limit.

Open, each with its figure in `signoff/pending` or in `runs/`:

- Run 5b's sign-off had not finished when these results were written: DRC, goals and the record were still
  running, so `runs/signoff.csv` is not yet committed. No DRC deck had reported an item in run 5 or 5b, with
  three decks of each still running.
- The `clk` tree's spread at the flip-flops is 0.614 ns at the slow corner, over the plan's 0.5 ns. Timing
  is met with it.
- The locked line budget of 11,000 cycles is the budget at 8 lanes and misstates the requirement at 6 lanes
  (14,667); the bench measures 12,256.
- Six mutants survive (4, 10, 13, 20, 96, 101) with no better test, since the specification leaves the
  difference that each makes free; review finding R3 has no test that counts held lane-cycles. Both are
  listed in `runs/bench_mutants.rst` and `doc/design_review.rst`.
- `make signoff` has not yet run in one piece from a clean checkout. Run 5 took the synthesis, floorplan and
  power grid of run 4, whose inputs are the same by content.
- CI takes about 50 minutes, over the 20-minute aim.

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

The project needs the installed `signoff` command, which is the sign-off, together with Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and rumur for
`make model`. The IHP SG13G2 kit is read from `$PDK_ROOT`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, `signoff run signoff/backprojector.toml --only lock,design,bench,coverage,mutants`, the
flow through placement with its checks, and `signoff run --early` on the placed database. It takes about 50
minutes on 8 threads, most of it placement and the mutation runs.

`make place`, `make grt`, `make route` and `make views` build the flow's stages in turn; each stage reruns only
when the content of its inputs changes. `make signoff` builds everything to GDS and the hand-off views
(`build/views/`, listed in `doc/integration.rst`), then runs the project's own checks on the final database
and the whole sign-off run; it takes about three hours on 8 threads. The own checks are `make check-scan` (a
scan shift simulation through every chain), `make check-reset-x` (a four-state Icarus simulation after reset)
and `make measure` (utilization, outline, clock trees and the grant-to-write latency), each with a `-selftest`
target that shows it failing on a bad input. `make model` runs the Murphi models (outside CI).
