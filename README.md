# Slice backprojector

The slice backprojector is the reconstruction engine of a dual-plane line-scan X-ray security scanner. It
filters each detector view with a 32-tap ramp filter, steps every filtered sample along its ray through a
64 x 64 voxel slice in six ray lanes, and accumulates the updates in eight banks of two-port SRAM through an
iSLIP-scheduled 8 x 8 crossbar. One slice leaves on a 128-bit stream per belt line. It is one flat hard macro
of 3,407.04 x 2,271.36 um in IHP SG13G2 at 100 MHz, with eight `RM_IHPSG13_2P_1024x32_c2_bm_bist` macros.

![Routed design, run 8 (the unfilled database of runs 9 and 10 is the same)](runs/run8_final.png)

![Metal2 (blue) and Metal3 (red) wires, dark, and their fill, light, over 150 x 100 um of logic, run 10](runs/run10_fill.png)

## Release 2.0, in progress

Release 2.0 gates the clocks of the register groups whose load enables are off in most cycles, for power and
area, with the outline, pins, floorplan and function of release 1.2. It is not released. Run 13
(`runs/run13.rst`, 2026-12-22) laid out the gated RTL, with the register port fix below, in release 1.0's
outline, and `signoff run signoff/backprojector.toml` passed on it. Run 14 (`runs/run14.rst`, the same day)
laid the same RTL out again with an antenna diode beside every SRAM pin and every gate behind an SRAM output,
and `signoff run signoff/backprojector.toml` passed on it; the fill ECO ran on its database and its filled GDS was
measured for antennas; the sign-off of `signoff/backprojector_fill.toml` on it was stopped in its DRC, with 28
checks passed and none failed, so it is not signed off.
The release run and the integration notes' figures have not been run or updated for it, and no release
2.0 commit exists yet.

- 207 new clock gates and the register file's 5 clock 7,971 of the 12,362 flip-flops, and the recirculation
  multiplexers of those groups are gone (`doc/plan.rst`, Clock gating). Every gate's test enable is `scan_en`
  alone and `test_mode` only bypasses the reset synchronizers, so that capture sees a stuck enable.
- The ports equal release 1.2's RTL in every cycle of all 12 bench runs (`make test-lockstep`, in `make test`),
  with exactly 12,256 line cycles and 0.856 grants per lane.
- The register port takes an access only where its ready registers, which show on the port, are high. Each
  reset's asynchronous and synchronous copies come from two synchronizers and can release one edge apart;
  the slave then becomes ready one or two `lite_clk` edges late and takes nothing before
  (`make test-lite-reset`, which fails on the earlier slave: two writes performed for one handshake, and a
  hung read).
- The two-entry output buffer is one module (`rtl/two_entry_buffer.sv`). The bank pipelines' half claims stay,
  since without them the slice stream moves by a cycle in five bench runs (`runs/run11.rst`).
- The ECO balances `lite_clk` against `clk` on the routed database (run 13: 0.223 and 0.055 ns late before,
  +0.080 and +0.015 ns after), and legalizes cells that its repair resized.
