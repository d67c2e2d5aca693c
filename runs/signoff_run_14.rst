Build 14: partition repaired and signed off on the slew stage, top route on 13 threads (slice-*-18, top-route-14)
=================================================================================================================

Build 14 resumed build 13 (``runs/signoff_run_13.rst``) from its cached
stages: the partition's routed database of ``slice-route-17`` and the top's
global route of ``top-grt-13``. Each stage ran in make from commit
``c77caf9`` (the slew stage from ``4f92ffd``, the same file as in the run)
unless named, with the thread counts given on make's command line
(they enter no stage's inputs). Figures are at SS without derate unless
named, on the flow's own parasitics of each stage.

Machine
-------

The detailed router is the long pole on this machine. The partition's repair
round routed every net again in 57 minutes on 14 threads (about 10.7 hours of
processor time), where ``slice-eco-7`` took 48 minutes for its whole stage
on 6 threads on an earlier machine. The top's first route pass took 92
minutes on 13 threads with nothing else heavy running (13.8 hours of
processor time), against 2 hours on 8 threads beside the partition's route in
build 13 and 38 minutes on 6 threads for ``top-route-9`` on an earlier
machine. Build 13's slow top route therefore came mostly from the machine,
not from running beside the partition. Steal time read from ``/proc/stat``
was about 9% over the machine's uptime and 13% over ten seconds of the
repair route.

Partition
---------

``slice-eco-18`` (the full repair round, ``FLOW_ECO`` 2, 14 threads) began at
setup -38.6 ps (SS) and hold -11.6 ps (FF) on the route's extraction, as
``slice-eco-17`` did. 158 threshold swaps took setup to +6.5 ps; 129 buffers
split the clock gates' test enables; the resizer's slew repair inserted 65
buffers and resized 8 cells, and its hold repair 1,743 buffers for 2,185
endpoints, most at the register files' write data pins. Every one of 36,768
signal nets was then routed again::

   20,000  3,853  3,491  179  4  1  1  0   violations after each pass

in 57 minutes, and the stage ended at setup +9.0 ps (SS) and hold +13.0 ps
(FF) on its extraction, 39,212 cells, in 4,089 s.

``slice-final-18`` (fill, extraction, GDS and the views at three corners)
gave sinks at 234.7 to 287.1 ps (SS), 52.4 ps of skew. Its sign-off run
(``signoff run signoff/wcb_slice.toml`` inside make, 2,004 s beside the top's
route) gave SIGNOFF FAIL with 28 checks passed and one failed::

   FAIL  electrical   7 of 13 items passed, 365 s
           fail slew/func/SS: 4 pins over; worst _39327_/A2 0.3244 ns (at most 0.32), _39337_/B1 0.3244 ns (at most 0.32)
           fail slew/func/FF: 7 pins over; worst _39327_/A2 0.3334 ns (at most 0.32), _39337_/B1 0.3333 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 375 s
   figures: ... setup_slack_ns=0.008999 hold_slack_ns=0.007279 ...

The pins over the limit are all loads of one net, driven by ``wire9674``, a
BUFx16f of the repair's slew pass, with 27 loads spread over 67 um of height
(39.1 fF at SS, 27.3 fF of it wire). The repair round repairs slew on the
wires it starts from, and its full route then gives this net a new, slower
wire; nothing after the route looks at slew again.

Slew stage
----------

The fix is a stage of its own between the repair and the final stage at both
levels (``flow/slew.tcl``): it extracts the repaired database's own wires,
repairs what is over the slew limit there, and routes only the nets of the
cells that changed, among every other net held as special wiring (the
scratch session of ``flow/routed.tcl``), so that no other wire moves. With
nothing to repair the database passes on unchanged. The ECO revision now
starts from this stage's database (``eco/eco.mk``, the frozen start of
``signoff/wcb_top_eco.toml``).

