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
       few cycles. The sustained run's counters are unchanged, and one slice of ``test=retire``'s row 0 part
       ends 4 cycles earlier.
   * - 10
     - the divider loads a new division only while the start stage can take its result
     - Dispatch stays ahead of the lanes, which need about 21 cycles per ray at six lanes. A line of skipped
       rays takes 8,192 cycles, 16 per ray, with or without the mutant (the slices' spacing in
       ``test=stalls``). The sustained run's longest line interval is 12,240 cycles instead of 12,256, and no
       limit of the specification lies near either.
   * - 13
     - bank 7's grant pointer moves on every cycle, accepted or not
     - It changes only the order in which bank 7 serves the lanes, which the specification first left free.
       The sustained run stays within both of the requirement's bounds, at 0.804 instead of 0.856 grants per
       lane and 12,728 instead of 12,256 line cycles (limit 14,666). The Bank scheduler section of the
       specification now fixes the pointer rules, and the ``islip`` unit bench fails on this mutant at vector
       word 8 (Scheduler, below). The mutation check draws its mutants in the flattened top, so it cannot count
       the unit bench, and the top-level bench sees the scheduler only through the order and timing of updates,
       which it cannot predict. The mutant therefore still survives in sign-off's count.
   * - 20
     - lane 1's queues claim half 0 for every entry they hold
     - The extra claim can only postpone the retirement of half 0, never start it early, and the specification
       bounds retirement only through the line budget. The sustained run's counters are unchanged, and only
       one slice of ``test=retire``'s row 0 part ends later, by 8 cycles.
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

Checkers in the RTL
-------------------

Two review findings ask for checks that the ports cannot make: R3 for a count of the lane-cycles with a request
that is independent of ``LANE_REQUEST_CYCLES``, and S3 for the band rule itself. Both are now made by checkers
in ``tb/backprojector_probes.sv`` that are bound into RTL modules:

================== ================ ===========================================================================
Checker            Bound into       What it does
================== ================ ===========================================================================
lane_request_probe ``voq``          counts the cycles in which the lane's request vector is not zero
band_rule_probe    ``bank``         fails with ``$error`` when an update of a retiring half is written into a
                                    word that the current sweep has read, naming bank, word, half and cycle
band_state_probe   ``band_control`` passes the half states to the bank checkers, and counts the cycles in which
                                    a due retirement waited only for queued updates, or for queued and bank
                                    pipeline updates
================== ================ ===========================================================================

The checkers see the RTL only. A netlist has none of these modules, so a bind there attaches to nothing, and
Verilator says nothing about it. Sign-off's design check refuses the binds as reaching inside the design::

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/inside: 3 places where the bench reaches inside the design: tb/backprojector_probes.sv:140 bind voq, tb/backprojector_probes.sv:146 bind bank, tb/backprojector_probes.sv:156 bind band_control

The file is therefore not one of the bench files of ``design.json``. ``make test-probes`` builds the bench with
it on the RTL, with the kit's models of the clock gate and the SRAM, and runs the twelve runs with ``+probes``.
Each checker counts itself in at time 0, and every run prints a ``PROBES`` line at its end. In sign-off's bench,
gate-level and mutant runs it reads ``PROBES none``, and under ``+probes`` a run without the checkers fails.

Lane-cycles with a request
~~~~~~~~~~~~~~~~~~~~~~~~~~

At every stop the bench reads ``LANE_REQUEST_CYCLES`` and compares it with the checkers' count since the last
start. The count clears on ``rst_n`` and when the bench writes ``CTRL.START``, which is exact because no lane
requests from IDLE until the start has cleared the counter. The register adds a cycle's count two cycles later,
so the bench compares only if no lane requested from three cycles before the read until its response, and fails
otherwise. That is always the case in IDLE. Every run counts every cycle, including the cycles in which
retirement held banks. In ``test=stalls`` retirement held the scheduler for 132,664 bank-cycles, and the
register and the count agree at 228,005.

All 24 comparisons of the twelve runs agree (``make test-probes``, below). A scratch copy of the checker that
leaves lane 0 out fails every run. The first error of ``test=workload``::

   ERROR cycle 101184 (1011845000): workload: LANE_REQUEST_CYCLES 391804, the lanes' request flags give 326218 lane-cycles

Band rule
~~~~~~~~~

The bank pipeline is in order, so we check the rule at the write stage. A retire write marks its word as read
by the current sweep of its half, and the sweep's number advances each time the half enters its retiring state.
An update written into a marked word while its half is still retiring is a violation. An update written before
the sweep reaches its word was forwarded into the retired voxel and is counted as ahead of the sweep. On the RTL
no run writes any update of a retiring half, ahead of the sweep or behind it.

