Design review
=============

The plan was reviewed from the requirements and the plan alone, looking for faults in normal operation, at
limits, on errors and mode changes, and against the budgets. Each finding below was shown with a concrete case.
The first ten came from the review of the plan before design work, S1 to S4 from a second reading of the plan
and the requirements. The last column names the bench run or flow run that shows the fix. Bench runs are named
by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - One steep flag per view with slope magnitude at most 1 cannot program a fan that crosses 45 degrees. A
       source at (-16, -16) needs slope 5 toward (0, 64) and dx/dy 5 toward (64, 0). Rays on an L-shaped arm's
       leg parallel to the stepping axis are not linear in the channel number.
     - serious
     - Geometry per view is a source point and a two-leg arm. Dispatch decides steepness per ray and computes
       slope and start with one division and one multiply.
     - ``test=geometry``, ``test=model``; reference model tests
   * - R2
     - Along a ray of slope -1, x + y is constant and the ray uses two banks. Eight channels half a voxel apart
       load five banks, which caps grants at 0.625 per lane and costs about 350 cycles a line.
     - serious
     - Dispatch keeps 16 filtered samples and hands them out in a spreading order. The cycle model chooses the
       order, the queue depth and the lane count.
     - Cycle model sweep of view angles; ``test=workload`` includes a view near slope -1
   * - R3
     - The grant counter left out cycles in which retirement held the scheduler, so a line of 10,240 + 512
       cycles read 0.80 instead of 0.762.
     - serious
     - ``LANE_REQUEST_CYCLES`` counts every lane-cycle with a request, held cycles included. Retirement uses idle
       slots and holds a bank only when it lags.
     - ``make test-probes``: at every stop of every run the bench compares ``LANE_REQUEST_CYCLES`` with a count
       of the lanes' queue request vectors made by checkers bound into the RTL, held cycles included
       (``test=stalls``). ``test=workload`` prints the grant figure. Sign-off's bench has no checkers and skips
       the comparison.
   * - R4
     - After ``rst_n`` alone the slave still held its request toggle and the core, with its acknowledge reset,
       performed the last write again. ``lite_rst_n`` alone was the mirror case.
     - serious
     - Both ends of every handshake are cleared by either reset. The slave's ready outputs are low while the
       slave is in reset, and from at most four ``clk`` cycles after ``rst_n`` falls until the core's reset ends
       (row S8).
     - ``test=reset_core``, ``test=reset_lite``
   * - R5
     - Routing by beat count never realigned. After ``rst_n`` in beat 70 of a line, every later view was 26
       beats of one view and 6 of the next.
     - serious
     - After a reset, a start or a framing error, ingress discards beats through the next ``tlast`` with tag 3.
     - ``test=framing``, ``test=reset_core``
   * - R6
     - Nothing stopped writes into a half that was still retiring. With ``m_axis_tready`` low for a line, tag 2
       of the next line added into unread words, and both slices came out wrong without a flag.
     - serious
     - Each half has a state. Dispatch holds the first ray aimed at a half until it is retired and cleared, so a
       stall backs up to ``s_axis_tready``.
     - ``test=stalls``; Murphi band model
   * - R7
     - A stop left stale sums in the band, and a stop during retirement left a slice without ``tlast``.
     - moderate
     - A stop takes effect at a line boundary after the pipeline and retirement drain, configuration writes
       need IDLE, and every start clears both halves.
     - ``test=control``
   * - R8
     - The even-length filter's output y[c] is centred on c - 1/2, so each view was shifted by half a channel.
     - moderate
     - Sample c is projected to detector position c - 1/2 in the model and in dispatch.
     - ``test=geometry`` (single lit channel); reference model tests
   * - R9
     - Lane counts of 9 and 10 were ruled out on a wrong bound. Eight banks cap grants at 8 / LANES, 0.89 at 9.
     - moderate
     - LANES stays open within 6 to 10 and the model decides with the requirement's count.
     - Cycle model record and first synthesis cell count in ``runs/``
   * - R10
     - The outline assumed 0.85 mm2 of cells, but every register is a 63.5 um2 scan flip-flop, so the quoted core
       would start at 50% utilization.
     - moderate
     - Cell area is derived from the flip-flop count, and the floorplan script sizes the core from the
       synthesized netlist.
     - First synthesis and floorplan record in ``runs/``
   * - S1
     - A framing error in a tag 0 or tag 1 view stops retirement of the previous slice, because its last tag 1
       ray never comes. With the line count advancing, dispatch waits for ever on that half. Without it, the
       next line's downstream views add into the wrong slice.
     - serious
     - On a framing error the front end drops the partial view, the lanes and a running retirement drain, both
       halves are cleared without retiring, and ingress realigns as after a start. The two accumulating slices
       are lost, and the specification says so.
     - ``test=framing``; Murphi band model
   * - S2
     - An asynchronous assertion of one reset clears handshake registers that the other, running domain reads,
       at any point of its cycle. The core can see a false request, or go metastable.
     - serious
     - The handshake registers have no asynchronous reset. They are cleared synchronously from the
       synchronized form of both resets. The slave's ready and response outputs, which ``lite_rst_n`` clears
       at once, reach the core only through the request registers.
     - ``test=reset_core``, ``test=reset_lite``; sign-off crossings check
   * - S3
     - Retirement could start while an older ray was still adding, because lanes finish out of order. A ray
       that lost 62 cycles to contention ended after the last ray, and its late updates landed in the next
       slice.
     - serious
     - Retirement starts only when every tag 1 ray has been dispatched and no lane, queue, crossbar register or
       bank pipeline holds an update for the half.
     - Murphi band model (the weakened rule gives a counterexample); ``make test-probes`` asserts the band rule
       in every bank and fails ``test=workload`` and ``test=model`` with the lanes' claims forced off.
       ``make formal`` proves the rule on the RTL by induction, and again with the bank pipelines' claims
       dropped. With the queues' claims forced low it gives counterexamples, one with a lane whose last updates
       follow the ray order: a bank grants lanes that accept other banks, and the sweep reads a word in the
       empty slots while an update for it waits in a queue. ``make test-band-unit`` replays both on the
       full-size slice and fails only on the weakened copy. No run at the ports breaks the rule with the
       queues' claims low, and whether the ports can is open (Band rule: formal check).
   * - S4
     - The skew between the ``clk`` and ``lite_clk`` pins was bounded nowhere. A 0.3 ns late ``lite_clk`` breaks
       hold on the crossing paths while both the chip and the block sign off clean.
     - serious
     - The skew is bounded at 0.1 ns at the macro pins. The block adds it to the uncertainty of the paths
       between the clocks, and the integration notes ask the chip to check it.
     - Constraints (inter-clock uncertainty); sign-off timing
   * - S5
     - The retirement start rule put no order between the halves. With one update of slice n - 1 held in a
       queue while the other lanes ran through the next views, the other half drained first and slice n
       retired before slice n - 1 (Murphi band model).
     - moderate
     - The halves retire strictly in turn, half 1 first after a start or a recovery.
     - Murphi band model (``RETIRE_IN_TURN`` off gives the counterexample); ``test=stalls`` checks belt order
   * - S6
     - A ray that gives no update was let through while its half was still retiring, so dispatch could run a
       line ahead of a stalled retirement and end a tag 1 view on a retiring half (Murphi band model).
     - moderate
     - Dispatch holds every ray aimed at a half that is not writable, including one that gives no update.
     - Murphi band model (``SKIP_HELD`` off); ``test=stalls`` with every ray skipped

   * - S7
     - Each reset has an asynchronous and a synchronous copy from two synchronizers, which a release near a
       ``lite_clk`` edge can reach one edge apart. With ``lite_srst_n`` first and a write waiting, the slave
       took the write from an offer flag while its ready outputs were still held in reset: one AW/W handshake,
       two writes performed, two B responses. With a read waiting and ``rready`` raised after the AR
       handshake, the port hung.
     - serious
     - The slave takes an access only where its ready registers, which ``lite_arst_n`` clears and which show
       on the port, are high. A skewed release makes the slave ready one or two edges late. In the register file the copies of ``rst_n`` meet only where no request can
       arrive within four ``clk`` edges of the release.
     - ``make test-lite-reset``, which fails on the earlier slave; ``test=reset_lite``, ``test=reset_core``
   * - S8
     - The slave learns of ``rst_n`` through the core's synchronizer and moves its ready outputs on
       ``lite_clk`` edges, so it can take an access up to four ``clk`` cycles (40 ns) after ``rst_n`` falls,
       while the register file is in reset.
     - minor
     - None in the design. Such an access is answered with SLVERR, and the specification and the README state
       the window as a miss of the requirement. A ready output that falls at once on ``rst_n`` would change
       at any phase of ``lite_clk`` and reach the master's flip-flops unsynchronized.
     - ``test=reset_core`` (the bench allows the four cycles and checks each answer)

