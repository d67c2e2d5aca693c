Top clock tree revision, runs top-cts-8 and top-grt-8
=====================================================

These runs rebuild the top from its floorplan on the netlist of the second
build (RTL ``e786c92``, the same ``synth.v``) to try the revised clock split:
trunk to every partition pin at 300 to 320 ps with 15 ps of spread, the
partition's sinks in one window of at most 75 ps ending by 240 ps, and the
top's own registers in that same flat window. All figures are at SS, in ps.
The flow's own figures (``cts.figures``, ``grt.figures``) carry the
constraints' 5% late derate, and ``cts_clock.rpt`` gives the same clock
figures without it. The tables below give them without derate unless they
say otherwise.

South pins
----------

The partition's pins went to their layer's wire width in ``flow/pins.tcl``,
but the top's south pins never pass through ``place_row``: the top's
floorplan places each return and drain pin straight below its partition pin
in a loop of its own, which gave every pin ``-pin_size {0.048 0.288}``. The
4,362 ``Rect Only`` markers on M5 at the south edge in ``top-route-7`` came
from these. The loop now takes the width of the pin's layer from the
technology (M3 0.018 um, M5 0.024 um). Read back from the floorplan database
(``top-floorplan-8``):

=====  ======  =====  ============  ===========
edge   layer   pins   width before  width after
=====  ======  =====  ============  ===========
south  M3      2,632  0.048         0.018
south  M5      2,576  0.048         0.024
north  M5, M7  666    0.024, 0.032  unchanged
east   M4, M6  184    0.024, 0.032  unchanged
west   M4, M6  320    0.024, 0.032  unchanged
=====  ======  =====  ============  ===========

The pins' centres did not move (``drain0_beat`` at x = 38.316 um, on an M5
track). The markers themselves need a detailed route, which was not run.

Where the latency went in top-cts-7
-----------------------------------

Read from ``top-cts-7``'s database (derated, as that run reported it). The
trunk has nine ``BUFx12f`` stages from the clock pin to each partition pin:
root at the pin, the rise to the band (120 um), three stages of 75 um west to
the middle, the centre buffer with its two 152 um legs, the quarter and pair
buffers, and a buffer at each partition pin. The cells take 19 to 33 ps each
and the wires about 75 ps in all, which gives 318.7 to 324.6 ps at the pins.
The band leaves hung on the pair buffers at about 318 ps, and each tree root
then had a chain of ``BUFx2`` in front of it worth 300 to 360 ps (1,807
cells) to reach 685 ps, with the tree itself adding 45 to 95 ps (688 to
741 ps at the flops). ``axi_clk`` had its own short tree (173 ps) behind 29
``BUFx4``. Re-routed globally with the flow's settings in a separate session,
the same trunk reaches the pins at 381 to 395 ps: the centre's legs take
48 ps of wire, each 75 um stage 10 to 12 ps, and ``top-route-7`` laid the
trunk on M4 and M5, with no wire on M6 or M7.

The revised tree
----------------

``flow/wcb_top/cts.tcl``:

- The trunk has stages of at most 105 um (three from the east end to the
  middle, not four), and each pair buffer drives its two partition pins
  directly, so a partition pin is seven ``BUFx12f`` from the clock pin.
- Clock gates move to the middle of their registers (43 gates more than
  20 um away). Mesh port 1's beat gates, whose registers span 190 um, had
  trees 60 ps later than the rest of the band before the move and 22 ps
  after it.
- Each band section's branch root stands at the middle of its sinks on the
  pair buffer's net. The band aims at the mean partition pin arrival plus the
  middle of the partition's window, which the tree stage reads from
  ``FLOW_BLOCK_FIGURES`` (``insertion_min_ps`` and ``insertion_max_ps``), so
  the target follows the partition's next views. One delay stage at a branch
  root brings that branch's latest tree to 12 ps past the target, and a tree
  still more than 12 ps early gets one stage at its own root (clock gate or
  free buffer). The stage is an ``HB1`` to ``HB4`` or a ``BUFx2``/``BUFx4``,
  picked by its delay measured in place, and set twice.
