Top build 12 and repair trials on the routed top (top-place-12 to top-route-12, top-repair-12t1 to t5)
=====================================================================================================

The top was built again from its floorplan with the tree stage of
``flow/wcb_top/cts.tcl`` as of ``69a168b``: every top clock gate on
``ICGx2_ASAP7_75t_SL``, band gates cloned by region, the tree stage's repair
against the ECO revision's constraints, and the guard against clock buffer
copies with an open input (findings W4, W14 in ``doc/design_review.rst``).
Placement ran on 6 threads, the tree, global and detailed route on 8. The
partition views were those of the partition's tree stage of the same flow.
Figures are at SS without derate unless named. The machine that held these
databases was replaced before the detailed route ended, so no database or
report of this build survives; the figures below are those that the stages'
logs printed while they ran.

Placement and tree
------------------

``top-place-12``: 35,642 cells placed, setup +23.9 ps on the placement
estimate.

``top-cts-12``: 48,099 cells, of them 9,673 hold buffers; setup +10.4 ps,
hold +4.8 ps on the estimate. The first start stopped at the stage's new
check on a copy ``clone_N_X`` of a clock buffer with an open input; the
second merged one such copy back into its original, and every one of the
9,941 clock sinks is clocked (two had no clock in ``top-cts-11``).

::

   partition pins      355.7 to 360.1 ps
   band registers      552.5 to 660.6 ps (mean 617.3)
   axi_clk minus clk   -6.3 ps (SS), +5.6 ps (FF), register block means

With the ECO revision's 500 ps mesh budgets on the tree's estimate:
``mesh0`` inputs +34.8 ps (at a beat gate clone's enable), ``mesh1`` inputs
+15.9 ps, ready outputs +66.8 and +39.4 ps (finding W4).

Global route
------------

``top-grt-12``: no overflow (M4 31%, M2 27% of capacity used), 52,403 cells;
setup -172.7 ps and hold -38.7 ps at FF on the global route's parasitics.
The worst setup path runs from an ``axi_clk`` request register through hold
buffers to ``response_data``.

Detailed route
--------------

``top-route-12`` ran in make on 8 threads against the routed partition's
abstract and reported 27,958 violations after the first pass and 5,711 after
the second, then down to 315, 127 and 96 in later passes about three hours
in, when the machine was replaced. It is not a verdict on convergence;
``top-route-11`` of the same floorplan went from 27,750 to one violation in
20 passes.

Repair trials on the routed database of top-route-11
-----------------------------------------------------

Each trial ran flow/eco.tcl on a copy of ``top-route-11``'s routed database,
in its own folder on 4 threads.

``top-repair-12t1`` (``FLOW_ECO`` 1, resizer repair, changed nets routed in
the scratch session): threshold swaps took setup from -105.1 to +5.3 ps. The
register-block clock trim found the ``clk`` side 93.7 ps early and put
``HB3_SL`` and ``HB3_R`` ahead of it (687.6 / 467.9 ps at SS / FF against
the band's 678.4 / 483.8 ps), and three ``HB4_L`` ahead of the ``axi_clk``
side (``axi_clk`` minus ``clk`` +2.1 ps SS, -11.9 ps FF). The resizer added
283 repair buffers and 320 hold buffers and resized 36 cells: 2,369 cells
changed, 2,368 legalized with at most 54.9 um of displacement, 4,730 nets to
route. The scratch route went 14,235, 3,479, 2,919, ..., 1,380, 1,235
violations in six passes of about ten minutes and was stopped.

``top-repair-12t2`` (the changed nets routed incrementally in the stage's
own session): the first pass covered the whole block and stood at 4,948
violations 40% into it after 16 minutes; stopped, and the mode was taken out.

``top-repair-12t3`` (``FLOW_ECO`` 4, threshold swaps and the clock trim
only, no resizer repair): 5 cells changed, 7 clock nets routed again, no
violation, 842 s. After it setup read -50.9 ps (``response_data``, and
``u_slice0`` ``age_period``) and hold -31.0 ps at FF
(``g_request[7].lane_credit`` from ``sched7_ready``; ``u_slice3``
``drain_credit`` -23.2 ps): the trim moves the register block's launch and
capture, which the swaps before it had not seen.

``top-repair-12t4``: threshold swaps once more after the trim, with the
global router's incremental mode still open: 71 swaps, then the stage
stopped because ``clk_registers_leaf_10_net`` had lost its wire (the
incremental router takes the wires off every net of a swapped cell).

``top-repair-12t5``: the late swaps with the incremental mode closed around
them (``7526fa9``). It was running when the machine was replaced; no result.

What was not run
----------------

No repair stage, final stage, GDS, sign-off run, flat timing or scan shift
was made on this build.
