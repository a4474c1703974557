Model checking of the bank pipeline and the band rules
======================================================

Two Murphi models check the parts of the design where requests meet on one
word or one half: the bank's read-add-write pipeline with its forwarding
(``model/murphi/bank_pipeline.m``) and the band's accumulate, retire and clear
rules (``model/murphi/band.m``). They are checked with Rumur v2025.02.02 (Debian
package ``rumur``) on two threads. ``make model`` runs them outside CI and
builds into ``build/murphi/``. The rules live in ``model/murphi/model.mk``,
which is written for the top Makefile to include, and
``make -f model/murphi/model.mk model`` runs the same from the top of the
checkout.

Every model keeps its design choices in constants. The run with the design's
setting must print ``No error found`` and exit 0. Each run with a weakened
setting must print its own failing check and exit 1. A run that crashes or
passes the 300 s time-out prints neither and fails the make.

Results
-------

Run of 2026-12-19, ``make -f model/murphi/model.mk model``, build/murphi/,
flags ``--threads 2 --deadlock-detection stuck``, compiled with
``cc -std=gnu11 -O2 -mcx16``.

=========================== ================================ ========== ====== ============================================================
Run                         Setting                          States     Time   Result
=========================== ================================ ========== ====== ============================================================
bank_pipeline               as designed                      777,200    31 s   no error
bank_forward_depth_2        ``FORWARD_DEPTH 2``              11,476     0 s    read data from a same-edge write is used
bank_forward_skip_1         ``FORWARD_SKIP 1``               2,732      0 s    memory and in-flight operations hold the sum in grant order
bank_forward_skip_2         ``FORWARD_SKIP 2``               7,925      0 s    memory and in-flight operations hold the sum in grant order
bank_forward_oldest_first   ``FORWARD_OLDEST_FIRST true``    2,100      0 s    memory and in-flight operations hold the sum in grant order
band                        as designed                      9,915,180  83 s   no error, no deadlock
band_weak_retire_rule       ``RETIRE_RULE_WEAK true``        113        0 s    retirement starts with an update of its slice in flight
band_retire_out_of_turn     ``RETIRE_IN_TURN false``         22,278     0 s    slices retire out of belt order
band_skip_not_held          ``SKIP_HELD false``              358,191    2 s    tag 1 view ends on a half that is not accumulating
=========================== ================================ ========== ====== ============================================================

The whole make took 2 min 33 s. The counts of the failing runs depend on the
order in which the two threads explore, and vary from run to run.

Bank pipeline
-------------

The model follows one bank edge by edge. An update enters the bank input
register, its read address is latched by the SRAM at the next edge, the read
data register loads at the edge after, the add stage forwards, adds and
saturates into the result register, and the SRAM latches the write one edge
later. A retire read enters the bank input register in a slot where no update
arrives and while the voxel queue has room for every retire read in flight. It
reads through the same forwarding path, writes zero and pushes its value into
the voxel queue. The environment chooses, at every edge, an update of +1 or -1
to either of two words, a retire read of either word, or an idle slot, and
whether the slice stream takes a voxel.

Words are 2-bit signed accumulators that saturate at -2 and 1, so that a wrong
order of two updates changes the result. A reference adds every update in
grant order with saturation and sets a word to zero when its retire read is
issued. The invariant is that, for each word, the SRAM content, overridden by
the result register and followed by the operations not yet added, equals the
reference. Each retire read must return the word's value as seen by the
memory and the result register at its add, and the voxel queue must never
overflow. The pipeline never stalls, so deadlock cannot occur and the model
only confirms that every state has a successor.

When a read address is latched at the edge where a write to the same word is
latched, the SRAM output is left undefined, and any use of it stops the check.
Read data that an enabled forwarding source replaces is not stored, because it
is never used and would multiply the states.

What the model leaves out:

* the crossbar register at cycle 1, which only delays the grant;
* the retire pointer, since retire reads go to any word at any time, which
  covers more than the band allows (no update meets a retire read there);