In a scratch copy of the bench that forces the lanes' claims low (``dut.lanes_hold_half``), ``test=workload``
stops at the checker's first error, and with Verilator's error limit raised it also fails at the ports::

   [339645000] %Error: backprojector_probes.sv:87: Assertion failed in backprojector_tb.dut.g_bank[1].u_bank.u_band_rule_probe.unnamedblk5: band rule: bank 1, word 0 (row 0), half 1, cycle 33964: update written after the retirement sweep read the word
   ERROR cycle 35259 (352595000): slice of line 2: voxel (1, 0) is 1959, expected 2104

``test=model`` breaks the rule four times there while its slices still match the slice file, so only the checker
fails it. The other ten runs pass with the lanes' claims low, ``test=retire`` and ``test=stalls`` included.

Queued updates at a retirement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``test=retire`` has a third part aimed at a retirement that is due while the last updates of its slice still
wait in the request queues. Every tag 1 ray runs along row 0, so the slice ends with updates to word 7 of each
bank (row 0, x from 56 to 63), which the next sweep reads among its first eight. The fans of the other half keep
the banks busy meanwhile. On the RTL the due retirement waits for queued updates alone for 7 cycles in this
part, and the run now fails if no retirement does. The part adds 39,136 cycles, and ``test=retire`` takes
138,464 cycles.

We then forced the claims low in the scratch copy, the queues' (``dut.queues_hold_half``) and then the queues'
and the bank pipelines' together (``dut.banks_hold_half``):

=========================== ============================================ ========== ===========================
Claims forced low           Runs that fail                               Rule       Updates ahead of the sweep
                                                                         broken
=========================== ============================================ ========== ===========================
lanes                       ``workload`` (ports and checker), ``model``  8          6
                            (checker)
queues                      ``retire``, on its reach check only          0          22
queues and bank pipelines   ``retire``, on its reach check only          0          86
=========================== ============================================ ========== ===========================

With the queues' claims low, retirements do start with updates of their slice still queued, but every one of
those updates was written before the sweep reached its word. ``test=retire`` fails only because no retirement
waited for queued updates alone, which the checker reads from the claims themselves. That shows that the claims
were off, not that a slice went wrong::

   ERROR cycle 138464 (1384645000): row 0: no retirement was held back by queued updates alone

We looked for a stimulus that breaks the rule with a scratch run that loads the geometry from a register case.
About 630 runs had tag 1 rays along row 0 or just below it and fans or random fans in the other views, with
the sink ready 80% to 100% of cycles, hub gaps of 0% to 40% and five or eight lines. Another 80 held the last
two or sixteen beats of each slice until 0 to 1,500 cycles after the next tag 1 view, so that the retirement
started later. None broke the rule. The closest update was a word 7 written after its bank's sweep had read
three words with the queues' claims low, and six words with the bank pipelines' claims low as well.

The reason is in the claims that remain. The lanes' claims hold a retirement until every ray of the slice has
ended, so the queued updates are the last ones of their rays. An x-major ray ends at x = 63 and a y-major ray at
y = 63, so the lowest word such an update can reach is word 7 of row 0. The crossbar and bank claims keep the
start until no update of the half has been granted for five cycles (one without the bank claims), and the sweep
starts two cycles after that. The sweep then needs eight slots of that bank, and four reads in every other bank so
that beats 0 to 3 can leave, before the scheduler grants the waiting update. While that update waits, its bank
grants every cycle, so a slot is empty only when the granted lane accepts another bank. The Bank scheduler
section of the specification allows a wait of up to 78 cycles, so this is not proven out of reach, but no
stimulus we found comes near it. The bench therefore still cannot show that the queues' claims work.

Mutants 4 and 20 again
~~~~~~~~~~~~~~~~~~~~~~

Mutants run on a flattened netlist, where the checkers are absent, so only a failure at the ports catches one.
We rebuilt the mutated netlist of run 7's mutation check with this bench and ran all twelve runs with
``+signoff_mutant=4``, ``+signoff_mutant=20`` and none. All pass and print ``PROBES none``. The only difference at
the ports is in the row 0 part of ``test=retire``, where the second slice ends at cycle 121,763 with mutant 4 and
at 121,775 with mutant 20, instead of 121,767. Mutant 4 drops some bank pipeline claims, which the table above
shows to be harmless, and mutant 20 only adds claims, which can postpone a retirement but never start one early.
Both stay survivors for the reasons in the table of survivors.

Runs
~~~~

``make test-probes`` on commit bd39c91 with the bench of this section, 2026-12-20 16:54 to 16:58: every run
passes, with the figures below.

============== ====================== ====================== =========================== ======================
Run            Lane-cycles at the     Reads compared         Retire reads                Cycles waiting for
               last stop                                                                 queued updates alone
