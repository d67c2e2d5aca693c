# Bagworm-WCB

Bagworm-WCB is a chipkill write-combining buffer for four DDR5 channels (eight
subchannels), built in ASAP7 for 1.0 GHz. Writes arrive from two mesh request
ports as 32-byte beats, combine into 64-byte lines in eight hardened
partitions (`wcb_slice`, one per subchannel, each with nine 64x64 register-file
macros), and drain to the schedulers as whole lines with 16 check bytes: eight
interleaved RS(10,8) codewords, one byte per x4 device. A line that is still
partial when it is chosen for drain is read from DRAM, corrected (any one
device, or two devices marked in the failed-device map) and completed with
the old bytes. The top level `wcb_top` holds the crossbar, the request path to
the schedulers and the AXI4-Lite registers.

![Routed partition](doc/images/slice_routed.png)

*Routed `wcb_slice` of run `slice-final-15` (66.10 x 253.80 um), signal
layers M2 to M6: the nine register files stand in two columns against the
west and east edges around a central logic region of 42.5 um, the valid bank
heading the west column and the east column one slot lower.*

**Status: the partition is signed off; the top is not.** The RTL was frozen
at commit `b9263ab`; three changes followed, each on a failing test or a
sign-off report (`15e4640`, `e786c92`, and `0ded8af`: plain two-flop reset
synchronizers with every ready output gated by the registered reset of the
logic behind it, and the nine reset retiming registers kept apart;
`runs/rtl_freeze.rst`). The partition `wcb_slice` gives SIGNOFF PASS with 28
checks passed (`slice-final-15`, flow of `ff768d1`, recorded in
`runs/signoff.csv`), on the revised floorplan with a root buffer at its clock
pin, gates of `ICGx2` in SLVT with one or two leaf buffers each, and a repair
stage that repairs the routed database on its extraction and routes every net
again (`runs/slice_build_13.rst`). Its routed clock still ends 55 ps past the
specification's partition window, which sign-off does not judge there but the
flat limit does. The top has been placed, given its revised tree and globally
routed on that partition (`top-grt-11`, `runs/top_cts_10.rst`), and its
detailed route converges to one violation in 20 passes (`top-route-11`:
27,750 after the first); it has not been signed off
since the first full pass (`top-final-7`), whose routed figures below still
stand for the top. The figures come from the runs named in the table, each a
row of `runs/runs.csv` with a record in `runs/`.
A later top build (`top-cts-12` to `top-route-12`,
`runs/top_build_12.rst`) put every top clock gate on `ICGx2` in SLVT,
cloned the band gates by region and clocks every one of its 9,941 sinks; its
detailed route stood at 96 violations when its machine was replaced, and no
database of it remains. The top's repair stage makes threshold swaps and a
register-block clock trim on the routed database (`FLOW_ECO` 4, trials
`top-repair-12t1` to `t5` on `top-route-11`); its hold and slew repair is
open. The top's detailed route now runs on the partition's tree-stage
abstract, which is the routed partition's file byte for byte, so that
`make signoff` routes the top beside the partition's route and repair; this
order has not yet completed a run. The first run of `make signoff` in its
three phases (`runs/signoff_run_13.rst`, from `ed45b4a`) repaired the top at
global route with the router in its incremental mode, so that the clock nets
kept their routes through the repair: setup -3.4 ps and hold -2.8 ps at FF
on the global route's parasitics (`top-grt-13`), against -172.7 and -38.7 ps
before (`top-grt-12`). Its partition routed without a violation again
(`slice-route-17`), but the run was stopped before either level reached its
final stage: the top's first detailed-route pass took two hours beside the
partition's route and repair. Build 14 (`runs/signoff_run_14.rst`) resumed
it from the cached stages: the partition's repair round routed every net
again without a violation (`slice-eco-18`: setup +9.0 ps, hold +13.0 ps on
its extraction), and its sign-off run failed only on slew, 4 to 7 pins at
324 to 333 ps against 320, all loads of one net whose wire the repair's full
route made slower. A slew stage on the repaired database's own extraction
now follows the repair at both levels (`flow/slew.tcl`): it splits each
violating net's loads by place and routes the changed nets among the held
wiring of every other net (`slice-slew-18`: 7 pins to none). In build 15
(`runs/signoff_run_15.rst`) the sign-off run on it (`slice-final-19`) passed
slew but found 15 routing and 7 deck markers between the scratch-routed nets
and neighbours held as special wiring, which the scratch router had not
reported. The slew stage therefore routes the whole block in place after
the scratch route; on the partition that took 21 violations to none and moved
138 more wires, 16 of them clock nets (`slice-slew-19`, 9,481 s on 3
threads). The sign-off run on it (`slice-final-20`) passed 27 checks with
setup +9.5 ps and hold +5.0 ps and failed only on the two pending rows
written for those markers, which had nothing left under them. With the rows
removed, the same database gives SIGNOFF PASS with 29 checks passed (build
16, `runs/signoff_run_16.rst`, from `5db348a`), so the partition is signed
off on the current flow. The top's detailed route went 30,162, 7,195, 5,376,
546, 202 and 56 violations over six passes (`top-route-16`, 313 minutes on
14 threads); the route stage now saves every pass, so that a route cut off
by the end of a build goes on from its last pass, and this one was in its
seventh pass when the build was landed. Figures in this README come from
commits up to the one that adds `runs/signoff_run_16.rst` and the runs that
they name.

