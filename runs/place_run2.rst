Run 2: placement after the timing fixes
=======================================

Run: ``make place check-place check-floorplan THREADS=4`` in a clean checkout of commit e086ba3, 2026-12-20
01:25 to 01:44, then ``signoff run signoff/backprojector.toml --early`` on its placed database. Synthesis gave
52,100 cells and 12,318 flip-flops. The core is 3,346.6 x 2,207.5 um (die 3,407.0 x 2,271.4 um) at 45.95%
utilization.

The RTL changes since run 1 put a register at the end of each long wire that run 1 showed: the view geometry
is copied into dispatch once per ray before any arithmetic, each bank keeps its own copy of ``SHIFT``, and the
register file keeps its own copy of the engine state. Dispatch and the bank's forwarding loop also got
carry-select adders and precomputed selects. Dispatch still hands out a ray every 16 cycles, and the sustained
bench run gave 12,256 line cycles and 0.856 grants per lane after the change (12,264 and 0.853 before).

Timing at the slow corner with ideal clocks (``build/flow/reports/4_place_summary.txt``)::

   worst slack max -0.015
   tns max -0.015
   worst slack min -0.334
   tns min -26.358

=========================================== ============================================ ========
Start                                       End                                          Slack ns
=========================================== ============================================ ========
``u_ramp_filter.product_first``             ``u_ramp_filter.accumulator[31]``              -0.015
``u_ramp_filter.product_first``             ``u_ramp_filter.accumulator[32]``              0.066
``u_ramp_filter.product_first``             ``u_ramp_filter.accumulator[30]``              0.092
``u_ramp_filter.pre_sum[17]``               ``u_ramp_filter.high_product[45]``             0.521
``g_bank[3].u_bank.shift_local[0]``         ``g_bank[3].u_bank.voxel_data[7]``             0.579
=========================================== ============================================ ========

One endpoint fails, by 15 ps, well inside the target of 5% of the period. The worst paths are now short
arithmetic inside the filter and the voxel conversion, not wires across the die. Hold is left to the clock tree
stage: the worst hold slack is at the SRAM inputs, as the plan expects. The early sign-off run passed its
lock, sdc, constrained and exceptions checks (SIGNOFF PARTIAL).

Global placement's own routing estimate still reported 16.9% of its tiles overflowed, which the routing stage
has to resolve. The picture ``place_run2.png`` is the flow's ``save_image``, reduced to 800 pixels.

=========== ============= ==============
Figure      Run 1         Run 2
=========== ============= ==============
Cells       51,459        52,100
Flip-flops  11,860        12,318
WNS ns      -2.703        -0.015
TNS ns      -86.6         -0.015
Hold ns     -0.309        -0.334
=========== ============= ==============
