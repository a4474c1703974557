Coverage
========

The coverage check counts the lines and branches of the RTL that the testbench's runs reach together. Branches
are both arms of every ``if`` and ``?:`` and every case item, and the instances of a module count once. The
bar is 90% of the lines and 90% of the branches.

Runs
----

All three runs used the RTL of commit 5b63da0, whose ramp filter sums its partial products a stage ahead of the
accumulator, and ``signoff run signoff/backprojector.toml --only lock,design,bench,coverage`` with the output
folder given below. The first run had the RTL in the working checkout a minute before the commit.

=========== ================ ================================= ======================= =======================
Output      Date             Bench                             Lines                   Branches
=========== ================ ================================= ======================= =======================
cov/base    2026-12-20 03:56 ten runs, ``reset_lite`` fails    not measured            not measured
cov/base2   2026-12-20 04:09 ten runs, ``reset_lite`` fixed    99.336% (1,197 / 1,205) 98.701% (456 / 462)
cov/run1    2026-12-20 05:14 twelve runs, one exclusion        99.833% (1,199 / 1,201) 99.348% (457 / 460)
=========== ================ ================================= ======================= =======================

The output folders are under ``build/``. The two later runs used ``-j 3``. The check's own lines from
``cov/run1``::

   PASS  coverage     4 of 4 items passed, 348 s
         note: 2 of 604 points left out, in band_control: the engine state only takes its five named one-hot ...
   lines     99.833 % (at least 90), 1199 of 1201 covered; not rtl/perf_counter.sv:21, rtl/perf_counter.sv:22
   branches  99.348 % (at least 90), 457 of 460 covered; not rtl/perf_counter.sv:21 (if),
             rtl/reset_sync.sv:34 (cond_then), rtl/reset_sync.sv:35 (cond_then)

The runs together took 9.8 s of simulation in ``cov/base2`` and 13.1 s in ``cov/run1``.

The failing run
---------------

In ``cov/base`` the bench failed, so the check measured nothing::

   FAIL  bench        13 of 14 items passed, 194 s
         fail run/test=reset_lite: BENCH FAIL, after: ERROR cycle 20634 (206345000): no sample beat taken
         while lite_rst_n was low

The run held ``lite_rst_n`` low for six ``lite_clk`` cycles (twelve ``clk`` cycles) and required a sample beat
to be taken in that window, to show that the engine goes on. The filter takes at most one beat every 32 cycles,
and the extra filter stage moved the window into a gap between two beats. The window was an accident of timing,
not a rule of the specification. The run now holds the reset for at least six ``lite_clk`` cycles and until a
beat has been taken, and fails if none is taken within 1,000 cycles. It still fails when the hub offers no beat
during the reset.

What the new runs reach
-----------------------

No run had driven a retired voxel above 65535, so the upper clamp of the conversion (``rtl/bank.sv:339``) was
never compared against the model. The new run ``test=retire`` retires two slices at ``SHIFT`` 0, with a
full-scale impulse in one view and small samples in the others. In ``cov/run1`` it printed::

   NOTE: SHIFT 0, 8192 known voxels, 174 at 65535, 3116 between the clamps, 4902 at or below 0

The run fails if fewer than 100 voxels reach each clamp or fewer than 1,000 lie between them. The other new run,
``test=drain``, covers no new line. Both are described in the record of the bench and mutants.

Exclusion
---------

One entry in ``signoff/backprojector.toml`` leaves out the ``default`` arms of the two case statements in
``band_control`` (lines 190 and 262). The engine state register takes only its five named one-hot codes and
each half state only its three named codes, so no input reaches either arm.

Not covered
-----------

=========================== =================================================================================
Place                       Reason
=========================== =================================================================================
``perf_counter.sv:21``      A counter holding at 0xFFFF_FFFF. It needs 2^32 counted events, about 43 s of
                            operation at 100 MHz for ``CYCLES``. Inputs can reach it, so it is not excluded,
                            and no bench run is long enough.
``reset_sync.sv:34`` and 35 The ``test_mode`` arms, which bypass the reset synchronizers for scan. The
                            specification gives ``test_mode`` only as 0 in functional mode, and the bench
                            holds it there.
=========================== =================================================================================