![Routed top](doc/images/top_routed.png)

*`wcb_top` of run `top-final-11` (608.69 x 308.88 um), routed to one
violation: eight partitions in a row under the band along the north edge
that holds the top's logic, and the port strip along the south edge.*

## Targets and measured results

Timing figures are at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup and 8 ps
hold uncertainty; hold is at FF. "Sign-off" figures are from the full
sign-off run of that level. The macro's view is typical only, so every figure
that rests on it is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sustained drain of one fed slice | 32.0 GB/s | 32.0 GB/s | sign-off `bench`, `slice-final-15`; top bench in CI |
| bench runs | all pass | 14 of 14 (partition), 16 of 16 (top) | sign-off `bench`, `slice-final-15`; CI's `signoff run signoff/wcb_top.toml --only lock,design,bench,mutants,coverage` |
| RTL coverage, lines / branches | 90% / 90% | 100% / 98.9% (top: 718 of 718, 265 of 268), 100% / 100% (partition) | sign-off `coverage` |
| mutants, all / control | 85% / 70% | 30 of 30 / 20 of 20 on the default top draw, 28 of 30 / 20 of 20 on the second; partition draw passes | sign-off `mutants`, `runs/coverage.rst` |
| gate-level simulation | all pass | 22 of 22 (partition, `slice-final-15`), 24 of 24 (top, `top-final-7`) | sign-off `gatesim` |
| partition setup at 1.0 GHz | 0 ps | +9.5 ps | sign-off `slack`, `slice-final-20` (build 16) |
| partition hold | 0 ps | +5.0 ps | sign-off `slack`, `slice-final-20` (build 16) |
| repair stage on the routed partition | | -80.9 to +11.7 ps setup, -7.0 to +11.0 ps hold on its extraction; 233 swaps, 129 test-enable and 62 slew buffers, 1,887 hold buffers, every net routed again without a violation, 48 minutes | `slice-eco-7` |
| partition clock, own tree | window of 75 ps ending by 240 ps | 237.9 to 295.5 ps routed, 57.6 ps of skew (first pass: 342.9 to 475.6) | `slice-final-15`, `runs/slice_build_13.rst` |
| top trunk to the partition pins | 300 to 320 ps | 355.8 to 357.9 ps at the tree stage; 437 to 463 ps on the global route's parasitics (trunk on M4 and M5) | `top-cts-11`, `top-grt-10` |
| top setup / hold | 0 ps | -143.3 ps / -75.0 ps at FF (first pass); -105.1 / -45.5 ps on the flow's extraction of the revised top; -3.4 / -2.8 ps at global route of build 13 | sign-off `slack`, `top-final-7`; flow figures, `top-final-11`, `top-grt-13` |
| insertion delay, flat | 595 ps | 759.7 ps at SS (first pass: 903.4) | `flat-6`, `flat-5` |
| clock skew, flat | 100 ps | 185.7 ps at SS, 145.2 ps at FF (first pass: 152.5 at SS) | `flat-6`, `flat-5` |
| partition clock slew at TT | 60 ps | 43.8 ps | sign-off `clocks`, `slice-final-20` (build 16) |
| partition slew | 320 ps | 313.1 ps worst | sign-off `electrical`, `slice-final-15` |
| partition die area | 17,000 um2 | 16,775 um2 | sign-off `goals`, `slice-final-15` |
| top die area | 192,000 um2 | 188,020 um2 (608.69 x 308.88 um) | `target-check-4` |
| partition utilization | 52% | 53.4% after routing | sign-off `placement`, `slice-final-15` |
| SLVT share | 32% of cells | 9.8% partition (`slice-final-15`), 5.0% top (`top-grt-11`) | flow figures |
| static IR drop | 1% partition, 2% top | 0.96% partition (`slice-final-15`); 1.87% top (`top-final-7`) | sign-off `ir` |
| detailed route | no violation | partition: 0 after 8 passes, and 0 after the repair stage's 8; top: 1 after 20 passes (27,750 after the first; first full pass: 36,484 after one) | `slice-route-14`, `slice-eco-7`, `top-route-11`, `top-route-7` |
| DRC, LVS | clean | partition: clean; top: 11,873 markers and 1,185 shorts (first pass) | sign-off `drc`, `lvs`, `slice-final-15`, `top-final-7` |
| scan chains | all shift | partition 4 of 4 on its final netlist; top not shifted on the revised build (trace stopped on a clock buffer clone without an input); 36 of 36 on the first pass | `scan-shift-5`, `scan-shift-3` |
| power | | partition 84.1 mW on the workload at TT | sign-off `power`, `slice-final-15` |
| partition cells | about 30,074 synthesized | 39,248 after routing | `slice-final-15`, `doc/spec.rst` (Size) |
| top cells (own logic) | about 24,717 synthesized | 48,886 at global route (the tree stage's 9,673 hold buffers and 5 more) | `top-grt-13` |

`signoff/pending` lists every miss of the sign-off runs and of the project's
own checks, with its figure and cause.

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the
integration notes (`doc/integration.rst`), the design review with the
revision's findings V1 to V7 and the findings W1 to W12 on the clock trees as
built (`doc/design_review.rst`), the Murphi models, the RTL of both levels,
the self-checking bench with its reference model, the codec test and the
four-state check, the constraints of both modes, and the flow of every stage
to GDS. The partition's revised floorplan routes without a violation, and its
sign-off run gives SIGNOFF PASS (`slice-final-15`). Its repair stage
repairs the routed database on its extraction and routes every net again
without a violation. Scan chains are stitched within each clock gate's group,
with a lockup latch where a top chain changes clock
(`runs/scan_stitch_4.rst`). The reset synchronizers are plain chains
(`runs/reset_synchronizers.rst`). Make builds the ECO revision
(`eco/eco.mk`, `make final-top-eco`) with its own sign-off configuration
(`signoff/wcb_top_eco.toml`: a frozen table on the base's routed database,
the 500 ps mesh budgets, a goal of at most 4% of the top's cells disturbed,
and a fault that keeps a 450 ps budget), the hand-off views of both
revisions (`make handoff`) and the insertion-delay figures for the clock
owner (`make insertion-figures`); none of these has run on a routed top of
the revised build. CI (`.ci/run` on a clean clone) passed in 10.1 minutes on
`6afd195` and 7.1 minutes on `ef7d2f6`, each beside routes, and in 19.5
minutes on `14c963d` with the memory models' write count, on an idle machine.

Open:

- Clock budget (W1, W2 in `doc/design_review.rst`): the partition's sinks
  lie at 237.0 to 292.5 ps routed, against a window ending by 240 ps, and the
  top's trunk reaches the partition pins at 356 to 358 ps on the placement
  estimate but 437 to 463 ps on the global route's parasitics, where it runs
  on M4 and M5 (on M6 and M7 in a trial: 370 to 384 ps). Flat insertion and
  skew will miss 595 ps and 100 ps; the register block sits outside the flat
  window.
- The top: its band registers spread over 713 to 889 ps on global-route
  parasitics against 546 to 661 ps on the estimate that balanced them
  (`top-grt-10`); a balance on the global route inside the tree stage
  stopped with `GRT-0183` (`runs/top_cts_10.rst`). Setup -48.7 ps and hold
  -55.1 ps at global route (`top-grt-11`), 10,247 hold buffers. Its detailed
  route leaves one M6 spacing violation at partition 7's east edge
  (`top-route-11`); repair on its routed database, sign-off, flat timing,
  scan shift on the final netlists and the target checks have not completed
  on this build. Flat timing on the revised build (`flat-6`): insertion
  574.0 to 759.7 ps at SS against 595 ps (903.4 ps in the first pass), skew
  185.7 ps against 100 ps, setup -105.8 ps, hold -45.5 ps at FF; the flat
  reset paths now pass. Two sinks get no clock: the top tree stage's setup
  repair cloned the clock buffer `clk_free_7` and left the clone's input
  unconnected, which also stopped the scan trace of the top
  (`scan-shift-5`; the partition's 4 chains shift clean).
- The ECO revision (W4): on the base tree the 500 ps budgets fail at the mesh
  beat gates' enables (-64.6 ps for port 0, -79.6 ps for port 1, before the
  move), since the gates' clocks arrive 200 ps ahead of the reference; this
  needs a change to the base, which the ECO rules do not allow afterwards.
  Its last run on a routed top was `top-eco-3` (444 cells, 0.97%, no clock
  net rerouted, port 1 inputs -217.7 ps) on the first pass's database.
- Mutants: the default draw's survivor 4 (a bank's write enable held high)
  shows at no port and is now caught by the bench's count of each memory
  model's writes. The second draw fell from 29 to 28 of 30 with that change,
  because its `random` runs draw the AXI and per-cycle stimulus from one
  generator at edges where both clocks rise, in an order the simulator
  chooses (`runs/coverage.rst`).
