Run 10: release 1.2 from a clean checkout
=========================================

Run 10 is ``make signoff THREADS=8 RECORD="-j 6 --record"`` in a clean checkout of commit 40e9584 with an empty
build folder, 2026-12-21 from 06:08, followed by ``signoff run signoff/backprojector_fill.toml --release`` on its
build. Against release 1.1 (commit dab9f58), commit 40e9584 adds the metal fill ECO (``eco/``, ``make fill`` and
the targets of ``eco/fill.mk``, ``signoff/backprojector_fill.toml``; ``runs/fill_eco.rst``), the formal check of
the band rule and the band slice's unit bench, and records. The RTL, the constraints and every input of the
flow's stages up to the final database and its views are those of runs 6b to 9. ``make signoff`` builds and
signs off the unfilled release database as for release 1.1, and then runs ``make signoff-fill``: the fill ECO on
that database, its views, its own targets, the own checks on the filled database and the sign-off run of the
ECO's configuration.

Flow of the release database
----------------------------

Synthesis ended at 06:08, placement at 06:14, the clock tree at 06:18, global route at 06:27, detailed route at
06:49 and the ECO at 07:07; the GDS and the extraction were done at 07:08. The synthesized netlist and the
global-route, routed and final databases and the final DEF are byte for byte runs 8 and 9's (``sha256sum``
against run 9's build). Every stage figure of ``runs/run6.rst`` therefore holds: setup +0.483 ns and hold
+0.048 ns before the ECO, 0 overflow and 0 routing violations.

The views took from 07:08 to 07:19. The abstract, the netlist, the chip's six constraint files and the twelve
timing models are byte for byte run 9's, the sign-off constraint file differs in its date alone, the GDS in the dates of its library and cells alone
(compared record by record),
and the three SPEF files differ in their header lines alone. The read-back passed in both modes at three
corners with run 9's differences (``runs/run9.rst``).

Own checks of the release database
----------------------------------

``check-scan``, ``check-reset-x``, ``measure``, ``check-views-selftest`` and ``static-inputs`` ran from 07:19 to
07:31 and passed with run 9's figures: 16 chains flushed, no control output unknown in the 2,000 cycles after
reset, utilization 46.0% at the floorplan, the 3:2 outline, ``clk`` spread 0.419 ns slow and 0.214 ns fast,
``lite_clk`` against ``clk`` -0.052 and -0.037 ns, grant-to-write latency 6 cycles. The self-test rejected every
planted view. ``make static-inputs`` gave the latest arrivals of ``scan_en`` and ``test_mode`` at 6.614 and
7.076 ns and the earliest at 1.823 and 1.092 ns (slow), as the integration notes quote.

Sign-off of the release database
--------------------------------

The recording run of ``signoff/backprojector.toml``, 07:31 to 08:48, ended in ``SIGNOFF PASS`` with 29 checks
passed: DRC with the main and extra decks in 4,605 s with no marker, LVS 10 of 10, mutants 26 of 30 and 18 of
20, coverage 99.8% and 99.3%, gate-level simulation 24 of 24, and every timing check with run 9's figures
(setup +0.508, +2.720 and +3.836 ns and hold +0.291, +0.155 and +0.067 ns in the functional mode at slow, typ and
fast; power 127.43 mW; static IR drop 0.066%). It wrote the configuration's 15 rows of ``runs/signoff.csv``
with the bytes already committed. ``make strap-drop`` gave run 8's figures (busiest strap 2.42 mA, 0.026% at a
400 um feed step).

The fill ECO
------------

``make signoff-fill`` started at 08:48. The fill stage (``eco/fill.tcl`` at 8 threads) took 169 s with a peak of
3.45 GB (``make check-fill-time``: ``fill stage: 169 s, peak 3.45 GB``, within the 30 minutes) and placed
1,214,244 fill shapes. The filled database and DEF are byte for byte run F1's (``runs/fill_eco.rst``, made on
copies of run 8's database at 2 threads), and the GDS differs from F1's in its dates alone. The extraction of
the filled database gave run 10's release parasitics again, apart from the SPEF header's date, since OpenRCX
leaves the fill out.

