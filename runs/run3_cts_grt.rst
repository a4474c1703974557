Run 3: clock tree and global route
==================================

Run: ``make grt THREADS=8`` in the working checkout at commit e1029e0, with the removal of rebuffer strings
added to ``flow/cts.tcl`` and not yet committed, 2026-12-20 02:15 to 03:19 (log ``build/run3.log``, stage logs
in ``build/flow/logs``). Make reran synthesis, floorplan, power grid, placement, clock tree (02:28 to 02:35)
and global route (02:35 to 03:19). Synthesis gave 55,022 cells, of which 3,019 are buffers, 12,317 flip-flops
and 8 SRAMs. The die and core are those of run 2.

The design met setup and hold at both corners after the clock tree. Global routing had no overflow on any
layer. After repair and antenna repair at global route, hold is met at both corners and setup is missed at one
endpoint, by 0.198 ns. The worst setup path at every stage is the ramp filter's accumulate
(``u_ramp_filter.product_first`` to ``u_ramp_filter.accumulator[31]``, at global route ``accumulator[12]``), a
carry chain of about 30 gates.

Results
-------

Setup at the slow corner, hold at both, from ``build/flow/reports/*_summary.txt`` of run 3. Clocks are ideal
at placement and propagated after it. Cell area is the standard cells alone (the design area less the eight
SRAMs, 2,113,338 um2), utilization that of the whole core.

=========================== ====== ====== ========= ========= ======== ====================
Stage                       WNS ns TNS ns Hold slow Hold fast Overflow Cell area um2 (util)
=========================== ====== ====== ========= ========= ======== ====================
placement                   -0.074 -0.074 -0.330    n/a       n/a      1,356,988 (47%)
clock tree, before repair   -0.229 -0.600 -0.679    -0.415    n/a      1,417,464 (48%)
clock tree                  +0.090 0.000  +0.123    +0.062    n/a      1,436,802 (48%)
global route, before repair -0.882 -4.352 -0.226    -0.179    0        n/a
global route                -0.198 -0.198 +0.218    +0.080    0        1,440,463 (48%)
=========================== ====== ====== ========= ========= ======== ====================

Repair after the tree resized 3 cells for setup and inserted 1,183 hold buffers for 1,098 failing endpoints,
mostly SRAM inputs and scan shift paths. The new step that removes strings of rebuffer cells found none, since
setup repair needed no buffers on this netlist. At global route, repair inserted 53 buffers and resized 18
cells for setup (-0.925 to +0.015 ns). Hold repair, which took most of the stage's 44 minutes, inserted 84
buffers for 166 endpoints (-0.257 ns). From 02:57 on it only legalized every few minutes while it worked
towards its margin of 0.08 ns. Between the end of setup repair and the stage report, hold repair, the
incremental route and antenna repair cost the accumulate path 0.21 ns, which left it at -0.198 ns
(``u_ramp_filter.accumulator[12]``, the next endpoint at +0.029). Antenna repair found 186 violations, put in
132 jumpers on 120 nets and 132 diodes, and ended with none. Setup read 0.65 ns worse on the global-route
parasitics than on the placement estimates, on the same path.

Global route overflow per layer before repair, from ``build/flow/logs/6_grt.log``::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          483680        165497           34.22%             0 /  0 /  0
   Metal3          871359        283195           32.50%             0 /  0 /  0
   Metal4         1172192         97573            8.32%             0 /  0 /  0
   Metal5         1445995        107555            7.44%             0 /  0 /  0
   Total          3973226        653820           16.46%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 6324285 um

The router needed four of its extra iterations to reach zero. The incremental routes after repair reported no
congestion (no GRT-0115, no congestion report written). The picture ``run3_grt.png`` is the routing congestion
map of ``save_image`` after a fresh global route of run 3's ``6_grt.odb`` with the flow's settings, in a trial
session (``build/flow/trial/run3/picture.tcl``), reduced to 800 pixels. The SRAMs, whose area is blocked to
routing, show full. The spine and the south strip, where the logic is, show the most use.

Clock trees
-----------

The clk tree was built with a buffer every 400 um, leaf clusters of at most 8 sinks within 60 um, and macro
clusters of 2 within 50 um. Liberty's fanout limit of 8 applies to clock nets too, which sets the leaf size.
The buffer distance sets the trunk depth: in trial trees of the earlier netlist
(``build/flow/trial/cts_*.log``, 01:00 to 01:20), 100 um gave 19 to 20 levels and a mean arrival at the flops
of 3.68 ns at the slow corner, 400 um gave 7 to 8 levels and 2.99 ns. The macro clusters give each SRAM's
A_CLK and B_CLK, 30 um apart, one leaf of their own. Clusters of four had run leaf nets across the SRAM
columns, where no vertical layer is free, and two such nets carried 160 of the 276 overflows left in the trial
of the grid fix.

lite_clk reaches far fewer flops than clk, so its own tree is shallow (0.51 ns against 2.84 at the slow corner
in run 3). A chain between the lite_clk port and its tree makes up the difference. The chain copies the clk
trunk (sg13g2_buf_8 stages 400 um apart), so that its delay scales between corners as the trunk's does. A
first chain of 20 sg13g2_buf_4 in one spot balanced the slow corner and left lite_clk 0.32 ns early at the
fast one (clock-tree session of 01:32 on the earlier netlist, ``build/flow/trial/5_cts_run1.log``). The roots
of the coefficient clock (32 loads) and of lite_clk (16 loads) are split into groups of 8 behind a buffer
each.

Mean arrival at the flops, ns, from ``build/flow/logs/5_cts.log`` of run 3:

===================== ======== ============= ======== ============= ====================
Point                 clk slow lite_clk slow clk fast lite_clk fast SRAM clock pins slow
===================== ======== ============= ======== ============= ====================
tree built            2.838    0.508         1.611    0.220         2.700 to 2.990
13 chain stages added 2.838    2.854         1.611    1.453         2.700 to 2.990
after repair          2.826    2.874         1.601    1.468         2.690 to 2.966
===================== ======== ============= ======== ============= ====================

After repair, lite_clk is 0.048 ns late at the slow corner and 0.133 ns early at the fast one. The flow's
latency report after the tree (``5_cts_summary.txt``) gives clk 2.476 to 3.148 ns at the slow corner (0.672 ns
across all sinks, the latest at the reset synchronizer and the SRAM clock pins) and 1.390 to 1.853 ns at the
fast one. lite_clk spans 2.705 to 3.046 ns (slow) and 1.374 to 1.566 ns (fast). On global-route parasitics
(``6_grt_summary.txt``):

=========== ================ ================ ================ ================
Clock       Latency slow     Skew slow        Latency fast     Skew fast
=========== ================ ================ ================ ================
clk         2.015 to 2.847   0.832            0.960 to 1.442   0.482
lite_clk    2.605 to 2.925   0.320            1.215 to 1.377   0.162
=========== ================ ================ ================ ================

Global-route overflow and its fix
---------------------------------

Trial global routes of the run 1 placement overflowed by about 25,800, almost all of it on Metal2. In the
congestion report 25,722 of 25,793 overflows were vertical edges with no capacity, in rows 105.84 um apart,
the pitch of the core Metal5 straps. Those straps lay on the Metal1 rails, and the Metal1 to Metal5 connection
put a Via1 to Via4 stack along each whole overlap (3,359 um long), which blocked every Metal2 and Metal4 track
under it. With the 168 via arrays deleted in a trial session and nothing else changed, the overflow fell to
276. Layer adjustments alone made it worse. The power grid now puts each Metal5 strap midway between two
rails, 0.67 um clear of both, joined to TopMetal1 only. The rails reach TopMetal1 through the via stacks at
the TopMetal1 crossings.

Trial global routes (2 congestion iterations, Metal1 to Metal5, no adjustment,
``build/flow/trial/grt_q_m1.log`` and ``grt_q_m1_nowall.log``)::

   with the via walls      Metal2  1287654  242349  18.82%  1 / 10 / 24771    Total 7 / 19 / 25820
   without them            Metal2  1450039  247225  17.05%  0 /  1 / 266      Total 2 /  1 / 276

=========================================== ====== ====== ====== ====== ====== ======
Global route                                Metal1 Metal2 Metal3 Metal4 Metal5 Total
=========================================== ====== ====== ====== ====== ====== ======
trial, via walls                            415    24,771 94     534    6      25,820
trial, via walls, adjustments               13     16,941 1,472  8,764  6,700  33,890
trial, walls removed                        9      266    1      0      0      276
trial, walls removed, Metal2-5, adjustments n/a    0      0      0      0      0
run 3, grid fixed, Metal2-5, adjustments    n/a    0      0      0      0      0
=========================================== ====== ====== ====== ====== ====== ======

The adjustments are 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5, with signals and clocks on
Metal2 to Metal5 (``flow/routing.tcl``). The fourth row is ``build/flow/trial/grt_r_m2adj.log``, with 10
congestion iterations.

Failed or not checked
---------------------

- Removing rebuffer strings at global route crashes OpenROAD (signal 11 in ``grt::GlobalRouter::removeNet``,
  called from ``remove_buffers``), with and without ``global_route -start_incremental`` around it
  (``build/flow/trial/chains_run3/test_grt*.log``). ``flow/grt.tcl`` is therefore unchanged.
- The removal after the tree was tried on the clock-tree checkpoint of 02:05 (earlier netlist,
  ``build/flow/trial/chains_run3/test_good.log``): it took out 175 rebuffer cells, setup went from -1.764 to
  -1.250 ns, and repair had reached -1.133 ns when the trial was stopped. On run 3 it found no strings, so its
  effect on this netlist is unknown. Given a name that matches nothing it stops the stage
  (``test_bad.log``).
- 11 crossings of Metal5 and TopMetal1 on VSS at x = 2690.88 um, at the edge of the east SRAM column, got
  no via (PDN-0110 in ``3_pdn.log``). Every supply shape is still connected.
- Setup misses by 0.198 ns at one endpoint after global route, on the path that placement already showed.
  Setup repair at global route had met it (+0.015 ns), and the later steps of the stage undid that.
- Seven placement buffers break the fanout limit of 8 at global route (up to 24), and one SRAM output
  (``g_bank[6]`` A_DOUT[4]) its capacitance limit by 0.01 pF. The fanout ones are probably the antenna
  diodes' loads. Neither was checked further.
- The picture's colour scale is the default one, since ``gui::set_heatmap`` needs the GUI, and
  ``save_image`` warned once that the map had no data (GUI-0066) although it drew one.
- Detailed routing, extraction and sign-off have not been run on run 3, nor the placement checks.
