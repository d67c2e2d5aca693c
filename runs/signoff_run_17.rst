Build 17: route in place and route resume step by step (slice-slew-21, slice-final-21, top-route-17)
======================================================================================================

Build 17 went on from build 16 (``runs/signoff_run_16.rst``) in the same
build folder. Figures are at SS unless named.

Route step by step
------------------

On a block that is already routed, the detailed router's own schedule opens
with three sweeps of every window that route only nets without wires and find
the violations: on ``slice-slew-19`` each took 34 minutes on 3 threads and
the 21 violations stayed as the first sweep found them. ``flow/route_steps.tcl``
runs the router one step at a time instead (``detailed_route -single_step_dr``
and ``drt::step_dr``): one sweep, then passes that open a window only where a
violation lies, with the costs of the router's own schedule from its fourth
pass on. The slew stage's route in place (``flow/slew.tcl``) and a route
going on from a saved pass (``flow/route_resume.tcl``, run by make when
``LEVEL_ROUTE_RESUME`` is set) use it.

``slice-slew-21`` is the partition's slew stage on it (make on 3 threads,
commit ``378fb91``): the same 4 buffers and 6 nets in the scratch session as
``slice-slew-19``, then the route in place:

=========================  ====================  ====================
figure                     slice-slew-19         slice-slew-21
=========================  ====================  ====================
violations by pass         21, 6, ..., 0         21, 7, 5, 4, 4, 0
nets with new wires        144 (16 clock)        109 (16 clock)
setup after (SS / FF)      +9.5 ps               +9.7 ps / +290.6 ps
hold after (FF)            +13.0 ps              +13.0 ps
pins over the slew limit   none                  none
stage time                 9,481 s               6,170 s
=========================  ====================  ====================

Of the 109 nets with new wires, 103 were neither changed nor released by the
stage; 16 are clock nets, as in ``slice-slew-19``. ``slice-final-21`` is the
final stage and views of it (3 threads): sinks 236.5 to 289.0 ps at SS, mean
260.2 ps, skew 52.5 ps; the routed abstract is the tree stage's file byte for
byte.

Build state. The partition's route stage of this build folder was made before
``5db348a`` added the saved passes to ``flow/route.tcl``, and its slew stage
at ``378fb91``, before ``58af6c0`` made the sweep's window a setting (its
default is the window that ran). Neither change alters what the router does
on those stages, so this build did not route the partition again: make ran
with ``-o build/flow/wcb_slice/route.odb`` (and ``-o .../slew.odb`` for the
GDS). A build from an empty folder runs every stage.

Top route going on from a saved pass
------------------------------------

``top-route-16`` left 56 violations after six passes and saved each pass
(``drt_iter5.odb``). Going on from it:

- ``top-route-17a``: the router's own schedule (``flow/route.tcl`` then),
  14 threads; its first sweep found 157 violations in its first 10% (4
  minutes) and 368 at 20% (10 minutes); stopped for the step schedule.
- ``top-route-17b``: one sweep of 7 cells at offset 0 at the router's first
  iteration, 11 threads beside the partition's slew stage: stopped half way
  (31 minutes, 935 violations found by then) with ``DRT-1231 Pin
  g_request[6].u_queue.entry[31]_reg/SE does not have access point``.
- ``top-route-17c``: the same sweep at the router's second iteration, after
  a step that opens no window: stopped at the same pin at the same point.

The pin is the scan enable of an ``SDFHx1``, which has an M2 shape from
x = 103.729 to 104.747 um. A wire of its own net runs along that shape and is
split at x = 103.740 um, the edge of a window of 7 cells at offset 0 (the
router's passes split wires at their windows' edges), and the pin's access
point lies at x = 104.733 um. The router takes the pin into the window west of
that edge, whose wire ends lie on the pin, and finds none of its access points
there. ``scripts/sweep_windows.tcl`` writes every such overlap of a pin's M2
shape by its own net's M2 wire (29,789 pins with M2 shapes, 7,225 overlaps on
this pass), and ``scripts/sweep_windows.py`` counts, for each window size and
offset, the pins with a wire end in a window that holds none of their
preferred access points. The count errs high, since only the preferred point
of each pin is known from the database: 363 pins for 7 cells at offset 0, of
which one stopped the router; 52 at 36 cells, 20 at 58 cells and offset -34.

- ``top-route-17d``: sweep of 58 cells at offset -34 on 11 threads, beside
  the partition's slew stage (18 GB): the kernel stopped the router at
  31.9 GB, 47 GB in all.
- ``top-route-17``: the same sweep on 8 threads (28.1 GB).

The sweep of ``top-route-17`` ran from 21:25 to about 01:40 UTC on 8 threads
(28.1 GB) and passed the point where the 7-cell sweeps stopped; it found
1,770 violations, more than the 56 that ``top-route-16`` counted after the
same pass, so the reloaded database holds violations that the router did not
count in its own session. The first pass at violations was at 50% with 1,139
violations after 34 minutes when this build was landed, so the route did not
complete and this record has no routed database of the top. In the router's
single-step mode no pass was saved (the snapshot folder of the run stayed
empty), so a later run goes on from ``top-route-16``'s sixth pass again.

Partition sign-off
------------------

``signoff run signoff/wcb_slice.toml -j 3`` on ``slice-final-21`` (3,142 s
beside the top's route; a first start was stopped after its ``lvs`` check
read the GDS of ``slice-final-20``, since make had not rebuilt
``final.gds`` with the views; rebuilt with ``make ... build/flow/wcb_slice/final.gds``)::

   SIGNOFF PASS wcb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=========================  ==================  ==================
figure                     slice-final-20      slice-final-21
=========================  ==================  ==================
setup slack (SS)           +9.5 ps             +9.7 ps
hold slack (FF)            +5.0 ps             +4.7 ps
clock skew (sign-off)      46.4 ps             46.5 ps
clock slew at TT           43.8 ps             43.8 ps
worst slew (SS)                                297.3 ps
IR drop                    0.96%               0.96%
power on the workload      84.1 mW             84.1 mW
checks passed              29                  29
=========================  ==================  ==================

The partition is signed off on the flow of ``58af6c0``, its slew stage run at
``378fb91`` (the same steps). ``runs/signoff.csv`` holds the run's figures.

What was not run
----------------

The top's route did not complete; its repair, slew, final and sign-off
stages, flat timing, scan shift and the target checks were not run. The
window for the top's slew stage (``wcb_top_SLEW_SWEEP``) has not been chosen,
since it needs the top's repaired database. Why the reloaded pass holds 1,770
violations where the router counted 56 was not traced.
