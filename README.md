# Slice backprojector

The slice backprojector is the reconstruction engine of a dual-plane line-scan X-ray security scanner. It
filters each detector view with a 32-tap ramp filter, steps every filtered sample along its ray through a
64 x 64 voxel slice in six ray lanes, and accumulates the updates in eight banks of two-port SRAM through an
iSLIP-scheduled 8 x 8 crossbar. One slice leaves on a 128-bit stream per belt line. It is one flat hard macro
of 3,407.04 x 2,271.36 um in IHP SG13G2 at 100 MHz, with eight `RM_IHPSG13_2P_1024x32_c2_bm_bist` macros.

![Routed design, run 8 (run 9's database is the same)](runs/run8_final.png)

## Release 1.1

Release 1.1 is commit dab9f58, tagged `v1.1`. Run 9 built it with `make signoff THREADS=8 RECORD="-j 6 --record"`
in a clean checkout of that commit with an empty build folder, 2026-12-21 from 00:47 (90 minutes to the views and
their read-back, then the own checks). Its sign-off run with the kit's extra DRC rules ended in SIGNOFF PASS and
wrote `runs/signoff.csv` with the bytes already committed (02:23 to 03:40). On the same build
`signoff run signoff/backprojector.toml --release` ended in SIGNOFF PASS with nothing open (30 passed, 03:40
to 03:59). `signoff/pending` is empty.
`runs/run9.rst` is the record.

Release 1.1 changes the timing models and nothing else. The final database, GDS, abstract, netlist, parasitics
and the chip's constraint files are those of release 1.0 byte for byte, apart from the GDS header's date.

- Each mode (`func`, `shift`) has its own models at the slow, typical and fast corners, a late and an early
  library of each, which the chip reads with `read_liberty -max` and `-min`. The early libraries hold the
  earliest clock-to-output paths, so `s_axis_tready` no longer reads 1.66 ns more hold than the block has.
- The figures hold the block's own 5% derates, and the chip sets a derate of 1.0 on the macro's arcs.
- The read-back under `make views` compares every port's setup and hold slack on the models with the block's
  own in both modes at three corners. A model may read better by at most 0.01 ns and worse by at most 0.1 ns,
  and no port is excused. In run 9 every difference was within 0.0025 ns. Release 1.0's models fail this
  check at every port (`runs/views_readback.rst`).
- The integration notes no longer ask the chip to time any port by hand, and they state what the chip must
  guarantee for `scan_en` and `test_mode`, which both signed-off modes hold constant.

Release 1.0 was commit 80a07ca (`v1.0`, run 8, `runs/run8.rst`). Commits after dab9f58 add records, the formal
check of the band rule (`make formal`, `runs/formal_band.rst`) with the band slice's unit bench, and the metal
fill ECO of the next release, which is not signed off (`runs/fill_eco.rst`). None of them changes the RTL or
the release database.

The chip takes the views that `make views` writes under `build/views/`: the GDS, the LEF abstract, the
scan-inserted netlist, the timing models and SPEF at the slow, typical and fast corners, and the constraints of
the functional and scan-shift modes. `doc/integration.rst` describes them, with every pin, the clocks and resets,
the scan chains, the supply grid and what the chip must check itself, such as density and the skew between the
two clock pins.

## Targets and results

Every figure below is run 9's unless the source names another run. Run 9 gave the same figures as run 8.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 100 MHz; setup at slow, hold at slow and fast, extracted parasitics, 5% derate, both modes | setup +0.508 ns (slow); hold +0.291 ns (slow), +0.067 ns (fast) | sign-off `slack`, 39 of 39 |
| Port budgets | input and output delays of the specification, budgets from the mean register clock arrival | met | sign-off `slack`, `constrained`, `clocks` |
| Slew, capacitance, fanout | Liberty limits | none over | sign-off `electrical`, 19 of 19 |
| Grants per lane while lanes hold requests | at least 0.8 | 0.856 | bench `test=workload`, sign-off `goals` |
| Line cycles | at most 14,666 (11,000 x 8 / 6 lanes) | 12,256 | bench `test=workload`, sign-off `goals` |
| Grant-to-write latency | at most 7 cycles | 6 | `make measure` |
| Cells | planned 33,000, at most 66,000 | 51,945 and 3,103 buffers, counted by unit; 54,847 in the flat netlist | run 6 synthesis; sign-off `size` |
| Die area | 7,738,600 to 7,738,630 um2 | 7,738,614 um2 (3,407.04 x 2,271.36 um, 3:2, long edge south) | sign-off `goals`; `make measure` |
| Utilization at floorplan | 46% | 45.98% | `make measure` |
| Macro area | at least 2,113,000 um2 | 2,113,338 um2 | sign-off `goals` |
| Static IR drop | 3% per rail | 0.066% (VDD), 0.053% (VSS) | sign-off `ir` |
| Antennas, placement, routing, grid, macros | no violation | none | sign-off |
| LVS | clean | clean, 10 of 10 (the SRAMs as black boxes) | sign-off `lvs` |
| DRC | clean, no waiver | none: 590 rules of the main deck in the release run, 862 with the extra decks in the recording run; the density rules are left to the chip in release 1.1 (`doc/integration.rst`) | sign-off `drc` |
| Equivalence | final netlist equal to synthesis and RTL | equal to synthesis (scan held off); equal to the RTL, 12,300 of 12,385 next states proved and 85 (lane products) by 20,000 random cycles | sign-off `equiv`, `rtl` |
| Gate-level simulation | every bench run passes | 24 of 24 | sign-off `gatesim` |
| Coverage | 90% of lines and branches | 99.8% and 99.3% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off `mutants` |
| Scan shift | every chain flushes | 16 chains, every bit as shifted in | `make check-scan` |
| Outputs after reset | no control output unknown | none unknown in 2,000 cycles | `make check-reset-x` |
| clk spread at the flip-flops | at most 0.5 ns | 0.419 ns slow, 0.214 ns fast | `make measure` |
| lite_clk against clk | within 0.15 ns | -0.052 ns slow, -0.037 ns fast | `make measure` |
| Power, sustained workload | reported | 127.4 mW at typ | sign-off `power` |

## What is closed and what is open

Closed in releases 1.0 and 1.1:

- The specification, with the scheduler's pointer rules and its 78-cycle wait bound, the bit-exact Python
  reference model, the cycle model and the two Murphi models.
- The RTL, frozen at commit 5b63da0. Its synthesis (run 4, `make grt` at that commit, 2026-12-20 03:54; runs 6
  to 8 gave the same figures) has 51,945 cells and 3,103 buffers, counted by unit before flattening, 12,365
  flip-flops and 1,125,196 um2 of standard-cell area, or 1,283,672 um2 with every flip-flop counted as a scan
  flip-flop. At 46% utilization with the 2,113,338 um2 of SRAM, the 3:2 outline gives a core of 3,346.56 x
  2,207.52 um.
- The testbench's twelve runs, the scheduler's unit bench (`tb/islip_tb.sv`, an extra bench of sign-off and
  `make test-islip`), and checkers bound into the RTL for the band rule and the lane-cycle count
  (`make test-probes`).
- Constraints for both modes, the flow from synthesis to GDS, the hand-off views with the chip's constraint
  files and their read-back, and the integration notes (`doc/integration.rst`).
- Timing models of both modes, late and early, with the block's derates, read back one-sided at every port in
  both modes at three corners (release 1.1, `runs/views_readback.rst`).
- Sign-off with the release bars on run 9, every target above, and the own checks.
- After release 1.1, on main: the band rule proved on the RTL by induction (`make formal`,
  `runs/formal_band.rst`).

Open, each with its figure in `runs/`:

- No stimulus at the ports breaks the band rule with the request queues' half claims forced low. `make formal`
  and its searches give counterexamples there, one with a lane that follows the ray order and two lanes of free
  traffic, and the band slice's unit bench fails on both, but whether a port sequence can make one is undecided
  (review finding S3; `runs/formal_band.rst`).
- Six mutants survive in sign-off's count (4, 10, 13, 20, 96, 101). The scheduler's unit bench catches 13, but
  the mutation check draws its mutants in the flattened top and cannot count a unit bench. For each of the
  others the specification leaves the difference free (`runs/bench_mutants.rst`).
- The checkers of the band rule and of `LANE_REQUEST_CYCLES` run only in `make test-probes`, because sign-off's
  design check refuses a bench that binds into the design.
- Release 1.1 has no fill, and the chip fills it. With the kit's filler the block still fails density windows
  over its logic: 25 of 40 at the filler's batch distances, 5 on Metal2 and Metal3 at its smallest distance
  (`runs/fill.rst`, `doc/integration.rst`). The metal fill ECO for the next release (`make fill`,
  `runs/fill_eco.rst`) puts every window between 25% and 75% on Metal1 to Metal5, and every check of its
  sign-off configuration passed, DRC with the main and extra rules included, and its release run failed only
  on the missing record. It is not signed off: the clean `make signoff` with both configurations, the
  recording run of the ECO's configuration and then its release run, and an extraction that sees floating
  fill are open. Its effect on timing is only bounded, with
  the fill grounded (setup -0.10 ns, hold -0.05 ns at most).
- The timing models are exact at the drivers and loads of the port budgets. At other loads the outputs follow
  the port buffers' derated slopes, which were not compared with the block.
- Scan capture is neither timed nor simulated, and no test patterns exist.
- The two-entry output buffer is written twice, in `rtl/ingress.sv` and `rtl/ramp_filter.sv`, found after the
  freeze and left, since it changes no function or figure. The flow repeats two short passages (the antenna
  loop in `flow/drt.tcl` and `flow/eco.tcl`, the move to an SRAM pin edge in `flow/place.tcl` and
  `flow/eco.tcl`), left since both files are stage inputs of the signed-off runs. `eco/gds.py` repeats the
  streaming steps of `flow/gds.py`, which is a stage input of the released database and offers no function to
  reuse, and the formal band slice (`formal/band_slice.sv`) repeats the top level's wiring of the units that it
  holds, as `duplicates` lists.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, the unit benches of the scheduler and the band slice, and the RTL checkers |
| `formal/` | SymbiYosys harness of the band rule, with the band slice and its stand-ins for lanes and SRAM |
| `model/` | bit-exact Python reference model, cycle model, Murphi models |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the constraints by mode |
| `scripts/` | the project's own checks and the views' read-back |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, plan, integration notes and review table |
| `runs/` | run table and run records |
| `tests/cases/` | test inputs written for this project |

## Tools

The project needs the installed `signoff` command, which is the sign-off, together with Yosys with
`read_slang`, OpenROAD, OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest,
rumur for `make model`, and SymbiYosys with yices for `make formal`. The IHP SG13G2 kit is read from `$PDK_ROOT`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, the scheduler's unit bench, the bench with the RTL checkers, the band slice's unit
bench, `signoff run signoff/backprojector.toml --only lock,design,bench,coverage,mutants`, the self-tests of the
pin table and the strap-drop estimate, the flow through placement with its checks, and `signoff run --early` on the
placed database. It took 20 minutes on 8 threads in a local run on a clean clone of commit 482f2b5 with
an empty HOME (2026-12-21), while a sign-off DRC run went on beside it.

`make place`, `make grt`, `make route` and `make views` build the flow's stages in turn; each stage reruns only
when the content of its inputs changes. `make views` also writes the chip's constraint files and reads every
view back (`make check-views-selftest` shows each read-back failing on a planted fault). `make signoff` builds
everything to the views, runs the project's own checks on the final database (`make check-scan`, a scan shift
simulation through every chain; `make check-reset-x`, a four-state Icarus simulation after reset;
`make measure`, utilization, outline, clock trees and the grant-to-write latency; each with a `-selftest`
target; `make static-inputs`, the arrivals from the two test pins), the whole sign-off run, and `make strap-drop`
on its power. After release 1.1 it then runs `make signoff-fill`: the fill ECO on the final database, its own
targets (`check-fill-time`, `check-density` and their self-tests, `fill-timing`), the own checks on the filled
database and the sign-off run of `signoff/backprojector_fill.toml`. Add `RECORD="-j 6 --record"` to renew
`runs/signoff.csv`. A release is judged by a run of its own, `signoff run signoff/backprojector.toml
--release`, since sign-off does not record in a release run. `make pins` regenerates the pin table of the
integration notes, and `make model` runs the Murphi models (outside CI). `make formal` proves the band rule on
the RTL and shows its counterexample with the queues' claims forced low, in about two minutes (outside CI).