- Every SRAM input and every cell input that an SRAM output drives has an antenna diode of its own beside it
  (`flow/macro_diodes.tcl`; 2,784 diodes, `make check-macro-diodes`). In the process a driver protects a gate
  only from the metal layer that joins them, and `check_antennas` does not see the SRAMs' own gates and wires,
  which take up to 41% of the limit; without the diodes a layout of commit ec1adf1 broke the ratio on two SRAM
  address inputs (257 and 244 against 200, on Metal3). Run 14 (`runs/run14.rst`) laid run 13's RTL out with
  them and measured its GDS with `make check-antenna-gds`, which counts the SRAMs' gates and wires and each
  diffusion only from the layer that joins it: no SRAM pin and no gate behind an SRAM output over 200, and four
  other cell inputs from 200.5 to 202.4, where up to 220 stands (the deck measures the drawn layout, which reads
  up to about a tenth above the technology LEF's model; the worst of the four reads 179.8 in `check_antennas`).

| Figure | Target | Release 1.2 (run 10) | Run 13 | Run 14 | Source |
|---|---|---|---|---|---|
| Power, sustained workload, typ | at most 114.6 mW | 127.4 mW | 99.7 mW | 99.6 mW | sign-off `power` |
| Clock network, flip-flops, logic, SRAMs | reported | 27.3, 48.6, 10.5, 41.0 mW | 19.9, 28.9, 9.8, 41.0 mW | 19.9, 28.9, 9.8, 41.0 mW | sign-off `power` |
| Power with the engine idle (2,000 cycles after configuration) | reported | 76.8 mW | 37.0 mW | 36.9 mW | `make idle-power` |
| Line cycles, grants per lane | exactly 12,256 and 0.856 | 12,256, 0.856 | 12,256, 0.856 | 12,256, 0.856 | bench `test=workload` |
| Ports against release 1.2's RTL | equal in every cycle | - | equal, 12 of 12 runs | RTL of run 13, not run again | `make test-lockstep` |
| Clock gates, flip-flops | reported | 5, 12,365 | 212, 12,363 | as run 13 (same synthesis) | synthesis |
| Cells and buffers by unit | reported | 51,945 and 3,103 | 48,652 and 2,484 | as run 13 (same synthesis) | synthesis |
| Cell area, flip-flops as scan flip-flops | reported | 1,283,672 um2 | 1,206,454 um2 | as run 13 | floorplan stage (run 11) |
| Utilization at the floorplan in the fixed outline | reported | 46.0% | 44.9% | 44.9% | `make measure` |
| Setup, hold (func, slow; fast hold) | met | +0.508, +0.291, +0.067 ns | +0.615, +0.051, +0.032 ns | +0.526, +0.093, +0.045 ns | sign-off `slack` |
| clk spread at slow and fast | at most 0.5 ns | 0.419, 0.214 ns | 0.372, 0.188 ns | 0.403, 0.167 ns | `make measure` |
| lite_clk against clk | within 0.15 ns | -0.052, -0.037 ns | +0.080, +0.015 ns | +0.055, +0.001 ns | `make measure` |
| Grant-to-write latency | at most 7 cycles | 6 | 6 | 6 | `make measure` |
| Scan shift, scan capture | every chain flushes; a stuck enable fails capture | flushes; not checked | flushes; 142 bits differ with one enable stuck | flushes; 142 bits differ with one enable stuck | `make check-scan`, `make check-scan-capture-selftest` |
| Sign-off of `signoff/backprojector.toml` | SIGNOFF PASS | PASS | SIGNOFF PASS, 29 passed, DRC with the extra decks clean | SIGNOFF PASS, 29 passed, DRC with the extra decks clean | `signoff run` |
| Fill ECO, its sign-off, release run | SIGNOFF PASS, nothing open | PASS | not run | fill ECO run, its targets met and its GDS measured for antennas; sign-off stopped in its DRC, 28 passed, none failed | `make signoff-fill`, `signoff run --release` |
| Diodes at the SRAM inputs and at the gates behind SRAM outputs | one beside each pin | none | none | 2,784 of 2,784 pins | `make check-macro-diodes` |
| Antennas of the GDS, SRAMs' gates and wires counted, each diffusion from the layer that joins it | at most 200; up to 220 stands | not measured | not measured (a layout of commit ec1adf1: 257 and 244 at two SRAM address inputs) | none over 220; four cell inputs at 200.5 to 202.4, none at an SRAM; the same on the filled GDS | `make check-antenna-gds` |

Open in release 2.0: the whole sign-off of the filled database of run 14,the release run, and the integration notes' power, scan and view figures (they
describe release 1.2).

## Release 1.2

