Run 4: first pass to GDS and a whole sign-off run
==================================================

Run: ``make grt THREADS=8`` at commit 5b63da0 (the ramp filter with its partial products summed a stage
ahead of the accumulator), 2026-12-20 03:54 to 04:35, then ``make route THREADS=8`` (05:14 to 05:37) and
the extraction of the routed database. The first ECO session was lost at 06:20, because ``flow/eco.tcl``
was edited while it ran. The ECO, fill, GDS, extraction and views were then run by hand at 4 threads with the
scripts of commit 544e694, 06:22 to 07:10 (``build/flow/saved/run4``). The sign-off run was
``signoff run signoff/backprojector.toml -j 4 --record`` in a clean checkout of commit 403ed48 with this
build, from 07:10.

Synthesis gave 51,945 cells, 3,103 buffers apart, with 12,365 flip-flops and 1,125,196 um2 of standard-cell
area before scan. The floorplan is that of run 2: die 3,407.04 x 2,271.36 um, core 3,346.56 x 2,207.52 um,
45.98% utilization with flip-flops counted as scan flip-flops.

Stages
------

Worst slack at the slow corner for setup, at both corners for hold, from ``build/flow/reports``. Clocks are
ideal at placement. Up to global route the parasitics are the flow's estimates, and from the ECO on they are
extracted.

=============================== ====== ====== ========= ========= ======== =========================
Stage                           WNS ns TNS ns Hold slow Hold fast Overflow Cell area um2 (util)
=============================== ====== ====== ========= ========= ======== =========================
placement                       +0.400 0.000  -0.349    n/a       n/a      1,359,088 (47%)
clock tree, before repair       +0.126 0.000  -0.570    -0.352    n/a      1,420,398 (48%)
clock tree                      +0.122 0.000  +0.151    +0.065    n/a      1,440,759 (48%)
global route, before repair     -0.814 -4.059 -0.105    -0.054    0        1,440,759 (48%)
global route                    -0.053 -0.060 +0.113    +0.079    0        1,443,321 (48%)
routed and extracted, pre-ECO   +0.529 0.000  -0.141    -0.128    n/a      1,443,626 (48%)
=============================== ====== ====== ========= ========= ======== =========================

The ramp filter's accumulate, at -0.198 ns in run 3, is now two adds, and its worst stage (the sum of the four
partial products) had +0.003 ns at global route in run 5. In run 4 that stage missed by 0.053 ns at global
route and met once extracted. Global routing had no overflow (6,323,544 um of wire). Antenna repair at global
route put 159 jumpers and 138 diodes in, and the electrical repair that follows it left no fanout or
capacitance miss, where run 3 had seven placement buffers over the fanout limit of 8, each loaded with diodes.

Detailed routing went from 17,076 violations after its first pass to 0 after its seventh. Three rounds of antenna repair followed (29, 3 and 1
nets), and one net was still over its ratio after the third. The ECO found 39 hold misses on the extracted
parasitics, inserted 29 hold buffers and 54 buffers for slew, capacitance and fanout, and routed 167 nets again
to 0 violations, with no antenna violation left. Fill placed 301,543 cells.

Sign-off
--------

The run was stopped at 08:15, after 65 minutes, to give its cores to run 5's sign-off, which had reached the
same checks. DRC, gate-level simulation, mutants, the RTL comparison, goals and the record had not reported by
then, so run 4 has no figure for them. What had reported (``build/signoff/full`` of this build)::

   PASS  lock, design, size, equiv, antenna, parasitics, corners, power, placement, grid, macros,
         exceptions, constrained, clocks, sdc, coverage, bench
   PASS  slack        39 of 39 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   FAIL  structure    4 of 6 items passed
         fail constant_output: s_axil_bresp[0], s_axil_rresp[0]
         fail unread_input: s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 19543 crossings with no [[crossing]] entry
   FAIL  electrical   10 of 19 items passed
         fail slew/func/slow_1p08V_125C: 7 pins over; worst g_bank[6].u_bank.u_sram.u_macro/B_DIN[9]
              0.667 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 18 pins over; worst g_bank[1].u_bank.u_sram.u_macro/A_DOUT[19]
              89.33 fF (at most 64)
         fail port_buffers: 193 ports meet logic with no buffer or pad between

Setup and hold were met at every corner and mode on the extracted parasitics. The structure and crossings
misses were in the sign-off configuration, not the design: the response bits that the specification holds at 0
and the ignored byte-offset address bits were not listed, and the two clocks were not declared related and the
resets not listed as reset crossings. With those entries added, both checks passed on this build
(``--only structure,crossings``, ``build/signoff/logic4``, 07:25). The electrical misses are the ones that
run 5 was built to remove.

Own checks on the final database
--------------------------------

``make -k check-scan check-reset-x measure CHECK_ODB=build/flow/9_final.odb
CHECK_SPEF=build/flow/parasitics/9_final_CORNER.spef`` (07:10 to 07:20):

- Scan shift: 16 chains flushed, every bit out as shifted in (chains of 816 to 818 flip-flops on ``clk`` and 96
  on ``lite_clk``). Passed.
- Four-state reset simulation of the final netlist in Icarus: no control output unknown in the 2,000 cycles
  after release. Passed.
- Measurements (die outline 3,407.04 x 2,271.36 um, 3:2, passed), at each corner on the extracted
  parasitics without derates:

  =================================== =========================== ==================
  Target                              Measured                    Limit
  =================================== =========================== ==================
  clk spread at the flip-flops, slow  0.506 ns (2.144 to 2.650)   at most 0.5 ns
  clk spread, fast                    0.181 ns (0.913 to 1.094)   at most 0.5 ns
  lite_clk minus clk, slow            +0.268 ns                   within 0.15 ns
  lite_clk minus clk, fast            +0.087 ns                   within 0.15 ns
  grant-to-write latency              6 cycles                    at most 7
  utilization at the floorplan        46.0%                       46% within 2 points
  =================================== =========================== ==================

  Two targets are missed at the slow corner. The tree was balanced on the placement estimates, which put the
  ``clk`` tree's mean arrival at 2.94 ns (slow) and 1.64 ns (fast). Extracted, it is 2.47 and 1.02 ns, while the
  ``lite_clk`` chain, whose delay is mostly in its buffers, fell far less (2.74 and 1.11 ns). The flow's clock
  wire resistance and capacitance overstate the extracted ones, so the chain has about one stage too many.
