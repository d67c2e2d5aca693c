Partition detailed route, run slice-route-7 (not converged)
===========================================================

``make final-slice`` on the global route of ``slice-grt-7``, with eight
threads. The router's first pass (iteration 0) took 63 minutes and left
23,850 violations. Its wire was 456,341 um, 192,607 um of it on M3, with
500,300 vias (284,499 from M2 to M3). The second pass took 104 minutes and
left 7,634 violations (M3 metal spacing 1,210, M2 end-of-line keep-out 1,080,
M5 metal spacing 744). The third pass stood at 7,157 violations at 40% after
about 35 minutes when the run was stopped, so no routed database, extraction or GDS
of the partition exists yet. Part of the router's time was shared with
other jobs on the machine (CI and global-route trials), so its times are
upper bounds.

Violations after the first pass (router's table):

================  =====  =====  =====  =====  =====  =====  =====  =====  =====
Type              M1     M2     V2     M3     V3     M4     V4     M5     M6
================  =====  =====  =====  =====  =====  =====  =====  =====  =====
cut spacing       0      0      0      0      353    0      817    0      0
end of line       0      835    0      405    0      236    0      85     5
metal spacing     213    450    0      2,112  0      603    0      1,469  62
short             0      1,543  114    887    20     401    63     744    82
EOL keep-out      0      4,734  0      1,355  0      1,253  0      490    24
recheck           3      1,863  0      1,275  0      569    0      256    33
================  =====  =====  =====  =====  =====  =====  =====  =====  =====

(V5 had 289 cut-spacing and 16 short violations; corner spacing and
rectangle-only rows are left out.)

Diagnosis
---------

Cell density is not the cause. Over 5 x 5 um tiles of the placed area the
cells fill 44% at the median, 57% at the 90th percentile and 86% at the 99th
percentile, with no band of the partition's height above 49% on average.

The demand is vertical. The partition is 66 um wide and 252 um tall, every
beat fans out to eight banks stacked in two columns, and only M3 and M5 run
vertically below M6. Global route used 66% of M3 and 45% of M5 with a quarter
of M3 held back. To test whether M5 could take more, the same tree database
was routed globally in a separate session with 40% held back on M2 and M3
(10% above): overflow then remained after every round, and the router kept
taking the non-default rule off one clock net after another, as in
``top-grt-5``, so the session was stopped after 20 minutes. The lower layers
cannot give up that much, and the partition sits close to its vertical
capacity where the banks' buses run.

A third global route of the same database, with the flow's layer reserve
and ``-resistance_aware`` (run ``slice-grt-7c``), left M3 at 64.7% and M5 at
46.4% with 88 gcells of overflow, nearly all on M5. The router's weighing of
resistance does not relieve M3, but before any repair it gave setup -9.6 ps
and hold -17.7 ps, against -75.7 ps and -46.4 ps without it.

With the partition's spine and tree nets above the leaves held to M5 and M6
(``set_routing_layers -clock M5-M6``, run ``slice-grt-7d``), M3 stayed at
67.2%, 252 gcells overflowed on M5 and M6, and before repair setup was
-106.6 ps and hold -7.6 ps.

Next
----

The next run needs less vertical demand per micron of width: a wider
partition (the top's outline then grows in height for the same 2:1), or the
banks placed so that the beat's bus crosses fewer of them. The flow's global
route also needs a bound that ends the router's loop of rounds and non-default
rules, since that loop now shows at both levels.