Release 1.2 is commit ba4f1b1. Run 10 built it with `make signoff THREADS=8 RECORD="-j 6 --record"`
in a clean checkout of commit 40e9584 with an empty build folder, 2026-12-21 from 06:08: the release database, its
views, own checks and sign-off run as for release 1.1, and then the metal fill ECO on that database, its views,
own targets and own checks, and the sign-off run of its configuration `signoff/backprojector_fill.toml`, which
wrote that configuration's rows in `runs/signoff.csv` (SIGNOFF PASS, 30 passed, 10:13 to 11:31). The release
commit adds those rows, the records and the fill picture's script to 40e9584 and changes nothing that the build
reads. With it checked out, `signoff run signoff/backprojector_fill.toml --release` on run 10's build ended in
SIGNOFF PASS with nothing open (31 passed, 11:32 to 11:54). `signoff/pending` is empty. `runs/run10.rst` is the
record.

Release 1.2 is release 1.1's database with metal fill, a metal-only ECO (`eco/fill.tcl`, `make fill`):

- Fill on Metal1 to Metal5 and TopMetal1, designed from the kit's fill rules and fitted to the routed block's
  gaps, as fill objects in the database and on the fill datatype in the GDS's top cell; nothing on TopMetal2
  and no base layer changed. Sign-off's `frozen` check holds the netlist, clock tree, placement, base layers,
  pins and every wire and via to release 1.1, with fill as the one change.
- Every one of the 40 density windows (800 x 800 um at a 400 um step) lies between 25% and 75% on Metal1 to
  Metal5, by the kit's density deck on the filled GDS (`make check-density`, which fails on release 1.1's GDS).
- A new abstract that obstructs the whole die, since the fill reaches into the strip along the east edge, and
  every view rebuilt and read back as in release 1.1 (`make fill-views`).
- The fill floats and the extraction leaves it out, so the parasitics and timing models are release 1.1's.
  Its effect on timing is bounded with the fill grounded (`make fill-timing`).