* the 32-bit width, the 24-bit update and the conversion of retired voxels;
* a voxel queue deeper than 2.

Counterexamples of the weakened forwarding, in bank slots (one slot per edge):

* ``FORWARD_DEPTH 2`` (no forwarding from the write made two edges earlier):
  a retire read of word 1, then an update of word 0, an idle slot, and an
  update of word 1. The update's read meets the retire's zero write at one
  edge and the undefined SRAM data is used. Any two operations on one word
  three slots apart fail the same way.
* ``FORWARD_SKIP 1`` (no forwarding from the result register): +1 and -1 to
  word 1 in consecutive slots. The second read misses the first sum.
* ``FORWARD_SKIP 2`` (no forwarding from the last write): +1 and -1 to word 1
  two slots apart.
* ``FORWARD_OLDEST_FIRST true``: a retire read of word 0 and then -1 and -1 to
  word 0 in the next two slots. The third operation takes the retire's zero
  instead of the first update's sum and writes -1 instead of -2.

These sequences are the bench cases for back-to-back updates to one address at
spacings of one, two and three slots, each with mixed signs and a saturating
start value.

Band
----

The band model has 2 lanes, a request queue of depth 1 per lane, one bank
whose pipeline holds 2 operations in order, 2 rays per view, one step per ray,
2 voxels per half and a voxel queue of depth 1. Each unit acts as a separate
rule, so every interleaving of lanes, scheduler, bank, retirement, sample
stream and slice stream is explored. A lane step sends an update to either
voxel of its half or drops it as outside the slice. Dispatch may also skip a
ray, as it does for a ray with no extent.

Each half is accumulating, draining or retiring. The end of the tag 1 view
moves the half of slice n - 1 to draining. Retirement starts when the half is
draining, no lane, queue or bank operation holds an update for it, no other
half is retiring, and the half is the one whose turn it is. Retire reads take
free bank slots while the voxel queue has room. The last zero written makes
the half accumulating for its next slice, and a ray aimed at a half that is
not accumulating is held. The scheduler holds the bank while a ray is held and
a retirement still has reads to issue. A framing error stops dispatch, lets
lanes, queues and a running retirement finish, then clears both halves and
starts again at line 0. A stop ends dispatch at the end of the current line,
or at once between lines, and reaches idle when everything has drained and no
half is draining or retiring. A start clears both halves.

Slice numbers modulo 4 are carried with every ray, update, half and voxel for
the checks only:

* an update is added only into a half that is not retiring and whose slice is
  its own, and a voxel never mixes two slices;
* a retirement starts with no update of its slice in flight and no ray of its
  slice left to dispatch;
* slices start to retire in belt order, beginning with the slice of the tag 0
  and tag 1 views of line 0 after every clear;
* a retired voxel holds only its slice, and a half is empty when it reopens;
* the band is cleared only with nothing in flight;
* no deadlock. A rule ``calm`` turns off framing errors and stops for the rest
  of the run, so a stuck state without faults has no enabled rule and is
  reported. Every rule other than dispatch moves an update or a voxel forward,
  and dispatch passes the tag 2 view of a line only after the previous slice
  of that half has retired, so a run without a stuck state keeps completing
  lines and retiring slices.

What the model leaves out:

* more than one bank, so the scheduler is any choice among queues with
  requests, without the rotating pointers (starvation is allowed, which
  covers any latency of a lane);
* the bank forwarding, which the bank model covers, so each bank operation
  acts atomically when it leaves the pipeline;
* rays of more than one step. A run with ``RAY_STEPS 2`` passed once
  (31,807,002 states, 292 s, same flags, 2026-12-19, build/murphi/) and is
  kept out of ``make model`` because it is close to the time-out;
* the clear of 1,024 words, which acts in one step after the drain;
* the filter and ingress, whose beats and realignment only delay rays.

Counterexamples of the weakened rules
-------------------------------------

