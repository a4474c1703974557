Fill ECO: metal fill on the release database
============================================

This ECO gives the block its own metal fill, so that every 800 x 800 um density window over it meets the kit's
window rules on Metal1 to Metal5. It is meant for the release after 1.1 and is not signed off yet (Open, at the
end). The fill is a metal-only ECO on the release database. ``eco/fill.tcl`` reads
``build/flow/9_final.odb``, adds fill shapes and writes ``build/flow/10_fill.odb``, and nothing else in the
database changes. The flow scripts and the RTL are untouched, so ``make`` still rebuilds the release database
first. This record covers the design of the fill, the fill stage, the densities before and after, the fill's
effect on timing, and the sign-off checks that were run on the filled database.

The runs below were made on 2026-12-21 from 00:20 on a copy of release 1.0's build folder (run 8), whose
final database, GDS and parasitics are the release database of this ECO. Every figure names its command.

Design of the fill
------------------

The kit's filler leaves 25 of the 40 windows under 25% (``runs/fill.rst``), because its squares sit on one
fixed grid and the gaps of a routed block mostly miss it. We use OpenROAD's ``density_fill`` with rules of our
own instead. It fills each free polygon of a layer separately, starting from the polygon's own corner, and
tries a list of shapes from the largest to the smallest, so the shapes follow the gaps. It keeps its distance
from every wire, special wire, pin and obstruction of the cells and SRAMs in the database, and it places its
shapes as fill objects (``dbFill``) of the database.

The kit's rules for Metal(n):filler are in the SG13G2 Layout Rules, section 5.18, and for TopMetal1:filler in
section 5.23. The decks name them per layer (M1Fil.a1 to M5Fil.k, TM1Fil.a to TM1Fil.d).

=========== ============================================ ====================================================
Rule        Kit value                                    Fill
=========== ============================================ ====================================================
MnFil.a1    filler width at least 1.00 um                smallest shape 1 x 1 um
MnFil.a2    filler width at most 5.00 um                 largest shape 5 x 5 um (the deck checks the
                                                         bounding box, so the length is held to 5 um too)
MnFil.b     filler space at least 0.42 um                0.42 um between bars, 2.0 um between squares
MnFil.c     filler space to Metal(n) at least 0.42 um    0.42 um (Metal2, Metal3) or 0.6 um (Metal1, Metal4,
                                                         Metal5) for bars, 1.2 um for squares
MnFil.d     filler space to TRANS at least 1.00 um       the block has no TRANS shape
MnFil.h/k   25% to 75% of any 800 x 800 um window        29% to 48% (below)
TM1Fil.a    filler width at least 5.00 um                smallest shape 5 x 5 um
TM1Fil.a1   filler width at most 10.00 um                largest shape 10 x 10 um
TM1Fil.b    filler space at least 3.00 um                4.0 um
TM1Fil.c    filler space to TopMetal1 at least 3.00 um   3.0 um
=========== ============================================ ====================================================

Each metal layer is filled in two passes. The first places squares of 5 x 5, 5 x 3 and 5 x 2 um, 2.0 um
apart and 1.2 um from drawn metal. At that pitch an empty area fills to 25/49, about 51%, so a window over open
ground stays far from MnFil.k's 75% and no layer's global density passes the kit's 60% (Mn.k). The second
pass fills what is left, mostly the channels between wires, with bars of 5, 3, 2 and 1 um by 1 um, 0.42 um
apart and 2.0 um from the squares. Every shape lies with its long side along the layer's routing direction.
The bars come to MnFil.c's 0.42 um from Metal2 and Metal3, where the densest logic windows need them, and
keep 0.6 um from Metal1, Metal4 and Metal5, which reach the windows' minimum with room to spare. The rules are
``eco/fill_metal.json`` and ``eco/fill_topmetal1.json``, in ``density_fill``'s format.

