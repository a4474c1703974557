Spreading order, queue depth and lane count
===========================================

The cycle model (``model/cycle_model.py``) runs the dispatch, the lanes, the per-lane request queues, the
one-iteration iSLIP scheduler, the bank slots and retirement cycle by cycle. Dispatch computes one ray every 16
cycles and hands the 16 rays of each block of channels to the first free lane in a spreading order. A lane
spends one cycle on each of its 128 update slots, including slots whose voxel lies outside the slice, and stalls
on a full queue. The scheduler matches on the queue state at the start of the cycle, and its pointers move only
on an accepted grant. A granted update is written six cycles later. Retirement starts once the tag 1 view has
drained, takes a bank slot left empty by the scheduler, and holds the lagging banks while dispatch waits for
the retiring half. The grant figure is counted as the requirement counts it: grants divided by the lane-cycles
in which the lane holds at least one request, over the whole run. Line cycles are the largest interval between
the first rays of consecutive lines, with line 0 left out.

The run was::

   python3 -m model.choose_parameters          # 3 processes, about 7 minutes

It ran eight lines of every workload for 6 orders, VOQ_DEPTH 2 to 4 and LANES 6 to 10 (630 runs). The figures
below are from its log and table in ``build/model/`` (``choose_parameters.log``, ``parameters.csv``).

Workloads
---------

``scanner`` is the sustained workload, the four views of the dual-plane scanner below. The case file
``tests/cases/workload_geometry.txt`` holds its register values, and ``python3 -m model.workload`` writes it,
together with the input beats and the expected slices when asked. Each fan covers the whole slice with one
voxel of margin, so about 36% of the update slots fall outside the slice and a line sends 41,941 updates.

==== ======================== ================ ========= ============ ============================
Tag  Source (voxels)          Channel pitch    Corner K  Steep rays   Ray dy/dx over the view
==== ======================== ================ ========= ============ ============================
0    (-37.0, -33.0)           1.368 (L arm)    64        60 of 128    0.31 to 2.72
1    (97.5, -34.5)            1.365 (L arm)    63        65 of 128    -0.34 to -3.05
2    (24.0, -64.0)            1.505 (L arm)    37        128 of 128   dx/dy 0.64 to -0.27
3    (-60.0, 40.0)            1.421 (straight) 128       0 of 128     -0.71 to 0.42
==== ======================== ================ ========= ============ ============================

Samples are line integrals of a bag passing on the belt (a case, clothes, a bottle, a steel bar), scaled to
4,000 counts per unit, with noise and four hot channels (view 0 channel 37, view 1 channel 90, view 2 channel 5
and view 3 channel 121, at 52,000 to 65,535). The coefficients are a Hann-windowed ramp sampled at the taps'
half-channel distances, with the centre tap trimmed so that the 16 coefficients sum to zero:
-4, -5, -5, -7, -6, -10, -9, -16, -14, -29, -24, -68, -51, -315, -403, 966 (COEFF[0] to COEFF[15]). With
SHIFT 10, six lines give accumulators from -6,217,476 to 16,386,816 and voxels up to 16,003, far from
saturation.

The stress workloads put the same view in all four tags: ``slope_-1``, ``slope_-0.95`` and ``slope_+1`` are
nearly parallel beams (source 4,000 voxels away) with rays half a voxel apart, ``fan_-1`` and ``fan_+1`` repeat
scanner views 1 and 0, and ``full_line`` has horizontal and vertical beams whose rays all stay inside the slice,
so a line sends the full 65,536 updates of the requirement.

Spreading order
---------------

Along a ray of slope -1 the bank (x + y) mod 8 stays fixed, so the rays in flight must start in different
banks. With rays half a voxel apart, neighbouring channels differ by 0.71 in x + y. We compared orders with a
fixed channel step (natural 1, stride 3 and stride 5, that is offset 3k or 5k mod 16), the even-odd order, a
stride of 4 and the bit-reversed order. At 8 lanes and VOQ_DEPTH 3:

============ ======= ======== =========== ======== ====== ====== =========
Order        scanner slope -1 slope -0.95 slope +1 fan -1 fan +1 full line
============ ======= ======== =========== ======== ====== ====== =========
natural      0.838   0.636    0.509       0.911    0.759  0.854  0.926
even-odd     0.836   0.806    0.746       0.904    0.766  0.850  0.928
stride 4     0.831   0.710    0.650       0.939    0.735  0.856  0.927
bit-reversed 0.824   0.742    0.696       0.931    0.719  0.851  0.927
stride 5     0.817   0.658    0.789       0.911    0.694  0.856  0.928
stride 3     0.835   0.843    0.801       0.920    0.750  0.853  0.926
============ ======= ======== =========== ======== ====== ====== =========