``make fill-views`` (08:52 to 09:13) wrote the hand-off set of release 1.2 under ``build/views_fill/``. Its twelve
timing models, six chip constraint files and netlist are byte for byte those of the unfilled views of the same
run, and so of release 1.1; the SPEF files and the sign-off constraint file differ in their dates alone. The
abstract obstructs the whole die on Metal1 to TopMetal1 and has the release's 345 signal and 2 supply pins. The
read-back passed in both modes at three corners with the differences of ``runs/run9.rst``, the pin and pin
access check of the abstract passed, and ``eco/check_cover.py`` passed (``COVER CHECK PASSED: the abstract
obstructs every metal shape of build/views_fill/backprojector.gds``).

The own targets of the ECO then ran in turn:

==================================== ============================================================ ============
Target                               Result                                                       Time
==================================== ============================================================ ============
``make check-fill-time``             169 s, 3.45 GB                                               09:13
``make check-density``               passed: every window of Metal1 to Metal5 between 25% and     09:13 to
                                     75% and the deck agreeing with the table (deck 726 s, table  09:27
                                     267 s); other markers of the deck AFil.g and TM2.c
``make check-density-selftest``      the unfilled GDS of the same run failed on 149 windows       09:27 to
                                     (Metal1 20, Metal2 32, Metal3 28, Metal4 29, Metal5 40), the 09:54
                                     five expected lines among them
``make check-fill-cover-selftest``   release 1.1's abstract failed on the filled GDS, 164 to      09:54 to
                                     2,250 shapes a layer in x = 3,393.3 to 3,405.5 um            10:00
``make fill-timing``                 the table below                                              10:00 to
                                                                                                  10:07
==================================== ============================================================ ============

Densities, from the two tables of ``make check-density`` and its self-test, global and lowest to highest
window in percent, beside the kit's global limits:

========== ================= ================ ============================ ============================ ============
Layer      Global, unfilled  Global, filled   Windows, unfilled            Windows, filled              Kit, global
========== ================= ================ ============================ ============================ ============
Activ      32.52             32.52            no marker                    no marker                    35 to 55
GatPoly    25.18             25.18            no window rule               no window rule               at least 15
Metal1     23.49             37.13            12.51 to 30.02               36.47 to 37.57               35 to 60
Metal2     15.08             38.13            1.05 to 30.81                27.63 to 46.82               35 to 60
Metal3     18.33             39.42            1.55 to 35.19                29.71 to 45.79               35 to 60
Metal4     15.06             42.07            0.63 to 34.48                32.23 to 47.58               35 to 60
Metal5     13.30             43.81            5.88 to 21.82                36.02 to 48.09               35 to 60
TopMetal1  10.44             44.46            no window rule               no window rule               25 to 70
TopMetal2  0.00              0.00             no window rule               no window rule               25 to 70
========== ================= ================ ============================ ============================ ============