- Clock budget, as read stage by stage in `runs/signoff_run_15.rst`: the
  partition's six-stage path from its north-edge pin already reaches 236 ps
  before any balancing, and the top's trunk costs about 0.44 ps/um on the
  placement estimate over about 670 um from the east-edge pin to the
  westmost partition pin (23% more on global-route parasitics), so the flat
  595 ps needs a faster trunk layer or a shorter partition spine, a change
  to both trees and both routes.
- The slew stage's route in place takes a full detailed-route sweep of the
  block (three passes, 9,481 s in all on 3 threads on the partition); at the
  top it runs even with no slew violation, since the top's repair splices
  its nets from the scratch session. Its cost at the top, and its effect on
  the clock wires that the ECO revision must keep, are not yet measured.
- `make signoff` does not yet fit one working session on this machine: the
  detailed router is the long pole. In build 14 the partition's repair round
  routed every net in 57 minutes on 14 threads, and the top's first route
  pass took 92 minutes on 13 threads alone (38 minutes on 6 threads on an
  earlier machine), so build 13's slow top route came mostly from the
  machine, not from running beside the partition
  (`runs/signoff_run_13.rst`, `runs/signoff_run_14.rst`).
  Alone on 14 threads the top's route took 313 minutes to 56 violations in
  six passes (`top-route-16`). A route cut off by the end of a build goes on
  from its last saved pass: `make wcb_top_ROUTE_RESUME=build/flow/wcb_top/route_passes/RUN/drt_iterN.odb route-top`.
