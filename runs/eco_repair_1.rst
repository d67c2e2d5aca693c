Repair stage on the routed partition, runs slice-eco-1 to slice-eco-3b
======================================================================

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
run time                                                14 to 20 min
=================================  ===================  ===================

The run was repeated on the committed scripts and gave the same figures in
14.5 minutes, against 20 minutes the first time with other routes running.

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

slice-eco-3b
------------

Most of the 37 markers of slice-eco-3 pair a new wire with a held one that
the router could not move. The help on closing meets the same case (a new
pin that a routed net blocks, DRT-1231) by taking that net's wire off too.
So the route now runs a second round when markers remain: the held nets
named in them, other than clock and supply nets, lose their wires and are
routed with the changed nets from the start. Everything else was as in
slice-eco-3::

   eco route, round 1: 505 nets, 37 markers
   eco route, round 2: 530 nets, 19 markers
   eco: 529 nets with new wires, 0 of them neither changed nor released (), 0 clock nets ()

Of the 25 released nets, 24 came out with new wires. Timing on the
extracted wires was as before (setup +15.2 ps slow, hold +0.8 ps fast, +10.6
ps slow), and the run took 26 minutes. Of the 19 markers left, 9 are spacing
between ``_04232_`` and the supply rails and 3 pair a new wire with a clock
net, which is never released.

The final stage (``flow/final.tcl``: fill, DEF, netlist, extraction) ran on
the database of slice-eco-3b (run slice-final-eco-3b) in 77 seconds and placed 260,226 fillers around
the new cells. Its report gives setup +15.2 ps, hold +0.8 ps, and clock
arrivals of 343.4 to 475.7 ps (mean 394.4 ps, skew 132.3 ps) against 342.9 to
475.6 ps (mean 394.2 ps, skew 132.7 ps) in ``slice-final-9``.

Not checked
-----------

The held wiring is identical shape for shape, so its 11,729 markers stand as
they were, but no router or sign-off DRC was run over the whole result. A new
cell's pins against a held wire are fixed against fixed for the scratch
router and are not in its count; only the sign-off DRC on the final GDS
would show such a case. GDS and sign-off were not run on the repaired
partition. The stage's inputs in ``flow/flow.mk`` do not list
``flow/routed.tcl`` and ``flow/eco_route.tcl``, so a change to either does
not rerun it.

ECO revision "mesh port move", runs top-eco-1 and top-eco-2
===========================================================

The revision (``eco/mesh_port_move.tcl``) works on a copy of ``route.odb`` of
``top-route-7`` (36,484 router markers), timed with the routed partition's
views (``slice-final-9``) and the revision's constraints, which are
``constraints/wcb_top.sdc`` with ``eco/mesh_port_move.sdc.patch`` applied:
500 ps in and 500 ps for ready on both mesh ports, every other budget as it
was. It moves the 333 pins of ``mesh1_*`` from the north edge to the east
edge, adds buffers between the new pins and port 1's existing cells, legalizes
the new cells alone and routes only the nets on them, with the scratch-session
route of the repair stage. No existing cell is moved, resized or removed,
and the clock tree is not touched.

Port 1 keeps its bit order around the north-east corner. On the north edge
``mesh1_ready`` stood westmost and ``mesh1_data[255]`` nearest the corner, so
on the east edge ``mesh1_data[255]`` stands nearest the corner and
``mesh1_ready`` southmost, and each pin's wire to its old cells turns the
corner inside the wires of the pins after it.

