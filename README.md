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

*Routed `wcb_slice` of run `slice-route-11` (66.10 x 253.80 um), signal
layers M2 to M6: the nine register files stand in two columns against the
west and east edges around a central logic region of 42.5 um, the valid bank
heading the west column and the east column one slot lower.*

**Status: not signed off.** The RTL was frozen at commit `b9263ab`; three
changes followed, each on a failing test or a sign-off report (`15e4640`,
`e786c92`, and `0ded8af`: plain two-flop reset synchronizers with every
ready output gated by the registered reset of the logic behind it, and the
nine reset retiming registers kept apart; `runs/rtl_freeze.rst`). The
partition has been rebuilt on the revised floorplan and clock tree of
`doc/spec.rst`, and its detailed route now converges: no violation after ten
passes (`slice-route-11`). Its sign-off run on that build (`slice-final-11`,
flow of `1cd2787` with the partition's SDC of `1e48288`, recorded in
`runs/signoff.csv`) passes routing, DRC, LVS, IR, power, the function checks
and the die-area goal, and misses setup by 43.8 ps, hold by 27.2 ps, the
clock slew limit by 1.1 ps at three pins, 41 slew pins and the SDC's
clock driver (the SDC has since gone back to the specification's driver).
The top has been placed, given its revised tree and globally routed on the
revised partition's tree-stage views (`top-grt-9`); it has not been routed
in detail or signed off since the first full pass (`top-final-7`), whose
figures below still stand for the top. The figures come from the runs named
in the table, each a row of `runs/runs.csv` with a record in `runs/`.

![Routed top](doc/images/top_routed.png)

*`wcb_top` of run `top-final-7` (608.69 x 308.88 um), the first full pass:
eight partitions in a row under the band along the north edge that holds the
top's logic, and the port strip along the south edge.*

## Targets and measured results

Timing figures are at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup and 8 ps
hold uncertainty; hold is at FF. "Sign-off" figures are from the full
sign-off run of that level. The macro's view is typical only, so every figure
that rests on it is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sustained drain of one fed slice | 32.0 GB/s | 32.0 GB/s | sign-off `bench`, `slice-final-11`; top bench on `d0c674f` |
| bench runs | all pass | 14 of 14 (partition), 16 of 16 (top) | sign-off `bench`, `slice-final-11`; `signoff run signoff/wcb_top.toml --only lock,design,bench` on `d0c674f` (`runs/reset_synchronizers.rst`) |
| RTL coverage, lines / branches | 90% / 90% | 100% / 98.9% (top: 718 of 718, 265 of 268), 100% / 100% (partition) | sign-off `coverage` |
| mutants, all / control | 85% / 70% | 29 of 30 / 20 of 20 on both top draws; partition draw passes | sign-off `mutants`, `runs/coverage.rst` |
| gate-level simulation | all pass | 22 of 22 (partition, `slice-final-11`), 24 of 24 (top, `top-final-7`) | sign-off `gatesim` |
| partition setup at 1.0 GHz | 0 ps | -43.8 ps, 39 endpoints (enables of cloned clock gates) | sign-off `slack`, `slice-final-11` |
| partition hold at FF | 0 ps | -27.2 ps, 160 endpoints (scan inputs) | sign-off `slack`, `slice-final-11` |
| repair stage on the routed partition | | setup +18.4 ps, hold +2.0 ps, 555 nets rerouted, no clock net; 30 markers (21 shorts) on the new wires, so off | `slice-eco-4` |
| partition clock, own tree | window of 75 ps ending by 240 ps | 226.8 to 283.6 ps routed, 56.8 ps of skew (first pass: 342.9 to 475.6) | `slice-final-11`, `runs/slice_cts_10.rst` |
| top trunk to the partition pins | 300 to 320 ps | 391.1 to 414.3 ps at the tree stage (single-width trunk) | `top-cts-9` |
| top setup / hold | 0 ps | -143.3 ps / -75.0 ps at FF (first pass); -34.0 / -13.9 ps at global route of the revised top | sign-off `slack`, `top-final-7`; `top-grt-9` |
| insertion delay, flat | 595 ps | 903.4 ps at SS, derated (first pass); not measured on the revised build | `flat-5` |
| clock skew, flat | 100 ps | 152.5 ps at SS (first pass); not measured on the revised build | `flat-5` |
| partition clock slew at TT | 60 ps | 61.1 ps at 3 of 8,662 pins | sign-off `clocks`, `slice-final-11` |
| partition die area | 17,000 um2 | 16,775 um2 | sign-off `goals`, `slice-final-11` |
| top die area | 192,000 um2 | 188,020 um2 (608.69 x 308.88 um) | `target-check-4` |
| partition utilization | 52% | 52.0% after routing | `slice-final-11` |
| SLVT share | 32% of cells | 7.1% partition (`slice-final-11`), 5.4% top (`top-grt-9`) | flow figures |
| static IR drop | 1% partition, 2% top | 0.96% partition (`slice-final-11`); 1.87% top (`top-final-7`) | sign-off `ir` |
| detailed route | no violation | partition: 0 after 10 passes; top: 35,624 after one pass of the revised top (first pass: 36,484), 33,174 of them in the band | `slice-route-11`, `top-route-9`, `top-route-7` |
| DRC, LVS | clean | partition: clean; top: 11,873 markers and 1,185 shorts (first pass) | sign-off `drc`, `lvs`, `slice-final-11`, `top-final-7` |
| scan chains | all shift | 4 of 4 and 36 of 36 on the first pass's final netlists; new stitch: 4 of 4 on the tree netlist, 36 of 36 on the placed top | `scan-shift-3`, `runs/scan_stitch_4.rst` |
| power | | partition 82.5 mW on the workload at TT | sign-off `power`, `slice-final-11` |
| partition cells | about 30,074 synthesized | 37,199 after routing | `slice-final-11`, `doc/spec.rst` (Size) |
| top cells (own logic) | about 24,717 synthesized | 50,721 at global route (7,871 hold buffers) | `top-grt-9` |

`signoff/pending` lists every miss of the sign-off runs and of the project's
own checks, with its figure and cause.

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design
review with the revision's findings V1 to V7 (`doc/design_review.rst`), the
Murphi models, the RTL of both levels, the self-checking bench with its
reference model, the codec test and the four-state check, the constraints of
both modes, and the flow of every stage to GDS. The partition's revised
floorplan routes without a violation, and its sign-off passes routing, DRC,
LVS, IR, power, grid, structure, crossings, equivalence, macros, gate-level
simulation, bench, coverage, mutants and the die-area goal. Scan chains are
stitched within each clock gate's group, with a lockup latch where a top
chain changes clock (`runs/scan_stitch_4.rst`). The reset synchronizers are
plain chains (`runs/reset_synchronizers.rst`). The repair stage on a routed
database reroutes only the nets it changes and leaves every clock wire as it
is (`runs/eco_repair_1.rst`). CI (`.ci/run` on a clean clone) passed in
8.2 minutes on `e6638bc` and 7.1 minutes on `fc1125f`.

Open:

- Partition timing: setup -43.8 ps at the enables of cloned clock gates and
  hold -27.2 ps at FF on scan inputs. The repair stage meets both
  (`slice-eco-4`), but its route of the changed nets leaves 21 shorts, so it
  is off until that route lands clean.
- Partition clock: the tree's window is 56.8 ps wide but ends at 283.6 ps
  against 240 ps. The spine's double-width rule was not a legal width on M4
  to M6 (72 `Rect Only` markers, `slice-route-10b`); with double spacing
  alone the spine is slower. The partition was built with its clock pin
  driven by a `BUFx12f` in its SDC; the SDC is back on the specification's
  `BUFx2`, which then drives 125 um of spine, since the tree has no buffer at
  the pin. A trial with the layers' next legal widths (0.12 um on M4 and M5,
  0.16 um on M6) on that SDC reached its sinks at 297.9 to 357.0 ps and kept
  3 `Rect Only` markers (`slice-final-12`, `runs/slice_final_11.rst`).
