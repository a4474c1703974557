Run 11: clock gating, first layout
=================================

Run 11 is the first layout of the gated RTL (commit d7616ed, with the flow changes of commit 87d8a68), built with
``make gds THREADS=8`` and then ``make views THREADS=4`` on 2026-12-21 from 13:30, with release 1.2's database
rebuilt beside it from commit bb6182c (``make gds THREADS=8``, byte for byte run 10's final DEF) for the
before figures. It decided the gate groups, gave the first power figures of the gated netlist, and showed three
faults in the flow that the next run must not have. It is not a release candidate: its floorplan stage sized the
die from the gated netlist's smaller cell area, so the outline is 3,366.72 x 2,244.48 um instead of release
1.2's 3,407.04 x 2,271.36 um (below).

Sizing
------

The enable duty and the data-input activity of every register group with a load enable were measured on
release 1.2's RTL over the sustained run (``make gate-duty``, ``+test=workload``, 101,270 cycles out of reset),
and the duty of each gate of the new RTL over the same run (``make gate-enables``). ``scripts/gate_sizing.py``
prices them with release 1.2's sign-off power per instance (``signoff run signoff/backprojector.toml --only
power`` on the rebuilt release database): a flip-flop that holds its value on ``clk`` draws 4.35 uW, the leaf
clock buffers 1.60 uW per flip-flop, a closed gate 1.50 uW (the register file's), a change of D with the clock
held 20 fJ (Liberty), and a recirculation multiplexer 0.06 uW. The duty table was measured first, beside the RTL
change, and the estimate per gate group was added up once the gates existed.

=============================== ===== ====== ====== ====== ====== =========
Group                           Gates Flops  Duty   D act. Muxes  Saving mW
=============================== ===== ====== ====== ====== ====== =========
queue slots, per slot           96    3264   0.035  0.042  3264   18.52
retire voxel queue entries      32    512    0.010  0.008  512    2.99
dispatch sample slots           16    352    0.003  0.021  352    2.07
direction, view operands        1     264    0.040  0.000  264    1.52
bank, retired accumulator       8     256    0.040  0.195  256    1.37
lane, ray constants             6     216    0.007  0.015  216    1.27
bank, add stage                 8     272    0.475  0.150  0      0.80
bank, input stage               8     272    0.475  0.150  0      0.80
bank, read stage                8     272    0.475  0.150  0      0.80
bank, voxel conversion          8     128    0.040  0.000  0      0.72
filter, product stage           1     104    0.324  0.321  0      0.37
intercept, source               1     64     0.040  0.000  64     0.37
divider, operands               1     56     0.040  0.063  56     0.31
filter, output buffer entries   2     52     0.020  0.216  52     0.28
filter, pre-add stage           1     68     0.324  0.278  0      0.25
intercept, ray inputs           1     40     0.040  0.088  40     0.22
direction, difference           1     33     0.040  0.134  33     0.18
intercept, start                1     32     0.040  0.096  32     0.18
filter, round stage             1     32     0.040  0.195  0      0.17
filter, accumulator stage       1     43     0.324  0.260  0      0.16
direction, ray inputs           1     27     0.040  0.015  27     0.15
filter, term stage              1     42     0.324  0.282  0      0.15
divider, remainder and quotient 1     48     0.647  0.020  48     0.10
direction, leg multiples        1     13     0.040  0.008  13     0.07
filter, right window ring       1     256    0.957  0.000  0      0.07
register file, view geometry    4     1056   0.000  0.000  -      0.00
register file, coefficients     1     197    0.000  0.000  -      0.00
total                           212   7971                        33.87
=============================== ===== ====== ====== ====== ====== =========

The queue slots' payload is isolated per queue, which takes their D activity from 0.257 to 0.042 changes per
bit and cycle. Every group shows a saving, so every candidate stays. The right window ring of the filter (95.7%
duty) and the divider's working registers (64.7%) save almost nothing and could go without loss. The register
file's two gates were there in release 1.2 and save nothing new.

Function
--------

On the gated RTL, every locked bench run passed with exactly release 1.2's figures (12,256 line cycles, 0.856
grants per lane). ``make test-lockstep`` compared every output port with release 1.2's RTL at every falling
``clk`` edge of all 12 bench runs and found no difference (101,280 ``clk`` cycles in ``test=workload``, 1,060,424 in all 12 runs); its self-test fails on a one-bit plant in ``retire.sv`` in all 12 runs. ``make test-islip``,
``make test-band-unit``, ``make test-probes`` and ``make formal`` passed. The function part of sign-off
(``--only lock,design,bench,coverage,mutants``) passed with coverage 99.8% of lines and 99.4% of branches and
mutants 26 of 30 and 18 of 20, the same six survivors as in release 1.2 under new numbers (4, 10, 13, 21, 95,
100).

