Integration notes
=================

The backprojector is delivered as one flat hard macro of 3,407.04 x 2,271.36 um in IHP SG13G2. It has two
clocks from one source, two active-low resets, 345 signal pins on the south and west edges, and its supply
pins are the TopMetal1 straps over the whole die. Signals use Metal1 to Metal5 inside the block, and
TopMetal2 is left to the chip. This note lists what the chip must provide and check around the block. Port
functions are in the interface specification, and the reasons behind the numbers are in the plan.

The views described here are those of release 1.2, run 10: ``make signoff`` in a clean checkout of commit
40e9584 on 2026-12-21, which rebuilt the release database and then the metal fill ECO on it. Release 1.2 is the
database of releases 1.0 and 1.1 with metal fill on Metal1 to Metal5 and TopMetal1 and nothing else changed
(see Fill and density). Its netlist, parasitics, constraint files and timing models are those of release 1.1,
apart from the dates in their headers; its GDS holds the fill, and its abstract obstructs the whole die. The
figures below that were measured on earlier runs' files hold for run 10, since those files are the same, and
each says which run it comes from.

Views
-----

``make fill-views`` writes the hand-off set of release 1.2 under ``build/views_fill/`` from the filled database,
by the same rules as ``make views``, which writes the unfilled release's set under ``build/views/``. The three corners
combine the standard-cell and SRAM views of the kit as follows.

=========== ================================ ================================ ==============================
Corner      Standard cells                   SRAM                             Parasitics
=========== ================================ ================================ ==============================
slow        slow_1p08V_125C                  slow_1p08V_125C                  nominal, capacitance x 1.12
typ         typ_1p20V_25C                    typ_1p20V_25C                    nominal
fast        fast_1p32V_m40C                  fast_1p32V_m55C                  nominal, capacitance x 0.88
=========== ================================ ================================ ==============================

=============================== ======================================================================
View                            Contents
=============================== ======================================================================
``backprojector.gds``           layout, with the SRAM and standard cells merged in, and the metal fill
``backprojector.lef``           abstract: outline, pins, and obstructions over the whole die on Metal1 to TopMetal1
``backprojector.v``             scan-inserted netlist, without filler cells
``backprojector.sdc``           the functional-mode constraints used for sign-off
``backprojector_func_*.sdc``    functional-mode constraints for the chip at each corner, naming ports only
``backprojector_shift_*.sdc``   scan-shift constraints for the chip at each corner, naming ports only
``backprojector_func_*.lib``    functional-mode timing models, a late and an early one at each corner
``backprojector_shift_*.lib``   scan-shift timing models, a late and an early one at each corner
``backprojector_slow.spef``     parasitics at the slow corner
``backprojector_typ.spef``      parasitics at the typical corner
``backprojector_fast.spef``     parasitics at the fast corner
=============================== ======================================================================

The constraint files ``backprojector_func_CORNER.sdc`` and ``backprojector_shift_CORNER.sdc`` hold the block's
constraints of each mode in terms of its ports alone: the clocks on ``clk`` and ``lite_clk``, the uncertainty
and derates, the drivers and loads given below, the case analysis of the mode and its exceptions on ports. The
port budgets count from the clock at the block's port registers, which the timing model hides behind the clock
pin. In these files every input and output delay is therefore given against the clock pin, with the arrival of
the clock at a port register near the mean added to an input delay and taken from an output delay (the late
arrival for ``-max``, the early one for ``-min``). That arrival changes with the corner, so each corner has its
own file, and the files of one mode differ only in these numbers. At the slow corner, for example,
``m_axis_tready`` carries ``-max 6.7956`` against ``clk`` for its 4.0 ns budget. ``backprojector.sdc`` keeps
the form that sign-off reads, against a register inside the block.

The obstructions cover the whole die, 0, 0 to 3,407.04, 2,271.36 um, on every layer up to TopMetal1, because
the fill reaches to 1.5 um of the die's edge on Metal1 to Metal5 and to 3 um on TopMetal1. ``make fill-views``
checks that every metal shape of the GDS lies under the abstract's obstruction of its layer
(``eco/check_cover.py``); release 1.1's abstract, which ended at x = 3,393.30 um, fails that check on the filled
GDS. The pins keep their places on the edge, and the read-back's pin-access check passed with this abstract.

Timing models
-------------