TopMetal1 has only the global rules TM1.c and TM1.d (25% to 70%). The block's straps cover 10.4% of it, and
the chip cannot fill inside the block's outline once the block is final, so we fill TopMetal1 as well, with
squares and rectangles of 10 x 10, 10 x 5 and 5 x 5 um, 4.0 um apart and 3.0 um from the straps. TopMetal2 is
the chip's and gets nothing.

``density_fill`` reads a distance to the outline from its rules but does not apply it, so the script gives
each pass the die less a margin: 1.5 um for Metal1 to Metal5, which clears the 1 um deep pins by more than
MnFil.c and the chip's shapes beyond the edge by more than MnFil.c, and 3 um for TopMetal1 (TM1Fil.c). The
second pass comes out as OPC fill, for which the platform's GDS layer map has no layer, so the script turns
it into plain fill.

The SRAMs' abstracts obstruct Metal1 to Metal3 whole and Metal4 in stripes between its supply pins, and
``density_fill`` keeps its distances from both. The script then fails if any fill shape on Metal1 to Metal4
comes within 0.42 um of an SRAM outline, and on this database none does, so no fill lies in an SRAM's
obstruction. Metal5 and TopMetal1 over the SRAMs are filled, since the SRAMs' layouts and abstracts have
nothing there. The block draws none of the kit's fill exclusion layers
(Metal(n):nofill, NoMetFiller) and no TRANS.

Keep-out around critical nets
-----------------------------

The first version of the fill, without the keep-out below, moved the worst setup slack by -0.684 ns when the
fill was taken as grounded metal (see Timing). The worst paths run from ``g_bank[7].u_bank.hold`` to the
crossbar's payload registers over long wires driven by small cells, which feel every added femtofarad. The
script therefore times the release database at the slow corner in the functional mode with its extracted
parasitics and the 5% derates, and takes every net on the five worst setup paths into each endpoint with under
1 ns of slack: 1,208 nets. Around their wires it keeps fill 2 um away on the same layer and 1 um away on the
layers above and below. The keep-out is drawn as 26,538 wires of a temporary special net, which
``density_fill`` keeps clear of, and the net is removed after the fill. The keep-out cost Metal2 1.6 points in
its lowest window (29.2% to 27.6%) and cut the grounded-fill bound on setup to -0.099 ns.

Fill stage
----------

``make fill THREADS=2`` (01:24 to 01:28) timed and filled the release database and wrote ``10_fill.odb`` and
``10_fill.def``. ``/usr/bin/time`` gave 212.4 s and a peak of 3.46 GB (``build/flow/logs/10_fill.time``, read
by ``make check-fill-time`` against the 30 minutes). ``density_fill`` runs on one thread, so the stage takes
about the same time at the flow's eight threads; the first version without the keep-out took 146.8 s and
2.73 GB at four threads. After a change of a comment in ``eco/fill.tcl`` the stage ran again (02:58 to 03:01,
151.2 s, 3.46 GB) and wrote a database and DEF of the same bytes (``md5sum``). The stage's report, ``build/flow/reports/10_fill.txt``:

========== ========= ============ ============
Layer      Shapes    Fill um2     Share of die
========== ========= ============ ============
Metal1     203,860   1,055,914    13.64%
Metal2     295,881   1,783,486    23.05%
Metal3     222,780   1,632,425    21.09%
Metal4     259,233   2,089,851    27.01%
Metal5     205,366   2,361,191    30.51%
TopMetal1  27,124    2,632,600    34.02%
========== ========= ============ ============

``make fill-gds`` streams the DEF with the release's layer map, technology and cell layouts (``eco/gds.py``,
which takes its lists from ``flow/gds.py``). KLayout reads the DEF's fill into a cell of its own, which the
script flattens into the top cell, where the decks allow fill, and it fails unless every one of the 1,214,244
fill shapes lands on datatype 22 of the top cell. It took 22 s and 1.05 GB.

Density
-------

