Read-back of the hand-off views
===============================

``make views`` writes the chip's constraints and timing models of both modes and then reads every view back
the way the chip will use it. The read-back is the target ``check-views``, which ``views`` depends on. Each check writes
its log in ``build/checks/views`` and fails the make on a finding. None of them repeats a sign-off check: they
judge the views that we hand over, which sign-off does not read.

Constraints for the chip
------------------------

``flow/views_sdc.tcl`` writes ``backprojector_func_CORNER.sdc`` and ``backprojector_shift_CORNER.sdc`` for the
slow, typ and fast corners. Each is ``write_sdc`` of the mode's own constraints on the final database, with
the clocks on the ``clk`` and ``lite_clk`` ports, the specification's uncertainty, the 5% derates, the
``sg13g2_buf_4`` drivers and the 10 and 20 fF loads, the case analysis and the port exceptions of the mode.
The files name ports, clocks and the driver cell only. ``backprojector.sdc`` stays as it was, the functional
constraints as sign-off read them.

The only rewritten lines are the port budgets. The block counts them from the clock at one port register near
the mean arrival (``-reference_pin``), which the timing model hides behind its clock pin. In the chip's files
each input and output delay is given against the clock pin instead, with that register's arrival added to an
input delay and taken from an output delay. The late arrival goes into ``-max`` and the early one into
``-min``, because that is how OpenSTA counts a reference pin in the block's own timing. The arrival moves with
the corner, so the corners get a file each, and the files of one mode differ only in these numbers. For
example, ``m_axis_tready`` has ``-max 4.0`` against the register in ``flow/constraints/func.sdc`` and
``-max 6.7956`` against the ``clk`` pin in ``backprojector_func_slow.sdc``.

============ ============== =============== ================== ===================
Corner       clk late (ns)  clk early (ns)  lite_clk late (ns) lite_clk early (ns)
============ ============== =============== ================== ===================
slow         2.796          2.488           2.739              2.447
typ          1.745          1.547           1.693              1.507
fast         1.152          1.016           1.115              0.990
============ ============== =============== ================== ===================

These are run 7's final database, read from the files that ``make views`` wrote (see below). The reference
register is ``u_ramp_filter.left[48]`` for ``clk`` in both modes.

Timing models
-------------

Release 1.0 wrote one model a corner with ``write_timing_model``, in the functional mode, from constraints
without drivers and derates. Its read-back showed three faults. A model holds one clock-to-output table per
arc, from the late path, so ``s_axis_tready``, whose early path from ``u_ingress.discarding`` is 3.1 ns shorter
than its late path from the band control, read its hold up to 1.66 ns better than the block. The chip's
derates scale a model's delays but not its setup and hold arcs, so inputs read better by the block's derate
share (0.351 ns of setup at ``m_axis_tready``). And the scan-shift mode had no model. The Makefile excused the
first port, and the integration notes asked the chip to time some ports by hand.

The models are now built from the block's own timing, per mode and corner, in three steps.

1. ``flow/views_model.tcl`` loads the final database with the corner's parasitics and the mode's sign-off
   constraints, drivers and 5% derates included, in a session with that corner alone. For every input and
   each data edge it takes the worst setup and hold path into each capturing clock, and for every output and
   each edge the latest and earliest path from each launching clock. It writes the data delay from the port,
   the check's setup or hold time and the capture clock's latency, the total capacitance of each input net,
   and the load of each output port. ``write_timing_model`` then writes a skeleton with the pins, buses and
   output transition tables.
2. ``scripts/views_drive.tcl`` computes the delay of the reference driver (``sg13g2_buf_4``, as in the port
   budgets) into each input's net taken as a lumped load, in a feedthrough netlist with the same derates.
   This is the delay that the chip's timing adds at the macro's pin, so it comes off every arc that starts at
   an input, the clock's latency included.
3. ``scripts/views_liberty.py`` writes the late and the early library from the skeleton and these figures.
   A setup arc is the data delay plus the setup time minus the early capture latency, a hold arc the late
   capture latency plus the hold time minus the early data delay, and a reset's arc the delay to its
   farthest pin plus the recovery time, since the chip bounds the resets by a maximum delay that ignores
   latency. Clock-to-output is the arrival at the port's own load, with the slope of the skeleton's table,
   derated, at other loads. The two libraries differ only in the clock-to-output tables. The pin capacitance
   of an input is its net's total less the port load that the constraints give, so that the chip's driver
   sees the block's load. Arcs of the skeleton that the block does not time (``scan_out`` in the functional
   mode) are dropped.

The chip reads the late library with ``read_liberty -max`` and the early one with ``-min``, and sets a
``-cell_delay`` derate of 1.0 on the macro instance, since the models hold the block's derates. The
read-back does the same.

Checks
------

