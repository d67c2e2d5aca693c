Top tree and global route on the rebuilt partition (top-cts-10, top-grt-10)
===========================================================================

The top was built again from its floorplan on the tree-stage views of the
rebuilt partition (root buffer at the partition's clock pin, views written
without the port's driving cell). Figures are at SS without derate unless
named.

Tree
----

With one buffer input at each partition pin in place of 125 um of spine, the
trunk reached the pins at 355.9 to 358.1 ps on the placement estimate
(391.1 to 414.3 ps in ``top-cts-9``), and ``axi_clk`` came within -14.0 to
+8.5 ps of ``clk`` at SS and +1.5 to +14.1 ps at FF::

   clock partition_pin_slow_ps: 357.1 355.9 356.9 355.9 356.3 358.1 357.1 357.8
   clock band_slow_ps: 546.6 660.9 630.5
   clock axi_minus_clk_slow_ps: -4.7 -14.0 8.5
   [INFO RSZ-0046] Found 4046 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8318 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The hold repair stopped at the resizer's default cap of 20% of the cells. Of
its endpoints, 2,560 are the return data inputs into the partitions (about
-25 ps at FF) and about 300 the mesh inputs into their port registers (about
-64 ps): both take their minimum input delay of 0 ps at the clock's mean
arrival, while the partitions' and the port registers' clocks arrive later.
With a cap of 40% the stage inserted 9,199 hold buffers (46,106 cells).

Global route
------------

::

   grt: cells 50373 ... wns_ps -275.0 tns_ps -19132.8 hold_ps -41.3 overflow_cells {cells 1302}

The overflow (1,801 on M2 to M7) lay at x = 550 to 608 um, y = 200 to 275 um:
band registers of the east sections and their repeaters had been placed in
the 5 um east end beside partition 7, whose wires can leave it only along
the strip. The east end's rows above the east pins are now kept clear in
global placement (a soft blockage in ``flow/wcb_top/floorplan.tcl``).

The worst setup path (-218.8 ps, ``u_event_log.buffer_valid[3]`` to
``u_event_log.entry[493]``) launched at 889.0 ps and captured at 713.1 ps.
On the global route's parasitics the trunk's stages took::

   stage                 placement estimate   global route (M4/M5)   global route, clocks on M6/M7
   root to rise          52                   54                     49
   centre to half        76                   130                    116
   partition pins        356 to 358           437 to 463             370 to 384

The global router puts the trunk on M4 and M5 (the pair nets to the
partition pins on M2 and M3), and the band's delay cells, which stand at the
far end of those wires, slow with their input slew, so the band spread over
713 to 889 ps against 546 to 661 ps on the estimate. A trial that routed every
clock net on M6 and M7 took the trunk to the partition pins about 70 ps
sooner but left the band at 390 to 783 ps, since the tree was balanced on the
estimate.

A second trial balanced the band's branch and tree stages again inside the
tree stage on a global route with the next stage's settings. It stopped with
``GRT-0183`` in its third route, and the target moved from 746.5 to 655.0 ps
between two routes of the same placement, as the router took the spacing
rule off clock nets under congestion. It was taken out again.

Not done: the top's detailed route, repair and sign-off on this build; flat
timing.

Detailed route (top-route-11)
-----------------------------

The top built again on ``slice-cts-14``'s views with the east end kept clear
(``top-cts-11``, ``top-grt-11``: 2 overflow left, setup -48.7 ps and hold
-55.1 ps on the global route) was routed in make on eight threads toward
convergence. The band, which held 33,174 of the 35,624 violations after the
first pass of ``top-route-9``, cleared with the later passes::

   27,750  5,138  3,153  207  46  34  34  1  1 ... 1   (20 passes, 2 hours)

The one violation left is an M6 spacing between ``net33150`` and the
obstruction of partition 7 at x = 603.3 um, y = 129.8 um, in the east end
beside the east pins; the router did not move it in its last 13 passes. The
stage ran against the views of ``slice-final-14``; the partition was then
repaired once more (``slice-final-15``), whose abstract is byte for byte the
same, and the route was taken into make on the new views by its checksum, since
the router reads only the abstract.
