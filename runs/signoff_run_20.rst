Build 20: the top's repair, slew, final and sign-off stages on build 19's route (top-eco-20 onward)
=================================================================================================

Build 20 goes on in build 19's folder from its routed top (``top-route-19``,
RTL ``d8f2676``); the partition's stages and sign-off (``slice-final-23``)
stand as recorded in ``runs/signoff_run_19.rst``. Figures are at SS unless
named. Every stage ran in make on 8 threads; the paths were read with
OpenSTA in sessions of their own on the stages' databases and SPEF files.

What ``top-eco-19`` did
-----------------------

The databases of ``top-route-19`` (with the repair stage's extraction before
any change) and of ``top-eco-19`` (with its extraction after it) were read
for every endpoint under zero slack:

- Before the repair, setup failed at 406 endpoints, worst -77.1 ps at
  ``response_data[15]_reg``, a path from the band into the register block's
  ``clk`` side, which the tree put 59 ps before the band. Hold at FF failed
  at 46 endpoints, worst -6.8 ps: the register block's configuration
  registers (``age_period``, ``high_watermark``) and scan shift paths into
  the event log and the feed registers. Hold at SS failed nowhere.
- After the threshold swaps and the trim, setup failed at 37 endpoints, all
  of them scheduler port 5 registers (``sched5_addr``, ``sched5_tag``,
  ``sched5_write``), worst -49.5 ps. Hold failed at 49 endpoints at FF and
  4 at SS, worst -43.2 ps at SS into ``ack_toggle_reg/SI`` from
  ``u_reset_control.core_sync_n_reg``: a scan path into the register block,
  whose ``clk`` side the trim had put 23 ps after the band, and the
  ``clk`` to ``axi_clk`` read data (``response_data[8]`` to
  ``s_axil_rdata[8]``, -3.7 ps at FF), where the two sides' means were
  equal but this pair's clocks stood 54 ps apart.

The trim had asked for 59.2 ps on the ``clk`` side and got 81.9 ps: the
cells of a chain do not add up to the sum of their probes, which the stage
already allowed for on the ``axi_clk`` side alone.

Changes (``060c89c``)
---------------------

- ``flow/wcb_top/clock_trim.tcl``: the ``clk`` side's chain is refined cell
  by cell as measured, as the ``axi_clk`` side's is. The means are timed in
  one update for the whole set of pins: the first start of the stage, which
  timed each pin through ``pin_clock_arrival``, spent 30 minutes in the
  refinement over the band's sinks (each call walked the whole timing
  graph) and was stopped.
- ``flow/wcb_top/eco_hook.tcl`` (the top's hook now): after the trim, hold
  buffers at an 8 ps margin and setup sizing (sizeup and threshold swaps)
  under the repair constraints. In trials on ``top-eco-19``'s database, 452
  endpoints were under 8 ps at FF (219 under 5, 970 under 10); the hold
  repair at 8 ps took 604 buffers and 1,224 nets, and at 5 ps 223 buffers.
  The resizer's buffering moves stopped on the routed top (RSZ-0074 and
  GRT-0703), so setup is sized only.
- ``flow/slew.tcl`` and ``flow/flow.mk``: a level whose slew sweep is
  ``none`` is not routed in place; the top is set so. Every sweep window of
  5 to 20 cells leaves 106 to 414 pins at risk of DRT-1231 on
  ``top-route-19`` (``scripts/sweep_windows.py``), and the only sweep that
  passed the pins at risk ran four hours (``top-route-17``). The partition
  keeps its route in place; its slew stage was not run again for the changed
  script (make ran with ``-o build/flow/wcb_slice/slew.odb``), since the
  change does not reach a level whose sweep is set.

Top: repair stage (``top-eco-20``)
----------------------------------

2,746 s on 8 threads. Trim: the ``clk`` side from 556.1 to 613.4 ps and the
``axi_clk`` side from 512.6 to 610.0 ps at SS (band 615.3 ps); at FF 422.8
and 421.1 ps (band 430.3 ps). Hold repair and sizing changed 629 cells and
1,259 nets; the scratch session left 104 markers in its first round and 10
in its second, after releasing 76 held nets. On the stage's extraction after
the route:

=================  ==============  ==============
figure             top-eco-19      top-eco-20
=================  ==============  ==============
setup (SS)         -50.3 ps        -77.8 ps
hold (SS)          -43.2 ps        +5.6 ps
hold (FF)          -14.5 ps        +5.8 ps
cells              49,944          50,553
=================  ==============  ==============

