Repair stage on the routed partition, runs slice-eco-1 to slice-eco-3
=====================================================================

The repair stage (``flow/eco.tcl``) works on a copy of ``route.odb`` of
``slice-route-9``, which has 11,729 router markers, -42.5 ps of setup at the
slow corner and -25.5 ps of hold at the fast corner on its extracted wires. A
repair there must route again only the nets that it changes, so each run is
judged by the nets that got new wires against the nets on changed cells, by
the clock nets' wires, and by the markers that the new wires add. Every run
compares the shapes of every signal net's wire (segments, vias and patches,
read with odb's wire path iterator) before and after. All runs used four
threads.

slice-eco-1: the incremental round on the routed database
---------------------------------------------------------

The sequence of the sign-off help on closing, section asap7: extraction read
back at both corners, ``global_route -start_incremental``, the resizer's
threshold swaps (76 cells, setup to +6.1 ps) and hold buffers (252, hold to
+3.0 ps), legalization of the new cells alone with every other cell locked,
``odb::dbWire_destroy`` on the 498 nets of changed cells,
``global_route -end_incremental``, and one pass of the detailed router. The
router's guides were taken off the 37,253 other nets first, because it rips
up or assigns tracks only to nets that have guides, and track assignment then
handled only the changed nets (3,867 guides against 485,503 in the earlier
trials). The pass itself still visited the whole block and counted the held
wiring::

   Completing 30% with 867253 violations.
   Completing 80% with 1909844 violations.
   Completing 100% with 2225790 violations.
   Error: net9387 2 pin not visited #guides = 19
   Error: checkConnectivity break, net ret_data[16]
   Segmentation fault

That took 50 minutes and ended without a database. The count of 867,253 at
30% is the count that the earlier trials of ``runs/slice_route_9.rst`` stopped
at, so it does not come from rerouting every net, as was thought then, but
from the router checking the wiring that it read back. On a routed database
the router's first pass checks every tile, and it cannot keep that wiring
out of its checks while the wiring is ordinary.

slice-eco-2: changed nets routed in a scratch session
-----------------------------------------------------

The help's other sequence, for holding wires: the block is written as DEF,
and a scratch session (``flow/eco_route.tcl``) reads it, turns every net
that keeps its wire into special wiring with exactly its shapes, routes the
changed nets globally and in detail, and writes DEF again. The main session
reads the changed nets' wiring back from it (``read_routed_wires`` in
``flow/routed.tcl``, which encodes the DEF paths as odb's DEF reader does).
The router treats special wiring as fixed, so it neither moves it nor reports
what lies between two held shapes. One pass took 10 minutes and left 2,737
markers on the new wires.

The wire comparison then showed 725 nets with new wires, of which 227 had
no changed cell, 10 of them clock nets
(``clknet_leaf_15_clk_free1_net`` among them). They were the nets of the
threshold-swapped cells: once the global router is in its incremental mode,
the resizer's swaps take the wire off every net of the swapped cell (228
nets lost their wires right after the swaps, with no other step between).
The swaps are now made by odb's ``swapMaster`` before the incremental mode
starts, on the cells of the 100 worst endpoints' paths, one flavour faster
each pass (R to L, L to SL), with clock buffers and clock gates left alone.
The stage checks that each swapped cell kept its place, orientation and every
pin shape, and that no net without a changed cell lost its wire (a clock net
there stops the stage).

slice-eco-3
-----------

With the swaps by odb and six passes of the scratch router:

=================================  ===================  ===================
Figure                             slice-route-9        slice-eco-3
=================================  ===================  ===================
setup WNS, slow                    -42.5 ps             +15.2 ps
setup TNS, slow                    -562.1 ps            0.0 ps
setup WNS, fast                    +267.5 ps            +267.4 ps
hold WNS, slow                     +10.4 ps             +10.5 ps
hold WNS, fast                     -25.5 ps             +0.7 ps
cells                              36,483               36,739
threshold swaps                                         205
hold buffers                                            256
SLVT cells                         2,733 (7.49%)        2,810 (7.65%)
nets on changed cells                                   505
nets with new wires                                     505, no other
clock nets with new wires                               0 of 1,474
router markers                     11,729               37 on new wires
run time                                                20 min
=================================  ===================  ===================

Setup WNS after the swaps alone was +10.6 ps, with no wire changed; the
resizer's setup pass after the hold buffers found nothing to do. The
scratch router's markers by pass were 809, 199, 106, 47, 37 and 37. Its
first two passes took about 5 minutes each and the other four 2.5 minutes
together, after a minute of pin access and about 4 minutes of reading the DEF
and turning 37,250 nets into special wiring. A trial with eight passes stayed at 53 markers from
its fifth pass on and grew past 25 GB in its seventh, so it was stopped and
the stage keeps six passes. The 37 markers (``eco_drc.rpt``) are 26 shorts
and 11 spacing violations, 25 of them at x = 30 to 60 um, y = 160 to 220 um,
the crowded patch beside the valid bank.

Not checked
-----------

The held wiring is identical shape for shape, so its 11,729 markers stand as
they were, but no router or sign-off DRC was run over the whole result. A new
cell's pins against a held wire are fixed against fixed for the scratch
router and are not in its count; only the sign-off DRC on the final GDS
would show such a case. The final stage, GDS and sign-off were not run on
``slice-eco-3``. The stage's inputs in ``flow/flow.mk`` do not list
``flow/routed.tcl`` and ``flow/eco_route.tcl``, so a change to either does
not rerun it.
