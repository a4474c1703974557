Band rule: formal check
=======================

The band rule says that no update for a half is written into a word after that half's current retirement sweep
has read it. The bench asserts it with checkers bound into every bank (``make test-probes``), and review finding
S3 asked whether the request queues' half claims are needed for it. No bench run had shown that they are. Here
the rule is proved with SymbiYosys on the RTL that carries it, and checked again on a copy whose queues never
claim a half (``make formal``).

Harness
-------

``formal/band_slice.sv`` wires band control, the request queues of six lanes, the scheduler, the crossbar
register, the eight bank pipelines and the retire unit as the top level does, with its own copy of the top
level's OR of the claims. ``formal/band_harness.sv`` resets it in the first cycle, drives every other input
freely and holds the property. The lanes are stand-ins, and everything ahead of them (ingress, filter,
dispatch, register file, register port) is replaced by free inputs of band control.

Since release 2.0 the queue slots and several bank and retire registers sit on gated clocks. The solver clocks
every register in every step, so ``formal/ungate.py`` writes copies of ``voq.sv``, ``bank.sv`` and
``retire.sv`` under ``build/formal/ungated/`` in which each gate is gone and its registers load under the
gate's enable, which is what the gate does with ``scan_en`` low. The proofs and the weakened copies start from
these. The script stops on a gate that clocks no block, on a block that it cannot rewrite and on a gated clock
that is still used afterwards. On the gated RTL (2026-12-21) the proof passed in 19 s, the cover in 130 s,
the weakened copy failed at step 61 as before, and the task without the bank pipelines' claims passed in 25 s.

.. list-table:: Reductions and constraints
   :header-rows: 1
   :widths: 22 40 38

   * - Part
     - In the harness
     - Why the result carries over, or what it leaves out
   * - Lanes
     - ``formal/lane_stand_in.sv``: takes a ray of either half only in a cycle in which band control shows that
       half writable, and until the ray ends it may send any update of its half, to any bank and word, in any
       cycle. The output slot holds a waiting update until its queue has room, and the lane claims a half for
       its ray and for the waiting update, as ``ray_lane`` does.
     - Every update sequence that the Ray updates section lets a lane emit is among these, so a proof covers
       the real lanes. A counterexample may need an update order that no ray has.
   * - SRAM
     - ``formal/sram_stand_in.sv`` stores nothing, and every read returns a free word.
     - Accumulated values reach no control signal of the bank, so the sweep, the claims and the writes are
       the same for any contents.
   * - Update values, ``SHIFT``
     - Zero
     - They reach only the data path.
   * - Band control inputs
     - Free in every cycle: start, stop, framing error, the front end's status, dispatch blocked, and view done
       with any tag and half, in any order.
     - This includes every order that dispatch and ingress can make, and many that they cannot.
   * - Slice stream
     - ``m_axis_tready`` free
     -
   * - Resets
     - ``rst_n`` low in the first cycle only
     - A reset of the core alone restarts the same state. The ``lite_clk`` domain is absent.
   * - Word
     - One free word address, fixed for the run, checked in all eight banks
     - The property holds for every word if it holds for a free one.
   * - Reduced band (``cover``, ``weak`` and the searches)
     - Copies of ``bank.sv`` and ``retire.sv`` made by make under ``build/formal/reduced``: a sweep covers eight
       words of each half (row 0) and a slice ends after eight beats. The lanes' words are limited to 0 to 7.
     - Starting the engine clears the band twice (1,024 words each), which puts the first retirement of the
       full RTL beyond 2,000 cycles. The reduced sweep is the first row of the full one.
   * - Weakened copy
     - ``build/formal/weakened/voq.sv``, made by make with ``sed``: both ``holds_half`` lines of ``voq.sv`` keep
       their initial zero
     - The queues' claims are forced low and nothing else changes.
   * - Plain run (``weak`` and the searches)
     - No stop, no framing error and dispatch never blocked
     - Narrows the search to a run that the ports can make in normal operation.

The property is the band rule as the bench's checker states it. Each bank keeps a flag for the free word that
is set when the current sweep of its half reads it (the retire write of the word) and cleared when the half
enters its retiring state. An update written into the word while its half retires and the flag is set fails
the assertion.

The full-size proof needs two lemmas about updates in flight, which are proved with it. While a half retires,
no lane, queue entry, crossbar register or bank pipeline stage holds an update for it, and none does once a
pending half is armed with its claims seen clear. The queues are read from their entries, not from their
claims. A third lemma gives each queue's invariant: the valid entries run from the read pointer, the write
pointer follows them, and the request and full flags match them. Without it the induction starts from queues
whose request flag is up with no entry behind it.

