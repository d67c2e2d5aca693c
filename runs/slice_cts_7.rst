Partition tree balanced at every register, wide leaves split, runs slice-cts-7 and slice-grt-7
=============================================================================================

Run 6 of the partition (the outline of 66.10 x 251.64 um sized for 52% at
the final database, placement density 0.55) reached global route with no
overflow, but with global-route parasitics hold was -175.8 ps at 404
endpoints, and repair with incremental routing after every buffer had not
finished after 45 minutes, so it was stopped. The worst path, read from a
global route of the same database in a separate session:

.. code-block:: text

   clkbuf_2_1__f_u_line_read.decision_clk/Y (BUFx12f_ASAP7_75t_SL)   149.5
   u_line_read.decision_tag[16]_reg/CLK   slew 586.0   wire 195.1   461.8
   ...
   -175.8   slack (VIOLATED)

The leaf net of the decision registers' clock gate reached flops at y = 101 um
and y = 250 um (182 um of span), and global route took it along M2 and M3.
92 clock nets of the partition spanned more than 60 um. The placement
estimate puts clock wires on M5 and had shown none of this.

Reading the balancing step for the same fault showed a second one: it
measured only the free flops, so no tree under a clock gate ever got delay
buffers, and the gated trees made up both tails of the skew. The top's band
balancing had the same fault.

Fixes in ``flow/wcb_slice/cts.tcl``:

* Each leaf whose flops span more than 50 um gets one ``BUFx4`` for each run of
  flops within 40 um along its longer side, at their centroid (135 buffers).
* Balancing measures every register of the core clock, grouped by the gate or
  free buffer at the root of its tree. The target is the 90th percentile of all
  arrivals rather than the latest tree, so that a few late trees do not raise
  the whole partition's insertion delay.

==========================  ====================  ====================
Figure                      run 6                 run 7
==========================  ====================  ====================
insertion after the tree    285 to 397 ps         310 to 414 ps
mean insertion              330.8 ps              366.2 ps
skew                        111.5 ps              103.6 ps
hold after the tree         -5.7 ps               +5.0 ps
hold at global route        -175.8 ps (404)       -46.4 ps (136)
hold buffers at global      not finished          267, then +2.7 ps
route
setup at global route       +6.4 ps after repair  +5.1 ps after repair
cells                       36,186 (tree)         35,780 (global route)
utilization                 51.8% (tree)          51.6% (global route)
==========================  ====================  ====================

Global route kept no overflow on its first pass (M2 38%, M3 66%, M4 23%, M5
45%, M6 12% used). After repair and incremental routing the congestion report
lists 42 gcells.

Balancing trades insertion for skew: the mean rose by 35 ps, and the flat
insertion (the top's trunk of about 320 ps plus the partition's mean) moves
further from the limit of 595 ps. The skew inside the partition is still
3.6 ps over the flat limit of 100 ps.