Rows S7 and S8 were found in the RTL, S7 in a unit simulation of the slave with its reset synchronizer.

Release 2.0, which gates the clocks of the enabled register groups, was reviewed the same way from the
requirements and its section of the plan. Rows P1 to P4 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - The saving per gated flip-flop was overstated. With its gate off a flip-flop's clock is held low and its
       master latch is open, so each change of D costs about 20 fJ. The queue slots sit on their lane's update
       bus, which changes about 0.3 times per bit and cycle, and would give back about a third of their saving.
     - moderate
     - Groups are sized from release 1.2's sign-off power per instance and the measured enable duty, D-pin
       energy included, before the RTL. Each queue's payload is forced to zero unless that queue is pushed,
       which brings the slots' D activity from 0.257 to 0.042 changes per bit and cycle.
     - ``make gate-duty``, ``make gate-enables`` and ``scripts/gate_sizing.py`` (sizing table in the clock
       gating record); sign-off ``power`` of the gated netlist against it, by unit
   * - P2
     - With ``scan_en`` or ``test_mode`` on every gate's test enable, the gates are forced open through
       capture. A stuck-at-0 on a queue slot's enable changes no captured value, so no scan pattern finds it.
     - moderate
     - Every gate's test enable is ``scan_en`` alone, the register file's two included. ``test_mode`` keeps
       only the reset bypass.
     - ``make check-scan`` (16 chains flush); ``make check-scan-capture-selftest`` fails the netlist with one
       gate's enable tied to 0, and on release 1.2's wiring the same plant goes unseen
   * - P3
     - An enable from ``s_axis_tvalid`` or ``m_axis_tready`` would end on a gate's clock pin, which leads the
       registers by 0.55 to 0.65 ns at slow, and the gate would count as a port register with an early clock.
     - moderate
     - No gate takes an enable from a port. The ingress beat buffer and the slice stream's output register stay
       ungated.
     - Sign-off ``clocks`` and ``slack`` at the port budgets; ``make measure`` for the spread
   * - P4
     - ``sg13g2_slgcp_1`` is an X1 cell. Driving eight flip-flops and their wire directly gives 150 to 200 ps of
       clock slew at typical, over the limit.
     - minor
     - Every gate drives its group through at least one tree buffer. The clock tree stage adds a leaf buffer
       wherever the tree builder left flip-flops on a gate's own net.
     - Clock tree log (gates and leaf buffers counted); sign-off ``electrical`` on the final database