The bank pipelines' half claims stay. The ``banks`` task of ``make formal`` proves the band rule without them,
but a copy with them forced low moves the slice stream by one cycle in five bench runs (``drain``, ``framing``,
``geometry``, ``retire``, ``saturation``), because the claims also hold ``drained`` and with it the stop. The
ports would then differ from release 1.2's.

Flow
----

========================= ========= ========= ======== ========== ======================================
Stage                     Setup ns  TNS ns    Hold ns  Overflow   Notes
========================= ========= ========= ======== ========== ======================================
placement (ideal clocks)  +0.072    0.000     -0.458   n/a        47% with macros
clock tree                +0.115    0.000     +0.234   n/a        212 gates, no leaf buffer needed
global route              -0.311    -3.141    +0.241   0          bank retire path, a buf_1 at 1.2 ns slew
route, extracted          +0.384    0.000     -0.005   n/a        fast hold -0.105 ns before the ECO
ECO                       (sign-off below)                        1 trim stage, 123 delay cells moved
========================= ========= ========= ======== ========== ======================================

The tree builder gave every gate its own subtree, so the leaf-buffer step below the gates added none. The
worst path at global route ran from a bank's shift register through a ``buf_1`` with 1.2 ns of slew into the
voxel conversion, which the ECO's repair on extracted parasitics took back. The spread of ``clk`` at the
flip-flops was 0.479 ns on the routed parasitics before the ECO's one trim stage.

Sign-off
--------

``signoff run signoff/backprojector.toml -j 6 --record --out build/signoff/full`` on run 11's final database,
from 16:23. Passed: lock, design, size, structure, equivalence, bench (16 of 16), crossings, coverage, placement,
grid, antenna, corners, slack (39 of 39), exceptions, constrained, clocks, sdc, macros, power, IR drop,
gate-level simulation (24 of 24) and the RTL comparison. Failed:

- ``electrical``: two SRAM inputs over the 0.595 ns slew limit at slow in both modes, 0.622 ns at
  ``g_bank[6]`` ``B_DIN[12]`` and 0.603 ns at ``g_bank[5]`` ``A_ADDR[3]``, each driven by a placement ``buf_1``
  from 211 to 255 um away. Sign-off reads the slow corner with 1.12 times the nominal capacitance.
- ``routing`` and ``lvs``: one net shorted to a VDD strap on Metal5 at (373.28, 789.46) um. The ECO's
  incremental route left two violations on it after 64 iterations.