``make check-density`` runs ``eco/check_density.py`` on the filled GDS. It runs the kit's density deck
(``run_drc.py --density_only``), and in the same run computes the density of every window itself with KLayout,
from the merged drawing and fill shapes less slits, exactly as the deck counts them. It fails on any MnFil.h or
MnFil.k marker of the deck, on any window of its own table outside 25% to 75%, and wherever its table and the
deck's markers disagree. It prints each layer's global density beside the kit's global limits, which are the
chip's rules and do not fail the check. ``make check-density-selftest`` runs the same check on the release's
unfilled GDS and requires it to fail, naming one failing window of each metal.

``make check-density DENSITY_THREADS=2`` on the filled GDS (01:49 to 02:08; the deck 756 s at 1.9 GB, the
table 322 s) passed. Its last lines::

   Metal2: lowest window 27.63%, highest 46.82%
   other markers of the deck: AFil.g, TM2.c
   DENSITY CHECK PASSED: every window of Metal1 to Metal5 lies between 25% and 75%, and the deck agrees

The same check on the release's unfilled GDS (``make density-unfilled``, 01:17 to 01:47, the deck 1,597 s on a
busier machine) failed, as it must, with 149 failing windows and no disagreement between the deck and the
table, for example::

   DENSITY CHECK FAILED: M2Fil.h window (1200.00, 1471.36) at 1.05%

The figures of both runs, per layer:

========== ============ ============ ====================== ====================== ===============
Layer      Global,      Global,      Windows, unfilled      Windows, filled        Kit's global
           unfilled     filled       (under 25%)                                   limits
========== ============ ============ ====================== ====================== ===============
Activ      32.52%       32.52%       no marker              no marker              35% to 55%
GatPoly    25.18%       25.18%                                                     at least 15%
Metal1     23.49%       37.13%       12.51% to 30.02% (20)  36.47% to 37.57%       35% to 60%
Metal2     15.08%       38.13%       1.05% to 30.81% (32)   27.63% to 46.82%       35% to 60%
Metal3     18.33%       39.42%       1.55% to 35.19% (28)   29.71% to 45.79%       35% to 60%
Metal4     15.06%       42.07%       0.63% to 34.48% (29)   32.23% to 47.58%       35% to 60%
Metal5     13.30%       43.81%       5.88% to 21.82% (40)   36.02% to 48.09%       35% to 60%
TopMetal1  10.44%       44.46%       no window rule         no window rule         25% to 70%
TopMetal2  0.00%        0.00%        no window rule         no window rule         25% to 70%
========== ============ ============ ====================== ====================== ===============

The lowest windows after fill lie over the logic between the SRAM columns, at (800, 400) um for Metal2 and
Metal3 and (800, 800) um for Metal4 and Metal5. Every global metal rule of the kit now holds on the block alone.
Two global rules fail, and the block alone cannot meet them. Activ (AFil.g) stays at 32.52%, since the ECO
changes no base layer and the kit's Activ fill finds no room in the standard-cell rows (``runs/fill.rst``).
TopMetal2 (TM2.c) is the chip's layer. The Activ window rules (AFil.g2, AFil.g3) gave no marker, before or
after. ``decks.density`` stays off in the sign-off configuration, because the global rules count over the
chip.

Each window before and after fill, as unfilled / filled in percent, from the two runs' tables:

