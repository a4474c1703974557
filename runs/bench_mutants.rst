Bench and mutants
=================

Run: ``make test`` in a clean clone of commit c216f59, 2026-12-20 03:07 to 03:22, which runs the model tests
and ``signoff run signoff/backprojector.toml --only lock,design,bench,mutants``.

The model tests passed (47 in 6 s). Every one of the ten bench runs passed, and the sustained run printed
12,256 line cycles and 0.856 grants per lane. The mutation check passed both bars::

   PASS  bench        14 of 14 items passed, 179 s
   PASS  mutants      2 of 2 items passed, 400 s
   all      90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught

Five mutants survived. None has a better test yet, so each stands here as an open weakness of the bench.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Number
     - Change
     - Likely reason, not verified
   * - 4
     - one bank's ``holds_half`` left out of the OR that the band controller reads
     - Retirement starts a few cycles early, and the bank's forwarding still lands the late update before the retire pointer reaches it
   * - 10
     - the divider's ``out_ready`` held low while its result waits
     - It costs dispatch cycles only. The counters move by about 0.2%, and no run bounds them that tightly
   * - 20
     - a queue's ``holds_half`` reports half 0 for every entry
     - Retirement of half 1 can start early in the same way as number 4
   * - 96
     - the band controller ignores beats still in ingress and the filter when it decides the front end has drained
     - No stop or recovery in the runs leaves beats there at the moment of the decision
   * - 101
     - the core reset synchronizer bypassed as if in test mode
     - The bypass changes only the two clock edges at which the core leaves reset, which no run resolves

Numbers 4 and 20 point at a real gap: no run holds an update of the retiring half in a queue for long enough
that an early retirement would miss it. A run that stalls one bank's grants around the end of the tag 1 view
would catch both.
