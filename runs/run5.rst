Run 5: the sign-off candidate
=============================

Run: ``make views THREADS=8`` in a clean checkout of commit 422cdc4, on the synthesis, floorplan and power grid
of run 4 (the same RTL and scripts), 2026-12-20 06:21 to 07:58. Placement 06:21 to 06:26, clock tree to 06:33,
global route to 06:45, detailed route to 07:31, ECO to 07:54, then fill, GDS, extraction and the views. The
sign-off run was ``signoff run signoff/backprojector.toml -j 6 --record`` in a clean checkout of commit cafd284
with this build, from 08:08. The stage logs and reports are kept in ``build/flow/saved/run5`` of that build.

Run 5 carries the fixes for what a first sign-off pass on run 3's routed database had shown, and what run 4
then showed again: SRAM ``DOUT`` pins loaded with up to 97 fF (limit 64), SRAM address and data inputs at
0.67 to 0.73 ns of slew (limit 0.595) behind hold delay cells, 193 ports with no buffer, and split clock buffers
named as their own nets, which Yosys refuses.

- Each read data register is moved after global placement to the band of rows outside its SRAM's pin edge,
  level with its ``DOUT`` pin (256 registers), as the plan places them. Global placement had pulled them up to
  300 um toward the bank logic.
- ``buffer_ports`` puts a buffer on every port but the clocks (150 inputs, 187 outputs).
- Electrical repair runs with 20% slew and capacitance margins at placement, clock tree and global route, since
  the slow corner's extracted capacitance is 1.12 times nominal, and once more after each hold repair.
- The split clock buffers carry a ``_buffer`` suffix; the final stage renames any cell that still shares a net's
  name.

Stages
------

Worst slack at the slow corner for setup, at both corners for hold, from the flow's stage reports.

=============================== ====== ====== ========= ========= ======== =========================
Stage                           WNS ns TNS ns Hold slow Hold fast Overflow Cell area um2 (util)
=============================== ====== ====== ========= ========= ======== =========================
placement                       +0.412 0.000  -0.464    n/a       n/a      1,362,136 (47%)
clock tree, before repair       +0.172 0.000  -0.822    -0.352    n/a      1,423,089 (48%)
clock tree                      +0.137 0.000  +0.155    +0.091    n/a      1,441,944 (48%)
global route, before repair     -0.821 -4.142 -0.078    -0.152    0        1,441,944 (48%)
global route                    +0.003 0.000  +0.119    +0.068    0        1,444,656 (48%)
routed and extracted, pre-ECO   +0.483 0.000  +0.048    -0.093    n/a      1,444,825 (48%)
=============================== ====== ====== ========= ========= ======== =========================

Global routing had no overflow on any layer (6,347,455 um of wire). Its antenna repair put in 189 jumpers and
107 diodes and ended with none. Detailed routing went from 16,485 violations to 0 in seven passes, and two rounds
of antenna repair (20 nets, then 1) left none. The ECO found 23 hold misses at the fast corner on the extracted
parasitics, inserted 24 hold buffers and 6 buffers for slew and fanout, and routed 59 nets again to 0
violations. Fill placed 301,103 cells. The extracted slow setup slack before the ECO, +0.483 ns, is 0.48 ns
better than at global route, as in run 4.

Sign-off of run 5
-----------------

Worst slack from the sign-off's own timing (``timing/*/*/sta.tsv``), in ns:

===== ========================== ===================== ======================
Mode  Corner                     Setup                 Hold
===== ========================== ===================== ======================
func  slow_1p08V_125C            +0.605                +0.274
func  typ_1p20V_25C              +2.727                +0.152
func  fast_1p32V_m40C            +3.842                +0.063
shift slow_1p08V_125C            +2.664                +0.274
shift fast_1p32V_m40C            +7.427                +0.063
===== ========================== ===================== ======================

The checks that had reported by 09:10 were lock, design, size, structure, equiv, crossings,
placement, antenna, parasitics, corners, slack (39 of 39), bench (16 of 16), power, exceptions, constrained,
clocks, sdc, routing, coverage, grid, macros, ir (0.07% on VDD and 0.05% on VSS, over the 170 TopMetal1 supply
pin shapes of each rail), gatesim (24 of 24), rtl (7 of 7; 85 of 39,824 compare points rest on 20,000 random
cycles rather than a proof), mutants (survivors 4, 10, 13, 20, 96 and 101, as in ``runs/bench_mutants.rst``)
and electrical. All passed except electrical (17 of 19):

