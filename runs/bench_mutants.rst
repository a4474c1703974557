Bench and mutants
=================

First run
---------

Run: ``make test`` in a clean clone of commit c216f59, 2026-12-20 03:07 to 03:22, which runs the model tests
and ``signoff run signoff/backprojector.toml --only lock,design,bench,mutants``.

The model tests passed (47 in 6 s). Every one of the ten bench runs passed, and the sustained run printed
12,256 line cycles and 0.856 grants per lane. The mutation check passed both bars::

   PASS  bench        14 of 14 items passed, 179 s
   PASS  mutants      2 of 2 items passed, 400 s
   all      90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught

Five mutants survived: 4, 10, 20, 96 and 101, described below.

New runs
--------

Two runs were added to the bench, and one check was changed.

``test=retire`` first aims the tag 1 and tag 2 views of three lines at the anti-diagonal x + y = 64, so
that the updates of all six lanes go to banks 0 and 1. The slice that a tag 1 view completes then ends with
updates waiting in the request queues behind those of the other half, and it retires while the next view
saturates the same two banks. Every slice is compared with the model, and the run fails unless the grants stay
below 0.7 per lane-cycle with a request, which shows that the queues filled (0.475 in the run below). It then
retires two slices at ``SHIFT`` 0, where a full-scale impulse drives voxels past both clamps of the conversion,
and fails unless both clamps and the range between them are reached. No run had reached the upper clamp before.

``test=drain`` stops the engine in the middle of a line whose rays are all skipped. The lanes stay idle, so
when the line ends its last samples are still in ingress, the filter and dispatch, and the stop must wait for
them. After the stop every view is given a real fan and the engine is started again, so a sample left behind
would add a ray to the first slices after the start. The run failed as expected in a scratch copy of the
testbench that forced the band controller's front-end busy flag low.

``test=reset_lite`` required a sample beat to be taken during a twelve-cycle ``lite_rst_n``. The filter takes at
most one beat every 32 cycles, and after the filter gained a pipeline stage (commit 5b63da0) the window fell
between two beats even without a mutant. The run now holds the reset until a beat has been taken, for at
least six and at most 1,000 ``lite_clk`` cycles.

Second run
----------

Run: ``signoff run signoff/backprojector.toml -j 3 --only lock,design,bench,mutants --out build/cov/mut1``
on the RTL of commit 5b63da0 with the bench above, 2026-12-20 05:21 to 05:38::

   PASS  bench        16 of 16 items passed, 356 s
   PASS  mutants      2 of 2 items passed, 1036 s
   all      86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The five survivors of the first run were drawn again under the same numbers, and number 13 joined them. The
twelve runs took 10.7 s of simulation, and the sustained run again printed 12,256 line cycles and 0.856 grants
per lane.

Reset edges
-----------

The Resets section of the interface specification fixes a few events to the clock edge. A reset ends at the
second rising edge of its own clock after the release. The register port becomes ready at the next ``lite_clk``
edge and takes an access at the one after, so an access waiting for it is taken at ``lite_clk`` edge 3 after the
release of ``rst_n`` alone and at edge 4 after the release of ``lite_rst_n``, whatever the phase of the release.
``s_axis_tready`` and ``m_axis_tvalid`` fall at once with ``rst_n``, and with the Sample stream and Control
sections they stay low through INIT and IDLE until a start. ``lite_rst_n`` drops the slave's ready and valid
outputs at once. The bench now checks these events as follows:

* Each release of a reset notes the ``lite_clk`` edge count. A read or write that waits through ``rst_n``, or is
  offered in the first cycle after a reset ends, must be taken exactly at edge 3 after ``rst_n`` and at edge 4
  after ``lite_rst_n`` or after both resets together. ``test=reset_core`` releases ``rst_n`` 0, 0.5, 1 and 1.5
  ``clk`` cycles after a ``lite_clk`` edge, each phase with the read offered in reset and as the reset ends.
  ``test=reset_lite`` releases ``lite_rst_n`` in all four phases.
* From the fall of ``rst_n`` until the next start, ``s_axis_tready`` and ``m_axis_tvalid`` are checked at every
  falling ``clk`` edge, and ``irq`` from the first rising edge after the fall. Before, they were checked once,
  1 ps after the fall, and ``s_axis_tready`` otherwise only through a beat taken while the hub offered one.
