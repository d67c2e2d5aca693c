Build 18: both levels from an empty build folder, and the top's route schedule (slice-final-22, top-route-18)
============================================================================================================

The build folder of build 17 was lost with its machine, so build 18 started
from an empty folder on a new one (15 cores, 47 GB) at commit ``598ae87``,
with the flow changes of ``9643dd9`` (each level's global-route track
reserve in a file of its own, and a second route schedule). Figures are at
SS unless named.

Partition
---------

Every stage of the partition ran in make on 6 threads beside the top's
stages. The route converged in 8 passes in 45 minutes::

   17,616  3,671  3,161  236  6  3  3  0      violations after each pass

The repair stage's full round (``slice-eco-22``) took setup from -80.9 to
+11.7 ps and hold at FF from -7.0 to +11.0 ps with 233 threshold swaps and
2,083 changed cells, and routed all 36,513 signal nets again without a
violation in 3,137 s. No pin was over the slew limit on its extraction, so
the slew stage passed the database on in 56 s. The final stage gives sinks at
237.9 to 295.5 ps (mean 265.0 ps, skew 57.6 ps) and 39,248 cells. These are
the figures of ``slice-eco-7`` and ``slice-final-15``, so the flow rebuilds
that partition from its checkout. Builds 16 and 17 reached a slightly
different route (``slice-route-17``: 18,157 violations after the first pass
against 17,616 here) and from it ``slice-final-21``.

The partition's sign-off run on ``slice-final-22`` (``signoff run
signoff/wcb_slice.toml -j 5 --record``, 1,748 s beside the top's route) gives
``SIGNOFF PASS wcb_slice: 28 passed``:

==========================  ===================  ===================
figure                      slice-final-21       slice-final-22
==========================  ===================  ===================
setup (SS)                  +9.7 ps              +11.7 ps
hold (FF)                   +4.7 ps              +1.8 ps
worst slew (SS)             297.3 ps             313.1 ps
clock skew                  46.5 ps              49.7 ps
clock slew                  43.8 ps              49.7 ps
static IR drop              0.96%                0.96%
power on the workload (TT)  84.1 mW              84.1 mW
==========================  ===================  ===================

Hold at FF is thin: the worst path runs from the input ``feed_be[6]`` to
``u_queue.g_slot[3].be[6]_reg/D`` at 1.8 ps, where the flow's own figure at
FF on its extraction was +11.0 ps. The worst internal hold path
(``map_mark0[2]`` to ``u_merge.mark0[2]_reg/D``) has 9.3 ps at SS.

Top: global-route track reserve
-------------------------------

The top's tree (``top-cts-18``: 48,099 cells, 9,673 hold buffers) and global
route (``top-grt-18``: 48,886 cells, setup -3.4 ps, hold -2.8 ps at FF, 6
gcells of overflow in the band) repeat ``top-cts-12`` and ``top-grt-13``.

Most of the detailed router's violations after its first pass lie on M2 and
M4, the band's lower horizontal layers (``runs/signoff_run_13.rst``). A trial
(``top-grt-18b``) held back more of those layers so that global route would
move horizontal wires up to M6. It overflowed and lengthened the wiring, so
the reserves stay:

===========  ==============  ===================================
layer        top-grt-18      top-grt-18b
===========  ==============  ===================================
reserve      M2-M3 25%,      M2 40%, M3 30%, M4 25%, M5 10%,
             M4-M7 10%       M6 5%, M7 10%
M2 use       25.9%           30.8%
M4 use       30.3%           33.2%
M6 use       29.8%           32.4%
overflow     0 (first route) 13 (first route)
wire         1,089,377 um    1,212,401 um
===========  ==============  ===================================

The band's horizontal tracks are all in use; there is no spare capacity on
M6 for the lower layers' wires.

Top: route schedule
-------------------

Of the 313 minutes of ``top-route-16``, the router's second and third passes,
which rip up and route every net of every window again, took 151. The steps
schedule (``flow/route_fresh.tcl``, ``wcb_top_ROUTE_SCHEDULE = steps``) runs
the router's first pass and then only passes at violations, with the costs
of ``flow/route_steps.tcl``. On the top (``top-route-18s``, 8 threads) the
first pass gave the router's own 30,162 violations in 37 minutes, the same
count as every earlier route of these guides. The first pass at violations
was 30% of the way after 28 minutes with 25,703 left::

   Completing 10% with 29069 violations.
   Completing 20% with 27411 violations.
   Completing 30% with 25703 violations.

It was on course for about 95 minutes and about 16,000 violations, where the
router's second pass reaches 7,195. With violations in nearly every window of
the band, a pass that rips up only the nets at them costs as much as a pass
over every net and repairs less, so the run was stopped and both levels keep
the router's own schedule.

The top's detailed route by the router's own schedule (``top-route-18``,
make on 12 threads, every pass saved) converged to no violation in ten
passes and 2 hours 59 minutes, the first complete route of the revised top.
Its first six passes repeat ``top-route-16`` count for count:

=====  ==========  ==========  =========================
pass   violations  minutes     minutes, top-route-16
=====  ==========  ==========  =========================
0      30,162      35.4        54
1      7,195       43.4        88
2      5,376       30.6        63
3      546         21.4        55
4      202         10.9        33
5      56          7.5         20
6      11          15.1
7      4           5.1
8      4           3.7
9      0           5.9
=====  ==========  ==========  =========================

``top-route-16`` ran on 14 threads on the earlier machine. On this one the
first pass took 37.2 minutes on 8 threads (``top-route-18s``) and 35.4 on 12,
with the partition's sign-off run and a mutant draw beside it, so the router
gains little past 8 threads on this block; the time went mostly into the
last windows of each pass, when the load fell to a few cores. After the route,
setup reads -3.7 ps and hold -2.5 ps at FF on the global route's estimate.

What was not run
----------------

The top's repair stage (FLOW_ECO 4, ``top-eco-18``) ran on ``top-route-18``
in 570 s with the routed partition's views. On its extraction it took setup
from -86.6 to +5.7 ps at SS by the register block's clock trim and 672
threshold swaps, and hold at FF from -11.3 to -1.6 ps. With 1,016 endpoints
under the hold margin, more than the stage's 150, it added no hold buffer, so
hold at FF stays open for the slew stage or a full repair round. The 8 clock
nets of the trim were routed in the scratch session with no marker. The
top's slew, final and sign-off stages, flat timing, scan shift, the target
checks and the ECO revision did not run in this build.
``make ci`` from a clean clone of ``aa909be`` (``.ci/run`` on 4 cores beside
the top's route) passed in 12 minutes 33 seconds.
