Scan chains along the clock tree, run scan-stitch-4
===================================================

The stitch of the first full build cut the flops into four strips from west
to east and, inside a strip, kept the flops of one clock net and one quarter
of the height together. A clock gate's flops were therefore spread over all
four chains, and the trace of ``slice-final-9`` counted 537 neighbours on
different clock gates (73, 88, 167 and 209 in chains 0 to 3). Top chain 35 of
``top-final-7`` also passed once from ``clk`` to ``axi_clk`` flops with
nothing between them, and three of the top's four chains had an odd length.

``flow/stitch.tcl`` now builds one sequence and deals it out. Every clock
gate's flops, and the free flops of each branch of ``clk`` (a quarter of the
partition's height, or the band leaf above each partition at the top), form a
group that stays whole. Inside a group the flops follow the space-filling
curve on which the tree builder sorts a net's sinks before it cuts them into
leaf clusters, so that neighbours in a chain mostly share a leaf buffer. The
groups of one clock port stand together, the port with the most flops first,
and follow their centres along the die's longer side toward the scan ports.
The flops are dealt out in pairs, so every chain but at most one has an even
length. Where a chain passes from one clock port's flops to another's, a
``DLLx1_ASAP7_75t_R`` lockup latch on the launching flop's clock net holds the
bit for half a cycle. Its clock is the launching flop's own leaf net, so it
hangs on the same branch of the tree. No chain ends on a synchronizer's first
stage, as before.

The trace (``tests/scan/trace_chains.py``) now fails a chain that changes
clock port with no lockup latch, or whose lockup latch is not clocked from
the launching flop's port. On ``top-final-7`` it fails with::

    SCAN TRACE FAIL: chain 35 changes clock port 1 times with no lockup latch between

Runs
----

Every run started from a copy of the first build's ``gplace.odb`` of both
levels (the databases of ``slice-cts-9`` and ``top-cts-7``) and, for the top,
the partition views of ``slice-cts-9``. The stages ran by hand with the
``stage`` command of ``flow/flow.mk`` on 3 threads. This is a comparison on
the first build's floorplan and clock scripts. The partition floorplan and the
clock structure of the revised plan will move every figure below.

For the partition, the old and the new stitch each went through stitch,
repair and the tree stage. The old one reproduced ``slice-cts-9`` exactly
(35,993 cells, same figures). A control run used the new stitch with the
sequence reversed, which keeps nearly the same neighbours and turns the
chains around. The hold repair of the tree stage reported:

.. code-block:: text

   old stitch        [INFO RSZ-0046] Found 3181 endpoints with hold violations.
                     [INFO RSZ-0032] Inserted 2486 hold buffers.
   new stitch        [INFO RSZ-0046] Found 2636 endpoints with hold violations.
                     [INFO RSZ-0032] Inserted 1878 hold buffers.
   new, reversed     [INFO RSZ-0046] Found 3268 endpoints with hold violations.
                     [INFO RSZ-0032] Inserted 2709 hold buffers.

The hold buffers were split by what they feed (following each ``hold*``
buffer to its sinks), and the scan inputs were read on the tree database
before hold repair, at a margin of 5 ps as repair uses:

=============================================  ==============  ==============  ==============
Partition, tree stage                          old stitch      new stitch      new, reversed
=============================================  ==============  ==============  ==============
clock groups                                   \-              119             119
neighbours on different clock gates (trace)    537             118             118
scan inputs, launch on the same leaf           5,292           6,873           6,765
scan inputs, same tree, another leaf           2,828           1,667           1,775
scan inputs, another tree                      538             118             118
scan inputs under the margin                   296             131             135
scan inputs, sum short of the margin           3,029 ps        972 ps          993 ps
hold buffers                                   2,486           1,878           2,709
hold buffers feeding scan inputs alone         382             144             142
hold buffers feeding other pins                2,104           1,734           2,567
functional D pins under the margin             2,785           2,520           3,069
cells after the tree                           35,993          35,404          36,271
setup WNS after the tree (SS)                  +10.5 ps        +10.1 ps        +8.9 ps
insertion (SS), least / largest                315.5 / 414.7   315.7 / 413.3   314.9 / 414.2
skew (SS)                                      99.2 ps         97.6 ps         99.3 ps
=============================================  ==============  ==============  ==============