================== ============= ============= ============= ============= =============
Window (um)        Metal1        Metal2        Metal3        Metal4        Metal5
================== ============= ============= ============= ============= =============
0.00, 0.00          25.2 / 37.2   19.6 / 38.1   23.6 / 39.5   20.4 / 41.7   16.5 / 42.8
400.00, 0.00        25.7 / 37.4   14.2 / 33.2   18.6 / 34.8   11.9 / 37.4   13.8 / 39.1
800.00, 0.00        25.1 / 37.4    8.9 / 28.8   13.1 / 30.7    3.8 / 35.4    9.5 / 38.4
1200.00, 0.00       23.4 / 37.1    7.8 / 30.2   10.8 / 32.0    2.7 / 38.1    7.5 / 41.9
1600.00, 0.00       21.3 / 37.3    6.7 / 32.7    9.2 / 34.4    3.4 / 38.7    7.2 / 43.7
2000.00, 0.00       18.2 / 37.0    6.8 / 39.1    8.1 / 39.8    5.8 / 41.6    7.8 / 45.9
2400.00, 0.00       19.3 / 36.8   12.7 / 44.7   14.3 / 45.0   14.3 / 46.6   12.0 / 48.1
2607.04, 0.00       20.6 / 36.9   16.7 / 45.7   18.5 / 45.8   19.0 / 47.6   14.0 / 47.9
0.00, 400.00        30.0 / 37.3   29.6 / 40.0   34.0 / 43.1   33.4 / 44.4   21.4 / 45.1
400.00, 400.00      28.6 / 37.0   19.2 / 33.1   23.9 / 35.5   18.2 / 37.5   14.9 / 40.4
800.00, 400.00      25.9 / 36.8    9.5 / 27.6   13.9 / 29.7    5.2 / 33.3    8.9 / 37.0
1200.00, 400.00     24.1 / 36.8    8.6 / 29.9   12.4 / 31.4    4.6 / 35.9    9.3 / 38.1
1600.00, 400.00     22.4 / 37.0    7.1 / 33.0   10.6 / 33.6    3.7 / 38.2    8.6 / 40.2
2000.00, 400.00     22.3 / 36.8   10.1 / 35.9   12.8 / 36.5    8.4 / 39.9    9.2 / 43.4
2400.00, 400.00     27.7 / 36.9   22.9 / 38.5   27.1 / 41.5   25.3 / 43.3   17.3 / 45.6
2607.04, 400.00     29.1 / 37.1   29.1 / 41.0   33.5 / 44.1   32.9 / 45.7   20.9 / 46.1
0.00, 800.00        30.0 / 36.9   30.8 / 40.7   35.2 / 44.2   34.5 / 45.5   21.8 / 46.0
400.00, 800.00      28.5 / 36.9   19.6 / 33.9   23.7 / 36.6   19.3 / 38.0   15.2 / 41.0
800.00, 800.00      26.3 / 37.2    9.3 / 28.3   13.8 / 30.2    7.3 / 32.2   10.3 / 36.0
1200.00, 800.00     24.6 / 36.9    8.6 / 29.9   13.4 / 31.2    6.0 / 34.1   11.3 / 36.0
1600.00, 800.00     23.7 / 36.9    7.8 / 31.6   11.9 / 32.4    4.3 / 36.4   10.3 / 37.3
2000.00, 800.00     24.9 / 37.0   11.7 / 33.5   14.8 / 34.8    9.7 / 38.0   10.3 / 41.0
2400.00, 800.00     29.4 / 36.9   24.7 / 37.1   29.3 / 40.8   27.0 / 42.4   18.0 / 45.2
2607.04, 800.00     29.6 / 36.9   30.6 / 41.0   35.2 / 44.5   34.4 / 45.8   21.5 / 46.2
0.00, 1200.00       30.0 / 37.3   30.4 / 40.7   34.9 / 44.1   34.2 / 46.2   21.0 / 46.1
400.00, 1200.00     26.6 / 37.0   18.3 / 36.6   22.0 / 38.5   18.2 / 41.0   14.0 / 43.0
800.00, 1200.00     21.2 / 37.0    6.1 / 35.8    9.1 / 35.5    4.8 / 38.3    7.5 / 41.4
1200.00, 1200.00    18.1 / 36.5    4.3 / 39.6    6.9 / 38.0    3.5 / 40.5    7.5 / 42.3
1600.00, 1200.00    18.2 / 36.6    4.4 / 39.4    6.6 / 38.2    2.7 / 40.9    7.3 / 41.6
2000.00, 1200.00    21.9 / 36.9    9.9 / 37.7   12.3 / 38.1    8.4 / 41.0    9.1 / 43.0
2400.00, 1200.00    28.9 / 37.1   24.1 / 38.1   28.6 / 41.4   26.4 / 43.9   17.5 / 45.6
2607.04, 1200.00    29.8 / 37.2   30.3 / 41.0   34.9 / 44.3   34.2 / 46.2   20.9 / 46.2
0.00, 1471.36       28.6 / 37.6   28.9 / 41.1   33.3 / 44.2   32.6 / 46.3   21.4 / 46.5
400.00, 1471.36     22.8 / 37.0   15.9 / 40.5   18.9 / 41.4   15.7 / 44.3   13.7 / 45.9
800.00, 1471.36     15.4 / 36.8    2.8 / 43.0    4.2 / 41.0    1.2 / 44.5    6.1 / 46.7
1200.00, 1471.36    12.5 / 36.5    1.1 / 46.8    1.7 / 43.7    0.7 / 46.4    5.9 / 47.3
1600.00, 1471.36    12.5 / 36.5    1.1 / 46.7    1.6 / 43.7    0.6 / 46.4    6.0 / 46.7
2000.00, 1471.36    17.3 / 36.7    7.3 / 42.9    8.6 / 41.9    6.4 / 44.9    8.6 / 46.4
2400.00, 1471.36    26.5 / 37.3   22.4 / 39.8   26.6 / 42.5   24.7 / 45.0   17.9 / 46.5
2607.04, 1471.36    28.6 / 37.5   28.9 / 41.0   33.4 / 44.3   32.6 / 46.2   21.2 / 46.5
================== ============= ============= ============= ============= =============

