Build 16: partition sign-off on the slew stage, top route with saved passes (slice-final-20, top-route-16)
=========================================================================================================

Build 16 resumed build 15 (``runs/signoff_run_15.rst``) from its cached
stages. Nothing in either level's stages changed: the partition's databases
are those of ``slice-slew-19`` and ``slice-final-20``, and the top's global
route is that of ``top-grt-13``. Figures are at SS unless named.

Partition sign-off
------------------

The sign-off run on ``slice-final-20`` was made again once the two pending
rows of build 15 were gone (``signoff run signoff/wcb_slice.toml -j 3`` at
commit ``5db348a``, 3,985 s beside the top's route)::

   PASS  routing      6 of 6 items passed, 2551 s
   PASS  electrical   13 of 13 items passed, 2800 s
   PASS  slack        36 of 36 items passed, 2804 s
   PASS  drc          3 of 3 items passed, 3609 s
   PASS  gatesim      22 of 22 items passed, 3684 s
   PASS  clocks       10 of 10 items passed, 3847 s
   SIGNOFF PASS wcb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=========================  ==================  ==================
figure                     slice-final-15      slice-final-20
=========================  ==================  ==================
setup slack (SS)           +11.7 ps            +9.5 ps
hold slack (FF)            +1.8 ps             +5.0 ps
clock skew                 57.6 ps (flow)      46.4 ps (sign-off)
clock slew at TT           49.7 ps             43.8 ps
IR drop                    0.96%               0.96%
power on the workload      84.1 mW             84.1 mW
checks passed              28                  29
=========================  ==================  ==================

The partition is signed off on the current flow, with its repair round and
the slew stage's scratch route and route in place. ``runs/signoff.csv``
holds the run's figures.

Top route with saved passes
---------------------------

Two routes of the top were lost to the end of a build, one in its third pass
(``top-route-14``) and one in its seventh (``top-route-15``). The route stage
now saves the database after each of the router's passes
(``detailed_route_debug -snapshot_dir`` with the debug key ``snapshot``,
``route_passes/RUN/drt_iterN.odb``, 122 MB each), and a run can go on from
one of them (``wcb_top_ROUTE_RESUME`` in ``flow/flow.mk``). A database saved
after pass 0 was loaded in a session of its own: 52,839 of 52,859 signal
nets with wires and guides, the partitions on the accessible abstract. The
router's violation counts came out as in ``top-route-15``, pass for pass.

``top-route-16`` ran in make on 14 threads with the machine to itself, except
for the partition's sign-off run from the end of pass 3 on:

=====  ==========  ==========  ====================
pass   violations  minutes     minutes, top-route-15
=====  ==========  ==========  ====================
0      30,162      54          71
1      7,195       88          104
2      5,376       63          75
3      546         55          58
4      202         33          28
5      56          20          22
=====  ==========  ==========  ====================

The last passes use one or two cores (pass 5: 30 minutes of processor time
in 20), and with the sign-off run beside them pass 4 took 33 minutes against
28 and pass 5 20 against 22. After pass
5 the 56 violations are spread over M2 to M7 (metal spacing 24, end of line
and end-of-line keep-out 21, shorts 7, cut spacing 2, recheck 2). The route
was still running in its seventh pass when the build was landed, so this
record has no routed database of the top; the passes up to 5 are saved in
the build folder.

What was not run
----------------

The top's repair, slew, final and sign-off stages, flat timing, scan shift
and the target checks were not run. A schedule for the slew stage's route in
place that sweeps the block once instead of three times (the router's
single-step mode) was written but not run, and is not in the flow.
