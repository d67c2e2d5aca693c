Build 15: partition sign-off on the slew stage, route in place, top route (slice-final-19, slice-slew-19, top-route-15)
======================================================================================================================

Build 15 resumed build 14 (``runs/signoff_run_14.rst``) from its cached
stages: the partition's slew stage database of ``slice-slew-18`` and the
top's global route of ``top-grt-13``. Each stage ran in make from the commit
named beside it, with the thread counts given on make's command line (they
enter no stage's inputs). Figures are at SS without derate unless named, on
the flow's own parasitics of each stage.

Partition sign-off on the slew stage
------------------------------------

``slice-final-19`` is the final stage and the views at three corners of
``slice-slew-18`` (commit ``3acbac0``, 14 threads, completed in build 14 when
the build stopped): sinks at 235.7 to 288.1 ps (SS), 52.4 ps of skew, 39,216
cells. Its sign-off run (``signoff run signoff/wcb_slice.toml -j 3``, 4,330
s beside the top's route) gave SIGNOFF FAIL with 26 checks passed::

   FAIL  electrical   13 of 14 items passed, 1492 s
           fail pending/slew/*: nothing fails under the pending row wcb_slice:electrical:slew/*: remove the row
   FAIL  routing      5 of 11 items passed, 3524 s
           fail rules/Corner_Spacing/M2: 2 ... _04488_ and slew_split_211439 at 30.300 171.081 um, _19767_ and slew_split_111438 at 37.487 145.665 um
           fail rules/Corner_Spacing/M3: 7 ... _04424_ and slew_split_211439 at 35.451 167.700 um, _04532_ and net9670 at 32.931 211.387 um, ...
           fail rules/Corner_Spacing/M4: 1 ... net4854 and net9670 at 37.736 153.108 um
           fail rules/Lef58EolKeepOut/M5: 3 ... net4900 and net9670 at 35.376 167.371 um, ...
           fail rules/Lef58SpacingEndOfLine/M5: 1 ... net4900 and net9670 at 35.388 167.371 um
           fail rules/Metal_Spacing/M5: 1 ... net4900 and net9670 at 35.388 167.371 um
   FAIL  drc          3 of 6 items passed, 4021 s
           fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (37.49, 145.66), (30.30, 171.08)
           fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (35.85, 173.51), (35.45, 167.70), (34.88, 164.68)
           fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (35.39, 167.38), (35.39, 167.36)
   figures: ... setup_slack_ns=0.009017 hold_slack_ns=0.005396 ...

The slew stage did what it was for: no pin is over the limit at any corner,
and the pending row of the partition's slew goes. Every one of the 15
routing markers, and the 7 deck markers at the same places, lies between a
net that the slew stage routed (the split net ``net9670`` or a new
``slew_split_*`` net) and a neighbour that the scratch session held as
special wiring, and the scratch router had reported none. The spliced wire
of ``net9670`` in the final DEF is the scratch session's wire segment for
segment, so the splice itself did not move anything: the router, with its
neighbours given as special wiring, does not apply the corner, end-of-line
and spacing rules between them and a routed net as it does between two
routed nets.

Route in place
--------------

``slice-slew-19t1`` (by hand on 3 threads, beside the top's route) loaded
``slice-slew-18``'s database and ran the detailed router on the whole block
with every wire in place. Its first pass took 35 minutes and read the
block's wiring as routed, with 21 violations in the spliced region::

   Viol/Layer          M2     M5
   EOL                  0      1
   Metal Spacing       10      7
   eolKeepOut           0      3

The trial was cut off by its own one-hour time-out 9 minutes into its second
pass, so it showed that the router sees these violations in place, not yet
that it clears them. The slew stage now routes the whole block in place after
the scratch route (``flow/slew.tcl``, ``route_in_place``), and reports both
marker counts. A level whose repair stage routes in the scratch session
(``FLOW_ECO`` 1 or 4, the top) is routed in place in the slew stage even when
no pin is over the slew limit, since its repair's splice has the same
weakness.

Clock paths, stage by stage
---------------------------

The latest sink of the routed partition (``slice-final-19``, its own
extraction, SS), ``u_entries.g_write[34].entry_tag[9]_reg/CLK`` at 288.1 ps;
the partition's 8,671 sinks lie at 235.7 (least), 247.8 (10th percentile),
259.3 (median), 268.2 (90th percentile) and 288.1 ps (latest)::

   stage                                cell                 arrival   slew   loads  place (um)
   clk_spine_root                       BUFx12f_ASAP7_75t_SL   29.0    18.3     1    33.3 252.0
   clk_spine_center                     BUFx12f_ASAP7_75t_SL   85.3    44.2     4    33.8 126.8
   clk_spine_quarter2                   BUFx12f_ASAP7_75t_SL  131.5    43.7     8    33.8 158.9
   clk_tap18                            BUFx12f_ASAP7_75t_SL  163.2    45.5    28    31.7 151.9
   clk_balance_791                      BUFx2_ASAP7_75t_SL    195.8    11.2     1    36.1 148.1
   clk_balance_792                      BUFx2_ASAP7_75t_SL    216.4    16.3     1    36.1 148.4
   u_entries.g_write[34].u_gate.u_icg   ICGx2_ASAP7_75t_SL    249.0    48.5     2    36.9 147.3
   clk_leaf_445                         BUFx12f_ASAP7_75t_SL  276.2    32.6    10    37.7 140.0

(arrival at each output in ps, slew in ps). The partition is 66 um wide and
254 um tall with its clock pin at the middle of the north edge, so the spine
runs 125 um from the root to the centre buffer (56 ps) and the centre's net
spans the four quarter buffers over 190 um (46 ps). The unpadded depth of
root, centre, quarter, tap, gate and leaf sets the earliest sink at 235.7
ps; the balance step, on placement parasitics, padded this gate's branch
with two delay buffers towards the 90th percentile (268 ps), and on the
routed wires the branch ended 20 ps past it. The window (52.4 ps) is within
the specification's 75 ps, but it starts where the window should end: the
six-stage path from the pin already takes the 240 ps.

The top's trunk (``top-cts-12``, placement parasitics, SS)::

   stage              cell                 arrival  loads  place (um)     net span (um)
   clk_trunk_root     BUFx12f_ASAP7_75t_SL   33.4     1    605.7 150.4    120.3
   clk_trunk_rise     BUFx12f_ASAP7_75t_SL   85.5     1    605.7 270.0    101.1
   clk_trunk_1        BUFx12f_ASAP7_75t_SL  130.0     1    505.2 270.0    101.1
   clk_trunk_2        BUFx12f_ASAP7_75t_SL  174.4     1    404.8 270.0    101.1
   clk_trunk_center   BUFx12f_ASAP7_75t_SL  227.6     2    304.3 270.0    304.1
   clk_trunk_h0       BUFx12f_ASAP7_75t_SL  303.3     2    152.3 270.0    152.1
   clk_trunk_q0       BUFx12f_ASAP7_75t_SL  344.5     4     76.2 270.0     93.6

The clock pin is on the east edge at (608.4, 150.4) um on M6 and the
partition pins are 355.7 to 360.1 ps behind it. A stage of 100 um of wire
costs about 44 ps on this estimate (0.44 ps/um), and the westmost partition
pin lies about 570 um west and 100 um north of the clock pin, so even an
unbalanced line of repeaters to it would take about 295 ps; on global-route
parasitics the trunk came out 23% slower (437 to 463 ps in ``top-grt-10``).
With both figures, the trunk to the partition pins (300 to 320 ps planned)
and the partition's own window (ending by 240 ps) cannot both be met on the
M4 to M7 wires from this pin: the flat insertion limit of 595 ps needs a
faster trunk layer or a shorter partition spine, and each is a floorplan or
grid change at both levels that rebuilds both trees and both routes.

``slice-slew-19`` (the slew stage with the route in place, in make on 3
threads beside the top's route, flow of this build's ``flow/slew.tcl``) split
``net9670`` as before, routed its 6 nets in the scratch session without a
marker, then routed the block in place::

   21  6  ...  0   violations after each pass of the route in place
   slew: 0 markers after the route in place (0 in the scratch session)
   slew: 144 nets with new wires, 138 of them neither changed nor released, 16 clock nets
   slew: after setup_slow_ps 9.5 hold_slow_ps 16.1 setup_fast_ps 290.6 hold_fast_ps 13.0 slew_violations 0 capacitance_violations 0

in 9,481 s in all. The route in place moved 138 wires beyond the stage's own
nets, 16 of them clock nets, near the spliced region: at the partition's
slew stage, which comes before its final stage, that is allowed, and the
final stage extracts the new wires. At the top, whose ECO revision must keep
the clock wires, the count is reported by the stage and compared by the
revision's run. ``slice-final-20`` (final stage and views, 3 threads) gave
sinks at 236.2 to 288.7 ps (SS), 52.4 ps of skew, 39,216 cells.

Its sign-off run (``signoff run signoff/wcb_slice.toml -j 3``, in the same
make command) gave SIGNOFF FAIL with 27 checks passed. The two failures were
the two pending rows written for ``slice-final-19``'s routing and deck
markers, which had nothing left under them::

   FAIL  routing      6 of 7 items passed, 1877 s
           fail pending/*: nothing fails under the pending row wcb_slice:routing:*: remove the row
   FAIL  drc          3 of 4 items passed, 3558 s
           fail pending/*: nothing fails under the pending row wcb_slice:drc:*: remove the row
   figures: ... setup_slack_ns=0.00948 hold_slack_ns=0.004976 ...

So the router's check and the deck find nothing on the routed partition
now, electrical passes (no slew row), setup is +9.5 ps and hold +5.0 ps in
sign-off. Both rows are removed. A sign-off run without them has not been
made, so the partition's SIGNOFF PASS on the current flow is not yet shown;
the last SIGNOFF PASS stays ``slice-final-15``.

Top route
---------

``top-route-15`` (the detailed route of ``top-grt-13`` in make on 12 threads,
beside the partition's work on 3) ran the same passes as ``top-route-14``
from the same guides and went on::

   30,162  7,195  5,376  546  202  56   violations after each pass

with passes of 71, 104, 75, 58, 28 and 22 minutes. It was in its seventh pass
when the build stopped, about 6.6 hours in, and no database was kept. Its
second pass took 104 minutes here against 37 minutes in ``top-route-14``
with the machine to itself, so the top's route needs the machine alone.

What was not run
----------------

The top's route beyond its sixth pass, its repair, slew and final stages and
sign-off, the ECO revision, flat timing, scan shift, the target checks, the
insertion figures and the hand-off views. A sign-off run of the partition
without the two removed rows. The partition's cached stages through its
views, and the top's global route, stay in the build folder.
