Run 8: release 1.0 from a clean checkout
========================================

Run 8 is ``make signoff THREADS=8 RECORD="-j 6 --record --release"`` in a clean checkout of commit 80a07ca with
an empty build folder, 2026-12-20 from 17:10, followed by two sign-off runs on its build (Sign-off, below). Commit 80a07ca holds the corrected
limits (a line budget of 14,666 cycles at six lanes and the die area goal), the scheduler's unit bench as an
extra bench of sign-off, the bench's new row 0 part of ``test=retire``, the chip's constraint files and the
read-back of the views under ``make views``. The RTL and every flow stage's input are those of runs 6b and 7.

Flow
----

Synthesis ended at 17:11, placement at 17:18, the clock tree at 17:23, global route at 17:34, detailed route at
18:00, the ECO at 18:21, and the views at 18:25, with their read-back to 18:30. A CI run on the same machine
(``.ci/run`` on a clean clone of the same commit, 17:10 to 17:33) slowed the flow by about a quarter against
run 7's 60 minutes to the views. The synthesized netlist and every database from the clock tree on, the final one included, are byte for
byte run 7's (``cmp`` against run 7's build; the placed database differs in its bytes, the tree built on it
does not), so every stage figure of ``runs/run6.rst`` holds: setup +0.483 ns and hold
+0.048 ns before the ECO, 0 overflow, 0 routing violations, and fill placed 301,118 cells. The GDS differs from
run 7's only in its header's date.

``runs/run8_final.png`` is the final layout picture that ``flow/finish.tcl`` saves
(``build/flow/reports/9_final.png``), scaled to 800 x 552 with ``convert -resize 800x552 -colors 256``.

The read-back of the views passed. The abstract's 345 signal pins and 2 supply pins match the integration notes
and the GDS's 347 labels. Each timing model lies within 0.1 ns of the block's own port timing at its corner, but
for the listed hold of ``s_axis_tready`` (1.658 ns better in the model at slow, 0.993 ns at typ, 0.623 ns at
fast). The netlist took the four functional and three shift constraint files without a warning. The planted
faults of ``make check-views-selftest`` were each rejected.

Own checks
----------

``make signoff`` ran ``check-scan``, ``check-reset-x``, ``measure`` and ``check-views-selftest`` on the final
database from 18:30 to 18:33. All passed with run 7's figures: 16 chains flushed (818, 816 and 96 flip-flops),
no control output unknown in the 2,000 cycles after reset, die 3,407.04 x 2,271.36 um, 46.0% utilization at the
floorplan, ``clk`` spread 0.419 ns slow and 0.214 ns fast, ``lite_clk`` minus ``clk`` -0.052 ns slow and
-0.037 ns fast, and a grant-to-write latency of 6 cycles.

Sign-off
--------

The first ``make signoff`` asked sign-off for ``--record`` and ``--release`` together, which it refuses
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so it made
no sign-off run. On the same build folder two runs then followed side by side:

- ``signoff run signoff/backprojector.toml --release -j 6 --out build/signoff/release``, 18:39 to 19:09, the
  release bars;
- ``make signoff THREADS=8 RECORD="-j 6 --record"``, from 18:40, which found every stage up to date, ran the own
  checks again and the sign-off run with ``--record`` (18:40 to 20:10), then ``make strap-drop``.

The release run's verdict, with the command's own lines::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  crossings    3 of 3 items passed, 196 s
   PASS  placement    3 of 3 items passed, 210 s
   PASS  antenna      1 of 1 items passed, 227 s
   PASS  coverage     4 of 4 items passed, 241 s
   PASS  bench        16 of 16 items passed, 494 s
   PASS  grid         7 of 7 items passed, 543 s
   PASS  electrical   19 of 19 items passed, 602 s
   PASS  parasitics   3 of 3 items passed, 603 s
   PASS  corners      12 of 12 items passed, 604 s
   PASS  slack        39 of 39 items passed, 604 s
   PASS  routing      6 of 6 items passed, 854 s
   PASS  power        4 of 4 items passed, 908 s
   PASS  exceptions   3 of 3 items passed, 1030 s
   PASS  clocks       16 of 16 items passed, 1031 s
   PASS  constrained  19 of 19 items passed, 1031 s
   PASS  sdc          21 of 21 items passed, 1032 s
   PASS  macros       7 of 7 items passed, 1268 s
   PASS  ir           2 of 2 items passed, 1377 s
   PASS  lvs          10 of 10 items passed, 1468 s
   PASS  gatesim      24 of 24 items passed, 1507 s
   PASS  drc          3 of 3 items passed, 1539 s
   PASS  rtl          7 of 7 items passed, 1597 s
   PASS  mutants      2 of 2 items passed, 1800 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS backprojector: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run compared its figures with the record of run 7, since nothing it measured had moved, and it
left out the kit's extra DRC rules, which sign-off does not run at a release of over 10,000 cells. The recording
run ran them: 862 rules of the main and extra decks, no marker, in 86 minutes. It ended in ``SIGNOFF PASS``
with 29 checks passed and the same figures, and ``make signoff`` returned 0. The ``record`` check was not
applicable there, since that run wrote the record, and it wrote ``runs/signoff.csv`` with the same bytes as run
7's, so the committed file is run 8's record as well.

================================================ ==========================================================
Check                                            Run 8 (release run)
================================================ ==========================================================
setup, func, slow / typ / fast                   +0.508 / +2.720 / +3.836 ns
hold, func, slow / typ / fast                    +0.291 / +0.155 / +0.067 ns
setup, shift, slow / typ / fast                  +2.664 / +5.733 / +7.427 ns
worst setup path                                 ``g_bank[7].u_bank.hold`` to ``u_crossbar.xbar_payload[55]``
electrical                                       0 pins over; worst slew 0.588 of 0.595 ns at an SRAM address
coverage, lines and branches                     99.8% (1,199 of 1,201), 99.3% (457 of 460)
mutants, all and control                         26 of 30, 18 of 20; survivors 4, 10, 13, 20, 96, 101
gate-level simulation                            24 of 24 (synthesized and final netlists)
equivalence with the RTL                         12,300 of 12,385 next states proved, 85 points by 20,000
                                                 random cycles in 64 runs, 0 differences
DRC                                              590 rules of the main deck, 0 markers
LVS                                              10 of 10, 0 opens, 0 shorts
static IR drop                                   0.066% VDD (0.795 mV), 0.053% VSS (0.632 mV)
power, ``test=workload``, typ                    127.4 mW (clock 27.3, flip-flops 48.6, logic 10.5, SRAM 41.0)
goals                                            12,256 line cycles (at most 14,666), 0.856 grants per lane,
                                                 die 7,738,614 um2, SRAM 2,113,338 um2
================================================ ==========================================================

``make strap-drop`` on the release run's power of each instance gave the figures of the integration notes:
56 VDD straps, the busiest carrying 2.42 mA, and a worst drop along a strap of 0.0081%, 0.0257% and 0.0888%
between TopMetal2 crossings 200, 400 and 800 um apart.

Not run or left out: the kit's density rules (the chip fills the block, ``runs/fill.rst``), the kit's extra
DRC rules in the release run (run in the recording run), and the inside of the SRAM macros in DRC and LVS. The
RTL checkers of ``make test-probes`` are not part of sign-off; they passed in CI's run of the same commit.
