Run 9: release 1.1 from a clean checkout
========================================

Run 9 is ``make signoff THREADS=8 RECORD="-j 6 --record"`` in a clean checkout of commit dab9f58 with an empty
build folder, 2026-12-21 from 00:47, followed by ``signoff run signoff/backprojector.toml --release`` on its
build. Commit dab9f58 changes only the hand-off views against release 1.0: timing models of both modes, a late
and an early library at each corner, with the block's derates in their figures, their one-sided read-back in
both modes, and ``make static-inputs`` for the integration notes (``runs/views_readback.rst``). The RTL, the
constraints and every flow stage's input are those of runs 6b to 8.

Flow
----

Synthesis ended at 00:48, placement at 00:55, the clock tree at 01:00, global route at 01:10, detailed route at
01:36 and the ECO at 01:57. The synthesized netlist and the routed, ECO and final databases are byte for byte
run 8's (``sha256sum`` against run 8's build), and so is the final DEF. The placed database differs in its
bytes, as in run 8, and the tree built on it does not. The GDS differs only in its header's date. Every stage
figure of ``runs/run6.rst`` therefore holds: setup +0.483 ns and hold +0.048 ns before the ECO, 0 overflow and
0 routing violations.

The views took from 01:58 to 02:17. The twelve libraries came from six sessions of ``flow/views_model.tcl``, one
for each mode and corner, of 1.0 to 1.5 minutes each at 8 threads, and the read-back of both modes at three
corners passed:

====== ====== ================== ================== ================== ================== ========
Mode   Corner Input setup        Input hold         Output setup       Output hold        Untimed
====== ====== ================== ================== ================== ================== ========
func   slow   -0.0017 to +0.0009 -0.0010 to +0.0007 -0.0009 to +0.0017 -0.0007 to +0.0010 82
func   typ    -0.0001 to +0.0002 -0.0011 to +0.0001 -0.0001 to +0.0001 -0.0001 to +0.0011 82
func   fast   +0.0000 to +0.0025 -0.0007 to -0.0001 -0.0025 to -0.0003 +0.0001 to +0.0006 82
shift  slow   -0.0017 to +0.0009 -0.0010 to +0.0007 -0.0009 to +0.0017 -0.0007 to +0.0010 18
shift  typ    -0.0001 to +0.0002 -0.0011 to +0.0001 -0.0001 to +0.0001 -0.0001 to +0.0011 18
shift  fast   +0.0000 to +0.0025 -0.0007 to -0.0001 -0.0025 to -0.0003 +0.0001 to +0.0006 18
====== ====== ================== ================== ================== ================== ========

Model minus block, in ns, over every timed port; the limits are +0.01 and -0.1 ns. These are the figures of the
development run in ``runs/views_readback.rst``, and the twelve libraries are byte for byte those of that run.
The abstract, the netlist and the chip's constraint files are byte for byte run 8's.

Own checks
----------

``make signoff`` ran ``check-scan``, ``check-reset-x``, ``measure``, ``check-views-selftest`` and
``static-inputs`` from 02:17 to 02:23. All passed with run 8's figures: 16 chains flushed (818, 816 and 96
flip-flops), no control output unknown after reset, 46.0% utilization at the floorplan, the 3:2 outline,
``clk`` spread 0.419 ns slow and 0.214 ns fast. The self-test rejected every planted view, the new ones
included (release 1.0's single table read as the early library, its derate share left out, and a shortened scan
arc in a shift model). ``make static-inputs`` gave the arrivals from ``scan_en`` and ``test_mode`` that the
integration notes quote.

Sign-off
--------

The recording run, 02:23 to 03:40, ended in ``SIGNOFF PASS`` with 29 checks passed: DRC with the main and extra
decks (862 KLayout rules) in 4,597 s with no marker, LVS 10 of 10, mutants, coverage, gate-level simulation and every timing check
with run 8's figures. It wrote ``runs/signoff.csv`` with the same bytes as the committed file. ``make
strap-drop`` then gave run 8's figures, and ``make signoff`` returned 0.

The release run, ``signoff run signoff/backprojector.toml --release --out build/signoff/release`` on the same
build, 03:40 to 03:59, compared its figures with the record and ended as follows, with the command's own lines::

   PASS  drc          3 of 3 items passed, 1076 s
   PASS  lvs          10 of 10 items passed, 1094 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS backprojector: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC ran the 590 rules of the main deck, since sign-off leaves the kit's extra rules out of a release of over
10,000 cells; the recording run above ran them. Every figure matches run 8's table in ``runs/run8.rst``:
setup +0.508, +2.720 and +3.836 ns and hold +0.291, +0.155 and +0.067 ns in the functional mode at slow, typ
and fast; coverage 99.8% and 99.3%; mutants 26 of 30 and 18 of 20; static IR drop 0.066% and 0.053%; power
127.4 mW; 12,256 line cycles and 0.856 grants per lane.

Not run or left out: the kit's density rules (release 1.1 is unfilled, and the chip fills it), the kit's extra
DRC rules in the release run (run in the recording run), and the inside of the SRAM macros in DRC and LVS. The
RTL checkers of ``make test-probes`` are not part of sign-off. ``.ci/run`` passed on a clean clone of a later
commit of the same day that adds the formal check to dab9f58 (0e4cb9f, 23 minutes, beside this run's sign-off).