With the banks' claims dropped, a retirement may start while a bank pipeline still holds an update of its half,
so the ``banks`` run replaces the bank part of the first two lemmas with three others: while a half retires, no
retire read is ahead of one of its updates in a pipeline, no update of the checked word is in a pipeline once
the sweep has read it, and a bank has no sweep in progress while band control has none.

Runs
----

``make formal`` at commit 89ad72a, 2026-12-21 01:54 to 01:56, with sby 0.68, yosys 0.69 and yices. Later
commits change only documents. Each run is one sby task of ``formal/band.sby`` on one thread. A run that ends
with another status than the one expected, or does not end within ``FORMAL_TIMEOUT`` (1,800 s), fails the
target.

.. list-table::
   :header-rows: 1
   :widths: 10 30 26 12 22

   * - Task
     - Model
     - Method
     - Time
     - Result
   * - ``prove``
     - RTL, full band (512 words a half), free lanes, lemmas on
     - k-induction, depth 4 (basecase and induction step), smtbmc with yices
     - 6 s
     - PASS, proof by k-induction
   * - ``cover``
     - RTL with the reduced band, free lanes
     - cover to 80 cycles
     - 54 s
     - all three reached: the engine runs (cycle 50), a sweep reads the word (53), a retirement is due but for
       queued updates (58)
   * - ``weak``
     - weakened queues, reduced band, free lanes, plain run
     - bounded model check to 80 cycles
     - 38 s
     - FAIL at cycle 61, the band rule in bank 7
   * - ``banks``
     - RTL with every bank pipeline's claims dropped (``build/formal/weakened/bank.sv``), full band, free lanes
     - k-induction, depth 4, with the lemmas below
     - 12 s
     - PASS, proof by k-induction

Lines of the run (each task's sby summary, then the target's own table of status, return code and seconds)::

   [../build/formal/prove] summary: successful proof by k-induction.
   [../build/formal/weak] summary:   failed assertion band_harness._witness_.check_5465 at band_harness.sv:168.9-168.31 step 61
   [../build/formal/banks] summary: successful proof by k-induction.
   prove    PASS 0 8
   cover    PASS 0 59
   weak     FAIL 2 41
   banks    PASS 0 14

The induction needs no bound on the sweep or on the wait in a queue, so it covers the full band with its 512-word
sweeps, every wait of the scheduler and every retirement after the first. The whole target took 1 min 52 s.
``make formal FORMAL_TIMEOUT=3`` on commit 7661305 stopped the proof after 3 s and exited with status 2, which is
how a time-out fails the target.

Counterexample with the queues' claims low
------------------------------------------

The trace runs as follows, in cycles of the harness (the engine runs from cycle 50):

#. Cycle 52: lane 3 sends an update for word 0 of half 1 to bank 7 and ends its ray, and lane 0 sends one of half
   0 to bank 7. Half 1 becomes pending, since a view done for it has been seen.
#. Cycle 53: no lane claims half 1 any more, and the queues, which should, do not. Band control sees the claims
   clear and starts the retirement of half 1 in cycle 54. Bank 7 takes lane 0's update in cycle 53 and one of
   lane 2 in cycle 54, since its grant pointer puts both ahead of lane 3.
#. Cycle 55: bank 7 grants lane 3, which also holds a grant of bank 4 and accepts bank 4, as its accept pointer
   says. Bank 7's crossbar slot in cycle 56 is empty, and the sweep, active from cycle 56, reads word 0 in it.
#. Cycle 56: bank 7 grants lane 3 again, which accepts it now. The update reaches the write stage in cycle 61,
   one cycle after the sweep wrote zero to the word.

This is the case that the review finding describes: with one iteration of request, grant and accept, a bank
stays unmatched while a queue still requests it, and retirement takes the empty slot. On the RTL the queues
claim half 1 in cycle 53, so the retirement waits until lane 3's update has left its queue.

Directed run
~~~~~~~~~~~~

The ports cannot make this trace as it stands. Its lanes send an update for word 0 and end their rays in the
next cycle, while a real ray goes on for two cycles per column that remains. After an update in row 0 at column
x, an x-major ray runs at least 2(63 - x) more cycles, and a y-major ray meets row 0 only at its start.
Because the lanes' claims hold a retirement until every ray of the slice has ended, an update that the sweep can
overtake must have waited in its queue for about the rest of its ray. The specification bounds a request's wait
at 78 cycles outside retire holds, which does not rule that out for an update near the end of a row, or for the
second entry of a queue, which waits behind the first. Whether rays can do it is the question of the searches
in Rays that step, below.