Each mode has its own models, and each corner a late and an early library of the same cell,
``backprojector``. The chip reads the pair of the mode and corner that it times, the late one for its late
analysis and the early one for its early analysis. In OpenSTA, for the functional mode at the slow corner:

.. code-block:: tcl

   read_liberty -max backprojector_func_slow_late.lib
   read_liberty -min backprojector_func_slow_early.lib
   set_timing_derate -early -cell_delay 1.0 [get_cells u_block]
   set_timing_derate -late -cell_delay 1.0 [get_cells u_block]

The figures in the models already hold the block's 5% derates (0.95 early, 1.05 late on cells and wires),
so the chip applies no derate of its own to the macro's arcs. The two ``set_timing_derate`` lines above keep
the chip's global derates off the macro instance (here ``u_block``). The setup and hold arcs are check arcs,
which a ``-cell_delay`` derate leaves alone, and the chip must not put a ``-cell_check`` derate on them.
The clock's path up to the macro's pin, the input drivers and the output loads are the chip's, and get the
chip's derates as usual. The uncertainty is the chip's too. None of it is in the models.

=============================== =========================================================================
Arc                             Figure, measured on the block at the model's corner in its mode
=============================== =========================================================================
setup of an input               latest data arrival at a capturing flip-flop, plus its setup time, minus
                                the earliest capture clock arrival there
hold of an input                latest capture clock arrival, plus the hold time, minus the earliest data
                                arrival
clock to output, late library   latest arrival at the port through the clock tree and the data path
clock to output, early library  earliest arrival, from the shortest such path
setup of a reset                delay to the farthest reset pin plus its recovery time, without clock
                                latency, for the chip's maximum-delay bound on the reset wires
=============================== =========================================================================

Every figure counts from the macro's pin. The clock's wire from ``clk`` to the first buffer of the tree is
1.2 mm long and is part of the arcs. The pin capacitance of every input is its whole net inside the block,
so that the chip's driver sees the same load as the block's sign-off, which assumed an ``sg13g2_buf_4`` at
every input. An output's clock-to-output table is exact at the load of the port budgets and follows the port
buffer's slope, derated, at other loads. The early library differs from the late one only in its
clock-to-output tables. The largest difference is at ``s_axis_tready``, whose earliest path starts at
``u_ingress.discarding`` and whose latest at the band control: 3.58 ns against 6.64 ns at the slow corner,
without the clock driver. The models also carry the insertion delay of each clock tree as information, but
no timing check uses it.

The functional models time the stream, register and interrupt ports. The shift models time every port that
the shift-mode constraints time, the scan ports among them, at the 20 MHz shift clock. ``scan_in`` and
``scan_out`` have no arcs in the functional models, nor ``scan_en`` and ``test_mode`` in either mode, because
they are held constant there (see Scan).

``make views`` reads every model back in a small top with the chip's constraints of its mode and corner, and
compares each port's setup and hold slack with the block's own, in both modes at all three corners
(``runs/views_readback.rst``). A model may read better than the block by at most 0.01 ns and worse by at most
0.1 ns, and no port is excused. The same read-back places the abstract in a small top and checks its pins
against this note, the GDS labels and the router's pin access, and reads the netlist with each constraint
file.

Pins
----

Both streams are on the south edge, in the line hub's order from west to east, and the line hub abuts that
edge. All other signal pins are on the south part of the west edge, from ``clk`` at y = 415.80 um down to
``scan_out[15]`` at y = 173.88 um. South pins are Metal2 shapes of 0.2 x 1.0 um at a 1.92 um step, and west
pins Metal3 shapes of 1.0 x 0.2 um at a 1.68 um step.

The table below is generated from run 7's abstract by ``make pins`` (``scripts/pin_table.py``).
Positions are pin centres along the edge, in um from the lower left corner of the macro. A bus takes one row,
whose centre is that of its lowest bit, and bit k lies k steps further on. West-edge buses run from north to
south, so their step is negative (``s_axil_wdata[5]`` is at y = 385.56 - 5 x 1.68 = 377.16 um).

.. include:: pins.rst

Every port except the two clocks meets one buffer inside the block, so each of those inputs is loaded by one
buffer input and each output is driven by a buffer. The abstract carries no antenna data, so the chip's
antenna check does not see the gate behind an input pin. Place an ``sg13g2_antennanp`` diode next to each
input pin of the block on the chip side, or run the antenna deck on the merged GDS.

