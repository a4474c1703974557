Fill: the kit's filler on the signed-off layout
===============================================

The block has no metal or active fill, so the kit's density rules fail on it alone. This run puts the kit's
own filler on a copy of run 7's GDS (``9_final.gds`` of commit 8c18c87, byte for byte run 6b's final database),
checks the result with the kit's density and DRC decks, and collects the facts for deciding whether the block
ships filled or the chip's fill covers it. It ran on 2026-12-20 from 15:35 with KLayout 0.30.8, on one to four
threads. Nothing in the repository's flow or views was changed by it.

Running the kit's filler
------------------------

The kit installs ``filler.py`` with three macros in KLayout's DRC language, one for Activ and GatPoly, one for
Metal1 to Metal5 and one for TopMetal1 and TopMetal2. Every macro fills the holes of the EdgeSeal layer (39/0)
and nothing else, so it expects a chip inside its seal ring. The block has no EdgeSeal shape. On a
250 x 250 um corner of the block, cut out as its own layout, the filler as installed ran to the end and wrote
a layout without a single fill cell.

To fill the block we added a temporary EdgeSeal frame to a copy of the GDS, whose hole is the die inset by
3 um. The inset is the largest fill-to-metal space of the kit (TM1Fil.c, 3 um), so a shape of the chip just
outside the block's edge can never come too close to the block's fill on any layer. The filler then ran as the
kit intends, in batch mode with the kit's technology:

.. code-block:: sh

   export PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
   klayout -b -n sg13g2 -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py \
       -rd output_file=filled_raw.gds framed.gds

Note that ``filler.py`` builds the path of its macros from ``PDK``, which must name the IHP kit. In batch mode
the metal macro uses its default distances (1.5 um on Metal1 and Metal2, 2.0 um above) because the dialog that
sets them only opens in the GUI.

A short post-processing script then removed the frame and the TopMetal2 fill. TopMetal2 belongs to the chip,
which runs its straps across the block, and the block's abstract leaves it free. The same script checked that
every fill cell is placed in the top cell only, that the fill cells hold shapes on datatype 22 only, and that
every original cell keeps its instances and the same number of shapes on every layer. It failed, as it should, on the unframed
corner output (no frame, no fill cells) and on a copy of the framed corner output with a Metal1 drawing shape
added to a fill cell and one Metal2 shape deleted from the top cell.

=============================== ================= ===============
Step                            Wall time         Peak memory
=============================== ================= ===============
filler, Activ and GatPoly       about 40 min      23.2 GB
filler, metals and top metals   about 2 min       (same process)
post-processing                 42 s              1.1 GB
kit density deck, 2 threads     23 min 14 s       1.9 GB
=============================== ================= ===============

The filler runs flat on one thread. The filled GDS is 110.3 MB against 104.1 MB.

====================== ============ ================ ============================
Fill cell              Placed       Shape (um)       Pitch (um)
====================== ============ ================ ============================
``Act_FILL_CELL``      11,578       3.4 x 3.4        5.0, rows staggered
``GatP_FILL_CELL``     11,578       5.0 x 1.4        10.0 x 2.5
``Met1_M_FILL_CELL``   11,621       3.5 x 3.5        5.0
``Met1_S_FILL_CELL``   12,714       1.0 x 1.0        2.5
``Met2_M_FILL_CELL``   76,668       3.5 x 3.5        5.0
``Met2_S_FILL_CELL``   98,716       1.0 x 1.0        2.5
``Met3_M_FILL_CELL``   49,595       4.0 x 4.0        6.0
``Met3_S_FILL_CELL``   44,965       1.0 x 1.0        3.0
``Met4_M_FILL_CELL``   73,846       4.0 x 4.0        6.0
``Met4_S_FILL_CELL``   101,180      1.0 x 1.0        3.0
``Met5_M_FILL_CELL``   74,529       4.0 x 4.0        6.0
``Met5_S_FILL_CELL``   124,893      1.0 x 1.0        3.0
``TM1_FILL_CELL``      44,032       5.0 x 10.0       8.05 x 13.05
``TM2_FILL_CELL``      72,412       5.0 x 10.0       removed
====================== ============ ================ ============================

Density
-------

The kit's density deck (``run_drc.py --density_only``) takes the layout's extent as the chip area when there is
no prBoundary on 189/0, which here is the die, 7,738,614 um2. Its global rules compare each layer's total over
that area with the limits below. Its windowed rules look at 800 x 800 um windows stepped by 400 um, 40 windows
over the die: AFil.g2 and AFil.g3 ask for 25% to 65% of Activ in every window, MnFil.h and MnFil.k for 25% to
75% of each of Metal1 to Metal5. Drawing and fill shapes count alike.