- Release 1.0 has not been made.

## Using the repository

Tools needed on the path: `signoff` (the project's sign-off command), Yosys
with `read_slang`, OpenROAD, OpenSTA (`sta`), Verilator, Icarus Verilog,
KLayout (GDS merge) and ImageMagick's `convert` (layout pictures), with the
ASAP7 platform at `$FLOW_HOME/platforms/asap7` (default `/opt/orfs/flow`).
`rumur` (Debian) is needed only for `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench with coverage and mutants, codec unit test, slice flow through placement with the floorplan check, and early sign-off runs of both levels, side by side |
| `make signoff` | every level to GDS with the ECO revision, the three sign-off runs, scan shift, flat timing, the target checks, the insertion figures and the hand-off views, in three phases (builds two at a time with the partition's sign-off beside the top's route; the top's two sign-off runs side by side with scan shift and flat timing; the target checks, insertion figures and hand-off views), each phase's log in `build/signoff.phaseN.log`; takes hours |
| `make test-codec` | RS(10,8) codec units against a Python reference |
| `make test-xcheck` | four-state Icarus run: no control output of `wcb_top` unknown after reset |
| `make place-slice`, `make place-top` | flow to a placed database (`build/flow/LEVEL/placed.odb`) |
| `make cts-LEVEL`, `make grt-LEVEL`, `make route-LEVEL`, `make eco-LEVEL`, `make slew-LEVEL` | clock tree, global route, detailed route, timing repair on the routed database (`wcb_LEVEL_ECO`: the partition's full round; swaps, clock trim and a few hold buffers at the top), slew repair on the repaired database's extraction with a route of the changed nets only |
| `make cell-kinds` | placed cells of both levels by kind |
| `make final-LEVEL` | fill, final database, DEF, netlists, SPEF and GDS |
| `make image-slice`, `make image-top`, `make image-routed` | layout pictures in `doc/images/` |
| `make final-top-eco` | the ECO revision: the mesh port move on the top's routed database, with the revision's SDC from `eco/mesh_port_move.sdc.patch`, then fill, extraction and GDS in `build/flow/wcb_top_eco/` |
| `make signoff-slice`, `make signoff-top`, `make signoff-top-eco` | one sign-off run (`signoff/wcb_slice.toml`, `signoff/wcb_top.toml`, `signoff/wcb_top_eco.toml`) |
| `make insertion-figures`, `make insertion-figures-eco` | earliest, mean and latest arrival of `clk` and `axi_clk` at every sink, flat, at SS, TT and FF, for the clock owner (`build/insertion/`) |
| `make views-slice` | the partition's abstract and its Liberty at each corner, one session a corner |
| `make handoff` | hand-off views of the base and the ECO revision of the top in `build/handoff/`: GDS, netlist, DEF, abstract, Liberty and SPEF at SS, TT and FF, and the SDC of each mode |
| `make test-scan` | scan shift through every chain of both levels on the final netlists |
| `make flat-timing` | both levels timed flat in `sta`, with the core clock's insertion delay and skew |
| `make check-targets` | utilization, outline, channels, SLVT share and the IR split |
| `make model` | Murphi models of the protocol and the slice pipeline (outside CI) |

OpenROAD stages run on 6 threads for the partition and 8 for the top
(`wcb_slice_THREADS`, `wcb_top_THREADS`; `FLOW_THREADS` on make's command line
sets both); runs repeat exactly only at a fixed count. `build/` may be a link to a cache
folder; every result is rebuilt from the committed files by the make targets
above, and a stage is redone when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and package, `slice/` the partition, `top/` the top level |
| `sim/` | behavioural models of the register-file macro (with a count of its writes for the bench) and the clock-gate cell, for simulation |
| `tb/` | the self-checking top-level testbench and its reference model |
| `tests/` | codec unit test, four-state check, scan shift, smoke benches of each level, test inputs in `tests/cases/` |
| `constraints/` | SDC of each level for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `scripts/` | floorplan, scan and target checks, flat timing, layout picture |
| `model/` | Murphi models |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | specification, interfaces, integration notes (`doc/integration.rst`), design review, models |
| `runs/` | table of runs and a record of each deciding run |