Fill and timing
---------------

OpenRCX, which makes the flow's parasitics and sign-off's, leaves fill out. ``make`` extracted the filled
database with ``flow/extract.tcl`` (``CHECKPOINT=10_fill``), and the three SPEF files equal the release's
apart from the date in their headers. Sign-off's own extraction is the same tool, so its timing of the filled
database equals the release's too, and nothing in sign-off shows the fill's capacitance.

To bound the effect, ``make fill-timing`` builds a scratch copy of the filled database in which every fill
shape is a wire of a grounded net (``eco/fill_grounded.tcl``), extracts it with the same script, and times
both sets of parasitics with ``eco/fill_timing.tcl`` (one corner and one mode a session, propagated clocks,
5% derates). Grounded fill takes each wire's coupling to it fully to ground, while floating fill couples in
series with its own capacitance to the other wires and the substrate, so the real effect is smaller than this
bound. With the keep-out, the grounded copy raised the total capacitance of the 66,148 extracted nets by
13.4% at the typical corner (740.2 to 839.1 pF; median net +10.0%, 99th percentile +41.9%). Without the
keep-out it had been 14.4%.

The script sets up ports and clocks more simply than sign-off, so its slacks are lower than sign-off's. The
bound is therefore given as a change, next to sign-off's slack of the release database:

============ ======== ============= ================ ================ ======================
Mode, corner Check    Sign-off      Script, no fill  Script, grounded Bound on the change
============ ======== ============= ================ ================ ======================
func, slow   setup    +0.508 ns     +0.342 ns        +0.243 ns        -0.099 ns
func, slow   hold     +0.291 ns     +0.260 ns        +0.213 ns        -0.047 ns
func, fast   setup    +3.836 ns     +3.761 ns        +3.726 ns        -0.035 ns
func, fast   hold     +0.067 ns     +0.044 ns        +0.030 ns        -0.014 ns
shift, slow  setup    +2.664 ns     +2.549 ns        +2.060 ns        -0.489 ns
shift, fast  setup    +7.427 ns     +7.359 ns        +7.211 ns        -0.148 ns
============ ======== ============= ================ ================ ======================

Hold in the shift mode moves as in the functional mode (the same worst paths). The worst setup path stays
``g_bank[7].u_bank.hold`` to ``u_crossbar.xbar_payload[55]``. Hold grows worse, most likely because the clock
nets, which the keep-out leaves alone, gain capacitance and shift the clock arrivals. With every change at most this bound,
sign-off's slack with the fill present stays at least +0.409 ns for setup and +0.053 ns for hold at the fast
corner. The effect of floating fill itself was not computed, and stays open.

Sign-off of the filled database
-------------------------------

