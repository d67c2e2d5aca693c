Revised partition to GDS and its sign-off run (slice-final-11)
==============================================================

The database of ``slice-route-11`` (no router violation) went through the
repair stage with the repair off (the routed database passed on unchanged),
fill, extraction and GDS with ``make final-slice views-slice``, and then
through ``signoff run signoff/wcb_slice.toml --record -j 6``. The tree, global
route and detailed route had been run by hand from the flow's placed database
in a scratch folder, with the scripts of ``1cd2787`` on six threads, and were
taken into the flow's folder with their checksums; the tree script differed
from the committed one in a comment only. The partition's SDC then still gave
the clock pin a ``BUFx12f`` driver (``1e48288``).

::

   SIGNOFF FAIL wcb_slice (not signed off): 21 passed; failed: routing, drc,
   lvs, sdc; open: slack, clocks, electrical

Routing, DRC and LVS failed only because their pending rows from
``slice-final-9`` no longer matched anything ("nothing fails under the pending
row ...: remove the row"); the rows are removed. The ``sdc`` check failed on
the clock pin's driver::

   fail driver/func: clk: driven by BUFx12f_ASAP7_75t_SL, and the specification has BUFx2_ASAP7_75t_R

and the SDC is back on the ``BUFx2`` (``e6638bc``), not yet built.

=================================  =================  ==================
Figure                             slice-final-9      slice-final-11
=================================  =================  ==================
router violations                  11,729             0
routing, DRC, LVS (sign-off)       fail               pass
setup, SS                          -42.5 ps           -43.8 ps (39 ep.)
hold, FF                           -25.5 ps (482)     -27.2 ps (160)
clock pins over 60 ps at TT        34 (69.2 ps)       3 (61.1 ps)
slew pins over 320 ps at SS        28                 41
insertion, own tree (flow, SS)     342.9 to 475.6     226.8 to 283.6
skew (flow, SS)                    132.7              56.8
port register skew (sign-off, SS)                     22.3 ps of 50
IR drop, VDD / VSS                 0.917%             0.958% / 0.908%
power at TT, workload              81.0 mW            82.5 mW
cells                              36,483             37,199
die area                           16,776 um2         16,775 um2 (goal 17,000)
=================================  =================  ==================

The worst setup path ends at the enable of a cloned write clock gate of entry
20 (``u_entries.g_write[20].u_gate.u_icg_clone252/ENA``, from
``u_match.hit_group[4]``): the clones stand at their flops, and the enable
logic drives them across the partition. The worst hold paths are scan inputs
of the bank write data registers. The slew misses at TT and FF are the test
enables of the cloned gates of ``u_drain.u_output_gate`` (338 ps): the clones
were added to nets that the placement's repair had already buffered. The
repair stage met setup and hold on this database (``slice-eco-4``) but left
shorts on its new wires, and is off.

Not run on this build: flat timing, scan shift on the final netlist, the
target checks. The partition's views from this database time the top's
routed stages.

A wider spine (slice-route-12, slice-final-12)
----------------------------------------------

A trial gave the spine's rule the layers' next legal widths (0.12 um on M4
and M5, 0.16 um on M6) with double spacing, from the same placed database.
It routed down to 3 ``Rect Only`` markers on M4 of
``clk_spine_quarter0_net``, which stayed from the 18th to the 24th pass. Its
final stage read the partition's SDC after the clock pin's driver had gone
back to ``BUFx2``, and the tree then reached its sinks at 297.9 to 357.0 ps
(skew 59.1 ps), 71 to 73 ps later than ``slice-final-11``. With the driver
and the rule both changed, the run does not say which costs what. The spine
has no root buffer at the pin since ``slice-cts-10``, so the port's driver
now drives 125 um of spine to the centre buffer, and with the
specification's ``BUFx2`` there the next tree needs a buffer at the pin again.