* While ``lite_rst_n`` is low, and 1 ps after it falls, both valid outputs and the three ready outputs must be
  low. ``test=reset_lite`` now cuts a write and then a read whose responses the master holds off with ``bready``
  or ``rready`` low, so that a valid output is high when the reset falls. The write was answered before the
  reset, so it must have taken effect.

Every run still passes on the RTL. Each new check failed as expected on a scratch copy of the RTL
(``build/mut2/faults``) with one fault switched on at a time:

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Fault
     - Run
     - First error of the check
   * - ``s_axis_tready`` high whenever ``s_axis_tvalid`` is low
     - ``reset_core``
     - s_axis_tready 1, m_axis_tvalid 0, irq 0 between rst_n and the next start (rst_n low)
   * - a third stage in the synchronous copy of each reset
     - ``reset_core``
     - rst_n 1 cycles after a read, released 1.0 clk cycles after a lite_clk edge: access taken at lite_clk edge
       4 after the release, expected edge 3
   * - the same
     - ``reset_lite``
     - lite_rst_n with a write response held, released 1.5 clk cycles after a lite_clk edge: access taken at
       lite_clk edge 5 after the release, expected edge 4
   * - response outputs reset only by the synchronized ``lite_rst_n``
     - ``reset_lite``
     - awready 0, wready 0, arready 0, bvalid 1, rvalid 0 just after lite_rst_n fell

The third synchronizer stage moves the first access of ``test=reset_core`` only when ``rst_n`` is released 1 or
1.5 ``clk`` cycles after a ``lite_clk`` edge. Released on or just after a ``lite_clk`` edge, the extra ``clk``
edge still falls before the next ``lite_clk`` edge, so that fault needs both phases to show.

Third run
---------

Run: ``signoff run signoff/backprojector.toml -j 3 --only lock,design,bench,mutants --out build/mut2/run1``
on commit 544e694 (RTL unchanged since 5b63da0) with the bench above, 2026-12-20 07:16 to 07:32. The bench and
mutants lines are the command's, the two bars are from its ``report.json``::

   PASS  bench        16 of 16 items passed, 319 s
   PASS  mutants      2 of 2 items passed, 955 s
   all      86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The same six mutants survived under the same numbers. The twelve runs took 10.5 s of simulation, and the
sustained run printed 12,256 line cycles and 0.856 grants per lane as before. All twelve runs also pass with
mutant 101 and with mutant 13 on the mutated netlist of the second run, rebuilt with this bench
(``build/mut2/mutbench``).

======== ================== ================== =================================
Run      All (of 30)        Control (of 20)    Survivors
======== ================== ================== =================================
First    27 caught          18 caught          4, 10, 20, 96, 101
Second   26 caught          18 caught          4, 10, 13, 20, 96, 101
Third    26 caught          18 caught          4, 10, 13, 20, 96, 101
======== ================== ================== =================================

Survivors
---------

