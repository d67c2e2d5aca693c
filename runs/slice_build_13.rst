Partition with a root buffer and the full repair round (slice-cts-13 to slice-final-15)
=======================================================================================

The partition was rebuilt on the specification's ``BUFx2`` clock driver, so
the tree needed a buffer at the pin again (``runs/slice_final_11.rst``).
Three further changes went into the same build: leaves within 36 um instead
of 40, the scan enable freed for the global route's slew repair, and the
repair stage's full round (``FLOW_ECO 2`` in ``flow/eco.tcl``): threshold
swaps and repair on the extracted wires, then every signal net routed again
on the global route's guides, and threshold swaps on the new extraction. The
mode that routes only the changed nets among held wiring stays for the ECO
revision, whose clock wires must not move. Every stage ran in make on eight
threads.

First build (slice-cts-13 to slice-final-13)
--------------------------------------------

::

   leaf clusters: 547 clock gates (432 clones), 69 free, 616 leaf buffers
   balance round 1: target 289.0 ps, 851 delay buffers so far
   eco: before repair setup_slow_ps -28.6 hold_slow_ps 11.0 setup_fast_ps 308.5 hold_fast_ps -6.0
   eco: 228 cells swapped at 52 s, setup_slow_ps 9.0 ...
   eco: 780 cells changed, 1554 nets on them, 38612 nets to route again, at 105 s
   eco: after the route setup_slow_ps 11.6 hold_slow_ps 21.9 setup_fast_ps 306.8 hold_fast_ps 6.7

The root buffer cost about 27 ps at the tree stage (258.5 to 295.7 ps against
231.5 to 269.6 in ``slice-cts-11``). The detailed route converged in 8
passes (17,652, 3,694, 2,744, 136, 10, 6, 6, 0; 31 minutes), and the repair
stage's own route in 8 passes as well (19,952 to 0; 37 minutes for the
stage). The final database met setup (+11.6 ps) and hold (+6.7 ps), with its
sinks at 254.0 to 300.9 ps.

Its sign-off run ended in SIGNOFF FAIL, with setup, hold and the SDC's driver
met (their pending rows no longer matched)::

   FAIL  routing      5 of 20 items passed
   FAIL  drc          2 of 7 items passed
   FAIL  lvs          6 of 7 items passed
   OPEN  clocks       8 of 10 items passed
   OPEN  electrical   7 of 13 items passed

* Routing and DRC: thousands of corner-spacing, end-of-line and via
  enclosure breaks (``Corner_Spacing/M3`` 3,039, ``V1.M2.EN.2`` 8,561), where
  the stage's own router had counted none. The repair stage had extracted
  the new wires in its session and written the database after that.
  ``extract_parasitics`` rewrites the routed wires in the database (on the
  route stage's database, 896,784 path shapes before and 914,715 after), and
  ``flow/final.tcl`` already writes its database before extracting for that
  reason. The repair and port-move stages now extract in a session of their
  own on a copy of the database (``read_extraction`` in
  ``flow/routed.tcl``).
* LVS (``gds/wires``): six M2 ends of 6 nm missing from the GDS. The router
  ends some wires with a stub of 3 nm and an extension of 0, such as
  ``( 50730 * ) ( 50733 * 0 )``; KLayout's DEF reader joins it to the
  segment before and cuts that segment's extension. Such a stub lies inside
  the extension, so ``flow/def_for_stream.py`` leaves it out of the copy of
  the DEF that is streamed (10 stubs); a trial GDS then held the M2 shape to
  50.739 um where the database has it.
* Clock slew: 61.2 ps at TT against 60 at two pins of one leaf of 21 flops
  over 25 x 24 um, so the 36 um span was not the cause; the leaf's wire was.
* Slew: 16 test-enable pins of cloned gates at up to 333 ps against 320.
  The scan enable's nets fan out to 50 to 80 gates each.

Second build (slice-cts-14 onwards)
-----------------------------------

Leaves of more than 16 flops are split between two leaf buffers on the same
gate, and the full repair round repairs slew to a 25% margin. With the
synthesized ``ICGx1`` in RVT driving two leaf buffers apart, the latest tenth
of the flops came 28 ps later (``slice-cts-14a``: 287.9 to 324.9 ps, 1,516
delay buffers), so every gate now takes ``ICGx2`` in SLVT and the free
leaves' stand-in ``BUFx2`` in SLVT (``slice-cts-14``: 239.9 to 281.2 ps,
929 leaf buffers, 833 delay buffers).