Clocks
------

================ ============================================== ============ ============ ======================
Pin              Clock                                          Functional   Scan shift   Capacitance pF
================ ============================================== ============ ============ ======================
``clk``          core clock                                     100 MHz      20 MHz       0.223, 0.203, 0.182
``lite_clk``     register port, ``clk`` divided by 2            50 MHz       20 MHz       0.043, 0.040, 0.037
================ ============================================== ============ ============ ======================

The capacitance is that of the timing models at the slow, typical and fast corners. ``lite_clk`` must be
divided from ``clk`` with its rising edges on rising edges of ``clk``. In scan shift both clocks run at 20 MHz
on the same edges.

The skew between the two clock pins must stay within 0.1 ns in both directions, at every corner and in both
modes. The block times paths between the two clocks with that skew added to the uncertainty (0.4 ns for setup
and 0.15 ns for hold between the clocks, against 0.3 ns and 0.05 ns within one clock). The timing models hold
no path between the clocks, so the chip's timing of the macro cannot find a violation of this bound. It must
be checked on its own, on the chip's extracted parasitics at the slow and fast corners, as the difference
between the rising-edge arrivals at the two pins. In OpenSTA, with the divider flop ``u_div`` and its buffer
``u_lite_buf`` in the chip and the macro as ``u_block``:

.. code-block:: tcl

   create_clock -name clk -period 10 [get_ports clk]
   create_generated_clock -name lite_clk -source [get_pins u_div/CLK] -master_clock clk \
     -divide_by 2 [get_pins u_lite_buf/X]
   set_propagated_clock [all_clocks]
   report_arrival -digits 3 u_block/clk
   report_arrival -digits 3 u_block/lite_clk

Each report gives the early and late arrival of the rising edge as ``(clk ^) r early:late``. The late
arrival at either pin minus the early arrival at the other must be at most 0.1 ns. We tried these commands with
OpenSTA 3.1.0 on a small top that instantiates the slow timing model (2026-12-20). With ``lite_clk`` taken
straight from the divider, it reached its pin at 0.718 to 0.732 ns and ``clk`` at 0.207 ns, which breaks the
bound by 0.4 ns, so the ``clk`` branch must be delayed to match the divider. Without ``-master_clock``,
``report_arrival`` did not finish on that top.

Resets
------

Both resets are asserted asynchronously and released through a two-stage synchronizer in their own clock
domain. A reset ends at the second rising edge of its clock after the release.

============== ========= ===================== =============================================
Pin            Domain    Minimum low time      Effect
============== ========= ===================== =============================================
``rst_n``      clk       4 cycles, 40 ns       core, register file and counters, after which
                                               the band is cleared
``lite_rst_n`` lite_clk  4 cycles, 80 ns       the AXI4-Lite slave only
============== ========= ===================== =============================================

The clock of a domain must run while its reset is low, because each synchronizer also keeps a clocked copy of
the reset, from which the handshake between the two domains is cleared. The release needs no timing against
the clock at the chip level, and one that falls close to a clock edge only makes the register port ready up to two
``lite_clk`` edges later. Inside the block, each reset reaches its flip-flops within 10 ns of its pin. The
register port can still take an access in the first four ``clk`` cycles (40 ns) of ``rst_n`` and answers it
with SLVERR, so software should expect SLVERR from any access that it issues around a core reset.

After ``rst_n`` ends, the block writes zero to every SRAM word, and ``s_axis_tready`` stays low for at least
1,024 ``clk`` cycles. The engine leaves INIT within 1,040 cycles. The AXI4-Lite fabric should share
``lite_rst_n``, because the slave drops an access in flight when it is reset.

In ``test_mode`` the synchronizers are bypassed and the two reset pins drive the flip-flops' resets directly.
Both must then be held high during scan shift.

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
``scan_in``    clk       10 ns in, scan shift only
``scan_out``   clk       10 ns out, scan shift only
============== ========= ================================

Inputs are assumed to be driven by ``sg13g2_buf_4`` or stronger. Outputs drive up to 10 fF on the streams and
20 fF elsewhere. The scan ports of chain 15 are timed on ``lite_clk``. In the functional mode ``scan_in`` and
``scan_out`` are not timed, and in scan shift the functional budgets still hold.

Scan
----

