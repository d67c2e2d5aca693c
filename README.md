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

*Routed `wcb_slice` of run `slice-final-22` (66.10 x 253.80 um), signal
layers M2 to M6: the nine register files stand in two columns against the
west and east edges around a central logic region of 42.5 um, the valid bank
heading the west column and the east column one slot lower.*

**Status: the partition is signed off; the top is not.** The RTL was frozen
at commit `b9263ab`; four changes followed, each on a failing test or a
sign-off report (`15e4640`, `e786c92`; `0ded8af`: plain two-flop reset
synchronizers with every ready output gated by the registered reset of the
logic behind it, and the nine reset retiming registers kept apart; and
`d8f2676`: `HIGH_WATERMARK` resets to `ENTRIES` - 8 = 40, where 56 was out of
a 48-entry slice's reach, and the register port's `RVALID` and `BVALID` are
closed by the channel logic's registered reset like its ready outputs;
`runs/rtl_freeze.rst`). The last change touches the top's logic only; the
partition's synthesized netlist is the same byte for byte.

- Partition `wcb_slice`: SIGNOFF PASS with 28 checks passed on `slice-final-23` (build 19, rebuilt from an empty build folder on RTL `d8f2676`, `runs/signoff_run_19.rst`): setup +11.7 ps, hold +1.8 ps at FF, clock slew 49.7 ps at TT, IR drop 0.96%, the figures of build 18 (`slice-final-22`). Build 17 signed off `slice-final-21` with setup +9.7 ps and hold +4.7 ps. It is built on the revised
  floorplan (register files against the west and east edges, a central
  logic region), with a root buffer at its clock pin and `ICGx2` gates in
  SLVT, a repair round on the routed database that routes every net again,
  and a slew stage that splits the loads of any net over the slew limit,
  routes the changed nets among the held wiring of every other net and then
  routes the whole block in place (`runs/slice_build_13.rst`,
  `runs/signoff_run_15.rst` to `runs/signoff_run_17.rst`). Its routed clock
  ends 49 ps past the specification's partition window, which sign-off does
  not judge there but the flat limit does.