- Slew: 41 pins over 320 ps in the partition, most at the test-enable pins of
  cloned clock gates; three clock pins at 61.1 ps at TT.
- The top: its single-width trunk reaches the partition pins at 391 to
  414 ps (`top-cts-9`), so its band and the `axi_clk` path moved with it;
  7,871 hold buffers. One pass of the router on it left 35,624 violations,
  33,174 in the band with no patch (`top-route-9`, by hand); spreading the
  band's cells (density 0.35) did not change that count after one pass, and
  the route is next run toward convergence, as the partition's was. No
  sign-off of the revised top yet (`runs/top_cts_9.rst`).
- Flat timing, scan shift on final netlists and the target checks have not
  been run on the revised build.
- Mutants: the default draw's survivor 4 (a bank's write enable held high)
  rewrites only bytes that the word already holds, and no test catches it
  (`runs/coverage.rst`).
- The ECO revision: `eco/mesh_port_move.tcl` moves `mesh1_*` to the east
  edge over the band in bit order on a copy of a routed top, with the
  revision's SDC as a patch (`eco/mesh_port_move.sdc.patch`). On the first
  pass's routed top (`top-eco-2`) it added 444 cells (0.97%), rerouted 777
  nets and no clock net, and left 8 markers on the new wires, but port 1's
  inputs miss the 500 ps budget by 217.6 ps (`runs/eco_repair_1.rst`). Make
  does not build the revision yet, and the hand-off views and release 1.0
  have not been started.