Every flip-flop of the block is an ``sg13g2_sdfrbpq_1`` scan flip-flop, on one of 16 chains stitched in
placement order. No chain mixes the two clocks, so none needs a lockup latch. The SRAMs are on no chain, and
their BIST ports are tied off inside the block.

=========== ========== ================================ ================================ ===============
Chains      Clock      Input                            Output                           Flip-flops each
=========== ========== ================================ ================================ ===============
0 to 13     clk        ``scan_in[0]`` to ``[13]``       ``scan_out[0]`` to ``[13]``      818
14          clk        ``scan_in[14]``                  ``scan_out[14]``                 816
15          lite_clk   ``scan_in[15]``                  ``scan_out[15]``                 96
=========== ========== ================================ ================================ ===============

The chains hold 12,364 flip-flops in all. ``flow/scan_chains.tcl`` stitches them and writes the chain report
(``build/flow/reports/scan_chains.txt``). ``make check-scan`` traces every chain in the final netlist,
compares the lengths with that report, and shifts a random pattern through all chains at once. In run 7 every
chain returned every bit as it was shifted in, after 818, 816 or 96 shifts.

============================ ============ ============ ============
Pin                          Functional   Scan shift   Capture
============================ ============ ============ ============
``scan_en``                  0            1            0
``test_mode``                0            1            1
``rst_n``, ``lite_rst_n``    as needed    1            as needed
============================ ============ ============ ============

``scan_en`` opens every clock gate, so that every gated flip-flop shifts. In capture the gates follow their
functional enables, so a pattern sees a gate whose enable is stuck. ``test_mode`` only bypasses the reset
synchronizers. ``scan_out`` carries the last flip-flop of its chain in every mode, so it toggles in functional
operation too.

``scan_en`` and ``test_mode`` are constants in both signed-off modes, so the models have no arcs for them
and the chip's timing cannot see a late or early change. The chip must therefore guarantee the following.

- Each is driven from a flip-flop or a pad, never from decoded logic, so that it cannot glitch. A glitch on
  ``scan_en`` would open the clock gates and select the scan inputs, and one on ``test_mode`` would pass the
  reset pins straight to the flip-flops.
- Each changes only while ``clk`` and ``lite_clk`` are stopped, at least 2 ns after the last rising edge at
  the block's pins and at least 10 ns before the next one.

The two limits cover the block's own paths from these pins with margin. With their case analysis lifted
(``make static-inputs``), the latest arrival at a register at the slow corner is 6.61 ns from ``scan_en``
and 7.08 ns from ``test_mode`` (a reset pin through the synchronizer bypass), against a clock arrival of
2.5 ns there. The earliest is 1.82 and 1.09 ns, where the registers' clock arrives at 2.85 and 2.74 ns and
needs 0.29 and 0.21 ns of hold, so a change must come at least 1.85 ns after the clock edge at the pin. The shift mode was signed off
at 20 MHz with +2.664 ns of setup slack at the slow corner and +0.067 ns of hold slack at the fast corner.

Power
-----

The block's grid ends on TopMetal1, and TopMetal2 is the chip's. The chip's horizontal TopMetal2 straps feed
ours where they cross.

=============== =========== ========== ============ ==================================================
Layer           Direction   Width um   Pitch um     Use
=============== =========== ========== ============ ==================================================
Metal1          horizontal  0.44       one row      standard-cell rails
Metal5          horizontal  2.0        105.84       one VDD and one VSS strap per pitch over the core,
                                                    joined to TopMetal1 only
Metal5          horizontal  2.0        15.12        over the SRAMs, joined to their Metal4 supply pins
TopMetal1       vertical    3.0        60.0         one VDD and one VSS strap per pitch, 6 um apart,
                                                    full height; these are the supply pins
Metal5 and      ring        5.0        n/a          around the core, 4.5 um outside it
TopMetal1
=============== =========== ========== ============ ==================================================

The power below is the sign-off figure of runs 7 to 10 for the sustained workload of the testbench (``test=workload``),
which runs the engine at its full line rate with the slice stream always ready. It was computed at the typical
corner in the functional mode, over 1,012.8 us of the workload (129.1 uJ).

====================== ======== =========================================
Group                  mW       Share
====================== ======== =========================================
clock network          27.3     21%
flip-flops             48.6     38%
combinational logic    10.5     8%
SRAMs (8)              41.0     32%
total                  127.4    106 mA at 1.2 V
====================== ======== =========================================