``signoff/backprojector_fill.toml`` is the release configuration with the filled database and GDS as its
files, the same locked limits, and a ``[frozen]`` table whose start is the release database. It keeps the ports,
netlist, clock tree, placement, base layers, pins, pin order and outline, holds every wire and via layer from
Metal1 to TopMetal2 to the release, and allows fill as the one change (``except = ["fill"]``). Its
``decks.density`` stays off (the default). The memory of the machine was held for the release's sign-off
during these runs, so no whole sign-off run and no sign-off DRC were started then. Parts of sign-off ran with
``--only``, each with its own ``--out`` under ``build/signoff``:

================== ================================= ======================================== ======= ========
``--out``          ``--only``                        Result                                   Time    Peak
================== ================================= ======================================== ======= ========
fill_layout        frozen, routing, antenna          antenna 1 of 1 and routing 6 of 6        555 s   6.0 GB
                                                     passed; frozen failed with ``layer/
                                                     Metal1: 1 changes: fill`` and the like,
                                                     while the table named the filled layers
                                                     without the fill exception
fill_timing        frozen, slack                     frozen 22 of 22 and slack 39 of 39       346 s   2.9 GB
                                                     passed
fill_grid          placement, grid, macros           3 of 3, 7 of 7 and 7 of 7 passed         140 s   1.2 GB
fill_timing_group  corners, parasitics, clocks,      every item passed (12, 3, 16, 19, 21,    745 s   1.9 GB
                   electrical, sdc, constrained,     19 and 3)
                   exceptions
fill_lvs           lvs                               10 of 10 passed                          1,032 s 8.0 GB
fill_power         power, ir                         4 of 4 and 2 of 2 passed, 127.43 mW and  529 s   3.2 GB
                                                     0.066% drop, as in the release
fill_function      lock, design, size, structure,    every check passed (1, 14, 2, 7, 6, 3,   1,153 s n/a
                   crossings, equiv, bench,          16, 4, 24, 7 and 2 items), with the
                   coverage, mutants, gatesim, rtl,  release's coverage and mutant figures;
                   goals                             goals passed the two bench figures and
                                                     failed on the two areas, which only the
                                                     placement check measures, left out here
================== ================================= ======================================== ======= ========

The ``fill_function`` run, ``-j 4``, went from 03:59 to 04:20 on 2026-12-21, beside the DRC run in the next section.

The routing check traces all wires, vias, pins and fill, so it also found no short between a fill shape and a
net or an SRAM's obstruction. The layout that sign-off's LVS gave Magic (``lvs/extracted.gds``) holds no
shape on a fill datatype, so LVS compared the block without its fill, and the routing check is what shows
that the fill touches no net. The slack check's figures equal the release's, because its extraction leaves the
fill out as well: setup +0.508 ns and hold +0.067 ns at the worst corners, the worst setup path
``g_bank[7].u_bank.hold`` to ``u_crossbar.xbar_payload[55]``.

The kit's DRC deck ran on the filled GDS for the fill tables of its main rules, outside sign-off:
``run_drc.py --table=metalnfiller --table=topmetal1filler --table=offgrid --no_density --disable_extra_rules``
(02:16 to 02:34, 1,068 s, 3.7 GB) ended with ``KLayout DRC Check Passed: No DRC violations detected`` and an
empty report. It covers MnFil.c and MnFil.a2 on every metal, TM1Fil.c and TM1Fil.a1, and the grid of every
fill layer. The extra rules (MnFil.a1, MnFil.b, MnFil.d, TM1Fil.a, TM1Fil.b, TM1Fil.d) and the other tables
were left out of that run; sign-off's DRC ran them later (Sign-off DRC with the density rules, below).

Own checks of the ECO
---------------------

==================================== ============================================================ =========
Target                               Result                                                       Time
==================================== ============================================================ =========
``make check-fill-time``             ``fill stage: 151 s``, within the 30 minutes (03:01)         1 s
``make check-density``               passed (above)                                               18 min
``make check-density-selftest``      the unfilled GDS failed on 149 windows, each of the five     28 min
                                     expected lines among them (02:56 to 03:24)
