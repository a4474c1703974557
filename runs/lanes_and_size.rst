First synthesis and the lane count
==================================

The plan sets ``LANES`` after the first synthesis, within 6 to 10, to come nearest the planned 33,000 cells
among the lane counts for which the cycle model meets the grant figure and the line budget.

First synthesis
---------------

Run: ``yosys -c flow/synth.tcl`` on the full RTL at ``LANES = 8`` and ``VOQ_DEPTH = 2`` (the flow's synthesis
script as of 2026-12-19 23:05, with a delay-oriented ABC script of ``map -B 0.9``), counted before flattening
by ``flow/synth_units.py``. Cells exclude buffers and ties.

=============================== ======== ========== ==========
Unit                            Cells    Flip-flops Plan cells
=============================== ======== ========== ==========
bank (x 8, each)                1,728    332        625
ray_lane (x 8, each)            1,796    180        600
voq (x 8, each)                 2,711    592        750 to 1,500
crossbar                        4,434    280        2,500
islip                           1,613    112        1,500
ramp_filter                     5,858    911        2,500
ray_dispatch                    8,044    720        2,000
ingress                         686      160
retire                          6,891    680        2,500
regfile                         7,450    1,673      3,500 (with slave and counters)
lite_slave                      439      89
band_control                    176      34         500
resets, top glue                348      8
total                           85,819   13,499     31,000 to 37,000
=============================== ======== ========== ==========

The flip-flop count lies within the plan's range of 10,100 to 14,500. The cell count is 2.5 times the plan's,
mostly because the mapping used two-input NAND gates where a richer mapping uses complex gates, and because the
kit has no enable flip-flop, so every register with an enable costs a multiplexer.

Lane count
----------

The cycle model (``runs/model_parameters.rst``) meets the grant figure of 0.8 at 6, 7 and 8 lanes, and at 8
lanes only with queues of depth 3 or more. Every candidate meets the requirement's line budget of
11,000 x 8 / LANES. Each lane costs a lane and its eight queues, about 4,500 cells at depth 2, so 6 lanes come
nearest the planned size. ``LANES`` is therefore 6.

At 6 lanes the model gives 0.851 grants per lane at depth 2 and 0.892 at depth 3, and the testbench's sustained
run on the RTL (``signoff run signoff/backprojector.toml --only bench``, 2026-12-19 23:56, ``LANES = 6``,
``VOQ_DEPTH = 2``) printed 0.853 grants per lane and 12,264 line cycles. Depth 2 meets the grant figure with
a margin of 0.05 at two thirds of the queue flip-flops of depth 3, so ``VOQ_DEPTH`` is 2.

The line budget at 6 lanes is 11,000 x 8 / 6 = 14,666 cycles, rounded down. The specification's limit was
first stated as 11,000 cycles, the budget at 8 lanes, and the item stood open in ``signoff/pending``. The limit
now reads 14,666 cycles, and the pending row is gone.