The total splits into 105.2 mW internal, 22.2 mW switching and 0.02 mW leakage power. The activity comes from
a simulation without cell delays, so glitch power is left out.

The static drop limit is 3% of the supply on each rail, and the drops of the block and the chip add. Sign-off
held each TopMetal1 strap at the supply along its whole length, which amounts to a TopMetal2 feed at every
point. On that assumption the block drops 0.066% on VDD (0.795 mV) and 0.053% on VSS (0.632 mV) at the power
above.

The drop along a TopMetal1 strap between two TopMetal2 crossings is not in those figures. ``make strap-drop``
(``scripts/strap_drop.py``) estimates it from sign-off's power of each instance and its position in the final
layout. Every instance draws its current from the VDD strap nearest its centre, with no sharing through Metal5,
the rails or the ring, and the SRAMs' current is spread over their footprint. Each strap is a plain resistor of
the TopMetal1 sheet resistance over its 3 um width, held at the supply at each crossing, with the first crossing
half a step above the bottom edge. On run 7's files the busiest strap carries 2.42 mA, against a mean of
1.90 mA over 56 straps.

================================== ========== ========== ==========
TopMetal2 step                     200 um     400 um     800 um
================================== ========== ========== ==========
Worst drop along a VDD strap       0.008%     0.026%     0.089%
Busiest crossing                   0.51 mA    0.90 mA    1.51 mA
================================== ========== ========== ==========

We therefore assume TopMetal2 straps at a step of 400 um or less, with a crossing within half a step of the
top and bottom edges of the block. The position matters: with the first crossing three quarters of a step
above the bottom edge, the worst drop at a 400 um step rises to 0.056%. At a 400 um step the busiest crossing
carries 0.90 mA, and a single TopVia2 cut (2.2 ohm) would add 0.165%, so each crossing should have at least
four cuts (0.041%). The block's share of the limit is then 0.066% + 0.026% + 0.041%, below 0.15% on each
rail, and the chip's grid, TopMetal2 and package may use the remaining 2.85%. VSS was not estimated this way;
its sign-off figure is below that of VDD.

Fill and density
----------------

Release 1.2 is delivered filled on Metal1 to Metal5 and TopMetal1, so that every 800 x 800 um density window
over the block (40 windows at a 400 um step) meets the kit's window rules (MnFil.h and MnFil.k, 25% to 75%)
without fill from the chip. The fill is a metal-only ECO on the release database (``eco/fill.tcl``,
``runs/fill_eco.rst``), designed from the kit's fill rules (MnFil.a1 to MnFil.d, TM1Fil.a to TM1Fil.c): squares
and 1 um bars fitted to the gaps of the routed block, at least 0.42 um from Metal2 and Metal3 and 0.6 um from
the other metals, none over an SRAM on the layers that its abstract obstructs. It lies in the database as fill
objects and in the GDS's top cell on the kit's fill datatype (22) of each layer, and it floats. The block draws
nothing on TopMetal2, and its base layers (Activ, GatPoly and below) are those of the unfilled release.

The chip's filler must leave the block's outline alone on Metal1 to Metal5 and TopMetal1, for example with a
Metal(n):nofill and a TopMetal1:nofill shape over the block in the chip's GDS. More fill inside the block would
break no rule, but the block's timing was judged with this fill and no more. The fill keeps 1.5 um from the
die's edge on Metal1 to Metal5 and 3 um on TopMetal1, which already holds the kit's fill spaces (MnFil.b,
MnFil.c and TM1Fil.c) to anything that the chip draws up to the block's edge. Release 1.1 was unfilled and left
the fill to the chip; the kit's own filler could not meet the windows over the block's logic even at its
smallest distance (``runs/fill.rst``), which is why the block now carries its own fill.

The table gives each layer's density over the block's die (7,738,614 um2) for the chip's global sums, from the
kit's density deck on the filled GDS of run 10 (``make check-density``), beside the kit's global limits and the
range over the 40 windows.

