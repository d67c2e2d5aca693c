Sign-off run 13: both levels rebuilt by make signoff (slice-*-17, top-*-13)
===========================================================================

``make signoff`` was started at 18:41 UTC on an empty build folder from
commit ``ed45b4a``, the first run of its three phases: the builds of both
levels two at a time with the partition's sign-off run after its build, the
top's two sign-off runs side by side with scan shift and flat timing, then the
target checks, the insertion figures and the hand-off views. Partition stages
ran on 6 threads and top stages on 8. Figures are at SS without derate unless
named, on the flow's own parasitics of each stage.

An earlier start of the same run at ``ef8db6c`` lost the partition's global
route: its script was edited while the stage ran, and OpenROAD, which reads a
script as it goes, stopped at ``grt.tcl, 101 invalid command name "}"``. That
start was stopped and the run begun again.

Partition
---------

The tree stage gave the figures of ``slice-cts-16`` exactly (37,036 cells,
sinks 239.9 to 281.2 ps, skew 41.3 ps). The global route did not
(``slice-grt-17``): 37,275 cells, setup -1.5 ps, hold -6.0 ps and 8 gcells of
overflow, where ``slice-grt-16`` gave 37,170 cells, -14.1 ps, -6.0 ps and
none from the same tree. The stage's script of ``a2678c1``, run on a copy of
this tree in a folder of its own on 6 threads, gave the same 37,275 cells and
figures as that of ``ed45b4a``, so the change in ``grt.tcl`` (below) leaves
the partition's stage as it was, and the difference comes from the machine.

``slice-route-17`` converged to no violation in 8 passes (18,157, 3,595,
3,179, 198, 10, 2, 2, 0), in about 65 minutes beside the top's global and
detailed route, where ``slice-route-14`` took 32 minutes alone on 8 threads.

``slice-eco-17``, the full repair round, began at setup -38.6 ps (SS) and
hold -11.6 ps (FF) on the route's extraction. 158 threshold swaps took setup
to +6.5 ps, 129 buffers split the clock gates' test enables, and the
resizer's slew and hold repair changed 1,946 cells, after which every one of
36,768 signal nets was routed again. Its route stood at 20,000 violations
after the first pass and 3,526 after the second (``slice-eco-7``: 19,618 and
4,104) when its process was ended in the third pass in place of the top
route's. No repaired database was written, so the partition's final stage,
views and sign-off run did not follow.

Top
---

The top's floorplan, placement and tree gave the figures of ``top-cts-12``
(48,099 cells, partition pins 355.7 to 360.1 ps, band 552.5 to 660.6 ps).

``top-grt-13``: the first global route left no overflow, so the repair ran
in the router's incremental mode (``20482dd``), and only the 3,251 nets that
it changed were routed again. Before, the route after the repair was made
afresh, the clock nets took other paths, and the hold that the repair had met
was lost (``top-grt-11``: +3.2 ps after the repair, -55.1 ps after the
route)::

   grt: repair with the router in incremental mode: 1
   [INFO RSZ-0038] Inserted 312 buffers in 208 nets.
   [INFO RSZ-0051] Resized 201 instances: 35 up, 0 up match, 0 down, 166 VT
   [INFO RSZ-0046] Found 628 endpoints with hold violations.
       final |       0 |       5 |            0 |    +0.0% |  -2.818 |  -2.818 | feed_be[131]_reg/SI
   [INFO GRT-0009] rerouting 3251 nets.

==========================  ==============  ==============
Global route of the top     top-grt-12      top-grt-13
==========================  ==============  ==============
cells                       52,403          48,886
setup (SS)                  -172.7 ps       -3.4 ps
hold (FF)                   -38.7 ps        -2.8 ps
overflow                    none            6 gcells (band)
==========================  ==============  ==============

``top-route-13`` took 2 hours for its first pass on 8 threads beside the
partition's route and repair (13 hours of processor time), against 38
minutes on 6 threads alone for ``top-route-9``, and left 30,162 violations
(``top-route-11``: 27,750; ``top-route-12``: 27,958)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing      256    831      0   2096      0   1977      0    254      0    386      0     84
   Short                0   2655    125    745     32   2188     82    304     59   1060     17      7
   eolKeepOut           0   4059      0   1149      0   2596      0    300      0    202      0     25

The second pass stood at 25,547 after 20% of the block and 45 minutes, when
the run was stopped. At that rate the top's route alone
outlasts a working session, so ``make signoff`` as ordered does not yet fit
one session on this machine. No pass count is a verdict on convergence.

What was not run
----------------

The partition's repair, final stage, views and sign-off run, the top's
detailed route beyond its second pass, its repair, final stage and sign-off,
the ECO revision, flat timing, scan shift, the target checks, the insertion
figures and the hand-off views. The cached stages (the partition's route and
the top's global route) stay in the build folder for the next run of
``make signoff``, which redoes only the stages after them.
