Top on the tree-stage partition views, runs top-cts-5 and top-grt-5
===================================================================

``make SLICE_VIEWS_SOURCE=cts grt-top`` on the RTL of ``b9263ab``, with the
views of ``slice-cts-7``. The outline is 608.69 x 306.72 um (1.98 to 1).

The first tree of this run (on the RTL before ``b9263ab``) missed setup by
74.3 ps after repair at the request queues' entry clock gates::

   sched7_ready (in)                                        1083.9
   ...
   g_request[7].u_queue.g_entry[4].u_gate.u_icg/ENA          1480.1
   g_request[7].u_queue.g_entry[4].u_gate.u_icg/CLK          1470.2
   library setup time                                         -64.4
   slack (VIOLATED)                                           -74.3

The scheduler's ready fed the entries' write enable through the queue's bypass
term, and a gate's enable has to settle ahead of the gate's clock, which is
about 170 ps earlier than its flops'. The RTL change of ``b9263ab`` enables the
entry at the write pointer for every request that does not go straight to an
idle output register, so the ready no longer reaches a gate. The same tree run
showed that the band balancing measured only the free flops: every gated tree
stayed 130 to 280 ps early, and hold repair met -188.7 ps at 6,193 endpoints.
Both were fixed before the run below.

=================================  ===============  ===============
Figure                             after tree       global route
=================================  ===============  ===============
top cells                          45,231           45,231
setup WNS (SS)                     +10.5 ps         -308.0 ps
hold WNS (FF)                      +5.0 ps          -53.2 ps
SLVT share                         9.4%
=================================  ===============  ===============

The trunk reaches the partition pins at 319 to 325 ps. The band's gated and
free trees were balanced to the pins plus the partition's mean of 366 ps,
688 ps, with 1,787 delay buffers, and the top's flops arrive at 707 ps on
average after repair. The register clock's chain of 29 buffers took its flops
from 178 to 765 ps, 77 ps past the target, since a buffer in the chain gave
20 ps where 17.5 ps was assumed. Hold repair after the tree inserted 6,481
buffers.

Global route
------------

The flow's global route (ten rounds against overflow) had not finished after
40 minutes: after each ten rounds with some overflow left, the router took
the non-default rule off one more clock net (``GRT-0273``, five times, the
first on ``clk_partition_0_net``) and started again. It was stopped, and the
same database was routed in a separate session with three rounds, which left
20 gcells of overflow (M2 5, M3 8, M4 6, M5 1, M6 and M7 none; M7 1.6% used).

With global-route parasitics the worst setup path is a crossbar feed register
at -308.0 ps. Its launch clock comes through the free tree at 834 ps and its
capture clock through a gated tree at 1,699 - 1,000 = 699 ps, so 135 ps of the
miss is skew between the two kinds of tree that the placement estimate did not
show. The trunk alone grew from about 19 ps a stage to 31 to 80 ps a stage
(``clk_trunk_h0`` 80.6 ps), since global route put the trunk on the lower
layers where the estimate assumed M5. The rest is the feed select's fanout
(a 43-load buffer at 215.7 ps and an ``OAI22x1`` at 246 ps of slew), which
repair at global route had not yet been run on. Hold is -53.2 ps at
``ack_toggle_reg/D`` and the age-period register.

The same database routed again with ``global_route -resistance_aware`` (three
rounds, run ``top-grt-5b``) moved a little more onto M7 (2.9% of its tracks
against 1.6%) with the same 20 gcells of overflow. Hold improved to -17.5 ps
and setup to -291.2 ps, but the trunk's stages still took 31 to 67 ps each,
so the trunk needs its layer set, not only a router that weighs resistance.

A third route of the same database kept the trunk's nets on M6 and M7
(``set_routing_layers -clock M6-M7``, which binds only clock nets without
register loads; run ``top-grt-5c``). The stages still took 30 to 77 ps, so the
layer is not what makes the trunk slow at global route. Overflow rose to 788
gcells on M6 and M7, setup improved to -262.5 ps and hold to -36.1 ps. The
trunk's stages are about 100 um apart and took 13 to 20 ps each on the
placement estimate, so the two estimates disagree by a factor of two or more,
and an extracted layout has to decide between them.

Not run: repair at global route, detailed route, and the top on the routed
partition's views. The next run needs the trunk on M7 with its wires
estimated there, balancing measured on global-route parasitics, and a bound
on the router's rounds that ends the loop above.
