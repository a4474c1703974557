Runs 6, 6b and 7: the whole flow from a clean checkout, and the clock trim
==========================================================================

Run 6 is ``make signoff THREADS=8 RECORD="-j 6 --record"`` in a clean checkout of commit 29eb739 with an empty
build folder, 2026-12-20 from 10:07: synthesis to 10:08, floorplan and power grid to 10:08, placement to 10:13,
clock tree to 10:17, global route to 10:26, detailed route to 10:51, ECO to 11:06, then fill, GDS, extraction and
the views to 11:09, the own checks to about 11:18 and the sign-off run from then. It is the first run of the
whole target in one piece, and it rebuilt run 5b's database exactly: every stage figure and every sign-off slack
below equals run 5b's.

Run 6b is ``make signoff THREADS=6 RECORD="-j 6 --record"`` in a clean checkout of commit 8c18c87, on copies of
run 6's databases up to the routed one and its extracted parasitics. The new clock trim in the ECO stage is
the only changed stage input, so the ECO and every later stage ran again (11:07 to 11:23), followed by the own
checks and the sign-off run. The checkout also holds the bench's new INIT checks (commit 3f83258).

Stages of run 6
---------------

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

The area column is the standard-cell area, and the utilization counts the SRAMs. Global routing had no overflow
(6,347,455 um of wire), and its antenna repair put in 187 jumpers and 106 diodes. Detailed routing went from
16,485 violations to 0, and two rounds of antenna repair (20 nets, then 1) left none. Run 6's ECO inserted 24
hold buffers and 6 buffers for slew and fanout, moved 127 hold delay cells to their SRAM pins and routed 311
nets again to 0 violations, after one antenna round of 27 nets. Fill placed 301,137 cells.

The clock trim of run 6b
------------------------

Run 6's own measurement found the ``clk`` flip-flops spread over 0.614 ns at the slow corner on extracted
parasitics, against the plan's 0.5 ns, as in run 5b. The per-sink arrivals on run 6's clock tree database
showed where the spread comes from. The latest leaves are at the far corners of the die (around ``g_bank[0]``
and the lower left corner, and along the right edge), and the earliest are the register file's gated branches
(``u_regfile.coeff_clk`` and the view clock gates), one or two levels shallower than the rest. The tree builder
balanced the tree on placement estimates, and the tails are wider than its estimate of them.

The ECO stage now plans the trim from the extracted arrivals at the slow corner. Every subtree whose earliest
flip-flop lies more than 0.4 ns ahead of the latest one gets ``sg13g2_buf_2`` stages in front of its root
buffer, as high in the tree as the latest flip-flop under it allows. A buf_2 in front of a tree buffer added
0.116 ns at the slow corner and 0.050 ns at the fast one on run 6's tree, measured with placement estimates;
the plan counts 0.11 ns a stage. In run 6b the ECO found the flip-flops at 2.280 to 2.931 ns (with the 5% late
derate) and put 18 stages ahead of 10 subtrees. Then its repair inserted 38 hold buffers (24 in run 6) and 6
buffers for slew and fanout, and it routed 365 nets again to 0 violations, after antenna rounds of 32 nets and
1 net. Fill placed 301,118 cells.

========================================== ================== ==================
Measured on the final database             Run 6              Run 6b
========================================== ================== ==================
clk spread, slow                           0.614 ns           0.419 ns
clk arrivals, slow                         2.171 to 2.785 ns  2.372 to 2.791 ns
clk spread, fast                           0.284 ns           0.214 ns
lite_clk minus clk, slow                   +0.147 ns          -0.052 ns
lite_clk minus clk, fast                   +0.049 ns          -0.037 ns
setup slack, func, slow (sign-off)         +0.605 ns          +0.508 ns
hold slack, func, slow (sign-off)          +0.189 ns          +0.291 ns
hold slack, func, fast (sign-off)          +0.062 ns          +0.067 ns
========================================== ================== ==================

The trim costs 0.1 ns of setup. Run 6b's worst setup path runs from ``g_bank[7].u_bank.hold``, whose subtree was
delayed, to ``u_crossbar.xbar_payload[55]`` (+0.508 ns); run 6's worst was the stream output budget
(``m_axis_tready`` to ``u_retire.m_axis_tdata[81]``, +0.605 ns), which is +0.595 ns in run 6b. The mean ``clk``
arrival moved from 2.462 to 2.661 ns at the slow corner, so the ``lite_clk`` tree, which had been the later one,
is now 0.05 ns early.

