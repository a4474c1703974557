Read-back of the hand-off views
===============================

``make views`` now writes the chip's constraints of both modes and then reads every view back the way the
chip will use it. The read-back is the target ``check-views``, which ``views`` depends on. Each check writes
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
                    once on the block (final database, the corner's SPEF, ``flow/constraints/func.sdc``, in
                    OpenROAD) and once on the model (in a small top with ``backprojector_func_CORNER.sdc``, in
                    OpenSTA). ``scripts/check_views_timing.py`` compares the slacks port by port at slow, typ and
                    fast. A port that only one side times is a finding.
netlist and SDC     ``scripts/views_sdc.tcl`` links ``backprojector.v`` in OpenSTA and reads every constraint file
                    of a mode (for ``func`` also ``backprojector.sdc``). Any warning fails, which catches an
                    object that the constraints name and the netlist lacks.
=================== ================================================================================================

Tolerance
---------

The models were written without derates, uncertainty or drivers (``flow/views.tcl``), and the chip's derates
scale a model's delays but not its setup and hold arcs. For an input, the block's slack therefore carries 5%
of the data path from the port and 5% of the capture clock's latency that the model leaves out. The check
works this derate share out from the block's own worst path and adds it to the block's slack before the
comparison. For outputs the share is zero, since the derate scales the model's clock-to-output arc as it scales
the block's path.

What remains must lie within 0.1 ns. It comes from the clock port's driver, which the model sees into its pin
capacitance and the block into its clock net (0.274 against 0.305 ns at slow), from the ideal clock edge with
which the model was written, from the scalar setup and hold tables, and from the reference register, which
``at_mean_arrival`` picks per session (2 ps apart at slow). On run 7 the largest remainder is 0.071 ns (slow,
output setup of ``irq``), so 0.1 ns leaves room for these without hiding a shifted arc or a wrong corner, which
differ by several tenths.

The resets are left out of the comparison. They have no port budget, only a maximum delay that ignores clock
latency, and the model turns that bound into a setup arc against the clock pin.

Results on run 7's views
------------------------

``make views THREADS=4`` on commit 8f60f1c with copies of run 7's ``build/flow`` and ``build/views``,
2026-12-20 15:54 to 15:59, with the chip's constraint files deleted beforehand so that it wrote them again.
Nothing of the flow or of the existing views ran again, and those views are byte for byte run 7's. The two
constraint sessions took about 80 s each. An earlier run of the read-back alone on the same files took 3 min
15 s, most of it the three block sessions of about 55 s each, and the other checks take seconds.

=================== ====== =========================================================================================
Check               Result Figures
=================== ====== =========================================================================================
abstract            pass   345 signal pins (200 south) and 2 supply pins, 347 GDS labels, 685 pin shapes, 1,035
                           access points and no pin without one
timing, slow        pass*  largest remainder: input setup -0.061, input hold +0.035, output setup +0.071, output
                           hold -0.022 ns
timing, typ         pass*  input setup -0.016, input hold +0.014, output setup +0.026, output hold +0.045 ns
timing, fast        pass*  input setup +0.011, input hold -0.017, output setup +0.012, output hold +0.047 ns
SDC func, shift     pass   4 and 3 files read on the netlist without a warning
=================== ====== =========================================================================================

\* with one known difference. ``write_timing_model`` writes a single clock-to-output table for each arc, taken
from the late path. ``s_axis_tready`` has a short early path from ``u_ingress.discarding`` beside its long
late path from the band control, so the model reads its hold 1.658 ns (slow), 0.993 ns (typ) and 0.623 ns
(fast) better than the block does. The block itself has 1.046, 0.622 and 0.382 ns of hold slack there against
the budget. The Makefile lists the port as ``VIEW_TIMING_KNOWN``, so the check prints the difference and
passes, and it fails once the port no longer differs. With ``VIEW_TIMING_KNOWN=`` on the command line the
check fails on it at every corner.

The derate share is largest at ``m_axis_tready``: 0.351 ns of setup at slow (0.210 typ, 0.131 fast), and
0.214 ns of hold at slow on ``s_axil_araddr[11]``. A chip that times the block from the models alone reads
these inputs better than the block's sign-off by that much.

The chip's constraints were also read once on the block itself, in place of the block's SDC
(``scripts/views_port_timing.tcl`` with ``SDC=build/views/backprojector_func_slow.sdc``, same day). All 604 timed
port slacks at slow came out within 0.002 ns of the block's own, and the same ports were timed.

Failing demonstrations
----------------------

``make check-views-selftest`` plants the faults of ``tests/cases/views_faults.json`` in copies of the views
(``scripts/views_plant.py``), runs each check on its copy and requires it to fail for the planted fault:

============= ======================================================== =================================================
View          Fault                                                    Rejected with
============= ======================================================== =================================================
LEF           ``m_axis_tready`` moved 400 um west, ``irq`` renamed     ``port irq has no pin in the abstract``, ``pin
              ``irq_n``                                                m_axis_tready (x 1996.160 um) is not east of
                                                                       m_axis_tvalid``, ``the GDS labels irq, which
                                                                       the abstract lacks`` and four more
slow Liberty  setup arc of ``m_axis_tready`` 0.3 ns shorter            ``m_axis_tready setup: the model reads 0.249 ns
                                                                       better than the block``
func SDC      a delay on ``s_axis_tkeep[0]``, which the block lacks    ``port 's_axis_tkeep[0]' not found``
============= ======================================================== =================================================

The target passed on the same views, the same day, in 10 s.

Not checked
-----------

The typ model is compared, but the specification asks for slow and fast only. The shift-mode constraints are
read on the netlist but not timed against a model, since the models are written in functional mode. The
SPEF files are copies of the extraction that sign-off checks, and are not read back. The reset arcs of the
models are not compared (see above). The west pins are held to the south half of the edge, which is looser
than the span that the integration notes give.