| Figure, run 10 | Release 1.1 (unfilled) | Release 1.2 (filled) | Source |
|---|---|---|---|
| Lowest density window, Metal1 / Metal2 / Metal3 / Metal4 / Metal5 (25% to 75%) | 12.5 / 1.1 / 1.6 / 0.6 / 5.9% | 36.5 / 27.6 / 29.7 / 32.2 / 36.0% | `make check-density` |
| Highest density window, Metal1 to Metal5 | 35.2% (Metal3) | 48.1% (Metal5) | `make check-density` |
| Windows under 25%, of 40 per layer, Metal1 / Metal2 / Metal3 / Metal4 / Metal5 | 20 / 32 / 28 / 29 / 40 | none | `make check-density` |
| Global density, Metal1 / Metal2 / Metal3 / Metal4 / Metal5 (kit: 35% to 60%) | 23.5 / 15.1 / 18.3 / 15.1 / 13.3% | 37.1 / 38.1 / 39.4 / 42.1 / 43.8% | `make check-density` |
| Global density, TopMetal1 (kit: 25% to 70%) | 10.4% | 44.5% | `make check-density` |
| Global density, Activ (kit: 35% to 55%), TopMetal2 | 32.5%, 0% | 32.5%, 0% (the chip's sums) | `make check-density` |
| Setup, func, slow | +0.508 ns | +0.508 ns extracted; at least +0.409 ns with the fill grounded | sign-off `slack`; `make fill-timing` |
| Hold, func, slow | +0.291 ns | +0.291 ns extracted; at least +0.244 ns with the fill grounded | sign-off `slack`; `make fill-timing` |
| Hold, func, fast | +0.067 ns | +0.067 ns extracted; at least +0.053 ns with the fill grounded | sign-off `slack`; `make fill-timing` |
| Setup, shift, slow | +2.664 ns | +2.664 ns extracted; at least +2.175 ns with the fill grounded | sign-off `slack`; `make fill-timing` |
| Power, sustained workload, typ | 127.4 mW | 127.4 mW (fill not extracted) | sign-off `power` |
| Static IR drop VDD / VSS | 0.066% / 0.053% | 0.066% / 0.053% | sign-off `ir` |

| Release | Commit | Built by | Record |
|---|---|---|---|
| 1.0 | 80a07ca | run 8 | `runs/run8.rst` |
| 1.1 | dab9f58 | run 9 | `runs/run9.rst` |
| 1.2 | ba4f1b1 | run 10 | `runs/run10.rst` |

Releases are named by their commits. The repository holds no tags.
`make signoff` still builds and signs off the unfilled database under `signoff/backprojector.toml`, as release
1.1, before the ECO.

The chip takes the views that `make fill-views` writes under `build/views_fill/`: the filled GDS, the LEF abstract, the
scan-inserted netlist, the timing models and SPEF at the slow, typical and fast corners, and the constraints of
the functional and scan-shift modes. `doc/integration.rst` describes them, with every pin, the clocks and resets,
the scan chains, the supply grid, the fill and what the chip must check itself, such as the global Activ and
TopMetal2 densities and the skew between the two clock pins.

## Targets and results

Every figure below is release 1.2's, from run 10 unless the source names another run, from the sign-off of the
filled database (`signoff/backprojector_fill.toml`); the sign-off of the unfilled database in the same run gave
the same figures, as did runs 8 and 9. The gated design on main has its figures in the release 2.0 table above
(run 13).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 100 MHz; setup at slow, hold at slow and fast, extracted parasitics, 5% derate, both modes | setup +0.508 ns (slow); hold +0.291 ns (slow), +0.067 ns (fast) | sign-off `slack`, 39 of 39 |
| Port budgets | input and output delays of the specification, budgets from the mean register clock arrival | met | sign-off `slack`, `constrained`, `clocks` |
| Slew, capacitance, fanout | Liberty limits | none over | sign-off `electrical`, 19 of 19 |
| Grants per lane while lanes hold requests | at least 0.8 | 0.856 | bench `test=workload`, sign-off `goals` |
| Line cycles | at most 14,666 (11,000 x 8 / 6 lanes) | 12,256 | bench `test=workload`, sign-off `goals` |
| Grant-to-write latency | at most 7 cycles | 6 | `make measure` |
| Register port while the core is in reset | no transfer accepted while the logic behind a port is in reset | missed: for up to four `clk` cycles (40 ns) after `rst_n` falls the slave can still take an access, which it answers with SLVERR (read data zero). The slave learns of `rst_n` through the core's two-stage synchronizer and moves its ready outputs only on `lite_clk` edges, and an asynchronous drop of a ready output would reach the master's flip-flops at any phase | `doc/interface.rst`, Resets; bench port check |
| Cells | planned 33,000, at most 66,000 | 51,945 and 3,103 buffers, counted by unit; 54,847 in the flat netlist | run 6 synthesis; sign-off `size` |
| Die area | 7,738,600 to 7,738,630 um2 | 7,738,614 um2 (3,407.04 x 2,271.36 um, 3:2, long edge south) | sign-off `goals`; `make measure` |
| Utilization at floorplan | 46% | 45.98% | `make measure` |
| Macro area | at least 2,113,000 um2 | 2,113,338 um2 | sign-off `goals` |
| Static IR drop | 3% per rail | 0.066% (VDD), 0.053% (VSS) | sign-off `ir` |
| Placement, routing, grid, macros | no violation | none | sign-off |
| Antennas by the router's model | ratios of the technology LEF | none over | sign-off `antenna` (`check_antennas`) |
| Antennas of the GDS, with the SRAMs' gates and wires, each diffusion counted from the layer that joins it | cumulative metal ratio 200; up to 220 by the drawn layout stands | not measured on release 1.2, whose flow placed no diodes at the SRAMs; on main (run 14), unfilled and filled alike: none over 220, four cell inputs from 200.5 to 202.4 (none at an SRAM) | `make check-antenna-gds` |
| LVS | clean | clean, 10 of 10 (the SRAMs as black boxes) | sign-off `lvs` |
| DRC | clean, no waiver | none on the filled GDS: 590 rules of the main deck in the release run, 862 with the extra decks in the recording run; with the kit's density rules on, only the global Activ and TopMetal2 minimums fail, which are the chip's (run F1, `runs/fill_eco.rst`) | sign-off `drc` |
| Density windows, Metal1 to Metal5 | 25% to 75% in each of the 40 windows of 800 x 800 um | 27.6% (Metal2) to 48.1% (Metal5) | `make check-density` |
| Fill stage time | at most 30 minutes | 169 s at 8 threads, 3.45 GB | `make check-fill-time` |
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

Closed in releases 1.0 to 1.2:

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
- The band rule proved on the RTL by induction (`make formal`, `runs/formal_band.rst`).
- The metal fill ECO on the release database, with its own sign-off configuration, its density windows, views
  and read-back (release 1.2, `runs/fill_eco.rst`).
- Sign-off with the release bars on run 10's filled database (31 passed), the recording runs of both
  configurations (30 and 29 passed), every target above, and the own checks on both final databases.

Open, each with its figure in `runs/`:

- Release 1.2's GDS was not measured with `make check-antenna-gds`. Its flow placed no diodes at the SRAMs,
  and the same flow on the gated RTL (commit ec1adf1) broke the ratio on two SRAM address inputs, so release
  1.2 may break it too; its build is gone and was not rebuilt.
- Sign-off cannot judge the antennas of the GDS: its `antenna` check runs `check_antennas`, which does not see
  the SRAMs' gates and wires, and its DRC runs the kit's antenna deck, which takes a gate as protected on every
  layer once its net reaches a diffusion on any. `signoff/pending` holds a 'tool:' row for each configuration
  (sign-off notes that nothing fails under it), and `make check-antenna-gds` stands in; it lists every gate over
  200, and the GDS of run 14 has four cell inputs from 200.5 to 202.4, which stand.

- The register port can take an access in the first four `clk` cycles (40 ns) of `rst_n`, answered with
  SLVERR, against the requirement that no port accepts a transfer while the logic behind it is in reset (see
  the targets table). Meeting it would need a ready output that falls at any phase of `lite_clk`.
- The slave takes an access only where its ready registers are high, and `lite_rst_n` clears them at once, so
  at a fall of `lite_rst_n` close to a `lite_clk` edge the request registers may take the access or not, and
  `lite_srst_n` clears them two edges later. The master's valid inputs fall at the same moment. This is not
  simulated.
- With the ready registers as the slave's only offer state, which makes a skewed release one edge late
  instead of two, the control run of `make test-probes` took a read offered with a write first, while the
  lockstep build of the same RTL passed that run. The cause was not found, and the slave keeps its offer
  flags.

- No stimulus at the ports breaks the band rule with the request queues' half claims forced low. `make formal`
  and its searches give counterexamples there, one with a lane that follows the ray order and two lanes of free
  traffic, and the band slice's unit bench fails on both, but whether a port sequence can make one is undecided
  (review finding S3; `runs/formal_band.rst`).
- Six mutants survive in sign-off's count (4, 10, 13, 20, 96, 101). The scheduler's unit bench catches 13, but
  the mutation check draws its mutants in the flattened top and cannot count a unit bench. For each of the
  others the specification leaves the difference free (`runs/bench_mutants.rst`).
- The checkers of the band rule and of `LANE_REQUEST_CYCLES` run only in `make test-probes`, because sign-off's
  design check refuses a bench that binds into the design.
- The fill floats, and the extraction leaves it out, so its effect on timing is only bounded, with the fill
  grounded: setup -0.099 ns and hold -0.047 ns at most in the functional mode, setup -0.489 ns in the shift
  mode against +2.664 ns (`runs/fill_eco.rst`). LVS compares the block without its fill.
- The block alone cannot meet the kit's global Activ minimum (32.5% against 35%, since Activ fill finds no room
  in the rows and the ECO changes no base layer) or TopMetal2's, which is the chip's layer; both are the chip's
  sums (`doc/integration.rst`).