Setup fails at 37 endpoints, every one a scheduler port 5 register, worst
-75.9 ps at ``sched5_tag[2]_reg`` on the stage's extraction. The path starts
at the input ``sched5_ready`` on the west edge (x = 0, y = 295 um) and runs
east through 14 cells to the register at x = 386 um: the AO21 at
x = 192 um, the AND2 and OR2 that enable every port 5 register at
x = 296 to 309 um, and each register's own gates at x = 310 to 390 um. Wire
and buffers take about 360 of the path's 490 ps. The placer put the port 5
registers 285 to 387 um east of their port (port 0's within 33 um, port 7's
94 to 192 um), near the queue that feeds them. The same path failed at
the tree stage (-58.4 ps) and the global route (-35.4 ps). The port
registers' outputs have 39 ps of setup slack, so their clock cannot be
delayed by enough to close the input. A trial that moved the 156 cells of
the failing paths 60 and 110 um west on the repair stage's database, every
net estimated from placement and no buffer added, read -81.9 and -198.9 ps at those registers,
worse than the -51.2 ps that the same estimate gives in place: the nets from
the queue grew longer than the ready path shrank. So the cause lies in the
placement of the scheduler ports' logic, which only a new placement of the
top mends.

Top: slew stage (``top-slew-20``, ``top-slew-20b``)
---------------------------------------------------

On ``top-eco-20``'s extraction, 148 pins were over the 320 ps limit at
either corner in either mode, on 86 nets: mostly placement buffers (BUFx2 to
BUFx5) and INVx1 or INVx2 cells driving one to four loads 77 to 222 um away
(351 to 433 ps at SS on the stage's extraction).

- ``top-slew-20`` (the stage as it stood): a buffer at each group of loads,
  174 cells, 260 nets routed in the scratch session (45 markers in the first
  round, none in the second), 3,530 s. It left 106 pins over the limit, the
  worst at the new buffers' own inputs (up to 1,062 ps): the driver still
  drove the same long wire. Setup -78.9 ps, hold +0.2 ps at FF.
- ``top-slew-20b`` (``20c0b35``): a load group farther than 70 um from the
  driver also gets repeaters along the way. 336 cells, 422 nets routed in
  the scratch session (103 markers, then 4 after releasing 88 held nets),
  2,661 s. On the stage's extraction: 10 pins over the limit, setup -84.9 ps,
  hold +5.8 ps at SS and -0.9 ps at FF.

Neither run was routed in place (sweep ``none``). The final stage took
3 minutes on each: 50,727 and 50,889 cells, clock sinks at 364.4 to 662.7 ps
and 365.9 to 665.5 ps at SS (``top-final-20``, ``top-final-20b``).

The router's own checker (``drt::check_drc`` on the whole top, 4 threads,
about 8 minutes, run by hand) finds 549 violations on ``top-route-19``,
whose route ended with none in the router's own session (350 end-of-line
keep-outs, 77 metal spacing, 52 corner spacing, 49 end-of-line spacing and
21 minimum width), and 943 on ``top-final-20``: 316 corner spacing more, and
10 shorts. Each short lies on M2 between a hold buffer's net of the repair
stage and a clock leaf net: the scratch session's 10 markers after its
second round (``top-eco-20``), which no later stage routes again.

Top: sign-off run on ``top-final-20`` (``signoff-top-20``)
----------------------------------------------------------

``signoff run signoff/wcb_top.toml -j 8 --record``, 4,429 s, beside the
slew stage's second run::

   SIGNOFF FAIL wcb_top (not signed off): 21 passed; failed: macros, lvs, slack;
   open: crossings, routing, drc, clocks, electrical

=====================  ==========================================================
figure                 top-final-20
=====================  ==========================================================
setup (SS)             -79.5 ps, 38 endpoints, sched5_ready to sched5_tag[2]
hold                   +0.16 ps at FF, +6.0 ps at SS (both modes)
slew                   106 pins over 320 ps at SS, worst 1,062 ps
clock slew (TT)        250.8 ps at 11 of 10,022 pins
clock skew             72.6 ps
IR drop                1.94% (13.6 mV)
power                  699.5 mW on the workload at TT (673.5 mW in the partitions)
router violations      420 (routing check)
DRC                    311 markers in 379 of 1,891 windows
LVS                    10 shorts, 3 wires missing from the GDS
=====================  ==========================================================