Its first form (``slice-slew-18t1``, by hand on 2 threads on a link to
``slice-eco-18``'s database) ran the resizer's ``repair_design`` at the
repair stage's 10% margin after reading the extraction::

   slew: before setup_slow_ps 9.0 hold_slow_ps 15.8 setup_fast_ps 290.7 hold_fast_ps 13.0 slew_violations 7 capacitance_violations 0
   [INFO RSZ-0034] Found 9 slew violations.
   [INFO RSZ-0038] Inserted 8 buffers in 9 nets.
   eco route, round 1: 16 nets, 1 markers
   eco route, round 2: 17 nets, 0 markers
   slew: 17 nets with new wires, 0 of them neither changed nor released, 0 clock nets
   slew: after setup_slow_ps 9.2 hold_slow_ps 15.6 setup_fast_ps 290.6 hold_fast_ps 12.9 slew_violations 7 capacitance_violations 0

The route of the changed nets worked as meant (no marker, no clock net, no
other wire changed), but the resizer estimated every net from placement
again, buffered 9 nets that the extraction does not show over the limit and
left the violating net as it was: its far loads stood at 332.8 ps at FF after
the stage. The stage therefore no longer calls the resizer's repair. It reads
the violating pins from the timing report at each corner with the scan
enable free, and for each of their nets splits the loads by halves into
groups of at most 8 within 30 um, each with a BUFx4f (SLVT) at its middle, as
the repair stage does for the clock gates' test enables. A line of the report
that it cannot read stops the stage.

In its second form the stage ran in make on 14 threads (``slice-slew-18``)::

   slew: before setup_slow_ps 9.0 hold_slow_ps 15.8 setup_fast_ps 290.7 hold_fast_ps 13.0 slew_violations 7 capacitance_violations 0
   slew: net9670, 27 loads in 4 groups
   slew: 4 cells changed, 5 nets to route, at 93 s
   eco route, round 1: 5 nets, 1 markers
   eco route, round 2: 6 nets, 0 markers
   slew: 6 nets with new wires, 0 of them neither changed nor released, 0 clock nets
   slew: after setup_slow_ps 9.0 hold_slow_ps 15.8 setup_fast_ps 290.6 hold_fast_ps 13.0 slew_violations 0 capacitance_violations 0

No pin is over the slew limit on the extraction after it, setup and hold
stand where they were, one held net was released for the second round, no
clock net and no other wire changed, and the stage took 1,130 s; 39,216
cells. The partition's final stage, views and sign-off run on this database
were started after it and had not completed when the build stopped, so the
sign-off verdict on it is open.

Top
---

``top-route-14`` (the detailed route of ``top-grt-13`` on 13 threads) gave
30,162 violations after its first pass, the same count as ``top-route-13``
from the same guides, in 92 minutes, and 7,195 after its second, in 129
minutes (``top-route-11`` on an earlier machine: 27,750 and 5,138)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    227      0    183      0     20      0     16      0
   Metal Spacing      167    211      0   1159      0    461      0     48      0     34      0     31
   Short                0    361     14    194      4    477      6     30      0     48      0     16
   eolKeepOut           0    786      0    377      0   1121      0     90      0     43      0     15

The third pass stood at 6,367 at 30% when the route was stopped, about four
hours in, so that the partition's slew stage could have the machine's
threads: on ``top-route-11``'s course (3,153, 207, 46, 34, 34, then one
violation to the 20th pass) its remaining passes would have outlasted the
session, and no database would have been kept. No pass count is a verdict
on convergence. On this machine the top's route alone takes most of a
session, so the next build starts with it.

What was not run
----------------

The top's detailed route beyond its third pass, its repair, slew and final
stages and sign-off run, the ECO revision, flat timing, scan shift, the
target checks, the insertion figures and the hand-off views. The partition's
final stage, views and sign-off run on the slew stage's database. The
partition's cached stages up to its slew stage and the top's global route stay in the build
folder for the next run of ``make signoff``.