The trace is therefore replayed on a unit bench of the same slice, ``tb/band_unit_tb.sv``, built with the
full-size RTL and the kit's SRAM model. ``scripts/band_trace.py`` writes the harness's inputs from the first
running cycle on into ``tests/cases/band_queue_claims.txt`` (``make band-stimulus``). The bench clears the band,
starts the engine, replays the stimulus with a value of its own on every update, then lets every pending slice
retire and compares each retired voxel with the sum of the updates of its half. The band rule checker of
``tb/backprojector_probes.sv`` is bound into the banks. ``make test-band-unit`` builds the bench on the RTL and
on the weakened copy and requires a pass on the first and a failure of both checks on the second. Lines of
``make test-band-unit`` at commit 89ad72a (2026-12-21 01:56, 34 s)::

   rtl  replayed 13 lines of tests/cases/band_queue_claims.txt, up to cycle 2081
   rtl  PROBES band rule: 4096 retire reads, 0 updates of a retiring half ahead of the sweep, 0 behind it
   rtl  PROBES retirement due and held back only by queued updates for 4 cycles
   rtl  1 slices retired, 0 voxels differ
   rtl  BENCH PASS
   weak [20795000] %Error: backprojector_probes.sv:79: Assertion failed in band_unit_tb.dut.g_bank[7].u_bank.u_band_rule_probe.unnamedblk5: band rule: bank 7, word 0 (row 0), half 1, cycle 2079: update written after the retirement sweep read the word
   weak ERROR cycle 2084: slice 0 (half 1), beat 0, voxel 7 (bank 7, word 0) is 0, expected 1045
   weak PROBES band rule: 4096 retire reads, 0 updates of a retiring half ahead of the sweep, 1 behind it
   weak 1 slices retired, 1 voxels differ
   weak BENCH FAIL

The lost update (1,045) stays in the cleared word and would also be added to the next slice of half 1.
``make test`` runs the unit bench on this stimulus and on the one below.

Rays that step
~~~~~~~~~~~~~~

``formal/ray_stand_in.sv`` is a lane that follows the Ray updates section. A ray steps its major coordinate up
to 63 with two update slots per position, lower voxel first, each sent only if it lies in the slice, and the
lower voxel's minor coordinate moves by at most one per position and always in the same direction. That takes in
every straight ray and some staircases that no line makes. Its first lower voxel lies within 128 rows of the
slice, since a ray that starts farther out never reaches it. A ray may begin at any position, which stands for a
ray whose earlier positions all fall outside the slice but without the cycles that they take. The searches run on the weakened copy with the reduced band and the plain run, as
tasks of ``formal/band.sby`` started from ``formal/`` with ``sby -f band.sby TASK -d ../build/formal/TASK``:

* ``steps``: three lanes, all stepping, from reset.
* ``guided``: three stepping lanes, from the state at the end of the cover trace of ``guided_start``, in which
  the engine has just entered RUNNING (yosys ``sim`` replays the trace and writes its last state back as the
  initial one). Lane 0 runs the tail of an x-major tag 1 ray from x = 56 that enters row 0 from below, so its
  last updates go to word 7 of row 0 (and word 15 of row 1 if it rises). The other lanes run rays of the other
  half, the checked word is word 7 of half 1, and the slice stream is always ready.
* ``mixed`` and ``mixed3``: as ``guided`` with six and three lanes, of which only lane 0 steps and the others
  send free updates of the other half.

With a lane 0 tail as in ``guided``, a counterexample needs about 40 cycles after the engine runs: 18 for the
tail, 4 until the sweep starts, about 12 until the beats of words 0 to 3 have left and the sweep can read word
7, and the pipeline. That is where every search slowed to several minutes a cycle. The runs of 2026-12-21, each
on one thread, with times in wall-clock minutes:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Task
     - Lanes
     - Result
   * - ``steps``
     - 3, all stepping
     - no counterexample in cycles 0 to 70 from reset; stopped in cycle 71 after 11 min
   * - ``guided``
     - 3, all stepping
     - no counterexample in cycles 0 to 40; stopped in cycle 41 after 62 min
   * - ``guided``, checks from cycle 42 (``skip 42``)
     - 3, all stepping
     - stopped in cycle 42, its first check, after 37 min
   * - ``mixed``
     - 6, lane 0 stepping
     - no counterexample in cycles 0 to 39; stopped in cycle 40 after 13 min
   * - ``mixed``, checks from cycle 42 (``skip 42``, depth 56)
     - 6, lane 0 stepping
     - FAIL at cycle 42 after 17 min
   * - ``mixed3``
     - 3, lane 0 stepping
     - FAIL at cycle 41 after 6 min

The ``skip`` runs used a copy of ``formal/band.sby`` with those two options changed.

The counterexample of ``mixed3`` (cycles counted from the first running cycle):