- Top `wcb_top`: not signed off. Build 19 rebuilt it from an empty build
  folder on RTL `d8f2676`; its detailed route converged to no violation in
  twelve passes and just under four hours on 8 threads (`top-route-19`).
  Build 20 (`runs/signoff_run_20.rst`) took it through the repair, slew,
  final and sign-off stages for the first time on a revised build. The
  repair stage now refines the register block's clock trim as measured and
  adds hold buffers at an 8 ps margin (`top-eco-20`: hold at FF -6.8 to
  +5.8 ps on its extraction); the slew stage puts repeaters on long nets
  (`top-slew-20b`: 148 pins over the limit to 10). The sign-off run on
  `top-final-20` gives `SIGNOFF FAIL` with 21 checks passed (bench, gate
  simulation, equivalence, IR drop, power, placement, grid, timing corners
  and SDC among them) and hold passing in every mode and corner (worst
  +0.16 ps). Open on the top: setup -79.5 ps at SS on the scheduler port 5
  input paths, whose registers the placer put 285 to 387 um from their port;
  10 M2 shorts between the repair stage's hold buffers' nets and clock leaf
  nets, 311 markers of the DRC deck in the band (corner-to-corner and M4
  spacing) and 420 breaks in the routing check, where the repair and slew
  stages route their changed nets in a scratch session and the top is not
  routed in place; 3 wires missing from the GDS; 11 clock pins at 250.8 ps of slew behind one leaf buffer that the tree
  put 150 um from its sinks; and the core reset synchronizer's first stage
  feeding a scan lockup latch. The causes and the mends are in
  `signoff/pending`. The sign-off run on `top-final-20b` (after the slew
  stage's repeaters) gives `SIGNOFF OPEN` with 22 checks passed and every
  failed item on the pending list: 10 slew pins over the limit (106 on
  `top-final-20`), setup -83.9 ps, hold -0.86 ps at FF at 5 endpoints, 14
  shorts, 345 DRC markers and 470 routing breaks
  (`runs/signoff_run_20.rst`). Scan shift
  passes on the top's 36 chains (`scan-shift-6`).
- Clock: flat skew now meets its limit and flat insertion does not
  (`flat-7` on `slice-final-23` and `top-final-20b`: skew 83.1 ps at SS
  against 100, insertion 585.6 to 668.7 ps against 595; 759.7 ps in
  `flat-6`); the insertion needs a faster trunk at the top and a shorter
  spine in the partition, a rebuild of both trees and routes, not yet made.
- Flow time: the detailed router is the long pole. The top's route from its
  global route takes over five hours on 14 threads (`top-route-16`). The
  route stage saves every pass, and a route cut off by the end of a build
  goes on from its last saved pass (`flow/route_resume.tcl`): one sweep of
  every window to find the violations, then passes at violations only
  (`flow/route_steps.tcl`), which the slew stage's route in place also uses
  (`slice-slew-21`: 6,170 s against 9,481 s with the router's own schedule).
  The sweep's window is a setting (`LEVEL_ROUTE_SWEEP`, `LEVEL_SLEW_SWEEP`),
  since at the router's own window the top's sweep stopped with DRT-1231 at a
  pin whose own net's M2 wire ends on it across a window edge
  (`scripts/sweep_windows.tcl` and `.py` count such pins for each window;
  `runs/signoff_run_17.rst`).

Each figure names its run, a row of `runs/runs.csv` with a record in `runs/`.
Figures in this README come from commits up to the one that completes
`runs/signoff_run_20.rst` (build 20: the partition of build 19 at `d8f2676`
and after, the top's later stages at `20c0b35`).

![Routed top](doc/images/top_routed.png)

*`wcb_top` of run `top-final-20b` (608.69 x 308.88 um), signal layers M2
to M7: eight partitions in a row under the band along the north edge that
holds the top's logic, and the port strip along the south edge.*

## Targets and measured results

Timing figures are at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup and 8 ps
hold uncertainty; hold is at FF. "Sign-off" figures are from the full
sign-off run of that level. The macro's view is typical only, so every figure
that rests on it is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sustained drain of one fed slice | 32.0 GB/s | 32.0 GB/s | sign-off `bench`, `slice-final-22`; top bench in CI |
| bench runs | all pass | 14 of 14 (partition), 16 of 16 (top) | sign-off `bench`, `slice-final-22`; CI's `signoff run signoff/wcb_top.toml --only lock,design,bench,mutants,coverage` |
| RTL coverage, lines / branches | 90% / 90% | 100% / 98.9% (top: 718 of 718, 265 of 268), 100% / 100% (partition) | sign-off `coverage` |
| mutants, all / control | 85% / 70% | 30 of 30 / 20 of 20 on the default top draw, 28 of 30 / 20 of 20 on the second; partition draw passes | sign-off `mutants`, `runs/coverage.rst` |
| gate-level simulation | all pass | 22 of 22 (partition, `slice-final-22`), 24 of 24 (top, `top-final-20`) | sign-off `gatesim` |
| partition setup at 1.0 GHz | 0 ps | +11.7 ps | sign-off `slack`, `slice-final-23` (build 19) and `slice-final-22` (build 18) |
| partition hold | 0 ps | +1.8 ps at FF (`feed_be[6]` input) | sign-off `slack`, `slice-final-23` (build 19) and `slice-final-22` (build 18) |
| repair stage on the routed partition | | -80.9 to +11.7 ps setup, -7.0 to +11.0 ps hold on its extraction; 233 swaps, 129 test-enable and 62 slew buffers, 1,887 hold buffers, every net routed again without a violation, 48 minutes | `slice-eco-7` |
| partition clock, own tree | window of 75 ps ending by 240 ps | 237.9 to 295.5 ps routed, 57.6 ps of skew (first pass: 342.9 to 475.6) | `slice-final-15`, `slice-final-22`, `runs/slice_build_13.rst` |
| top trunk to the partition pins | 300 to 320 ps | 355.8 to 357.9 ps at the tree stage; 437 to 463 ps on the global route's parasitics (trunk on M4 and M5) | `top-cts-11`, `top-grt-10` |
| top setup / hold | 0 ps | -79.5 ps (scheduler port 5 inputs) / +0.16 ps worst (build 20, RTL `d8f2676`); -143.3 / -75.0 ps at FF on the first pass | sign-off `slack`, `top-final-20`, `top-final-7` |
| insertion delay, flat | 595 ps | 668.7 ps at SS (`flat-6`: 759.7, first pass: 903.4) | `flat-7`, `flat-6`, `flat-5` |
| clock skew, flat | 100 ps | 83.1 ps at SS, 72.5 ps at FF (`flat-6`: 185.7 at SS) | `flat-7`, `flat-6` |
| partition clock slew at TT | 60 ps | 49.7 ps | sign-off `clocks`, `slice-final-23` (build 19) |
| partition slew | 320 ps | 313.1 ps worst | sign-off `electrical`, `slice-final-22` |
| partition die area | 17,000 um2 | 16,775 um2 | sign-off `goals`, `slice-final-22` |
| top die area | 192,000 um2 | 188,020 um2 (608.69 x 308.88 um) | `target-check-4` |
| partition utilization | 52% | 53.4% after routing | sign-off `placement`, `slice-final-15` |
| SLVT share | 32% of cells | 9.8% partition (`slice-final-15`), 5.0% top (`top-grt-11`) | flow figures |
| static IR drop | 1% partition, 2% top | 0.96% partition (`slice-final-22`); 1.94% top (`top-final-20`) | sign-off `ir` |
| detailed route | no violation | partition: 0 after 8 passes, and 0 after the repair stage's full round; top: 0 after 10 passes in build 18 (30,162 after the first), 0 after 12 passes in build 19 (27,806 after the first); first full pass: 36,484 after one | `slice-route-23`, `slice-eco-23`, `top-route-18`, `top-route-19`, `top-route-7` |
| DRC, LVS | clean | partition: clean; top: 311 markers in the deck's sampled windows, 10 shorts and 3 wires missing from the GDS (`top-final-20`; first pass: 11,873 markers and 1,185 shorts) | sign-off `drc`, `lvs`, `slice-final-22`, `top-final-20`, `top-final-7` |
| scan chains | all shift | partition 4 of 4 on its final netlist; top 36 of 36 on `top-final-20` | `scan-shift-5`, `scan-shift-6` |
| power | | partition 84.19 mW, top 699.5 mW with its eight partitions, on the workload at TT | sign-off `power`, `slice-final-23`, `top-final-20` |
| partition cells | about 30,074 synthesized | 39,248 after routing | `slice-final-22`, `doc/spec.rst` (Size) |
| top cells (own logic) | about 24,717 synthesized | 50,889 after the slew stage of build 20 (49,938 at global route, the tree stage's 9,285 hold buffers among them) | `top-final-20b`, `top-grt-19b` |

`signoff/pending` lists every miss of the sign-off runs and of the project's
own checks, with its figure and cause.

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the
integration notes (`doc/integration.rst`), the design review with the
revision's findings V1 to V7 and the findings W1 to W12 on the clock trees as
built (`doc/design_review.rst`), the Murphi models, the RTL of both levels,
the self-checking bench with its reference model, the codec test and the
four-state check (run by `make signoff` too), the constraints of both modes, and the flow of every stage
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
  lie at 237.9 to 295.5 ps routed (`slice-final-22`), against a window ending
  by 240 ps, and the top's trunk reaches the partition pins at 356 to 358 ps
  on the placement estimate but 437 to 463 ps on the global route's
  parasitics, where it runs on M4 and M5 (on M6 and M7 in a trial: 370 to
  384 ps). Flat timing of the revised build (`flat-6`, on `top-final-11`):
  insertion 574.0 to 759.7 ps at SS against 595 ps, skew 185.7 ps against
  100 ps with the top's band registers latest, setup -105.8 ps, hold -45.5 ps
  at FF. Read stage by stage (`runs/signoff_run_15.rst`), the partition's
  six-stage path from its north-edge pin reaches 236 ps before any balancing
  and the trunk costs about 0.44 ps/um over about 670 um to the westmost
  partition pin, so the flat 595 ps needs a faster trunk layer and a shorter
  partition spine: a change to both trees and both routes.
- The top (build 20, `signoff/pending`): setup on the scheduler port 5
  inputs needs a new placement that keeps the scheduler ports' logic near
  their pins on the west edge; the shorts and spacings of the scratch-session
  routes need those nets routed again in the top's own session (the router's
  checker, `drt::check_drc`, takes about 8 minutes on the whole top and
  names them); the reset synchronizer's first stage needs its own second
  stage after it in its scan chain (`flow/stitch.tcl`); the long clock leaf
  needs its buffer near its sinks (tree stage). The placement, stitch and
  tree changes come before the route, so the top is placed and routed again
  for them.
- The ECO revision (W4): on the base tree the 500 ps budgets fail at the mesh
  beat gates' enables (-64.6 ps for port 0, -79.6 ps for port 1, before the
  move), since the gates' clocks arrive 200 ps ahead of the reference; this
  needs a change to the base, which the ECO rules do not allow afterwards.
  Its last run on a routed top was `top-eco-3` (444 cells, 0.97%, no clock
  net rerouted, port 1 inputs -217.7 ps) on the first pass's database.
- Mutants: the default draw catches 30 of 30. The second draw catches 28 of
  30; its survivors are 23 (the slice 0 arbiter's priority inverted, an order
  of two ports' beats that the interface leaves free) and 24 (its `random`
  runs draw the AXI and per-cycle stimulus from one generator at edges where
  both clocks rise, in an order the simulator chooses). Mutant 27 is caught
  in every short-reset round that holds a beat in spine 0's launch stage; no
  fault in spine 1's middle stage has been run (`runs/coverage.rst`).
- The top is not routed in place after its repair and slew stages
  (`wcb_top_SLEW_SWEEP` none): every sweep window of 5 to 20 cells leaves
  106 to 414 pins at risk of DRT-1231 on the top's routed database
  (`scripts/sweep_windows.py`), and a window of 58 cells took 28 GB on 8
  threads and about four hours (`top-route-17`).
- `make signoff` has not yet run in one working session. In build 18, from
  an empty build folder, the partition reached SIGNOFF PASS in about 2 hours
  45 minutes (every stage on 6 threads, sign-off on 5 cores), and the top's
  route was complete 5 hours 17 minutes after the start (about 75 minutes
  of it spent on the trials below and a second global route), with its
  repair, slew, final and sign-off stages still to run. The top's route gains little
  past 8 threads: its first pass took 37 minutes on 8 threads and 35 on 12
  (`top-route-18s`, `top-route-18`). Holding back more of the band's M2 to M4
  overflowed at global route (`top-grt-18b`), and passes at violations only
  after the first pass mended less per minute than the router's own second
  pass (`top-route-18s`), so both were left out (`runs/signoff_run_18.rst`).
  A route cut off by the end of a build goes on from its last saved pass:
  `make wcb_top_ROUTE_RESUME=build/flow/wcb_top/route_passes/RUN/drt_iterN.odb "wcb_top_ROUTE_SWEEP=SIZE OFFSET" route-top`.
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
| `make signoff` | every level to GDS with the ECO revision, the three sign-off runs, scan shift, flat timing, the four-state check, the target checks, the insertion figures and the hand-off views, in three phases (builds two at a time with the partition's sign-off beside the top's route; the top's two sign-off runs side by side with scan shift, flat timing and `test-xcheck`; the target checks, insertion figures and hand-off views), each phase's log in `build/signoff.phaseN.log`; takes hours |
| `make test-codec` | RS(10,8) codec units against a Python reference |
| `make test-xcheck` | four-state Icarus run: no control output of `wcb_top` unknown after reset |
| `make place-slice`, `make place-top` | flow to a placed database (`build/flow/LEVEL/placed.odb`) |
| `make cts-LEVEL`, `make grt-LEVEL`, `make route-LEVEL`, `make eco-LEVEL`, `make slew-LEVEL` | clock tree, global route, detailed route, timing repair on the routed database (`wcb_LEVEL_ECO`: the partition's full round; swaps, clock trim, hold buffers at an 8 ps margin and setup sizing at the top), slew repair on the repaired database's extraction with a route of the changed nets only |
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
