Partition floorplan and clock tree of the revision (slice-cts-10, slice-grt-10)
==============================================================================

Where the first build's latency went
------------------------------------

The latest sink of ``slice-final-9`` (routed, extracted, SS) is
``u_line_read.decision_tag[19]_reg`` at 475.6 ps, the earliest sink 342.9 ps.
Its clock path, read stage by stage with the final database and SPEF:

=====================================  ====================  ===========  =======
Stage                                  Place (um)            Out (ps)     Step
=====================================  ====================  ===========  =======
``clk_spine_root``                     33.0, 251.9           28.6         28.6
``clk_spine_upper``                    33.0, 190.1           56.5         27.9
``clk_spine_center``                   33.0, 126.9           95.3         38.8
``clk_spine_half0``                    33.0, 63.5            144.0        48.7
``clk_spine_tap1``                     37.6, 120.7           179.4        35.4
tree root under the tap                37.6, 120.2           196.7        17.3
tree buffer, fanout 8                  59.3, 105.0           234.0        37.3
``u_line_read.u_decision_gate`` ICG    28.4, 188.2           352.4        118.4
tree root under the gate               28.4, 187.9           376.9        24.5
tree buffer                            27.7, 157.1           411.8        34.9
``clk_split_158``                      5.5, 248.9            475.2        63.4
=====================================  ====================  ===========  =======

The spine took 179 ps, because each tap was reached over the same 250 um of
spine, down to a half point and back up. The other 296 ps lay below the tap:
the clock gate stood 83 um from the tree buffer that fed it, so its input slew
cost 118 ps, and its leaf ran from 157 um back up to 249 um through a split
buffer added after the tree.

The revised tree
----------------

``flow/wcb_slice/cts.tcl`` now builds the whole tree by script. The pin runs
down the middle to a centre buffer, which drives four quarter buffers. Each
quarter buffer drives the eight taps of its quarter, placed at the centres of
eight groups of the quarter's leaf roots. Every flop is five buffers from the
pin: centre, quarter, tap, clock gate or free buffer, and leaf buffer. The
flops of each clock gate, and the free flops, are split into groups of at most
32 flops that fit in a 40 um square. Each group gets a clone of its gate (same
enable and test enable) or a free buffer, and one ``BUFx12f`` leaf buffer.
The register files hang on two buffers beside their clock pins. Delay buffers
at the leaf roots then bring early leaves to the 90th percentile of the flops'
arrivals, and the register files to 15 ps ahead of it. The clock pin's driving
cell in ``constraints/wcb_slice.sdc`` is the ``BUFx12f`` that ends the top's
trunk, in place of the ``BUFx2`` of the other inputs.

Trials on the placed database of the new floorplan (one session each, on
8 threads, placement parasitics, SS):

=====  ==========================================  =========  =========  =======
Trial  Tree                                        Target     Flops      Delays
=====  ==========================================  =========  =========  =======
a      root buffer, 16 fixed taps, 24 flops / 36   344.6      to 372.4   3,458
       um a leaf
b      taps grouped by the roots, at most 20 /     248.5      199.2 to   563
       32 um (46 taps)                                        255.5
c      eight taps a quarter                        253.0      to 258.8   638
d      as c with ``BUFx24`` centre, quarters and   254.4      to 260.7   505
       taps and a ``BUFx16f`` root
e      as c without the root buffer, 32 flops /    237.3      183.9 to   607
       40 um a leaf, ``BUFx12f`` everywhere                   245.3
=====  ==========================================  =========  =========  =======

In trial a one tap in the entry table's region drove 115 sinks and reached
them at 229 ps, against 150 to 170 ps elsewhere. In c the dense upper
quarter's taps, with 29 sinks each, came 15 to 20 ps after the others. The
larger buffers of d loaded their drivers more than they gained. Trial e is
the tree that the flow now builds.

Tree stage (slice-cts-10)
-------------------------