``RETIRE_RULE_WEAK``, the rule first planned (retire once the last ray of the
tag 1 view has drained): the trace of ``make model`` skips the whole tag 1
view of line 0 while both tag 0 rays are still in the lanes, and half 1 starts
to retire at once. With skipping turned off by hand (2026-12-19,
build/murphi/band_noskip_RETIRE_RULE_WEAKtrue) the trace is the expected one.
The two tag 1 rays go to lanes A and B, the last one (lane B) drops its
updates and finishes, and retirement of half 1 starts while lane A still
holds its tag 1 ray.

``RETIRE_IN_TURN false`` is the start rule as the interface states it, without
an order between the halves. In the run without skipping (2026-12-19,
build/murphi/band_noskip_RETIRE_IN_TURNfalse) an update of slice -1 from a
tag 0 ray of line 0 waits in lane A's queue and is never granted, while lane B
takes the rays of the tag 1, tag 2 and tag 3 views and of the tag 0 and tag 1
views of line 1. Half 0 (slice 0) then drains completely while half 1
(slice -1) still waits for lane A, and slice 0 starts to retire first. The
trace of ``make model`` does the same with skipped views. In the design this
needs one lane to wait for thousands of cycles (five views of the filter),
which the rotating pointers do not allow, so the order of slices rests on
timing and no bench run is likely to show it. The fix in the model is that
halves retire alternately, starting with half 1 after every clear, so band
control keeps one bit for the half whose turn it is. An assertion in the RTL
that retirements alternate between the halves covers it.

``SKIP_HELD false`` lets a skipped ray pass while its half is draining or
retiring. With every ray skipped, dispatch runs two lines ahead of a held
retirement and ends a tag 1 view on a half that is still retiring, so band
control loses a retirement and the slice count slips. A skipped ray must wait
for its half like any other ray. Bench case: every ray of all four views
skipped (each view programmed with ``ARM`` equal to ``SOURCE`` and both steps
zero) with ``m_axis_tready`` low for two line times. One all-zero slice must
leave per line, in order, and ``s_axis_tready`` must fall while the stream
is stalled.

A further run by hand moved the scheduler hold to every cycle in which a ray
is held, whether or not its half is retiring (``scheduler_hold`` returns
``dispatch_blocked()``, 2026-12-19, build/murphi/scratch_hold). It deadlocks:
a tag 2 ray waits for a half that is still draining, the hold stops the grants
that would drain it, and nothing moves (118,048 states). The hold must apply
only while a retirement has reads left.

Failed attempts
---------------

The first bank model carried the expected value of each retire read and an
arbitrary read value for every same-edge conflict in the state. It explored
about 40,000 states per second and was stopped after about 30 minutes without
finishing. Leaving the expected value out (it follows from memory and the
result register) and leaving unused read data undefined brought it to 777,200
states.

The first band model numbered slices across clears with an epoch bit, kept the
beat position of the slice stream, used two ray steps and checked progress
with Rumur's ``liveness`` property. Its state search did not finish in 300 s
(72 million states). With one ray step and without the epoch, the search ended
after 84 s, but the liveness phase proved about 13,000 states a second with
8.6 million left and was stopped at 300 s. Progress is now checked through
stuck states with the ``calm`` rule, as above.

The make was seen to fail on a time-out:
``make -f model/murphi/model.mk MURPHI_TIMEOUT=10 build/murphi/band.log`` stops
with ``verifier exit 124`` and make error 2.

Decisions for the specification
-------------------------------

The models needed these rules, which the interface does not state:

* halves retire alternately, beginning with half 1 after every start and
  every recovery, so a half whose drain ends first waits for the other;
* a skipped ray is held like any other ray while its half is not writable;
* a half is writable again once its last zero is written, before its last
  beat has left on ``m_axis``;
* the scheduler holds the bank only while a retirement has reads left;
* a half whose tag 1 view was complete but not yet drained at a framing error
  is cleared without being retired;
* a framing error in STOPPING ends the current line at once. The engine then
  drains, lets a half that is complete retire, and goes to IDLE as for a stop;
* a stop in RECOVER leaves the band uncleared. A half that is complete and
  drains then retires before IDLE, as in STOPPING from RUNNING.