The figures before fill are from the same deck on run 6b's GDS (2026-12-20, 12:42), and after fill from
``run_drc.py --path=filled.gds --topcell=backprojector --density_only --density_thr=2 --mp=1``
(2026-12-20, 16:19).

========== ======== ======= ============= ==================================
Layer      Before   After   Global rule   After fill
========== ======== ======= ============= ==================================
Activ      32.52%   34.25%  35% to 55%    fails AFil.g
GatPoly    25.18%   26.23%  at least 15%  passes
Metal1     23.49%   25.49%  35% to 60%    fails M1.j
Metal2     15.08%   28.49%  35% to 60%    fails M2.j
Metal3     18.33%   29.16%  35% to 60%    fails M3.j
Metal4     15.06%   31.64%  35% to 60%    fails M4.j
Metal5     13.30%   30.32%  35% to 60%    fails M5.j
TopMetal1  10.44%   38.89%  25% to 70%    passes
TopMetal2  0.00%    0.00%   25% to 70%    fails TM2.c (the chip's layer)
========== ======== ======= ============= ==================================

Note that TM2.c fails on the unfilled block as well, and that the integration notes leave TopMetal2 out of
their table.

Failing windows, as the number of windows under the 25% minimum and the lowest coverage among them. No window
fails AFil.g2, AFil.g3 or any MnFil.k, before or after fill.

======= ================= =================
Rule    Before            After
======= ================= =================
M1Fil.h 20, lowest 12.5%  18, lowest 14.2%
M2Fil.h 32, lowest 1.1%   15, lowest 11.6%
M3Fil.h 28, lowest 1.5%   14, lowest 14.3%
M4Fil.h 29, lowest 0.6%   13, lowest 13.1%
M5Fil.h 40, lowest 5.9%   8, lowest 19.2%
======= ================= =================

Before fill every one of the 40 windows failed on at least one metal; after fill 25 still do. The failing
windows lie over the standard-cell area between the two SRAM columns, from x = 400 to 2,800 um. The lowest,
11.6% on Metal2, is the window from (800, 400) to (1,600, 1,200) um.

The metals stay low because the kit's pattern is coarse for a routed block. The squares sit on a fixed grid,
the 1 um squares every 2.5 or 3.0 um and the large ones every 5 or 6 um, and every square keeps 0.42 um from
the wires, so a gap between two wires takes a square only where a grid point happens to fall. In a
100 x 100 um box of the core at (1,500, 900) um, 72% of the Metal4 area lies farther than 0.42 um from a wire,
yet the filler covered 3.7% of it.

The metal macro's dialog accepts distances down to 0.42 um. To see what that gives, we ran a copy of the
macro with every distance set to 0.42 um on an 800 x 800 um window of the core cut out at (1,300, 700) um
(2026-12-20, 17:46, 35 s). The kit's own macro reaches the first column below in that window and the copy the
second:

========== ============ ==================
Layer      Default      0.42 um distances
========== ============ ==================
Metal1     24.7%        31.5%
Metal2     13.2%        24.9%
Metal3     15.7%        23.6%
Metal4     13.0%        37.3%
Metal5     18.2%        37.6%
========== ============ ==================

So even at its smallest distances the kit's filler leaves Metal2 and Metal3 just under the 25% of a window
over the densest logic. The kit's DRC deck, main and extra rules without density, gives that window exactly the
same markers with the 0.42 um fill as without any fill (all of them where the cut crosses shapes at the
window's edge), so the smaller distances break no rule there.

Activ
-----

The kit's Activ fill cannot reach 35% on the block. Its squares are 3.4 um wide and must keep 1.0 um from
every NWell edge (AFil.d), 0.42 um from Activ and 1.1 um from GatPoly and Cont. In the standard-cell rows the
merged NWell bands are 4.07 um high with 3.48 um between them, which leaves 2.07 um and 1.49 um of height for
a square, so no square fits anywhere in the rows. The Activ filler keeps no space to pSD or to the cell
outlines (it reads the digital boundary layer but does not use it), and the GatPoly filler keeps 1.1 um from
pSD and from NWell edges, so it finds no room in the rows either. The filler cells do not help, because they are not
empty: ``sg13g2_fill_8`` holds 4.18 um2 of Activ (its well taps under the rails) and 5.23 um2 of GatPoly within
its 3.84 x 3.78 um outline. The Activ fill that was placed, 133,842 um2, lies in the 30 um margin between the
core and the die (115,682 um2) and in the space around the SRAMs (18,155 um2), so Activ rises from 32.52% to
34.25%. Reaching 35% takes another 58,200 um2.

Decap cells in place of filler cells would close the gap. Per micron of row, ``sg13g2_decap_8`` holds 1.59 um2
of Activ and ``sg13g2_fill_8`` 1.09 um2 (areas within the cell outline, from the kit's cell GDS):

======================== ====== ========= ==========================
Cell                     Width  Activ um2 Activ in the cell outline
======================== ====== ========= ==========================
``sg13g2_fill_8``        3.84   4.18      29%
``sg13g2_fill_4``        1.92   1.91      26%
``sg13g2_decap_8``       3.36   5.35      42%
``sg13g2_decap_4``       1.92   2.96      41%
======================== ====== ========= ==========================

Run 7 holds 237,311 ``fill_8``, 19,487 ``fill_4``, 21,895 ``fill_2`` and 22,425 ``fill_1``. Placing a
``decap_8`` and a ``fill_1`` on every ``fill_8`` site and a ``decap_4`` on every ``fill_4`` site adds about
366,700 um2 of Activ, which gives 37.3% without the Activ fill and 39.0% with it. Without the Activ fill, 35%
needs 192,100 um2 more, a little over half of the ``fill_8`` sites. This is an estimate from cell areas and
the instance counts, not a run of the flow. The decaps would add about 0.2 mW of leakage at the typical corner
(0.79 nW per ``decap_8``), against the block's 127 mW in run 7's sign-off. They hold MOS devices, so the netlist that LVS compares
must list them, and the flow's fill step and the whole sign-off would have to run again.

DRC and LVS
-----------

The kit's DRC deck without its density rules ran on the filled GDS through ``run_drc.py --no_density`` in
two parts, each with two processes of one thread. The first, ``--mp=2 --density_thr=1``, ran the 14 FEOL tables
(16:19 to 17:42) and the extra rule deck. The second, the same with ``--table`` for each of the 19 BEOL tables
and the ``forbidden``, ``pin``, ``angle`` and ``offgrid`` tables, ran from 16:45 to 17:50 (1 h 05 min, 10.8 GB
at most). We stopped the first part's table worker when it reached the BEOL tables that the second part had
already checked.

All 37 tables came back without a marker. They include the fill rules of the main set (AFil.c, AFil.c1,
AFil.d, AFil.e, AFil.j, GFil.d, GFil.e, GFil.i, MnFil.c and MnFil.a2 on every metal, TM1Fil.c and TM1Fil.a1)
and every metal, via, off-grid and angle rule.

The kit's extra rule deck did not finish on the whole filled GDS. Its first run, in deep mode beside the
FEOL tables from 16:19, was stopped at 18:57 to free memory for a sign-off run on the same machine. A second
run, flat on one thread from 19:16, had used 18 GB and 80 minutes without finishing any rule when this record
was written, and was stopped. On the whole filled block the extra rules, among them the extra fill rules, are
therefore not checked.

On the two clips the extra deck did run to the end. On the 250 um corner with the kit's own fill and on the
800 um core window with the 0.42 um metal fill, every rule gave the same number of markers with and without
the fill, including the extra fill rules (AFil.a, AFil.b, GFil.a to GFil.c, MnFil.a1, MnFil.b, MnFil.d,
TM1Fil.a, TM1Fil.b). The markers on the clips all come from cutting the layout.

The fill shapes are on datatype 22 of each layer (1/22, 5/22, 8/22, 10/22, 30/22, 50/22, 67/22, 126/22).
Neither LVS set of the kit ignores them. The kit's KLayout LVS joins each filler layer with its drawing layer,
and it keeps GatPoly fill out of transistor recognition. The Magic technology that the sign-off extraction
reads takes the same datatypes as fill types of Activ, GatPoly and the metals, which connect to the drawn
layer they touch. Every fill shape keeps its space to the drawn shapes, so each one becomes a floating net
without a device or a pin, which the comparison has nothing to match against. The GatPoly fill bars cross the Activ fill
squares by the kit's design (11,578 pairs, 4.76 um2 each), and neither rule set forms a transistor from
them.

To check this on a layout, we extracted the 250 x 250 um corner of the block with Magic and the kit's
technology, once without and once with the fill (390 crossed pairs and every metal's fill), and compared the
two netlists with Netgen and the kit's setup. Both hold 576 devices (cell instances) on 734 nets, and Netgen
reports that the circuits match uniquely. The filled block as a whole was not run through LVS.

Metal fill at the smallest distance
-----------------------------------

The metal macro takes its distances from the dialog only, so for this run a small wrapper set the macro's
distance table to 0.42 um on Metal1 to Metal5 and ran the kit's macro otherwise unchanged (2026-12-20, 17:41 to
18:19). A fill of the whole block at this distance ran for 26 minutes on one thread (peak 4.2 GB) and was still
in Metal2, so it was stopped. We filled each of the 40 density windows as its own framed layout instead, each in
under 71 s and 1.6 GB. At the batch distances, a window filled this way holds exactly the fill shapes of the
whole-block run. The densities below add the fill area to the density deck's figures for the unfilled block,
and the same sum on the earlier fill agrees with the deck to 0.001 points. The kit's density deck was not run on
a 0.42 um fill.

========== ========== ================= ============ ==========================
Layer      No fill    Batch distances   0.42 um      Windows under 25%, 0.42 um
========== ========== ================= ============ ==========================
Metal1     23.49%     25.49%            33.38%       none
Metal2     15.08%     28.49%            41.58%       3, lowest 21.7%
Metal3     18.33%     29.16%            42.14%       5, lowest 21.5%
Metal4     15.06%     31.64%            55.28%       none
Metal5     13.30%     30.32%            54.04%       none
========== ========== ================= ============ ==========================

At 0.42 um five windows still fail MnFil.h, all on Metal3 and three of them also on Metal2, both lowest in the
window from (800, 400) to (1,600, 1,200) um. Globally only M1.j still fails. MnFil.k (at most 75%) was not
checked for windows that already passed MnFil.h before fill. Among the windows that failed before fill, the
highest after fill is 65.2% on Metal4.

Facts for the decision
----------------------

- The kit's filler as installed fills a chip inside its seal ring. Run on the chip, it fills the block's area
  as well, from the same shapes, unless the block carries no-fill layers, which it does not. On the block alone
  it needs the temporary frame described above.
- With the kit's own fill the block still fails six global rules (AFil.g, M1.j to M5.j) and, for TopMetal2,
  TM2.c, and 25 of its 40 windows fail MnFil.h. So the chip's density check is needed whichever way it goes,
  and the block's windows stay under 25% with this filler in either case.
- With the metal macro's smallest distances (0.42 um), which its batch mode does not offer, one core window
  rose to 31.5% on Metal1 and 37% on Metal4 and Metal5, but stayed at 24.9% on Metal2 and 23.6% on Metal3,
  without a new DRC marker. Over all 40 windows at that distance, five stay under 25% on Metal3 and three of
  them on Metal2 (previous section). So the windows over the densest logic miss MnFil.h on Metal2 and Metal3
  with the kit's filler at either setting, whether the block or the chip runs it.
- The global rules are defined over the whole chip, so the chip can make up the block's shortfall elsewhere
  for Activ and the metals. The windowed rules depend only on what lies in each 800 um window, so over the
  block they are met only by fill inside the block's area, whoever places it.
- The block's abstract obstructs Metal1 to TopMetal1 from x = 0 to 3,393.3 um only, and the unfilled block has
  no metal in the 13.74 um strip up to its east edge. The fill puts 729 to 1,793 shapes a layer (Metal1 to
  Metal5) into that strip, so a filled block needs a new abstract, or fill kept out of the strip.
- TopMetal2 fill must stay out of the block. Fill also lands inside the SRAMs' outlines, 54,230 um2 on Metal4
  (the SRAM's top obstructed layer), 197,787 um2 on Metal5 and 608,689 um2 on TopMetal1, and almost none below
  Metal4.
- The sign-off extraction, timing and DRC of run 7 are without fill. A filled block means a new extraction,
  timing and DRC run of the filled database, and a new GDS view. Fill left to the chip means the chip must time
  the block with its fill included, and the block's own figures do not cover that.
- The filler needs about 42 minutes and 23 GB on the block's area alone, flat on one thread.

Recommendation: leave the fill to the chip, and say so in the integration notes together with the window
figures above. The kit's filler is built for the sealed chip, and on the block alone it neither passes the
density rules nor removes the chip's density check, while a filled block would need a new abstract, a
TopMetal2 exception and a repeat of run 7's sign-off. If the chip cannot reach 35% Activ from its own area,
decap cells in the block's fill step are the way to raise the block's Activ, and they would need that repeat
as well.

The block ships without fill, and the chip fills it. The integration notes give the reasons, these figures and
what the chip must do.

What was not done
-----------------

- LVS was not run on the filled block, only on the corner clip described above.
- Timing with the fill's capacitance was not extracted or run.
- The 0.42 um metal fill was made window by window, not on the whole block at once, and the kit's density deck
  was not run on it.
- The kit's extra rule deck was not run to the end on the whole filled block.
- The decap figures are an estimate and were not built.