Own checks on the final databases
---------------------------------

``make signoff`` runs ``check-scan``, ``check-reset-x`` and ``measure`` on ``9_final.odb`` with the extracted
parasitics before the sign-off run. In runs 6 and 6b:

- Scan shift: 16 chains flushed (15 chains of 816 to 818 flip-flops on ``clk``, one of 96 on ``lite_clk``), every
  bit out as shifted in. Passed.
- Four-state reset simulation of the final netlist in Icarus: no control output unknown in the 2,000 cycles
  after release. Passed.
- Measurements: die 3,407.04 x 2,271.36 um (3:2, long edge south), utilization 46.0% at the floorplan and 48.2%
  on the final database, grant-to-write latency 6 cycles, and the tree figures above. Run 6 failed on the
  ``clk`` spread at the slow corner; run 6b passed every target.

Sign-off of runs 6 and 6b
-------------------------

Both sign-off runs were ``signoff run signoff/backprojector.toml -j 6 --record`` (signoff 1.6d) from
``make signoff``, run 6 from about 11:18 and run 6b from about 11:35, side by side. Both ended in
``SIGNOFF OPEN``: 28 checks passed, and the only failing check was ``goals`` on the line budget that
``signoff/pending`` lists. Run 6b's verdict:

::

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed     (0.066% VDD, 0.053% VSS)
   PASS  drc          3 of 3 items passed, 4478 s
           note: density was not checked
   OPEN  goals        2 of 3 items passed
           fail bench_line_cycles: 12256 (at most 11000) [open: ...]
   SIGNOFF OPEN backprojector (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt,
   levels, faults, record

Every other check passed in both runs: lock, design, size, structure, bench (16 of 16), equiv, placement,
antenna, crossings, grid, coverage (99.8% of lines, 99.3% of branches), parasitics, corners, power (127.4 mW),
routing, exceptions, clocks, constrained, sdc, macros, gatesim (24 of 24), rtl (7 of 7; 85 of 39,824 compare
points rest on 20,000 random cycles rather than a proof) and mutants (26 of 30 and 18 of 20, survivors 4, 10,
13, 20, 96 and 101). The DRC ran 862 rules of the kit's main and extra decks without a marker, in 75 minutes
(run 6b) and 82 minutes (run 6). It leaves out the density rules, and the block has no metal or active fill.

Worst slack from the sign-off's own timing (``timing/*/*/sta.tsv``), in ns:

===== ================= ============= ============= ============= =============
Mode  Corner            Setup, run 6  Hold, run 6   Setup, run 6b Hold, run 6b
===== ================= ============= ============= ============= =============
func  slow_1p08V_125C   +0.605        +0.189        +0.508        +0.291
func  typ_1p20V_25C     +2.727        +0.128        +2.720        +0.155
func  fast_1p32V_m40C   +3.842        +0.062        +3.836        +0.067
shift slow_1p08V_125C   +2.664        +0.189        +2.664        +0.292
shift fast_1p32V_m40C   +7.427        +0.062        +7.427        +0.067
===== ================= ============= ============= ============= =============

Run 6b's sign-off wrote its record with ``--record``; run 7's, below, wrote the same figures.

Run 7: the candidate from a clean checkout
------------------------------------------

Run 7 is ``make signoff THREADS=8 RECORD="-j 6 --record"`` in a clean checkout of commit 8c18c87 with an empty
build folder, 2026-12-20 from 12:33: synthesis to 12:33, placement to 12:39, clock tree to 12:43, global route
to 12:51, detailed route to 13:13, ECO to 13:31 and the views to 13:33, then the own checks and the sign-off
run from about 13:38. Its final database is byte for byte the same as run 6b's, although run 6b ran the ECO
and later stages at 6 threads: the ECO found the same arrivals (2.280 to 2.931 ns), put in the same 18 trim
stages and 38 hold buffers, and fill placed the same 301,118 cells. The own checks gave run 6b's figures
(``clk`` spread 0.419 ns slow and 0.214 ns fast, ``lite_clk`` -0.052 and -0.037 ns, scan and reset passed).

Run 7's sign-off ended as run 6b's did: ``SIGNOFF OPEN``, 28 checks passed, ``goals`` open on the pending line
budget, the same slack in every mode and corner, and DRC clean in 72 minutes (4,302 s), again without the
density rules. Its record, ``runs/signoff.csv``, is the same file as run 6b's.
