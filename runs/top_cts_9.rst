Top tree and global route on the revised partition (top-cts-9, top-grt-9)
=======================================================================

The top was built again from its floorplan with the flow of ``1cd2787``: RTL
with the plain reset synchronizers and the nine retiming registers kept apart
(``runs/reset_synchronizers.rst``), chains stitched by clock-gate group with a
lockup latch on chain 35 (``runs/scan_stitch_4.rst``), the revised top tree
of ``runs/top_cts_8.rst`` with the register array at the band's foot, a
placement density of 0.35, and the trunk's rule at double spacing only. The
tree and global route time the partition by the tree-stage views of
``slice-cts-11``. All figures are at SS without derate unless named.

Placement
---------

At a target density of 0.60 (``top-placed-9a``) the placer packed the top's
own cells into a strip along the partitions' north edges and a few clumps in
the east half, while the band's upper half stayed empty. The cells fill about
a fifth of the band (6,257 um2 of cells in 30,400 um2), and the markers of
``top-route-7`` lay in those packed rows. At 0.35 they spread over the band's
height.

Tree
----

::

   clock target_ps: 615.6
   clock delay_stages: 85
   clock partition_pin_slow_ps: 395.4 414.3 394.3 398.1 391.1 392.2 395.2 393.3
   clock band_slow_ps: 591.8 691.5 617.6
   clock port_register_off_slow_ps: -15.4 73.9
   clock axi_minus_clk_slow_ps: -65.7 -74.9 -52.6
   clock axi_minus_clk_fast_ps: -32.2 -37.3 -24.8
   [INFO RSZ-0032] Inserted 7871 hold buffers.

=================================  ===============  ===============  =============
Figure                             top-cts-7        top-cts-8        top-cts-9
=================================  ===============  ===============  =============
partition pins                     318.7 to 324.6   277.2 to 280.0   391.1 to 414.3
band registers (mean)              685.2            481.7            617.6
axi_clk less clk, SS / FF          +52.1 / +40.3    -8.2 / +4.6      -74.9 / -37.3
                                                                     at worst
delay cells                        1,836            102              85 stages
hold buffers (repair's count)      1,460            3,757            7,871
=================================  ===============  ===============  =============

The trunk reached the partition pins 110 ps later than in ``top-cts-8``. The
only change to the tree is the trunk's rule: double width and spacing there,
double spacing here. M4 to M7 allow only the widths of their width tables
(M7: 0.032 um, then 0.16 um), so the double-width wire was not a legal one
(201 ``Rect Only`` markers on clock nets in ``top-route-7``), and the trunk of
single width has twice its resistance. The band's target follows the pins, so
the whole top moved with them, and the ``axi_clk`` path along the east edge,
which did not slow down, now runs 53 to 75 ps early at SS. The partition's
window adds about 230 to 284 ps (``slice-final-11``), so flat the latest sink
would come near 700 ps against 565. The trunk needs a legal wide rule
(0.12 um on M4 and M5, 0.16 um on M6 and M7) or more stages.

Global route
------------

No overflow in the final route (M2 32.0%, M3 24.4%, M4 36.3%, M5 9.7%,
M6 32.1%, M7 0.7%). Before repair, setup -130.9 ps and hold -42.2 ps; after
the stage's repair rounds setup -34.0 ps and hold -13.9 ps on the global
route's estimate, 50,721 cells. The register array moved 9 um up the band
after this run (``runs/top_cts_8.rst``), so the next build starts again at
the floorplan.

Detailed route
--------------

One pass of the router on ``top-grt-9`` (``top-route-9``, by hand on six
threads against the routed partition's accessible abstract, 38 minutes)
left 35,624 violations, against 36,484 in ``top-route-7``::

   by band of 50 um, from the south edge
         0     680
       150     521
       200     976
       250   30517
       300    2657

The south edge went from 5,375 markers to 680 with the pins at their layer's
width. The band's 33,174 markers are spread from x = 0 to 600 um in no patch,
most of them M2 and M4 end-of-line and spacing and shorts, 6,858 on clock nets
and 5,526 against the supply rails. Spreading the cells over the band's height
did not change the count after one pass. The partition's first pass gave a like
count (17,385) and its later passes took it to none, so the top's route is
next run on toward convergence rather than stopped after one pass.