Every figure equals run F1's. The bound on the fill's effect on timing (``make fill-timing``; the script's own
setup of ports and clocks, so its slacks lie below sign-off's, and the change is what counts), in ns:

============ ================== ================== ================== ==================
Mode, corner Setup, extracted   Setup, grounded    Hold, extracted    Hold, grounded
============ ================== ================== ================== ==================
func, slow   +0.342             +0.243             +0.260             +0.213
shift, slow  +2.549             +2.060             +0.260             +0.213
func, fast   +3.761             +3.726             +0.044             +0.030
shift, fast  +7.359             +7.211             +0.044             +0.030
============ ================== ================== ================== ==================

With the changes (-0.099, -0.489, -0.035 and -0.148 ns for setup, -0.047 and -0.014 ns for hold) taken from
sign-off's slacks, the filled block keeps at least +0.409 ns of setup and +0.244 ns (slow) and +0.053 ns (fast)
of hold in the functional mode, and +2.175 ns of setup in the shift mode.

``check-scan``, ``check-reset-x`` and ``measure`` on the filled database (10:07 to 10:13) passed with the
release's figures: 16 chains flushed, no control output unknown after reset, ``clk`` spread 0.419 ns slow and
0.214 ns fast.

The recording run of ``signoff/backprojector_fill.toml``, 10:13 to 11:31, ended in ``SIGNOFF PASS
backprojector_fill: 30 passed``: ``frozen`` 22 of 22 (the netlist, clock tree, placement, base layers, pins and
every wire and via layer as in the release database, fill the one change), routing 6 of 6 (no fill shape
touching a net or an SRAM's obstruction), antenna, DRC with the main and extra decks on the whole filled GDS in
4,859 s with no marker, LVS 10 of 10, slack 39 of 39 with the release's figures (setup +0.508 ns, hold +0.291 and
+0.067 ns in the functional mode at slow and fast), power 127.43 mW, static IR drop 0.066%, and the function
checks with the release's coverage and mutant figures. It wrote the configuration's 15 rows of
``runs/signoff.csv``, whose figures equal the release configuration's. ``make signoff`` ended with status 0 at
11:31 (5 h 23 min in all).


``runs/run10_fill.png`` shows Metal2 (blue) and Metal3 (red) over 150 x 100 um of logic at (1,460, 1,500) um,
drawn wires dark and fill light: fill squares in the open area, bars and small shapes between the wires. It was
drawn from run 10's filled GDS by ``eco/fill_picture.py build/flow/10_fill.gds runs/run10_fill.png --window 1460
1500 1610 1600``.

Release run
-----------

Release 1.2 is commit ba4f1b1. It adds to 40e9584 the rows that the recording run wrote in
``runs/signoff.csv``, this record, the run table rows, the integration notes and the README of the filled
block, and ``eco/fill_picture.py`` with its picture; the build reads none of them but the rows. With ba4f1b1
checked out in the same worktree, ``signoff run signoff/backprojector_fill.toml --release --out
build/signoff/release_fill`` on run 10's build, 11:32 to 11:54, compared its figures with the record and ended
as follows, with the command's own lines::

   PASS  frozen       22 of 22 items passed, 569 s
   PASS  lvs          10 of 10 items passed, 1290 s
   PASS  drc          3 of 3 items passed, 1331 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS backprojector_fill: 31 passed; not applicable: rebuilt, levels, faults

Its DRC ran the main deck, since sign-off leaves the kit's extra rules out of a release of over 10,000 cells;
the recording run above ran the main and extra decks. Excerpts of the recording run's reports
(``build/signoff/fill``):

- Worst setup path, functional mode, slow corner: ``g_bank[7].u_bank.hold`` to ``u_crossbar.xbar_payload[55]``,
  +0.5083 ns (``timing/func/slow_1p08V_125C/setup.rpt``).
- Worst hold path, functional mode, fast corner: ``u_ingress.entry_data[79]`` to ``u_ingress.entry_data[15]``,
  +0.0668 ns (``timing/func/fast_1p32V_m40C/hold.rpt``).
- DRC: nine KLayout reports with 862 rule categories in all (front 41, back 540, wells 9, extra decks 179, 1, 1,
  1, 2 and 88) and no item in any of them.

``.ci/run`` on a clean clone of ba4f1b1 with an empty HOME passed in 19 min 47 s (11:32 to 11:52, beside the
release run), and on a clean clone of 40e9584 in 19 min 58 s (09:14 to 09:34, beside run 10).

Not run or left out: the kit's density rules in both sign-off runs (the configuration leaves them off, since the
global rules are the chip's; ``signoff/backprojector_fill_density.toml`` ran them once in run F1 on the same
filled database, ``runs/fill_eco.rst``), the kit's extra DRC rules in the release run (run in the recording run),
the inside of the SRAM macros in DRC and LVS, the fill in LVS (Magic's extraction holds no fill datatype), and an
extraction that sees floating fill. ``make formal`` and the RTL checkers of ``make test-probes`` are not part of
sign-off and were not run in run 10.