============== ====================== ====================== =========================== ======================
workload       391,804                1                      32,768                      0
filter         190,461                1                      20,480                      0
geometry       214,920                1                      12,288                      8
saturation     288,573                2                      32,768                      4
stalls         0                      2                      45,056                      0
framing        114,157                4                      65,536                      0
control        38,056                 5                      32,768                      0
reset_core     114,157                1                      17,244                      0
reset_lite     152,309                1                      16,384                      0
model          147,251                1                      12,288                      0
retire         201,999                3                      32,768                      10
drain          153,064                2                      16,384                      0
============== ====================== ====================== =========================== ======================

``signoff run signoff/backprojector.toml --only lock,design,bench`` on the same tree at 16:58. Every run prints
``PROBES none``, and the twelve runs took 7.7 s of simulation::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 114 s
   figures: bench_line_cycles=12256 bench_grants_per_lane=0.856

Coverage and the mutation check were not run with this bench.

Scheduler
---------

A mutant that moves a bank's grant pointer on every grant, accepted or not, survived the mutation check. The
top-level bench sees the scheduler only through the order and timing of updates, which the specification had
left free. The interface specification
now fixes the pointer rules and the wait bound (Bank scheduler, under Where requests meet), and the ``islip``
unit has a bench of its own, ``tb/islip_tb.sv``. It compares every accept with vectors that the cycle model
writes, and it measures the wait of every request in cycles in a row with its bank not held.

Runs on the RTL of commit bd39c91 with the bench of commit cece45d, 2026-12-20:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``make test-model`` before and after the scheduler moved into ``cycle_model.Scheduler``
     - 47 passed before, 52 passed after (five new scheduler tests). ``simulate`` gave identical results
       on all 35 runs compared (7 workloads, 5 lane, depth and order settings)
   * - ``python3 -m model.scheduler_vectors``
     - 4,298 cycles in 17 cases, longest wait 78 of bound 78 (the constructed case)
   * - ``make test-islip``
     - all three runs print BENCH PASS
   * - ``signoff run`` with ``islip_tb`` as an ``[[extra_bench]]``, ``--only coverage`` and ``--only mutants``
     - both pass, but ``islip_tb`` adds nothing to the mutation check (see below)

Lines from the three runs of ``make test-islip``::

   islip_tb +test=vectors
   SUMMARY vectors: 4298 cycles in 17 scenarios matched the model, longest wait 78 of bound 78
   FIGURE islip_longest_wait 78
   islip_tb +test=random +seed=1
   SUMMARY random seed 1: 20000 cycles matched the reference, longest wait 20 of bound 78
   islip_tb +test=random +seed=2
   SUMMARY random seed 2: 20000 cycles matched the reference, longest wait 21 of bound 78