=================== ================================================================================================
Check               What it does
=================== ================================================================================================
abstract            ``scripts/views_lef.tcl`` reads the LEF in OpenROAD with the technology, places the macro in a
                    small top (``scripts/views_top.py`` writes it from the netlist's ports) and runs the router's
                    ``pin_access``. ``scripts/check_views_pins.py`` then holds the placed pins to the integration
                    notes: every port has one pin, the streams are on the south edge on Metal2 in the line hub's
                    order, every other signal is on the south half of the west edge on Metal3, no two pins touch,
                    ``VDD`` and ``VSS`` are on TopMetal1 alone. It reads the GDS with KLayout and requires the same
                    outline, a label for every pin inside its box, a pin shape equal to every LEF pin box, no
                    other label, and a router access point on every macro pin.
timing models       ``scripts/views_port_timing.tcl`` finds the worst setup and hold path through every port,
                    once on the block (final database, the corner's SPEF, the mode's sign-off constraints, in
                    OpenROAD) and once on the models (the late and early library in a small top with
                    ``backprojector_MODE_CORNER.sdc`` and the derate of 1.0 on the macro, in OpenSTA), in both
                    modes at slow, typ and fast. ``scripts/check_views_timing.py`` compares the slacks port by
                    port. A model that reads better than the block by more than 0.01 ns is a finding, and so is
                    one that reads worse by more than 0.1 ns, or a port that only one side times. No port is
                    excused, the resets included.
netlist and SDC     ``scripts/views_sdc.tcl`` links ``backprojector.v`` in OpenSTA and reads every constraint file
                    of a mode (for ``func`` also ``backprojector.sdc``). Any warning fails, which catches an
                    object that the constraints name and the netlist lacks.
=================== ================================================================================================

Tolerance
---------

With the derates in the models and the driver taken off, the model and the block count the same delays, so
only two things remain between them. The chip's constraint files give the reference register's clock arrival
with four decimals from a session with all three corners loaded, while the block's session finds its own
register near the mean arrival, which moved the port arrival of ``m_axis_tready`` by 1.6 ps at slow
(6.7956 against 6.7940 ns). And the arcs are rounded to 0.01 ps. The largest differences seen over both modes
and three corners are 2.5 ps either way (table below). The limit on the optimistic side is therefore 0.01 ns,
four times that, and still five times smaller than the smallest fault that the self-test plants (0.05 ns on
a scan arc) and than the derate share that release 1.0 left out at its smallest (0.052 ns of hold on
``m_axis_tready`` at fast). A model that reads worse by up to 0.1 ns only costs the chip margin.

Results
-------

``make views THREADS=4 -j3`` on copies of run 8's final database and parasitics, with the change that
became commit dab9f58, 2026-12-21 00:35 to 00:44. Model minus block, in ns, over every timed port; a positive
figure is a model that reads better.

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

The functional mode times 132 input setups (the two resets among them), 130 input holds and 171 outputs;
the shift mode adds the 16 scan inputs and 16 scan outputs. Untimed in both are ``scan_en`` and
``test_mode``, which both modes hold constant, and in the functional mode ``scan_in`` and ``scan_out``, which
it leaves out by false paths, the resets' hold, the register port's address bits 1:0, which no register
reads, and bit 0 of ``s_axil_bresp`` and ``s_axil_rresp``, which are tied low. ``s_axis_tready`` now reads its
hold within 0.001 ns of the block at every corner. Run 9, the clean build of release 1.1, wrote the same twelve
libraries byte for byte and gave the same table (``runs/run9.rst``).

Failing demonstrations
----------------------

``make check-views-selftest`` plants the faults of ``tests/cases/views_faults.json`` in copies of the views
(``scripts/views_plant.py``), runs each check on its copy and requires it to fail for the planted fault:

================= ========================================================= ============================================
View              Fault                                                     Rejected with
================= ========================================================= ============================================
LEF               ``m_axis_tready`` moved 400 um west, ``irq`` renamed      ``port irq has no pin in the abstract``,
                  ``irq_n``                                                 ``pin m_axis_tready (x 1996.160 um) is not
                                                                            east of m_axis_tvalid`` and five more
func, slow        the early library replaced by the late one, as in         ``s_axis_tready hold: the model reads 2.2525
                  release 1.0                                               ns better than the block``
func, slow        setup of ``m_axis_tready`` 0.351 ns shorter, release      ``m_axis_tready setup: the model reads
                  1.0's derate share                                        0.3493 ns better than the block``
shift, slow       setup of ``scan_in[3]`` 0.05 ns shorter                   ``scan_in[3] setup: the model reads 0.0483
                                                                            ns better than the block``
func SDC          a delay on ``s_axis_tkeep[0]``, which the block lacks     ``port 's_axis_tkeep[0]' not found``
================= ========================================================= ============================================

Release 1.0's own models fail the new check too. We read run 8's ``backprojector_CORNER.lib`` as both the late
and the early library (the early one renamed), with the functional constraints of the same corner and the
derate of 1.0 on the macro, against the block's port timing of the same day (2026-12-21, commands in the
shell history of that session, not in the Makefile). Every one of the 604 timed port checks failed at each
corner, among them:

====== ========================================= =========================================
Corner ``s_axis_tready`` hold                    ``m_axis_tready`` setup
====== ========================================= =========================================
slow   1.9206 ns better (2.9661 against 1.0455)  0.2996 ns better (0.7694 against 0.4698)
typ    1.1540 ns better (1.7762 against 0.6222)  0.2013 ns better (2.8297 against 2.6284)
fast   0.7272 ns better (1.1093 against 0.3821)  0.1417 ns better (3.9024 against 3.7607)
====== ========================================= =========================================

Under release 1.0's own rule the chip's derates also scaled those models' delays, which would have covered
the output setups, but not the hold of ``s_axis_tready`` nor the input checks.

Not checked
-----------

The typ models are compared, but the specification asks for slow and fast only. The models are exact at the
drivers and loads of the port budgets. At other drivers the chip's driver sees the input net as a lumped load,
and the block's resistive shielding of it is lost, which reads slightly worse. At other output loads the
clock-to-output follows the port buffer's derated slope from the skeleton, which was not compared with the
block. The clock insertion delays in the models are informative and unchecked. The SPEF files are copies of the
extraction that sign-off checks, and are not read back. The west pins are held to the south half of the edge,
which is looser than the span that the integration notes give.