The natural order confirms the design review's bound of about 0.625 on the slope -1 beam. On the scanner
workload the orders differ by about 0.02 at most, because its views near slope -1 have rays about 0.7 voxel
apart at the slice centre, so neighbouring channels already differ by about one bank. Stride 3 has the best worst case over all workloads, averaged over every depth and lane count (0.749
against 0.719 for even-odd), and it is the order chosen: the k-th ray of a block is channel 3k mod 16
(0, 3, 6, 9, 12, 15, 2, 5, 8, 11, 14, 1, 4, 7, 10, 13), a 4-bit add in dispatch. Like any fixed step it has a
pitch at which it aliases: at 1.33 in x + y per channel, consecutive rays land four banks apart and load only
four banks. The ``fan_-1`` line, with scanner view 1 in all four tags, reaches at most 0.766 at 8 lanes with
any of these orders.

Queue depth and lane count
--------------------------

With stride 3, on the scanner workload (grant figure and line cycles) and the full line (line cycles):

===== ========= =============== ============== ================ =========== ====================
LANES VOQ_DEPTH Scanner grants  Scanner line   Full line, line  Line budget Meets
===== ========= =============== ============== ================ =========== ====================
6     2         0.851           12,100         12,291           14,666      grant and budget
7     2         0.819           10,632         10,782           12,571      grant and budget
8     2         0.785           9,596          9,472            11,000      budget only
9     2         0.749           9,099          9,060            11,000      budget only
10    2         0.714           8,802          8,971            11,000      budget only
6     3         0.892           11,597         11,344           14,666      grant and budget
7     3         0.862           10,116         9,680            12,571      grant and budget
8     3         0.835           9,041          8,929            11,000      grant and budget
9     3         0.793           8,659          8,983            11,000      budget only
10    3         0.750           8,527          8,980            11,000      budget only
6     4         0.900           11,430         11,150           14,666      grant and budget
7     4         0.870           10,001         9,538            12,571      grant and budget
8     4         0.841           8,860          8,941            11,000      grant and budget
9     4         0.795           8,565          8,974            11,000      budget only
10    4         0.758           8,486          8,980            11,000      budget only
===== ========= =============== ============== ================ =========== ====================

VOQ_DEPTH is set to 3, the smallest depth at which the planned 8 lanes reach 0.8, with a margin of 0.035.
Depth 4 adds 0.006 at 8 lanes for a third more queue flip-flops. At depth 3, LANES 6, 7 and 8 meet both the
grant figure and the line budget, and 9 and 10 meet the line budget but not the grant figure (0.793 and
0.750). LANES is then set among 6, 7 and 8 by the first synthesis, nearest to 33,000 cells.

The stress lines stay within the line budget at every candidate. At 8 lanes and depth 3 the slowest is
``fan_-1`` at 9,855 cycles. Its grant figure of 0.750 is below 0.8, so a geometry with all four views near
slope -1 does not hold the figure at 8 lanes, although it holds the line budget.

Dispatch rate and retirement
----------------------------

At 8 lanes a ray is taken about every 17.5 cycles. With one ray every 20 cycles the dispatch sets the pace,
and both the scanner and the full line take 10,240 cycles a line
(``python3 -m model.cycle_model --workload full_line --ray-interval 20``), so dispatch must keep to 16 cycles a
ray or better. A faster dispatch (``--ray-interval 12``) gains less than 60 cycles a line.

On the scanner workload retirement takes about 1,900 cycles of idle slots and never holds a bank. On the full
line at 8 lanes and depth 3 the banks are busy 92% of the time, retirement stretches over about 8,750 cycles,
and dispatch waits about 300 cycles a line for the retiring half while the lagging banks are held
(``python3 -m model.cycle_model --workload full_line``: 19,432 held bank-cycles and 2,471 blocked cycles over
eight lines). The line still takes 8,929 cycles and the grant figure is 0.927.

What the model leaves out
-------------------------

The ingress and the filter are assumed to keep up, so a line is taken to start when its first ray leaves
dispatch rather than at its first beat. A lane is idle for one cycle between rays. The drain check for
retirement looks at exact counts of updates rather than at registered ``holds_half`` flags, which would add a
cycle or two. Retirement uses a voxel queue of 4 per bank, a read-to-queue latency of 5 cycles and an output
that is always ready. Skipped rays, framing errors, stops and stalls of the slice stream are not modelled, and
neither is any cost of a view or line change beyond the order of the rays.
