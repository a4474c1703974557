Run table
=========

One row per flow run that reached a stage. Setup and hold are the worst slack at the slow corner in the flow's
own timing (ideal clocks before the clock tree, extracted parasitics before the ECO on a routed database),
TNS the total negative setup slack. Overflow is global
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
4   2026-12-20 5b63da0, ramp filter accumulate      placement    +0.400 0.000  -0.349  n/a  n/a 1,359,088 (47%)
               split, frozen RTL
4   2026-12-20 as for placement                     clock tree   +0.122 0.000  +0.151  n/a  n/a 1,440,759 (48%)
4   2026-12-20 as for placement                     global route -0.053 -0.060 +0.113  0    n/a 1,443,321 (48%)
4   2026-12-20 as for placement                     route, ECO   +0.529 0.000  -0.141  n/a  0   1,443,626 (48%)
5   2026-12-20 422cdc4, read data registers at      placement    +0.412 0.000  -0.464  n/a  n/a 1,362,136 (47%)
               pins, port buffers, repair margins
5   2026-12-20 as for placement                     clock tree   +0.137 0.000  +0.155  n/a  n/a 1,441,944 (48%)
5   2026-12-20 as for placement                     global route +0.003 0.000  +0.119  0    n/a 1,444,656 (48%)
5   2026-12-20 as for placement                     route, ECO   +0.483 0.000  +0.048  n/a  0   1,444,825 (48%)
6   2026-12-20 29eb739, the whole make signoff from placement    +0.412 0.000  -0.464  n/a  n/a 1,362,136 (47%)
               a clean checkout (as run 5b)
6   2026-12-20 as for placement                     clock tree   +0.137 0.000  +0.155  n/a  n/a 1,441,944 (48%)
6   2026-12-20 as for placement                     global route +0.003 0.000  +0.119  0    n/a 1,444,656 (48%)
6   2026-12-20 as for placement                     route, ECO   +0.483 0.000  +0.048  n/a  0   1,444,825 (48%)
6b  2026-12-20 8c18c87, clock trim in the ECO       route, ECO   +0.483 0.000  +0.048  n/a  0   1,444,825 (48%)
               on run 6's routed database
7   2026-12-20 8c18c87, the whole make signoff;     route, ECO   +0.483 0.000  +0.048  n/a  0   1,444,825 (48%)
               every database as in runs 6 and 6b
8   2026-12-20 80a07ca, release 1.0, the whole      route, ECO   +0.483 0.000  +0.048  n/a  0   1,444,825 (48%)
               make signoff; databases as in run 7
9   2026-12-21 dab9f58, release 1.1, the whole      route, ECO   +0.483 0.000  +0.048  n/a  0   1,444,825 (48%)
               make signoff; databases as in run 8
F1  2026-12-21 fill ECO on copies of run 8's final  fill ECO     +0.483 0.000  +0.048  n/a  0   1,444,825 (48%)
               database; timing as run 9, since the
               extraction leaves fill out; DRC is
               sign-off's deck on the filled GDS
10  2026-12-21 40e9584, release 1.2, the whole      route, ECO   +0.483 0.000  +0.048  n/a  0   1,444,825 (48%)
               make signoff; databases as in run 9
10  2026-12-21 as for route, ECO; the fill ECO on   fill ECO     +0.483 0.000  +0.048  n/a  0   1,444,825 (48%)
               its final database, filled database
               as run F1's
11  2026-12-21 d7616ed, 212 clock gates; outline   placement    +0.072 0.000  -0.458  n/a  n/a 1,277,583 (47%)
               sized from the netlist (3,366.72 x
               2,244.48 um, a fault)
11  2026-12-21 as for placement                     clock tree   +0.115 0.000  +0.234  n/a  n/a 1,405,413 (49%)
11  2026-12-21 as for placement                     global route -0.311 -3.141 +0.241  0    n/a 1,408,426 (49%)
11  2026-12-21 as for placement                     route, ECO   +0.384 0.000  -0.005  n/a  2   1,409,058 (49%)
12  2026-12-21 97cc003, outline fixed at release    placement    -0.231 -0.399 -0.472  n/a  n/a 1,278,189 (46%)
               1.0's, ECO fixes of e7fe71f
12  2026-12-21 as for placement                     clock tree   +0.071 0.000  +0.166  n/a  n/a 1,405,864 (48%)
12  2026-12-21 as for placement                     global route -0.468 -0.789 +0.177  0    n/a 1,412,238 (48%)
13  2026-12-22 90741f5, register port fix; flow     placement    -0.377 -0.806 -0.393  n/a  n/a 1,277,871 (46%)
               of 5a91012 (lite_clk balance and
               resized cells legalized in the ECO)
13  2026-12-22 as for placement                     clock tree   +0.072 0.000  +0.149  n/a  n/a 1,409,439 (48%)
13  2026-12-22 as for placement                     global route -0.214 -0.329 +0.179  0    n/a 1,414,204 (48%)
13  2026-12-22 as for placement                     route, ECO   +0.375 0.000  +0.119  n/a  0   1,414,710 (48%)
14  2026-12-22 90741f5 as run 13; flow of           placement    -0.377 -0.806 -0.393  n/a  n/a 1,277,871 (46%)
               6d95180 (diodes at the SRAMs' pins)
14  2026-12-22 as for placement                     clock tree   +0.072 0.000  +0.149  n/a  n/a 1,409,439 (48%)
14  2026-12-22 as for placement                     global route -0.209 -0.309 +0.249  0    n/a 1,429,359 (48%)
14  2026-12-22 as for placement                     route, ECO   +0.290 0.000  +0.122  n/a  0   1,429,811 (48%)
=== ========== ==================================== ============ ====== ====== ======= ==== === ====================
