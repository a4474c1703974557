# Slice backprojector

The slice backprojector is the reconstruction engine of a dual-plane line-scan X-ray security scanner. It
filters each detector view with a 32-tap ramp filter, steps every filtered sample along its ray through a
64 x 64 voxel slice in six ray lanes, and accumulates the updates in eight banks of two-port SRAM through an
iSLIP-scheduled 8 x 8 crossbar. One slice leaves on a 128-bit stream per belt line. It is one flat hard macro
in IHP SG13G2 at 100 MHz, with eight `RM_IHPSG13_2P_1024x32_c2_bm_bist` macros.

![Routed design, runs 6b and 7](runs/run6b_final.png)

## RTL freeze

The RTL is frozen at commit 5b63da0. Its synthesis (run 4, `make grt` at that commit, 2026-12-20 03:54; run 6
gave the same figures) has 51,945 cells and 3,103 buffers, counted by unit before flattening, 12,365
flip-flops and 1,125,196 um2 of standard-cell area, or 1,283,672 um2 with every flip-flop counted as a scan
flip-flop. At 46% utilization with the 2,113,338 um2 of SRAM, the 3:2 outline gives a core of 3,346.56 x
2,207.52 um and a die of 3,407.04 x 2,271.36 um (45.98%). An RTL change now needs a reason from a report, a review finding or a failing test.

## Targets and results

The sign-off candidate is run 7: `make signoff` in one piece from a clean checkout of commit 8c18c87 with an
empty build folder, 2026-12-20 from 12:33 (60 minutes to the views, then the own checks and the sign-off run
to 14:52). Before it, run 6 ran the same target from a clean checkout of commit 29eb739, and run 6b took run
6's routed database through the ECO stage of commit 8c18c87, which adds the clock trim. Run 7's final database
is byte for byte the same as run 6b's, and the two sign-off runs gave the same figures. `runs/run6.rst`
describes the three runs, and `runs/signoff.csv` is run 7's sign-off record.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 100 MHz; setup at slow, hold at slow and fast, extracted parasitics, 5% derate, both modes | setup +0.508 ns (slow); hold +0.291 ns (slow), +0.067 ns (fast) | run 7 sign-off `slack`, 39 of 39 |
| Port budgets | input and output delays of the specification, budgets from the mean register clock arrival | met | run 7 sign-off `slack`, `constrained`, `clocks` |
| Slew, capacitance, fanout | Liberty limits | none over | run 7 sign-off `electrical`, 19 of 19 |
| Grants per lane while lanes hold requests | at least 0.8 | 0.856 | bench `test=workload` |
| Line cycles | 11,000 x 8 / LANES = 14,667 at 6 lanes (locked: 11,000) | 12,256 | bench `test=workload`; pending |
| Grant-to-write latency | at most 7 cycles | 6 | `make measure`, run 7 |
| Cells | planned 33,000, at most 66,000 | 51,945 and 3,103 buffers, counted by unit; 54,847 in the flat netlist | run 6 synthesis; run 7 sign-off `size` |
| Utilization at floorplan | 46% | 45.98% | run 6 floorplan |
| Outline | 3:2, long edge south | die 3,407.04 x 2,271.36 um | `make measure`, run 7 |
| Macro area | at least 2,113,000 um2 | 2,113,338 um2 | run 6 floorplan |
| Static IR drop | 3% per rail | 0.07% (VDD), 0.05% (VSS) | run 7 sign-off `ir` |
| Antennas, placement, routing, grid, macros | no violation | none | run 7 sign-off |
| LVS | clean | clean, 10 of 10 (the SRAMs as black boxes) | run 7 sign-off `lvs` |
| DRC | clean, no waiver | none: 862 rules of the main and extra decks without a marker; the density rules are left out, and fail without fill (`doc/integration.rst`) | run 7 sign-off `drc` |
| Equivalence | final netlist equal to synthesis and RTL | equal to synthesis (scan held off); equal to the RTL, 85 of 39,824 points (lane products) by 20,000 random cycles | run 7 sign-off `equiv`, `rtl` |
| Gate-level simulation | every bench run passes | 24 of 24 | run 7 sign-off `gatesim` |
| Coverage | 90% of lines and branches | 99.8% and 99.3% | run 7 sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | run 7 sign-off `mutants` |
| Scan shift | every chain flushes | 16 chains, every bit as shifted in | `make check-scan`, run 7 |
| Outputs after reset | no control output unknown | none unknown in 2,000 cycles | `make check-reset-x`, run 7 |
| clk spread at the flip-flops | at most 0.5 ns | 0.419 ns slow, 0.214 ns fast (run 6: 0.614 ns slow) | `make measure`, run 7 |
| lite_clk against clk | within 0.15 ns | -0.052 ns slow, -0.037 ns fast | `make measure`, run 7 |

## What is closed and what is open

Closed: the specification, the bit-exact Python reference model and the cycle model, the two Murphi models,
the RTL (frozen), the testbench (twelve runs, all passing), the constraints for both modes, the flow from
synthesis to GDS and the hand-off views, and the project's own checks. `make signoff` has run in one piece from
a clean checkout (runs 6 and 7). Run 7 meets setup and hold at every corner and in both modes on extracted
parasitics, with no slew, capacitance or fanout miss, passes DRC (without the density rules), LVS and the
static IR drop limit, and meets every tree target of the plan.

Open, each with its figure in `signoff/pending` or in `runs/`:

- The locked line budget of 11,000 cycles is the budget at 8 lanes and misstates the requirement at 6 lanes
  (14,667); the bench measures 12,256. The `goals` check fails on it, so the verdict is SIGNOFF OPEN.
- Six mutants survive (4, 10, 13, 20, 96, 101) with no better test, since the specification leaves the
  difference that each makes free; review finding R3 has no test that counts held lane-cycles. Both are
  listed in `runs/bench_mutants.rst` and `doc/design_review.rst`.
- The block has no metal or active fill, so the kit's density rules fail on it alone (Metal2 15.1% against a
  minimum of 35%, Activ 32.5%; the kit's density deck on run 6b's GDS). The sign-off DRC leaves them out, and
  `doc/integration.rst` gives every layer's figure for the chip's fill.
- The two-entry output buffer is written twice, in `rtl/ingress.sv` and `rtl/ramp_filter.sv`. It was found
  after the freeze and is left as it is, since it changes no function or figure.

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
flow through placement with its checks, and `signoff run --early` on the placed database. It took 21 minutes
in the last CI run, on 8 threads, most of it placement and the mutation runs.

`make place`, `make grt`, `make route` and `make views` build the flow's stages in turn; each stage reruns only
when the content of its inputs changes. `make signoff` builds everything to GDS and the hand-off views
(`build/views/`, listed in `doc/integration.rst`), then runs the project's own checks on the final database
and the whole sign-off run; it takes about two and a half hours on 8 threads (run 6: 62 minutes to the views,
then about an hour and a half of checks). The own checks are `make check-scan` (a scan shift simulation
through every chain), `make check-reset-x` (a four-state Icarus simulation after reset) and `make measure` (utilization, outline, clock trees and the grant-to-write latency), each with a `-selftest`
target that shows it failing on a bad input. `make model` runs the Murphi models (outside CI).