#. Cycles 0 to 19: lane 0 takes a ray of half 1 and sends (56, 0) and (57, 0) two cycles apart, then from
   x = 58 both (x, 0) and (x, 1), one a cycle. Its last three are (62, 1) and (63, 0), both for bank 7, and
   (63, 1). Lanes 1 and 2 send updates of half 0 meanwhile.
#. Cycle 21: the lanes no longer claim half 1, and the retirement starts. Bank 7's queue of lane 0 holds (62, 1)
   and behind it (63, 0), word 7 of row 0.
#. Cycles 24 to 35: bank 7 takes (62, 1) in cycle 24, and its grant pointer passes to lane 1. Lane 1, then lane
   2, requests bank 7 and is granted it, but accepts banks 2, 4, 5 and 6 (lane 1) and 0 to 6 (lane 2) first,
   one a cycle, as their accept pointers say, before it accepts bank 7 in cycle 29 and 35. In the empty slots
   that this leaves, bank 7's sweep reads words 0 to 7, word 7 in cycle 35.
#. Cycle 36: the grant pointer comes back to lane 0, whose (63, 0) is accepted and written in cycle 41, after
   the sweep's zero. It waited 18 cycles.

Lane 0's lower voxel lies in row -1 at x = 56 and 57 and in row 0 from x = 58 on, as on the line
y = (x - 57.5) / 8. On the RTL the queues' claims hold the retirement until (63, 0) has left its queue. The
stimulus, ``tests/cases/band_queue_claims_tail.txt``, is written by ``make band-stimulus-tail`` from the traces
of ``mixed3_start`` and ``mixed3``, with lane 0's steps turned into the free lane's choices that send the same
updates, and the unit bench runs it with lanes 3 to 5 idle, which the scheduler treats exactly as a three-lane
one::

   rtl  replayed 43 lines of tests/cases/band_queue_claims_tail.txt, up to cycle 2111
   rtl  PROBES band rule: 4096 retire reads, 0 updates of a retiring half ahead of the sweep, 0 behind it
   rtl  PROBES retirement due and held back only by queued updates for 7 cycles
   rtl  1 slices retired, 0 voxels differ
   rtl  BENCH PASS
   weak [21095000] %Error: backprojector_probes.sv:79: Assertion failed in band_unit_tb.dut.g_bank[7].u_bank.u_band_rule_probe.unnamedblk5: band rule: bank 7, word 7 (row 0), half 1, cycle 2109: update written after the retirement sweep read the word
   weak ERROR cycle 2112: slice 0 (half 1), beat 7, voxel 7 (bank 7, word 7) is 0, expected 293
   weak PROBES band rule: 4096 retire reads, 6 updates of a retiring half ahead of the sweep, 1 behind it
   weak 1 slices retired, 1 voxels differ
   weak BENCH FAIL

So the gap in the explanation of the bench record is real for a tail in ray order: an update that a real ray
leaves in a queue can be overtaken by the sweep while two lanes hold bank 7's grant in turn. What the ports add
is the other lanes' traffic, which here is free. Lane 2 sends updates to banks 0 to 4 in consecutive cycles and
each is accepted in the next, which moves across the banks twice as fast as a ray does (a ray's two updates of a
column go to adjacent banks, and the next column starts on the second of them). Lanes 1 and 2 would have to be
rays of the other half's views, handed out by dispatch about every 16 cycles. Lane 0's ray
also starts at x = 56 here, where a real one would have spent 112 cycles on the earlier columns and sent
(50, 0) to (55, 0) on the way. No search with every lane stepping has found or excluded such a case, so whether
the ports can make the queues' claims necessary stays open, and the claims are not listed as logic that no
reachable state needs.

Mutants 4 and 20
----------------

Neither mutant weakens the queues' claims, so the counterexample above says nothing new about them. Mutant 4
drops the half 0 claims of some banks in the top level's OR of the bank pipelines' claims, and the ``banks`` run
proves the band rule with every bank claim dropped. The pipeline is in order, so a sweep's read enters behind
every update already there and forwards it. Mutant 20 makes lane 1's queues claim half 0 for every entry they
hold, which only adds claims and can only postpone a retirement. Both therefore stay survivors for the reasons
in the table of survivors (Bench and mutants). The unit bench cannot count in the mutation check, which mutates
the flattened top and runs only the top-level bench.

Not checked
-----------

* The proof covers the slice between band control and the SRAM. Dispatch's side of the rule, that no ray is
  handed out for a half that is not writable, is assumed through the lanes' stand-in and is the subject of the
  Murphi band model.
* The reduced runs end at 80 cycles and cover the first retirement only.
* Whether the ports can make the queues' claims necessary is open (Rays that step).