``make fill-views``                  every view rebuilt and read back as for the release, and     24 min
                                     ``check_cover.py`` found every metal shape of the GDS under
                                     the abstract's obstructions (0, 0 to 3,407.04, 2,271.36 um
                                     on each layer); last run 03:01 to 03:25, beside other jobs
``make check-fill-cover-selftest``   the release's abstract failed on the filled GDS, with 1,003  325 s
                                     to 2,250 shapes a layer in x = 3,393.3 to 3,405.5 um
``make fill-timing``                 the table under Fill and timing                              8 min
==================================== ============================================================ =========

The SRAM keep-out of ``eco/fill.tcl`` was seen to fail once: with one 1 x 1 um Metal4 fill shape planted in
the middle of an SRAM of the release database and the script's keep-out lines run on it, it stopped with
``1 fill shapes lie within 0.42 um of an SRAM on its obstructed layers``.

The runs above used release 1.0's views. Once the late and early models of release 1.1 were merged,
``make fill-views THREADS=2 -j2`` ran again on copies of the filled database and parasitics (2026-12-21, 03:45
to 03:58): the twelve models of the filled block agree with its own port timing within the same 0.0025 ns as
the release's in both modes at three corners (``runs/views_readback.rst``), since the extraction leaves the fill
out and the parasitics are the release's. The abstract has the release's 345 signal pins and 2 supply pins, and
``check_cover.py`` passed again.

Sign-off DRC with the density rules
-----------------------------------

``signoff/backprojector_fill_density.toml`` includes the ECO's configuration and turns on the kit's density
rules, which the ECO's own configuration leaves off. ``signoff run signoff/backprojector_fill_density.toml
--only drc --out build/signoff/fill_density`` ran on 2026-12-21 from 03:59 to 05:12 (4,274 s) on copies of the
filled database and GDS, with the main and the extra rules, since it is no release. The GDS matched the
database (0 shapes missing, 0 cells different), and the deck ran 862 KLayout rules and the density table.
Only two rules failed, both global density rules, with the command's own lines::

   FAIL  drc          3 of 5 items passed, 4274 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1703.52, 1135.68) in backprojector
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1703.52, 1135.68) in backprojector

AFil.g fails because the ECO changes no base layer, so Activ stays at the release's 32.5%, and TM2.c because
TopMetal2 is the chip's layer and the block draws nothing on it. Both are sums over the whole chip. Every other
rule of the main and extra decks, the front-end, back-end and well tables, the fill rules (MnFil.a1 to
MnFil.k, TM1Fil.a to TM1Fil.d) and every windowed density rule among them, found no marker on the filled GDS.
The density table alone took 1,123 s. With the density rules off, which is the ECO's configuration, the same
run would therefore pass.

Release run of the ECO's configuration
--------------------------------------

``signoff run signoff/backprojector_fill.toml --release --out build/signoff/fill_release`` then ran on the same
copies, 2026-12-21 05:14 to 05:40. Every check passed but one, with the command's own lines::

   PASS  frozen       22 of 22 items passed, 505 s
   PASS  lvs          10 of 10 items passed, 1433 s
   PASS  drc          3 of 3 items passed, 1502 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for backprojector_fill: run once with --record, and commit it
   SIGNOFF FAIL backprojector_fill (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Its DRC ran the main deck alone, as at any release of this size. The figures equal the release's: setup
+0.508 ns, hold +0.067 ns, 127.43 mW, 12,256 line cycles and 0.856 grants per lane.

What was not run
----------------

- A recording run of the ECO's configuration, which writes its rows into ``runs/signoff.csv`` and which the
  release run needs before it can pass.
- ``make signoff-fill`` as a whole, and a clean ``make signoff`` that rebuilds the release database and then
  the ECO. ``make signoff`` now calls ``signoff-fill`` last.
- The floating fill's own effect on timing. Only the grounded bound was computed, and no tool at hand extracts
  floating fill.