top-eco-1 put the pins 0.288 um apart (the north edge's pitch) from 2 um
below the corner, which took them down to y = 211 um, 47 um below the band,
beside slice 7. BUFx4 buffers beside the pins, and repeaters at the middle
of legs over 100 um, gave 503 new cells. The 836 nets on them routed in 30
minutes with 2,129 markers left after six passes, 989 of them in the 5 um
east end beside slice 7, where the lower pins' wires can leave only upward,
and 941 in the band at x = 540 to 560 um, where the repeaters stood in a row
along the top edge. Setup from the port 1 inputs fell from -90.6 to -376.4 ps
and the ready output from +41.1 to -246.5 ps: the BUFx4 repeater on the
valid leg took 151 ps, and the ready leg was still driven by the existing
BUFx2 output buffer.

top-eco-2 spreads the pins over the band's height as the scheduler pins are
on the west edge (259.1 to 306.9 um, about 0.144 um apart, 0.288 um on each
of M4 and M6), drives every leg with a BUFx12f (at the pin for an input, at
the existing output buffer for ready) and puts each repeater halfway between
the leg's ends.

=====================================  ================  ================
Figure                                 top-route-7       top-eco-2
=====================================  ================  ================
pins moved                                               333
cells added (buffers, repeaters)                         444 (333 + 111)
cells moved, resized, removed                            0, 0, 0
disturbed share of 45,808 top cells                      0.97% (limit 4%)
nets on new cells                                        777
nets with new wires                                      777, no other
clock nets with new wires                                0 of 2,921
router markers                         36,484            8 on new wires
run time, four threads                                   9 min 45 s
setup, mesh0 inputs (slow)             -71.8 ps          -71.5 ps
setup, mesh0_ready (slow)              +91.2 ps          +91.0 ps
setup, mesh1 inputs (slow)             -90.6 ps          -217.6 ps
setup, mesh1_ready (slow)              +41.1 ps          -46.2 ps
hold, mesh0 inputs (fast)              -14.6 ps          -14.8 ps
hold, mesh1 inputs (fast)              -33.6 ps          +18.4 ps
hold, mesh1_ready (fast)               +161.2 ps         +230.4 ps
=====================================  ================  ================

The slack columns are both read with the revision's 500 ps budgets on
extracted wires. The worst port 1 input path runs from ``mesh1_valid``
through the port's BUFx2 input buffer and an AND gate to the enable of a
bank clock gate, whose clock arrives 257 ps before the mean arrival that the
budget counts from::

   500.0 1320.0 ^ input external delay
    23.1 1352.8 ^ eco_mesh1_valid_pin29036/Y (BUFx12f_ASAP7_75t_L)
    59.4 1412.2 ^ eco_mesh1_valid_repeater29037/Y (BUFx12f_ASAP7_75t_L)
    84.7 1497.0 ^ input15282/Y (BUFx2_ASAP7_75t_L)
   135.7 1632.7 ^ _34646_/Y (AND2x2_ASAP7_75t_R)
   562.7 1562.7   clock network delay (propagated)
   -91.1 1441.6   library setup time
                 -217.6   slack (VIOLATED)

The base already misses that path by 90.6 ps at 500 ps, and mesh port 0,
whose pins did not move, misses its input budget by 71.5 ps, so the
revision's input budget is not met by either port. The move itself costs
127 ps on the valid bit and 87 ps on the ready bit, which have the longest
legs (about 155 um) in this bit order. The data bits' input paths are not among
the ten worst of the clock group after the move.

top-eco-3 is top-eco-2 with the route's second round of slice-eco-3b. The
first round left the same 8 markers; the 5 held nets named in them (no
clock or supply net) were released, and the second round left none::

   eco route, round 1: 777 nets, 8 markers
   eco route, round 2: 782 nets, 0 markers
   eco: 782 nets with new wires, 0 of them neither changed nor released (), 0 clock nets ()

So the revision adds 444 cells (0.97% of the top's cells), moves, resizes
and removes none, and routes 782 nets again, the 777 on the new cells and 5
neighbours, with no clock net among them and no router marker on their new
wires. It took 16.5 minutes. The slacks moved by at most 0.2 ps from
top-eco-2 (mesh1 inputs -217.7 ps, ``mesh1_ready`` -46.4 ps, mesh1 input
hold +18.4 ps).

The final stage ran on the database of top-eco-3 with the revision's
constraints in 2 minutes. Its clock arrivals at the top's own registers are
420.2 to 903.4 ps (mean 829.0 ps, skew 483.2 ps) against 420.5 to 903.4 ps
(mean 828.5 ps, skew 482.9 ps) in ``top-final-7``, the small shifts coming
from the extraction around the new wires.

How make runs the revision
--------------------------

The revision gets a build folder of its own beside the base's, for example
``build/flow/wcb_top_eco``. Its constraints are a copy of
``constraints/wcb_top.sdc`` patched in that folder
(``cp constraints/wcb_top.sdc $(@D)/wcb_top.sdc`` and
``patch -s $(@D)/wcb_top.sdc eco/mesh_port_move.sdc.patch``; ``patch -o``
through the build link failed with "Too many levels of symbolic links").
The ECO stage then runs ``eco/mesh_port_move.tcl`` with ``FLOW_DIR`` set to
that folder, ``FLOW_SDC`` to the patched copy, ``ECO_BASE_ODB`` to the base's
``build/flow/wcb_top/route.odb``, ``FLOW_ECO_PASSES=6``, and the top's other
stage variables as ``flow/flow.mk`` exports them for ``wcb_top`` (layers to
M7, the asynchronous inputs, the tree-stage abstract as ``FLOW_BLOCK_LEFS``,
the routed partition's Liberty views, and the router's abstract as
``FLOW_BLOCK_ROUTE_LEFS``), since the pattern rules of ``flow/flow.mk`` export
them only for ``build/flow/wcb_top``. Its prerequisites are the base's
``route.odb``, the script, the patch, ``flow/routed.tcl``,
``flow/eco_route.tcl`` and the load scripts. ``flow/final.tcl`` then runs in
the same folder on its ``eco.odb`` with the same variables to give the fill,
DEF, netlist and SPEF, and the GDS rule's ``design_name`` must be ``wcb_top``
there, not the folder's name. No make target was added here.

Not checked
-----------

The revision's GDS, sign-off configuration (variant ``eco`` with its
``[frozen]`` table) and sign-off run were not made. The router's count
covers the rerouted nets only; the rest of the wiring is identical shape for
shape, so its 36,484 markers stand as they were, and a new cell's pins
against a held wire are not in any count before the sign-off DRC. The flat
insertion-delay figures of the revision were not read, though no clock wire
or clock cell changed.