None of the new runs or reset checks catches a survivor. The sustained run was repeated with each of them on
the mutated netlist of the second run (``build/cov/mut1/mutants/bench0``), and for each we worked out why the
ports cannot show it, or show it only as a few cycles of timing that the specification leaves free.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Number
     - Change
     - Why no run catches it
   * - 4
     - one stage of the OR that gathers the banks' pipeline claims drops the half 0 claims of the banks before
       it
     - Retirement may start while an update of the slice is still in a bank pipeline. The pipeline is in order
       and forwards the three operations ahead of each read, and a retire read only enters it behind every
       update already there, so the retired voxel includes the update. Only the start of retirement moves, by a
       few cycles. The sustained run's counters are unchanged.
   * - 10
     - the divider loads a new division only while the start stage can take its result
     - Dispatch stays ahead of the lanes, which need about 21 cycles per ray at six lanes. A line of skipped
       rays takes 8,192 cycles, 16 per ray, with or without the mutant (the slices' spacing in
       ``test=stalls``). The sustained run's longest line interval is 12,240 cycles instead of 12,256, and no
       limit of the specification lies near either.
   * - 13
     - bank 7's grant pointer moves on every cycle, accepted or not
     - It changes only the order in which bank 7 serves the lanes. The specification leaves that order free
       (Where requests meet) and gives ``GRANTS`` and ``LANE_REQUEST_CYCLES`` only as counts. ``GRANTS`` equals
       ``UPDATES`` in any order, and ``LANE_REQUEST_CYCLES`` and the line cycles depend on the order with no
       figure of their own. The only bounds are the requirement's 0.8 grants per lane and its line budget of
       14,667 cycles at six lanes. The sustained run stays within both, at 0.804 instead of 0.856 grants per
       lane and 12,728 instead of 12,256 line cycles. The specification does not make the scheduler's order or
       throughput observable beyond those bounds, so we add no check for this mutant. On the RTL before commit
       5b63da0 it fails the old ``test=reset_lite`` only through its twelve-cycle window, in which it took no
       beat (the mutated netlist of the mutation run in ``build/tb2/mut`` with the previous bench). Without a
       mutant that window is now missed as well.
   * - 20
     - lane 1's queues claim half 0 for every entry they hold
     - The extra claim can only postpone the retirement of half 0, never start it early, and the specification
       bounds retirement only through the line budget. Neither the sustained run's counters nor the slice times
       of ``test=retire`` changed.
   * - 96
     - the band controller ignores beats in ingress and the filter when it decides that the front end has
       drained
     - Dispatch hands out a block of 16 channels in its spreading order, and the block that ends at channel 127
       cannot complete before the filter has produced channel 127. Ingress holds at most two beats, so whenever
       ingress or the filter still hold part of a line after its end, dispatch holds samples too and the
       remaining term keeps the flag high. A framing error flushes ingress, the filter and dispatch before the
       settle count that it starts runs out. ``test=drain`` catches a stop that ignores the whole front end.
   * - 101
     - the core reset synchronizer's asynchronous output bypassed as if in test mode
     - The core then leaves reset at the release of ``rst_n`` instead of two ``clk`` edges later. The slave
       follows the synchronous copy of the same synchronizer, which the mutant leaves alone, so the register
       port takes its first access at the specified ``lite_clk`` edge in all four phases, and both streams and
       ``irq`` stay low through INIT and IDLE. The only change at the ports is that ``STATUS`` shows IDLE two
       cycles earlier, which moves the end of each run by a few cycles (two cycles earlier in ten runs, six
       later in ``test=filter`` and ``test=retire``). The specification fixes neither the cycle at which INIT
       ends nor the cycle at which a read samples ``STATUS``, and a read spans about ten ``clk`` cycles, so no
       check of the specification can see the shift.

Weaknesses
----------

Retirement reads and clears take only cycles in which the crossbar leaves a bank's slot empty, so an update
that waits in a request queue is nearly always written before the sweep reaches its word. In a scratch copy of
the testbench that forced the queues' half claims low, so that a retirement could start with updates of its
slice still queued, every run passed, ``test=retire`` with its two saturated banks included, and so did a
variant whose tag 1 rays all end at the low-address corner of the slice. The bench therefore cannot show
that the queue claims work, and the bank claims are redundant behind the in-order bank pipeline.

The score over all modules passes with no mutant to spare. The first run had one to spare, which went with the
accidental catch of number 13.

The Control section gave INIT as 1,024 cycles, and a probe of the engine state in a scratch build of the bench
(``build/mut2/probe``, ``test=reset_core``) showed IDLE 1,032 cycles after ``rst_n`` ended. The section now
bounds the state instead: ``s_axis_tready`` stays low for at least 1,024 cycles after ``rst_n`` or after the
response to a start, and the engine leaves INIT within 1,040. Every run checks both bounds at each reset and
start (1,032 cycles after ``rst_n`` and 1,028 from a start's response to RUNNING, in the bench runs of
commit 3f83258), and each check was seen to fail on a tightened bound. Mutant 101 ends INIT two cycles early,
inside the bounds, and still survives (run 6b's sign-off ``mutants``).

``test=reset_lite`` offers two reads while ``lite_rst_n`` is asserted, which the Resets section forbids a
master. The slave's answer to them is not specified, so the edge at which they are taken is not judged.

The requirement's 0.8 grants per lane is judged by the goals check on the figure that the sustained run prints,
not by the run itself, so a mutant that took the figure below 0.8 would still count as a survivor.