========== ========== ============== ================ ===========================================
Layer      Unfilled   Filled block   Global rule      Windows (40), lowest to highest
========== ========== ============== ================ ===========================================
Activ      32.5%      32.5%          35% to 55%       no AFil.g2 or AFil.g3 marker
GatPoly    25.2%      25.2%          at least 15%     no window rule
Metal1     23.5%      37.1%          35% to 60%       36.5% to 37.6%
Metal2     15.1%      38.1%          35% to 60%       27.6% to 46.8%
Metal3     18.3%      39.4%          35% to 60%       29.7% to 45.8%
Metal4     15.1%      42.1%          35% to 60%       32.2% to 47.6%
Metal5     13.3%      43.8%          35% to 60%       36.0% to 48.1%
TopMetal1  10.4%      44.5%          25% to 70%       no window rule
TopMetal2  0%         0%             25% to 70%       the chip's layer
========== ========== ============== ================ ===========================================

The block alone meets every global metal rule, so the chip's own area needs to meet them only for itself. Two
rules stay with the chip. The global Activ minimum (AFil.g, 35%) is not met by the block's 32.5%, because
Activ fill cannot enter the standard-cell rows (the NWell spacing leaves no room for a fill square) and the
ECO leaves the base layers as released. The chip's area must make up the difference in the chip's sum; the
block's filler cells would otherwise have to become decap cells in a later release, which would raise its Activ
to about 37% (an estimate from cell areas, not built, ``runs/fill.rst``). TopMetal2 is the chip's layer, and
the block adds nothing to its density (TM2.c). Sign-off's DRC with the kit's density rules on the filled GDS
found markers of these two rules only (run F1, ``runs/fill_eco.rst``).

The fill's capacitance is not in the block's parasitics, timing models or power figure, because the extraction
leaves floating fill out. Timing the block with its fill as grounded metal, an upper bound on floating fill's effect,
moved the worst slacks in the functional mode by at most -0.099 ns for setup (slow corner) and -0.047 ns
(slow) and -0.014 ns (fast) for hold, so that the block still meets timing within that bound (at least +0.409
ns setup and +0.053 ns hold). In the shift mode the bound on setup is -0.489 ns against +2.664 ns of slack
(``make fill-timing`` in run 10, ``runs/run10.rst``). The chip should keep that margin in mind where it times the
block's ports close to their budgets.

What was not checked
--------------------

Run 10's sign-off of the filled block passed every check (SIGNOFF PASS, 30 passed). The following were outside it or
rest on assumptions that the chip should know about.

- The SRAMs are black boxes in DRC and LVS. Their timing comes from the kit's Liberty views at all three
  corners, so no figure rests on a typical-only model, and sign-off derated them by 5% like the cells. The
  kit's fast SRAM view is characterized at -55 C, against -40 C for the cells.
- The kit's extraction rules are nominal only. The slow and fast parasitics scale capacitance by 1.12 and
  0.88 and keep nominal resistance.
- The drop figure is static, and the drop along the TopMetal1 straps between crossings is the estimate
  above. Dynamic drop and current density were not analyzed.
- The power leaves out glitch power, and was computed for the typical corner only.
- The equivalence of the final netlist with synthesis and the RTL was shown with ``scan_en`` and
  ``test_mode`` at 0, without ``scan_out``. For 85 of 39,824 compare points (lane products) it rests on
  20,000 random cycles rather than a proof.
- Scan was checked in shift alone, by a zero-delay simulation and by timing at 20 MHz. Capture
  (``scan_en`` at 0 with ``test_mode`` at 1) was neither timed nor simulated, and no test patterns or fault
  coverage exist. The SRAMs have no test access from the pins.
- The search for clock-domain crossings covered the functional mode only, and checked their structure.
- Sign-off does not read the timing models. ``make views`` compares them with the block's own port timing
  (``runs/views_readback.rst``) at the drivers and loads of the port budgets. At other drivers and loads
  they rest on the chip's lumped view of the input nets and on the port buffers' slopes.
- The 0.1 ns skew between the clock pins and the antenna ratios of nets that cross the block edge can only be
  checked on the chip.
- Inside the block, release 1.2's GDS was checked for antennas by ``check_antennas`` and the kit's deck only.
  Neither sees the SRAMs' own gates and wires, and the kit's deck takes a gate as protected on every layer once
  its net reaches a driver on any. The same flow on later RTL broke the ratio on two SRAM address inputs when
  measured with those counted (``make check-antenna-gds``), so release 1.2's GDS may hold such nets. The flow
  on main places a diode beside every SRAM input and every gate that an SRAM output drives. The global Activ and TopMetal2 densities are the chip's sums.
- The floating fill's effect on timing was bounded with the fill grounded, and not extracted. LVS compared
  the block without its fill; sign-off's routing check found no fill shape touching a net.