## Using the repository

Tools needed on the path: `signoff` (the project's sign-off command), Yosys
with `read_slang`, OpenROAD, OpenSTA (`sta`), Verilator, Icarus Verilog,
KLayout (GDS merge) and ImageMagick's `convert` (layout pictures), with the
ASAP7 platform at `$FLOW_HOME/platforms/asap7` (default `/opt/orfs/flow`).
`rumur` (Debian) is needed only for `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench with coverage and mutants, codec unit test, slice flow through placement with the floorplan check, and early sign-off runs of both levels, side by side |
| `make signoff` | every level to GDS, both sign-off runs, scan shift, flat timing and the target checks; takes hours |
| `make test-codec` | RS(10,8) codec units against a Python reference |
| `make test-xcheck` | four-state Icarus run: no control output of `wcb_top` unknown after reset |
| `make place-slice`, `make place-top` | flow to a placed database (`build/flow/LEVEL/placed.odb`) |
| `make cts-LEVEL`, `make grt-LEVEL`, `make route-LEVEL`, `make eco-LEVEL` | clock tree, global route, detailed route, timing repair on the routed database (off at both levels: `wcb_LEVEL_ECO`) |
| `make cell-kinds` | placed cells of both levels by kind |
| `make final-LEVEL` | fill, final database, DEF, netlists, SPEF and GDS |
| `make image-slice`, `make image-top`, `make image-routed` | layout pictures in `doc/images/` |
| `make views-slice` | the partition's abstract and its Liberty at each corner, one session a corner |
| `make handoff` | hand-off views of the base and the ECO revision of the top in `build/handoff/`: GDS, netlist, DEF, abstract, Liberty and SPEF at SS, TT and FF, and the SDC of each mode |
| `make test-scan` | scan shift through every chain of both levels on the final netlists |
| `make flat-timing` | both levels timed flat in `sta`, with the core clock's insertion delay and skew |
| `make check-targets` | utilization, outline, channels, SLVT share and the IR split |
| `make model` | Murphi models of the protocol and the slice pipeline (outside CI) |

`FLOW_THREADS` sets the threads of every OpenROAD stage (default 6); runs
repeat exactly only at a fixed count. `build/` may be a link to a cache
folder; every result is rebuilt from the committed files by the make targets
above, and a stage is redone when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and package, `slice/` the partition, `top/` the top level |
| `sim/` | behavioural models of the register-file macro and the clock-gate cell, for simulation |
| `tb/` | the self-checking top-level testbench and its reference model |
| `tests/` | codec unit test, four-state check, scan shift, smoke benches of each level, test inputs in `tests/cases/` |
| `constraints/` | SDC of each level for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `scripts/` | floorplan, scan and target checks, flat timing, layout picture |
| `model/` | Murphi models |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | specification, interfaces, integration notes (`doc/integration.rst`), design review, models |
| `runs/` | table of runs and a record of each deciding run |
