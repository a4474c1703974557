Run 1: first placement at six lanes
===================================

Run: ``make place check-place check-floorplan signoff-early THREADS=8`` on commit "Flow through placement",
2026-12-20 00:37 to 00:53, with ``LANES = 6`` and ``VOQ_DEPTH = 2``. Synthesis gave 51,459 cells and 11,860
flip-flops (buffers aside). The floorplan script sized the core at 3,326.4 x 2,196.2 um (die 3,386.9 x
2,257.9 um) for 45.9% utilization, counting every flip-flop at the area of its scan twin.

Timing at the slow corner with ideal clocks, from ``build/flow/reports/4_place_summary.txt``::

   worst slack max -2.703
   tns max -86.613
   worst slack min -0.309

There were 120 failing endpoints, in four groups:

============================================== ============================================ ========
Start                                          End                                          Worst ns
============================================== ============================================ ========
``u_ray_dispatch.direction_tag``               ``u_ray_dispatch.u_direction.accumulator``   -2.70
``u_band_control.engine_state[3]``             ``u_regfile.geometry``, ``u_regfile.coeff``  -1.43
``u_regfile.shift``                            ``g_bank[*].u_bank.voxel_data``              -1.3
``g_bank[*].u_bank.forward_older``             ``g_bank[*].u_bank.u_sram.write_data``       -0.35
============================================== ============================================ ========

The first three are long wires from a register on one side of the die to a wide fan of loads on the other,
which the placer's repair built as chains of up to 20 small buffers (6.9 ns on the first path). The dispatch
path also carries the 4:1 geometry multiplexer and an adder in the same cycle. The fourth is the bank's
one-cycle forwarding add.

Fixes for the next run, in the RTL: a local copy of ``SHIFT`` in each bank, a registered copy of the engine's
idle state in the register file, a register stage after the geometry multiplexer in dispatch, and a shorter
forwarding loop in the bank. Global placement also reported 14% of its routing tiles overflowed, which the
clock tree and routing stages take up.

The picture ``place_run1.png`` is the flow's ``save_image`` of the placed database, reduced to 800 pixels
wide. The SRAM columns stand at the west and east edges with their channels under soft blockages, and the
logic fills the spine and the south strip.