Passed: size, structure, design, equivalence, placement, RTL, bench (16 of
16), grid, coverage, gate simulation (24 of 24), parasitics, corners, power,
mutants, IR, constrained, SDC and levels among them. Failed with no pending
row: ``macros`` and ``slack``, each for a pending row that no longer failed
(the partition abstracts, one since ``69a168b``, and hold, which passed), and
``lvs`` for the wires missing from the GDS. Those rows are now removed or
written anew, with the causes read above (``signoff/pending``).

- Crossings: the core reset synchronizer's first stage feeds the lockup
  latch ``scan_lockup_35_1`` as well as its second stage, since scan chain
  35 changes clock right after it. ``flow/stitch.tcl`` keeps a first stage
  off a chain's end, not off the place before a lockup latch.
- Clock slew: the leaf buffer ``clkbuf_1_1__f_clk_free_7_net`` stands at
  (604.9, 186.2) um, 90 um south and 60 um east of its 7 sinks.
- DRC: 54 M2.S.6 and 223 M3.S.6 corner-to-corner spacings and 34 M4.S.2
  spacings, every location printed in the band (y = 262 to 292 um), and the
  3 wires missing from the GDS.

The run's ``--record`` wrote the top's figures to ``runs/signoff.csv``.

Flat timing and scan shift
--------------------------

``make flat-timing`` on ``slice-final-23`` and ``top-final-20b`` (``flat-7``,
four sessions of about 6 minutes): every sink reached (79,373 clock pins),
insertion 585.6 to 668.7 ps at SS against 595, skew 83.1 ps at SS and 72.5
ps at FF against 100, setup -84.9 ps at SS, hold +5.1 ps at SS and -1.3 ps
at FF in both modes: ``FLAT TIMING FAIL`` on setup, insertion and hold at FF.
Skew now meets its limit (185.7 ps in ``flat-6``, on ``top-final-11``); the
causes of the change between the two builds were not read.

``make test-scan-top`` on the final netlists of ``slice-final-23`` and
``top-final-20``, and again with ``top-final-20b``: ``SCAN PASS``, 36 chains,
both times (``scan-shift-6``).

A second sign-off run, on ``top-final-20b``, was stopped by the kernel's
memory limit 10 minutes in, with ``make flat-timing``, a scan build and the
first sign-off run beside it, and was started again alone.

Top: sign-off run on ``top-final-20b`` (``signoff-top-20b``)
------------------------------------------------------------

``signoff run signoff/wcb_top.toml --out build/signoff/wcb_top-20b -j 6
--record``, started again alone at 03:43 UTC with the pending rows rewritten,
5,061 s::

   SIGNOFF OPEN wcb_top (not signed off): 22 passed; open: crossings, routing,
   drc, lvs, slack, clocks, electrical

Every failed item is on the pending list (``signoff/pending``).

- Passed: lock, size, structure, design, equivalence, bench (16 of 16), RTL,
  placement, coverage, gate simulation (24 of 24), grid, power (699.5 mW),
  parasitics, corners, macros, IR (1.94%), mutants, exceptions, constrained,
  SDC, levels and goals.
- Setup -83.9 ps at SS, 65 endpoints, worst ``sched5_ready`` to
  ``sched5_tag[2]_reg/D``; hold -0.86 ps at FF at 5 endpoints, worst
  ``u_axil_channel.write_data[6]_reg`` (``axi_clk``) to ``age_period[6]_reg``
  (``clk``), in both modes.
- Slew: 10 pins over 320 ps at SS (worst 364.4 ps at ``place10812/A``), 2 at
  TT (106 and 62 on ``top-final-20``).
- Clock slew 248.3 ps at TT at the same 11 pins.
- LVS: 14 shorts (the 10 of ``top-final-20`` and 4 on the slew stage's new
  nets, its scratch session's 4 markers) and the same 3 wires missing from
  the GDS.
- Routing: 470 breaks, among them 93 M2 and 257 M3 corner spacings, 54 M4
  end-of-line keep-outs and 17 M4 end-of-line spacings.
- DRC: 77 M2.S.6 and 234 M3.S.6 corner-to-corner spacings and 34 M4.S.2
  spacings (345) in 379 of 1,891 windows, and the 3 wires missing from the
  GDS.
- Crossings: the reset synchronizer item as on ``top-final-20``.

So the repeaters took the slew misses from 106 pins to 10 and cost 4 ps of
setup and 1 ps of hold at FF, and their scratch route added 4 shorts, 34 DRC
markers and 50 routing breaks. The run's ``--record`` wrote its figures to
``runs/signoff.csv``.