The stitch's own share fell from 382 hold buffers to 144 (142 in the
control), and the shortfall on scan inputs from 3,029 ps to about 980 ps. The
total is no measure of the stitch, though. The buffers on functional paths
went from 2,104 to 1,734 with the new chains and to 2,567 with the same chains
reversed. Each order changes the repair buffers on the flops' output nets, so
legalization moves the flops a little and the tree builder cuts different
clusters. Between the old and the new run 2,617 of 8,662 flops changed their
fast-corner clock arrival by more than 2 ps, by up to 30 ps. The partition's
hold buffers therefore come mostly from the tree's skew between leaves on
functional paths, and that count moves by several hundred with any small
change of placement.

We added no lockup latches inside the partition. Its chains have one clock,
and the 118 changes of tree that remain would each need a latch and a clock
sink to save part of 144 buffers.

At the top the new stitch gave chains of 2,502, 2,502, 2,502 and 2,503 flops
(10,009 in all, so one chain has to be odd) in 121 groups, with 39, 45, 24 and
11 changes of clock gate. Chain 35 ends with the 91 ``axi_clk`` flops of the
register port behind one lockup latch, ``scan_lockup_35_1``, clocked by the
gated net of ``g_feed[7]``. After repair the top has 35,402 cells and setup
WNS +21.4 ps (35,429 and +21.1 ps with the old stitch). With ideal clocks the
latch's paths time as follows:

============================================  ==============  ==============
Lockup latch paths (ideal clocks)             func            shift
============================================  ==============  ==============
into D, setup (SS)                            +408.3 ps       no path
into D, hold (FF)                             +20.9 ps        no path
Q to the ``axi_clk`` flop's SI, setup (SS)    +330.8 ps       +4,830.8 ps
Q to the ``axi_clk`` flop's SI, hold (FF)     +538.5 ps       +5,034.4 ps
============================================  ==============  ==============

Scan shift
----------

The partition's netlist was written from the new tree database (``make
build/scan/wcb_slice_cts.v``) and the top's from its new ``placed.odb`` with
``write_verilog``. The kit's Liberty already gives Verilator a model of
``DLLx1`` (a latch open while ``CLK`` is low), so the bench needed no change::

    make test-scan SCAN_SLICE_NETLIST=build/scan/wcb_slice_cts.v \
      SCAN_TOP_NETLIST=build/scan/wcb_top_placed.v

===========  ==================================================  ===============  =============
Level        Chains                                              Lockup latches   Result
===========  ==================================================  ===============  =============
wcb_slice    2,166, 2,166, 2,166 and 2,164 flops                 0                4 of 4 PASS
wcb_top      0 to 31 through the partitions, 32 to 35 as above   1 (chain 35)     36 of 36 PASS
===========  ==================================================  ===============  =============

Chain 35 shifted 2,503 bits with its latch, which adds no bit. The trace
found every one of the 10,129 scan enables on ``scan_en`` and ended with
``SYNC END PASS: no chain ends on a synchronizer first stage``. The run took
6 min 5 s, most of it the top's Verilator build.

``make test-scan-faulty test-scan-faulty-sync test-scan-faulty-lockup`` on the
same netlists passed, so each faulty copy was caught. The new target replaces
the latch by a buffer, then clocks it from ``axi_clk``::

    SCAN TRACE FAIL: chain 35 changes clock port 1 times with no lockup latch between
    SCAN TRACE FAIL: chain 35: lockup latch scan_lockup_35_1 on axi_clk after feed_addr[13]_reg on clk, not on the launching clock

Not checked and open
--------------------

* The top's tree stage, route and sign-off have not run with the lockup
  latch. ``signoff/wcb_top.toml`` lists ``scan_lockup_*`` under ``[[allow]]``
  as a latch, and that name matches nothing in ``top-final-7``, so the
  structure check needs a top built with the new stitch.
* The floorplan and scan check (``scripts/check_floorplan.tcl``) follows a
  chain through buffers only, so on the new top it stops at the latch::

      FAIL scan_chains    chains 4 of 4, lengths 2502 2502 2502 2412, chained 9918 of 10009 {chain 35 ends on }

  The partition passes it (chains 2,166, 2,166, 2,166 and 2,164). The check
  has to pass a ``DLL`` latch from D to Q.
* In shift mode OpenSTA disables every clock gate's ``CLK`` to ``GCLK`` arc
  under ``scan_en`` = 1 (``report_disabled_edges``: ``u_icg CLK GCLK constant
  SE=1``). On the new partition tree only 1,433 of 8,662 scan inputs have a
  hold check in shift mode, against all 8,662 in func. Chain hold is repaired
  and checked in func mode, where every scan input keeps its check.
* The integration notes still say that chains have no lockup latches and that
  every chain has an even length.
* Equivalence and crossings with the latch in the netlist, and the shift's
  timing after the top's tree, were not run. The simulation has no delays.