Only the constructed case reaches the bound. The longest wait in any other case of the vectors is 20 cycles
(the adversary that joins ahead of a bank's grantee), and the random runs reach 20 and 21.

Each check of the bench failed as expected on a scratch copy of ``rtl/islip.sv`` outside the repository, or on a
changed input, one at a time:

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Fault
     - Run
     - First error
   * - grant pointer moves on every grant, accepted or not (``if (|grant[j])``)
     - ``vectors``
     - vector word 2: accept (1,0), model (0,1) (1,0) (request ffffffffffff, hold 00)
   * - the same
     - ``random``
     - random cycle 3: accept (0,4) (1,0) (2,5) (4,3) (5,1), reference (1,0) (2,5) (5,1)
   * - bound lowered to 77 (``+bound=77``), RTL unchanged
     - ``vectors``
     - vectors: lane 5 has requested bank 7 for 78 unheld cycles in a row, bound 77
   * - ``bank_accepted[7]`` stuck at 1 (mutant 13 of the draw below)
     - ``vectors``
     - vector word 8: accept (0,0) (1,6) (2,5) (3,4) (4,3) (5,2), model (0,7) (1,6) (2,5) (3,4) (4,3) (5,2)
   * - hold ignored by the grant
     - ``vectors``
     - vectors: accepted pairs that are not unheld requests (0,0)
   * - a lane accepts every granting bank
     - ``vectors``
     - vectors: lane 0 accepted 8 banks
   * - every bank grants every requesting lane
     - ``vectors``
     - vectors: bank 0 accepted by 6 lanes
   * - vector file without its end word
     - ``vectors``
     - word 4315 has kind 15, or the file has no end word
   * - one request dropped without an accept in the vector file
     - ``vectors``
     - vectors: stimulus dropped unaccepted requests (0,4)
   * - vector file missing
     - ``vectors``
     - /nonexistent does not start with a reset word (missing or empty?)

Every failing run ended with BENCH FAIL and an ``$error``, and ``make test-islip`` with ``+bound=77`` stopped
with an error.

The unit bench does not reach the mutation check. With ``islip_tb`` added as an ``[[extra_bench]]`` in a scratch
copy of the configuration, ``signoff run ... --only mutants -j 3`` passed (26 of 30 and 18 of 20 caught, 633 s), and mutant 13 (``rtl/islip.sv:97``, ``bank_accepted[7]`` stuck at 1) survived. The command applies
each mutant to a flattened copy of the top module, while ``islip_tb`` instantiates ``islip`` and so simulates
the unmutated ``rtl/islip.sv``. Its run of mutant 13 printed BENCH PASS, and the same fault in a scratch copy
of the RTL failed the unit bench at vector word 8 (table above). A scheduler mutant is therefore caught in the
mutation check only if the top-level bench sees it. Coverage does count the unit bench: the coverage run with it
passed at 99.8% of lines and 99.3% of branches.

Not checked: the wait across held cycles, which the specification leaves unbounded; the bound at sizes above
3 lanes by 2 banks and 2 lanes by 3 banks other than by the derivation and the constructed case; and the wait
of requests in the top-level bench, which cannot see the scheduler's inputs.

Survivors looked at again
-------------------------

With the specification's new Bank scheduler section and the checkers of the previous sections, each survivor
was looked at again for a difference that the specification now fixes.

* 4 and 20 change only when a retirement may start. The checkers show that no update is written behind the
  sweep with either claim weakened, and the ports see one slice end 4 cycles earlier or 8 later (Mutants 4 and
  20 again). The specification bounds retirement only through the line budget. ``make formal`` now proves the
  band rule with every bank pipeline claim dropped, which covers mutant 4, and mutant 20 only adds claims
  (Formal check of the band rule, below).
* 10 changes when the divider loads, which the specification leaves free inside the line budget.
* 13 is now a fault against the specification, caught by the unit bench but not by the top-level bench that
  the mutation check counts (Scheduler).
* 96 removes a term that the remaining terms cover in every state that we could reach (table above).
* 101 moves the end of the core's reset from the second ``clk`` edge after the release to the release. The
  Resets section fixes that edge, but no port shows it: the streams and ``irq`` stay low through INIT either
  way, and INIT ends two cycles earlier, inside the Control section's bounds of 1,024 and 1,040 cycles.

Formal check of the band rule
-----------------------------

``make formal`` runs SymbiYosys on band control, the request queues, the scheduler, the crossbar register, the
bank pipelines and the retire unit, with free lanes and a data-free SRAM (the record Band rule: formal check
gives every reduction). On the full-size RTL the band rule is proved by k-induction, and so it is with the bank
pipelines' claims dropped. With the queues' claims forced low the harness gives a counterexample at cycle 61 of
a reduced band: bank 7 grants lane 3, which accepts bank 4, so the sweep reads word 0 of half 1 in bank 7's
empty slot while lane 3's update for that word waits, and the update is written one cycle after the sweep's
zero. This is the gap in the explanation of Queued updates at a retirement: a bank can stay unmatched while a
queue still requests it.

The free lanes send an update for word 0 and end their rays in the next cycle, which no ray does. A search in
which one lane runs the tail of a real ray along row 0 and two others send free updates of the other half also
ends in a counterexample: the ray's update for word 7 of bank 7 waits 18 cycles while lanes 1 and 2 in turn hold
bank 7's grant and accept other banks, and bank 7's sweep reads words 0 to 7 in the empty slots. Both traces are
replayed on a unit bench of the slice (``make test-band-unit``), where they fail on the weakened copy (the band
rule checker, and a retired voxel short by the lost update) and pass on the RTL. Neither mutant 4 nor 20 weakens
the queues' claims, so both remain survivors for the reasons above, and the mutation check cannot count the unit
bench. Whether rays of the other half's views, as dispatch hands them out, can make the traffic of lanes 1 and 2
is open: a search with every lane stepping as the specification says found no counterexample to the depths in
that record.

Weaknesses
----------

Retirement reads and clears take only cycles in which the crossbar leaves a bank's slot empty, so an update
that waits in a request queue was written before the sweep reached its word in every run we made. With the
queues' half claims forced low, retirements start with updates of their slice still queued, yet the band rule
holds and every run passes at the ports. ``test=retire`` then fails only on its reach check, which reads the
claims themselves (Checkers in the RTL). The top-level bench therefore cannot show that the queue claims work.
The unit bench of the band slice does (``make test-band-unit``), on stimuli that no port sequence is known to
make, and ``make formal`` proves that the bank claims are redundant behind the in-order bank pipeline. With the
lanes' claims forced low, only ``test=workload`` fails at the ports, and ``test=model`` fails on the band rule
checker alone.

The checkers are not part of sign-off, whose design check refuses a bench that binds into the design. Its bench,
gate-level and mutant runs are made without them and print ``PROBES none``, so the lane-cycle count and the band
rule are checked only by ``make test-probes``, on the RTL.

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