- The timing models are exact at the drivers and loads of the port budgets. At other loads the outputs follow
  the port buffers' derated slopes, which were not compared with the block.
- Scan capture is simulated for one pattern (`make check-scan-capture`), not timed at speed, and no test
  patterns exist.
- The lockstep comparison sees only what reaches a port in the 12 bench runs, with `scan_en` and `test_mode`
  held at 0.
- `duplicates` lists, among others, the gated-register pattern repeated in `rtl/voq.sv`, `rtl/retire.sv` and
  `rtl/two_entry_buffer.sv`, the buffer walk of `scripts/check_scan_capture.py` beside the one of
  `scripts/check_scan_shift.py`, the compile recipe of `make gate-enables` beside that of `make test-probes`,
  the port lists of the lockstep checker and the duty probe, which follow the RTL's, the register port bench's
instance wiring beside the top level's, and the earlier slave kept as that bench's failing input
(`tests/cases/lite_slave_offer_take.sv`) beside `rtl/lite_slave.sv`.
- The flow repeats two short passages (the antenna
  loop in `flow/drt.tcl` and `flow/eco.tcl`, the move to an SRAM pin edge in `flow/place.tcl` and
  `flow/eco.tcl`), left since both files are stage inputs of the signed-off runs. `eco/gds.py` repeats the
  streaming steps of `flow/gds.py`, which is a stage input of the released database and offers no function to
  reuse, and the formal band slice (`formal/band_slice.sv`) repeats the top level's wiring of the units that it
  holds, as `duplicates` lists.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, the unit benches of the scheduler, the band slice and the register port, the RTL checkers, the lockstep checker against release 1.2 and the enable counters for the gate sizing |
