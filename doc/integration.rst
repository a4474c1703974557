Integration notes
=================

The backprojector is delivered as one flat hard macro. This note lists what the chip must provide and check
around it. Port functions are in the interface specification, and the reasons behind the numbers are in the plan.

Views
-----

``make views`` writes the hand-off set under ``build/views/`` from the routed database:

=========================== ===========================================================
View                        Contents
=========================== ===========================================================
``backprojector.gds``       layout, with the SRAM and standard cells merged in
``backprojector.lef``       abstract: outline, pins, obstructions on Metal1 to Metal5
``backprojector.v``         scan-inserted netlist
``backprojector_slow.lib``  timing model at slow_1p08V_125C
``backprojector_typ.lib``   timing model at typ_1p20V_25C
``backprojector_fast.lib``  timing model at fast_1p32V_m40C
``backprojector_slow.spef`` parasitics for the slow corner, 1.12 times nominal capacitance
``backprojector_typ.spef``  parasitics for the typical corner, nominal
``backprojector_fast.spef`` parasitics for the fast corner, 0.88 times nominal capacitance
``backprojector.sdc``       the functional-mode constraints used for sign-off
=========================== ===========================================================

Clocks
------

``clk`` runs at 100 MHz. ``lite_clk`` runs at 50 MHz and must be divided from ``clk`` with its rising edges on
rising edges of ``clk``. The skew between the two clock pins, measured at the macro pins at every corner, must
stay within 0.1 ns in both directions. The block's timing between the two clocks is signed off with that skew,
and the Liberty model does not show the paths between them, so the chip's timing cannot find a violation of
this bound. Check it with a report of the two clock arrivals at the macro pins.

In scan shift both clocks run at 20 MHz. ``scan_en`` and ``test_mode`` are 0 in functional mode.

Resets
------

``rst_n`` and ``lite_rst_n`` are asserted asynchronously and released through synchronizers inside the block.
Each must be held low for at least four cycles of its own clock. The AXI4-Lite fabric should share
``lite_rst_n``, because the slave drops an access in flight when it is reset.

Pins
----

Both streams are on the south edge, in the line hub's order from west to east: ``s_axis_tvalid``,
``s_axis_tready``, ``s_axis_tlast``, ``s_axis_tuser[0:1]``, ``s_axis_tdata[0:63]``, then ``m_axis_tdata[0:127]``,
``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``. The line hub abuts the south edge. All other signal pins
are on the south part of the west edge. The supply pins are the TopMetal1 straps, ``VDD`` and ``VSS``.

Port budgets
------------

The block meets the budgets below, counted from the mean clock arrival at its port registers. The chip must
deliver and capture within the rest of the period.

============== ========= ================================
Ports          Clock     Outside the block
============== ========= ================================
``s_axis_*``   clk       3.5 ns in and out
``m_axis_*``   clk       4.0 ns in and out
``s_axil_*``   lite_clk  10 ns in and out
``irq``        clk       5.0 ns out
============== ========= ================================

Inputs are assumed to be driven by ``sg13g2_buf_4`` or stronger. Outputs drive up to 10 fF on the streams and
20 fF elsewhere.

Power
-----

The block's grid ends on TopMetal1. TopMetal2 is the chip's, and its straps feed ours where they cross. The
block's share of the static drop limit is given in the run record of the sign-off run, with the feed pitch that
was assumed. The drops of the two levels add, so the chip's own grid must stay within the rest of the limit.

Fill and density
----------------

Every free site of the core holds a filler cell without active area, and the block has no metal or active
fill. The kit's density rules therefore fail on the block alone. The figures below come from the kit's
density deck (``run_drc.py --density_only``) on run 6b's GDS, over the whole die:

========== ======== =============
Layer      Density  Rule
========== ======== =============
Activ      32.5%    35% to 55%
GatPoly    25.2%    at least 15%
Metal1     23.5%    35% to 60%
Metal2     15.1%    35% to 60%
Metal3     18.3%    35% to 60%
Metal4     15.1%    35% to 60%
Metal5     13.3%    35% to 60%
TopMetal1  10.4%    25% to 70%
========== ======== =============

The chip's fill must cover the block's free area on every layer, with the usual spacing to the block's
shapes, and density must be checked on the chip. The sign-off DRC of the block leaves the density rules out.
