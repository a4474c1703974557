Run table
=========

One row per flow run that reached a stage. Setup and hold are the worst slack at the slow corner in the flow's
own timing (ideal clocks before the clock tree), TNS the total negative setup slack. Overflow is global
routing overflow, DRC the router's violation count.

=== ========== ==================================== ============ ====== ====== ======= ==== === ====================
Run Date       RTL and flow                         Stage        WNS ns TNS ns Hold ns Ovfl DRC Cell area um2 (util)
=== ========== ==================================== ============ ====== ====== ======= ==== === ====================
1   2026-12-20 LANES 6, VOQ_DEPTH 2,                placement    -2.703 -86.6  -0.309  n/a  n/a 1,326,573 (47%)
               ABC default script
2   2026-12-20 timing fixes in dispatch,            placement    -0.015 -0.015 -0.334  n/a  n/a 1,356,464 (47%)
               bank and register file
3   2026-12-20 e1029e0, Metal5 straps between rails placement    -0.074 -0.074 -0.330  n/a  n/a 1,356,988 (47%)
3   2026-12-20 rebuffer strings removed after tree  clock tree   +0.090 0.000  +0.123  n/a  n/a 1,436,802 (48%)
3   2026-12-20 as for the clock tree                global route -0.198 -0.198 +0.218  0    n/a 1,440,463 (48%)
=== ========== ==================================== ============ ====== ====== ======= ==== === ====================