=============================  ==============  ==============  ==============
Figure (tree stage, SS)        slice-cts-13    slice-cts-14a   slice-cts-14
=============================  ==============  ==============  ==============
leaf buffers                   616             929             929
delay buffers                  851             1,516           833
sinks, earliest to latest      258.5 to 295.7  287.9 to 324.9  239.9 to 281.2
skew                           37.2            37.0            41.3
=============================  ==============  ==============  ==============

The second build's global and detailed routes ran as the first's (17,616 to 0
violations in 8 passes, 32 minutes). The repair stage, now extracting in a
session of its own, started from -80.9 ps of setup at the cloned gates'
enables and -7.0 ps of hold at FF, took 233 threshold swaps (+10.3 ps), 191
slew buffers and 812 hold buffers, and routed every signal net again in 9
passes (42 minutes): setup +18.1 ps and hold +4.9 ps on its extraction, sinks
at 237.0 to 292.5 ps with 55.5 ps of skew (``slice-final-14``).

Its sign-off run::

   SIGNOFF FAIL wcb_slice (not signed off): 26 passed; failed: slack, electrical

Routing, DRC and LVS pass again, so the extraction's rewrite of the wires and
the stream-out's lost stubs were the causes. The clock slew check passes
(52.3 ps at TT), and so does the SDC's driver. Two checks fail:

* Hold: -0.4 ps at FF on 3 of 19,149 endpoints, the input ``feed_data[8]``
  into ``u_queue.g_slot[5].data[8]``. The stage's own extraction read +4.9 ps.
* Slew: 15 test-enable pins of cloned gates at up to 392 ps at SS, against
  320 (``u_entries.g_write[20]`` clones, a net of 24 gates driven by a
  ``BUFx16f`` that the stage's repair had placed). The 25% margin did not
  reach them: the routed wire came out slower than any margin on the
  estimate.

The repair stage's full round now holds the gates' test enables to 160 ps
for its slew repair and repairs hold to a 15 ps margin.

=============================  ==============  ==============
Figure (sign-off)              slice-final-13  slice-final-14
=============================  ==============  ==============
setup, SS                      +11.6 ps        +18.1 ps
hold, FF                       +6.7 ps         -0.4 ps (3)
routing, DRC, LVS              fail            pass
clock slew at TT               61.2 ps (2)     52.3 ps
slew over 320 ps               16 pins         15 pins
port register skew, SS         21.0 ps         26.8 ps
IR drop                        0.958%          0.958%
power at TT, workload          82.9 mW         84.1 mW
cells                          38,891          38,173
=============================  ==============  ==============

Third repair round and sign-off (slice-eco-7, slice-final-15)
--------------------------------------------------------------

The same routed database (``slice-route-14``) went through the repair stage
again with two changes. ``set_max_transition`` takes no pins in this OpenSTA
(``STA-0100``), so the clock gates' test enables are split by halves into
groups of at most 8 gates within 30 um, each driven by a ``BUFx4f`` in SLVT
at its middle (129 buffers), before the slew repair. Hold is repaired to a
15 ps margin (1,887 hold buffers). The stage's route converged in 8 passes
(19,618, 4,104, 3,611, 244, 16, 5, 5, 0; 48 minutes on six threads)::

   eco: after the route setup_slow_ps 11.7 hold_slow_ps 17.4 setup_fast_ps 288.5 hold_fast_ps 11.0

Its sign-off run on the flow of ``ff768d1`` (run with ``--record``)::

   SIGNOFF PASS wcb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ==============  ==============
Figure (sign-off)              slice-final-14  slice-final-15
=============================  ==============  ==============
setup, SS                      +18.1 ps        +11.7 ps
hold                           -0.4 ps (3)     +1.8 ps
worst slew                     392 ps          313.1 ps
clock slew at TT               52.3 ps         49.7 ps
port register skew, SS         26.8 ps         26.8 ps
mean clock arrival, SS         243.6 ps        244.5 ps
IR drop                        0.958%          0.958%
power at TT, workload          84.1 mW         84.1 mW
cells                          38,173          39,248
utilization                    53.0%           53.4%
=============================  ==============  ==============

The flow's own report gives the routed sinks at 237.9 to 295.5 ps (skew
57.6 ps), still past the specification's window end of 240 ps (W1 in
``doc/design_review.rst``), which sign-off does not judge at this level.
Not run on this build: flat timing, scan shift on the final netlist, the
target checks.