Fixes for the next run, in the flow (commit e7fe71f): the ECO makes every ``buf_1`` or ``buf_2`` that drives an
SRAM input from farther than 100 um a ``buf_4`` ahead of its repair (160 drivers on run 11's database), and it
routes the nets of any violation left after its incremental route again. On a copy of run 11's ECO database,
routing that one net again left no violation (three iterations). The floorplan now fixes the outline at release
1.0's (commit 97cc003).

Power
-----

Sign-off ``power`` of the sustained workload at typ: 99.48 mW against release 1.2's 127.43 mW, 22% lower and
under the goal of 114.6 mW. By part, from both runs' ``power/instances.tsv`` (``scripts/power_by_unit.py``):

========================================== ========= ========= ========
Part (cell kind, or unit of the flip-flops) 1.2 mW    Run 11 mW Change
========================================== ========= ========= ========
SRAM macros                                41.02     41.01     -0.01
clock gates                                0.01      0.44      +0.43
clock tree buffers                         27.18     19.45     -7.73
flip-flops, banks                          14.65     11.49     -3.16
flip-flops, crossbar and scheduler         1.97      1.97      -0.00
flip-flops, ingress, band control, resets  0.72      0.72      +0.00
flip-flops, ramp filter                    5.12      3.83      -1.29
flip-flops, ray dispatch                   4.24      1.28      -2.96
flip-flops, ray lanes                      5.02      4.44      -0.57
flip-flops, register file and slave        2.03      2.03      +0.01
flip-flops, request queues                 12.24     2.50      -9.74
flip-flops, retirement                     2.60      0.71      -1.89
mux2                                       1.01      0.82      -0.20
other logic                                9.61      8.78      -0.83
total                                      127.43    99.48     -27.95
========================================== ========= ========= ========

The queues, the dispatch and the retire queues save what the estimate gave them. The total saving is 27.95 mW
against the estimated 33.87 mW; the estimate counted the whole leaf clock of every gated flip-flop, and the
subtrees below the gates keep part of it.

Idle power, with the clocks running and no traffic (``make idle-power``: the final netlist through reset and
the workload's configuration, then 2,000 ``clk`` cycles from 19,107.5 ns, read by OpenSTA at typ in the
functional mode): release 1.2 76.76 mW (clock network 27.86, flip-flops 47.77, logic 0.41, SRAMs 0.72), run 11
37.04 mW (17.25, 18.79, 0.28, 0.72).

Size: the synthesized netlist has 48,652 cells and 2,484 buffers by unit (release 1.2: 51,945 and 3,103),
12,363 flip-flops, 212 clock gates (5), 4,970 ``mux2_1`` in the final netlist (9,674), and 1,206,454 um2 of
cells with every flip-flop counted as a scan flip-flop (1,283,672 um2).

Own checks
----------

On run 11's final database: ``make check-scan`` flushed all 16 chains; ``make check-scan-capture`` compared
12,362 captured bits with the reference and found none different, and its self-test, with the enable of
``u_ramp_filter.u_gate_window`` tied to 0, found 124 bits different, all in that gate's group (on release
1.2's wiring the same kind of plant on a register file gate changed no bit); ``make check-reset-x`` passed.
``make measure``: ``clk`` spread 0.375 ns slow and 0.195 ns fast, grant-to-write latency 6, but ``lite_clk``
arrives 0.451 ns (slow) and 0.157 ns (fast) after the mean ``clk`` arrival, against 0.15 ns. The tree stage
balanced the two trees on placement estimates. Measured without derates at slow (mean over the flip-flops of
each clock), ``clk`` went from 3.014 ns at the tree stage to 2.613 ns on the routed parasitics, and ``lite_clk``
from 3.023 to 3.078 ns. On release 1.2's databases both fell by about 0.29 ns (``clk`` 2.947 to 2.661 ns,
``lite_clk`` 2.899 to 2.609 ns), so the gated tree is not the cause by itself: in run 11 the ``lite_clk`` delay
chain, whose ``buf_8`` stages stand 400 um apart, got slower on its routed wires in the smaller outline. Gated
and free flip-flops of ``clk`` moved alike (final means 2.635 and 2.643 ns). The views' read-back passed in both modes at three
corners. ``check-views-selftest`` and ``static-inputs`` were stopped unfinished when a changed flow script made
them rebuild the ECO stage.

Open
----

- The outline (fixed in the flow), the SRAM input slews and the short (fixes in the ECO, not yet run), the
  ``lite_clk`` balance against the gated ``clk`` tree (no fix yet).
- Sign-off's DRC, mutants and goals had not ended when this record was written; goals must fail on the die
  area.
- Nothing of release 2.0's fill ECO, its views or its sign-off has run.
- Run 12 (commit 97cc003, the fixed outline and the ECO's repairs, from the floorplan, 2026-12-21 from 17:27)
  reached global route with 0 overflow and -0.468 ns (TNS -0.789 ns) on three paths of the filter's multiply,
  from the product stage to the term stage. Both ends sit behind gates of their own, and the launching
  subtree arrives 0.33 ns after the capturing one. Its tree stage left ``lite_clk`` 0.150 ns after ``clk`` at
  slow on placement estimates. Its detailed route was running when this record was written.