- Trees more than 20 ps late when fed at the pair level (two in
  ``top-cts-8``) hang on an early branch from the quarter buffer.
- The register block (the 91 ``axi_clk`` registers and the 228 ``clk``
  registers on a path to or from one) is placed by the floorplan as an array
  at the band's east end, 9 um above its foot, and held (``FIRM``). Both
  sides get the same tree from their roots (a ``BUFx4`` for each 16
  registers, a ``BUFx4`` for each four of those) and one delay stage. The
  ``axi_clk`` path repeats the core clock's seven trunk stages to the
  register branch with ``BUFx12f`` and the same non-default rule, laid up and
  down the east edge; its lengths are scaled until both clocks reach their
  register roots together (1.15 times the trunk's lengths, 1.0 ps apart).

The scan stage rebuilds every flop with a scan twin, which loses a placed
flop's location, so the floorplan makes the register block's flops scan
flops itself and marks them with the property ``register_block``.

Trial views
-----------

The old partition views (``views_cts`` of ``slice-cts-9``) put the
partition's clock tree path at 286.9 to 395.0 ps, 128 ps later
than the revised window, so every path between the band and the partitions
would have been timed 128 ps off. For these trials only, a copy of those views
in the build folder (``views_trial``, not in the repository) moves every
clock-related arc by -128.3 ps at SS and -83.3 ps at FF (clock-to-output and
hold less, setup more), so that the middle of their clock tree path lies at
212.6 ps derated (202.5 ps, the middle of 165 to 240 ps), and its figures file
gives that window. Its width (108 ps) is still the old partition's.

Results
-------

``top-cts-8a`` had the register block at the band's foot. Its logic spilled
into the east end below the band (241 cells at y = 225 to 250 um, against 91
before), whose wires then crossed slice 7 on layers that have no horizontal
track there: global route (``top-grt-8a``) ended with 3,796 gcells of
overflow, 18 of them in the band. The array now starts 9 um up. In
``top-cts-8b`` the trees whose registers capture from the mesh and scheduler
inputs aimed 25 ps early, to spare hold buffers on those inputs. Hold repair
then found 2,515 endpoints and inserted 4,980 buffers (3,718 in
``top-cts-8a``), and those registers reached -50.2 ps from the mean, so that
was taken out again and not analysed further. ``top-cts-8`` and
``top-grt-8`` are the committed scripts.

From ``cts_clock.rpt`` (tree stage, placement estimate) and from a separate
session that routed ``grt.odb`` again with the flow's router settings and
global-route parasitics (global route):

==================================  ===============  ===============  ===============  ===============
without derate                      top-cts-7        top-cts-8        top-grt-7        top-grt-8
==================================  ===============  ===============  ===============  ===============
partition pins                      303.5 to 309.1   277.2 to 280.0   363 to 376       326.8 to 348.9
top registers (core clock)          655.4 to 706.1   449.5 to 507.9   731 to 801       504.6 to 589.9
mean of the top's registers         673.2            481.7            754              548.8
port registers against the mean     not measured     -32.2 to +22.2   not measured     -44.2 to +41.1
axi_clk minus clk, means, SS        +52.1            -8.2             not measured     -58.2
axi_clk minus clk, means, FF        +40.3            +4.6             not measured     -39.6
widest pair, SS                     not measured     -15.4 to +3.6    not measured     -66.9 to -45.2
widest pair, FF                     not measured     +0.5 to +11.2    not measured     -44.6 to -32.2
==================================  ===============  ===============  ===============  ===============

``top-cts-7``'s and ``top-grt-7``'s figures are their derated ones divided by
1.05 (the ``axi_clk`` difference at the tree stage is taken over all top
registers of each clock). The FF figures of ``top-cts-8``: partition pins
189.8 to 192.2, top registers 289.1 to 334.3, port registers -16.8 to +13.1.

===============================  =========  =========  ===========  ===========
counts and timing                top-cts-7  top-cts-8  top-grt-7    top-grt-8
===============================  =========  =========  ===========  ===========
delay cells in the tree          1,836      102        1,836        102
hold buffers (tree stage)        1,460      3,757      (+9)         (+24)
cells                            44,060     40,548     45,808       40,809
setup WNS (SS, derated)          -0.6       +10.9      -77.2        -87.7
setup TNS                        -0.8       0.0        -2,024.2     -15,985.2
hold WNS (FF)                    -1.0       +5.0       -24.6        -26.3
overflow (gcells)                                      0            0
===============================  =========  =========  ===========  ===========

The 102 delay cells of ``top-cts-8`` are 9 branch stages, 91 tree stages and
one at each root of the register block (``HB4xp67_ASAP7_75t_R``); the 1,836
of ``top-cts-7`` are 1,807 band delay buffers and the 29 of the ``axi_clk``
chain.

The flow's lines::

   top-cts-8  cts: ... wns_ps 10.9 tns_ps 0.0 hold_ps 5.0 ... target_ps 502.0 delay_stages 102
              band_slow_ps {472.0 533.3 505.8} axi_minus_clk_slow_ps {-8.7 -16.1 3.8}
              axi_minus_clk_fast_ps {4.8 0.6 11.8} hold_buffers 3757
   top-grt-8  grt: cells 40809 ... wns_ps -87.7 tns_ps -15985.2 hold_ps -26.3 overflow_cells {}
              [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_h1_net

What failed or went unchecked
-----------------------------

At the tree stage the split holds together: the band is 58 ps wide around
its target, the port registers are within 33 ps of the mean and the two
clocks of the register block are within 16 ps of each other at SS and 12 ps
at FF. Global route takes it apart, in three ways.

- The trunk. The placement estimate (M5's resistance on Steiner lengths) is
  50 to 69 ps short of the global route's for the same trunk, which reaches
  the pins at 326.8 to 348.9 ps there, above 320 ps, with 22 ps of spread.
  The east half is 9 to 18 ps later than the west (the router took the
  non-default rule off the east quarter buffer's net), and partition 6's pin,
  on the pair net that also feeds the register branch 50 um away, is the
  latest. The band follows the trunk (its mean is 11 ps past the pins' mean
  plus 202.5 ps), but flat the latest sink would see about 349 + 240 = 589 ps
  against 565 ps. At global route a 100 um stage costs about 0.45 ps/um and
  the centre's two 152 um legs 0.48 ps/um. The tree is balanced on a
  placement estimate that does not hold there. The next run needs the
  balancing on global-route parasitics inside the tree stage, and the
  trunk's nets bound to M6 and M7 at global route (``top-route-7`` laid them
  on M4 and M5).
- ``axi_clk``. Its stages along the east edge matched the trunk to 1 ps at
  the tree stage and are 58 ps early at global route: its vertical wires in
  the east end do not grow there as the band's horizontal trunk does. The
  difference moves the same way at FF (-39.6 ps), so a stage chosen at
  global route would bring both corners back, but both sides already carry
  the largest candidate. The calibration has to be done on global-route
  parasitics too.
- Hold and setup. Hold repair at the tree stage inserted 3,757 buffers
  (1,460 in ``top-cts-7``), most of them on the mesh inputs into the beat
  registers, which have no minimum input delay and see the 5% derates on
  about 310 ps of latency at FF (``top-cts-8a``: -40 to -58 ps on about
  1,300 endpoints before repair). The worst
  setup paths at global route end at ``u_event_log.entry`` registers
  (-87.7 ps), and the event log's read path now reaches the register block
  at the east end (-63.7 ps at ``response_data[8]`` in ``top-grt-8a``).

Not run or not checked: detailed route (so the south-pin markers), any
sign-off or flat timing, the routed partition's views, and the partition's
revised views (the trial views stand in for them). The specification's
Clocks section still states the first plan's split and the ``BUFx4`` chain.
The ``axi_clk`` stages stand up to y = 283 um on the east edge, beside the
north-east corner that the ECO revision keeps free.