::

   leaf clusters: 518 clock gates (403 clones), 66 free, 584 leaf buffers
   spine: 32 taps
   widest leaf after placement: 40.0 um
   balance round 0: flops from 190.5, median 226.4, 90% 237.3, latest 245.3 ps
   balance round 1: target 237.5 ps, 620 delay buffers so far
   [INFO RSZ-0032] Inserted 2703 hold buffers.

=============================  ================  ================
Figure (SS)                    slice-cts-9       slice-cts-10
=============================  ================  ================
insertion, every sink          315 to 415 ps     203.2 to 245.3 ps
skew                           99.2 ps           42.0 ps
delay buffers                  393               620
hold buffers (repair's log)    3,940 (first      2,703
                               build's tree)
setup after the tree           +10.5 ps          +10.3 ps
=============================  ================  ================

The window of 42 ps ends at 245.3 ps on placement parasitics, 5 ps after the
specification's 240 ps. The spine's nets carry a double-width rule that these
estimates do not see, so the routed figure is read from the final database.

Global route
------------

``slice-grt-10a`` (first floorplan of the revision, rows 0.54 um above and
below the macro columns) left 18 gcells over, 17 of them on M5, all at
y = 155 to 157 um and x = 39 to 64 um, the first two gcells above the east
column's top edge, where nets of the cells against that edge turn south over
the macros. M3 was 69.4% used, M5 48.8%, M4 27.3% and M6 3.7%; setup -16.2 ps
and hold -5.6 ps after the stage's repair, 549,943 um of wire. The rows now
stop 2.16 um above and below each column (``slice-grt-10``).

``slice-grt-10`` (rows 2.16 um from the columns' top and bottom edges) left
16 gcells over (M3 6, M5 10), now at y = 153 to 157 um: over the top 4 um of
bank 4, the east column's highest macro, whose M5 is the only vertical layer
there, and in the central region beside it, where the nets of that macro's
highest pins come down. M3 69.5%, M5 49.1%, M4 27.0%, M6 3.6%; 548,976 um of
wire; setup -43.5 ps and hold -2.2 ps after the stage's repair. The tree
stage before it gave 206.8 to 248.2 ps (skew 41.4 ps), 628 delay buffers and
3,189 hold buffers in the repair's count. Its detailed route was stopped
after six minutes, when the scan chains changed.

``slice-grt-10`` is the same floorplan with the chains stitched by clock-gate
group (``flow/stitch.tcl``, ``runs/scan_stitch_4.rst``). The tree stage gave
208.5 to 245.9 ps (skew 37.3 ps), 583 delay buffers and 2,754 hold buffers in
the repair's count, and global route left no overflow (M2 45.1%, M3 68.6%,
M4 24.1%, M5 46.9%, M6 3.2%, 534,599 um of wire), with setup -30.6 ps and hold
-2.8 ps after the stage's repair. The detailed route runs on this database.

Detailed route
--------------

Bounded to two passes (``slice-route-10a``, eight threads), the router left
18,683 violations after its first pass (13 minutes) and 3,946 after its second
(20 minutes), against 29,726 and 11,729 on the first floorplan
(``slice-route-9``). The markers were spread over y = 120 to 200 um, with no
patch holding most of them. Run on toward convergence (``slice-route-10b``),
it came down to 72 by the ninth pass and stayed there::

   [INFO DRT-0199]   Number of violations = 392.
   [INFO DRT-0199]   Number of violations = 162.
   [INFO DRT-0199]   Number of violations = 140.
   [INFO DRT-0199]   Number of violations = 104.
   [INFO DRT-0199]   Number of violations = 95.
   [INFO DRT-0199]   Number of violations = 72.

69 of the 72 were ``Rect Only`` markers on M4 and M5 of the spine's nets
(``clk_spine_center_net`` 36, the quarter nets 33). The spine carried a rule of
double width and spacing, and M4 and M5 allow only the widths of their width
table (0.024 um, then 0.12 um), so the router cannot draw a legal 0.048 um
wire. The run was stopped after its eleventh pass, and the spine's rule is now
double spacing alone.