| `formal/` | SymbiYosys harness of the band rule, with the band slice and its stand-ins for lanes and SRAM |
| `model/` | bit-exact Python reference model, cycle model, Murphi models |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the constraints by mode |
| `eco/` | the metal fill ECO on the release database: its script, fill rules, GDS writer, make targets and checks |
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

It runs `signoff lock`, the model tests, the scheduler's unit bench, the bench with the RTL checkers, the band
slice's unit bench, the register port's unit bench with skewed reset releases (`make test-lite-reset`), the
lockstep comparison with release 1.2's RTL, `signoff run signoff/backprojector.toml --only lock,design,bench,coverage,mutants`, the self-tests of the
pin table and the strap-drop estimate, the flow through placement with its checks, `signoff run --early` on the
placed database, and the self-tests of `make check-macro-diodes` (on the placed database, which has no diodes)
and `make check-antenna-gds` (on a planted gate). A local run on a clean clone of commit c0ed2e1 with an empty
HOME passed in 40 min 5 s on 8 threads (2026-12-22 from 22:38, beside the sign-off of run 14's filled
database); the commits after it change only documents and records.

`make place`, `make grt`, `make route` and `make views` build the flow's stages in turn; each stage reruns only
when the content of its inputs changes. `make views` also writes the chip's constraint files and reads every
view back (`make check-views-selftest` shows each read-back failing on a planted fault). `make signoff` builds
everything to the views, runs the project's own checks on the final database (`make check-scan`, a scan shift
simulation through every chain; `make check-reset-x`, a four-state Icarus simulation after reset;
`make measure`, utilization, outline, clock trees and the grant-to-write latency; each with a `-selftest`
target; `make static-inputs`, the arrivals from the two test pins; `make check-macro-diodes`, a diode beside
each SRAM pin and each gate behind an SRAM output; `make check-antenna-gds`, the antenna ratios of the GDS with
the SRAMs' gates and wires, about 40 minutes at 4 threads), the whole sign-off run, and `make strap-drop`
on its power. It then runs `make signoff-fill`: the fill ECO on the final database, its views (`make
fill-views`), its own targets (`check-fill-time`, `check-density` and their self-tests, `fill-timing`), the own
checks on the filled database and the sign-off run of `signoff/backprojector_fill.toml`. Add
`RECORD="-j 6 --record"` to renew both configurations' rows of `runs/signoff.csv`. A release is judged by a run
of its own, since sign-off does not record in a release run: `signoff run signoff/backprojector_fill.toml
--release` for release 1.2, and `signoff run signoff/backprojector.toml --release` for the unfilled database of
release 1.1. `make pins` regenerates the pin table of the
integration notes, and `make model` runs the Murphi models (outside CI). `make formal` proves the band rule on
the RTL and shows its counterexample with the queues' claims forced low, in about two minutes (outside CI).