::

   fail slew/func/slow_1p08V_125C: 2 pins over; worst g_bank[6].u_bank.u_sram.u_macro/B_ADDR[8] 0.6057 ns
        (at most 0.5952), g_bank[2].u_bank.u_sram.u_macro/B_ADDR[8] 0.5959 ns (at most 0.5952)
   fail slew/shift/slow_1p08V_125C: the same two pins

DRC and LVS had not reported at 09:10. LVS had extracted the layout (08:14 to 08:29) and not yet compared it.
Of the DRC decks, the main front-end and back-end decks, the well deck and two further decks had finished with
no item in their reports (``drc/*.lyrdb``), and four decks were still running.

Run 5b: the ECO of commit e1c8818
---------------------------------

Run 5's only electrical miss was two SRAM address pins, ``g_bank[6]`` and ``g_bank[2]`` ``B_ADDR[8]``, at 0.606
and 0.596 ns of slew against 0.595, each driven by a hold delay cell (``sg13g2_dlygate4sd3_1``) 230 um away. The
ECO stage now moves every delay cell that drives an SRAM input from farther than 20 um to the band of rows
outside the macro's pin edge, level with its pin. Run 5b is ``make views THREADS=8`` in a clean checkout of
e1c8818 on copies of run 5's databases up to the routed one (08:15 to 08:45): the changed ECO script is the only
changed input, so the ECO and later stages ran again. It moved 127 delay cells and routed 311 nets again to 0
violations, after one antenna round of 27 nets.

Its sign-off run (``signoff run signoff/backprojector.toml -j 6 --record`` in a clean checkout of e1c8818, from
08:46) had passed, at 09:20: lock, design, size, structure, equiv, bench, crossings, placement, coverage,
antenna, parasitics, corners, slack (39 of 39), electrical (19 of 19), power, exceptions, clocks, constrained,
sdc, grid, lvs (10 of 10), routing, ir (0.07% on VDD, 0.05% on VSS), and by 09:31 macros, gatesim (24 of 24)
and rtl (7 of 7), and by 09:41 mutants. DRC (three decks), goals and the record were still running. Worst slack is
+0.605 ns for setup at the slow corner and +0.189 ns (slow) and +0.062 ns (fast) for hold, in both modes. The own
checks on run 5b's final database passed the scan shift and reset checks, and measured the same tree figures
within 4 ps (``clk`` spread 0.614 ns slow, 0.284 ns fast; ``lite_clk`` +0.147 and +0.049 ns).

Own checks on the final database
--------------------------------

``make -k check-scan check-reset-x measure CHECK_ODB=build/flow/9_final.odb
CHECK_SPEF=build/flow/parasitics/9_final_CORNER.spef`` in the same build, 07:58 to 08:08:

- Scan shift: 16 chains flushed, every bit out as shifted in. Passed.
- Four-state reset simulation of the final netlist in Icarus: no control output unknown in the 2,000 cycles
  after release. Passed.
- Measurements, at each corner on the extracted parasitics without derates:

  =================================== =========================== ==================
  Target                              Measured                    Limit
  =================================== =========================== ==================
  die outline                         3,407.04 x 2,271.36 um      3:2, long edge south
  utilization at the floorplan        46.0%                       46% within 2 points
  clk spread at the flip-flops, slow  0.618 ns (2.171 to 2.789)   at most 0.5 ns
  clk spread, fast                    0.286 ns (0.911 to 1.198)   at most 0.5 ns
  lite_clk minus clk, slow            +0.147 ns                   within 0.15 ns
  lite_clk minus clk, fast            +0.049 ns                   within 0.15 ns
  grant-to-write latency              6 cycles                    at most 7
  =================================== =========================== ==================

  The ``clk`` spread at the slow corner is missed by 0.118 ns. The latest flip-flops are the read data
  registers, which now stand at the SRAM pin edges, on the outermost leaves of the tree. The tree builder
  balanced them on placement estimates, which put the tree's mean arrival at 2.92 ns against 2.46 ns extracted.
  Timing is met with this spread (see the sign-off excerpt), so the miss is in the tree's own target. The
  ``lite_clk`` balance passes at both corners, where run 4 missed it by 0.118 ns at the slow corner; the
  difference between the runs comes from the tree, not from a change in the chain.
