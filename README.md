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

![Placed partition](doc/images/slice_placed.png)

*Placed `wcb_slice` of run `slice-cts-7` (66.10 x 251.64 um): the nine
register files stand in two columns, the valid bank at the top of the west
column.*

**Status: not signed off.** The RTL is frozen at commit `b9263ab`
(`runs/rtl_freeze.rst`). Both levels are placed and have clock trees and a
global route at 1.0 GHz. The partition's detailed route did not converge,
and neither level has a GDS yet, so no full sign-off run has been made. The figures below come from the runs
named in the table, each of which is a row of `runs/runs.csv` with its
commit; the bench figures come from `signoff run --only
lock,design,bench` on `b9263ab` and the coverage and mutant figures from the
CI bench step on `d056cc1` (`runs/coverage.rst`).

![Top after its tree](doc/images/top_cts.png)

*`wcb_top` after its tree, run `top-cts-5` (608.69 x 306.72 um): eight
partitions in a row under the band along the north edge that holds the top's
logic, and the port strip along the south edge.*

## Targets and measured results

Timing figures are at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup and 8 ps
hold uncertainty, scan flops and clock gates; hold is at FF. No figure comes
from an extracted layout yet: they rest on placement or global-route
estimates. The macro's view is typical only, so every figure that rests on
it is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sustained drain of one fed slice | 32.0 GB/s | 32.0 GB/s | bench `+test=workload` |
| bench runs | all pass | 16 of 16 items | `signoff --only lock,design,bench` on `b9263ab` |
| RTL coverage, lines / branches | 90% / 90% | 100% / 98.9% | CI bench step, `runs/coverage.rst` |
| mutants, all / control | 85% / 70% | 29 of 30 / 19 of 20 | CI bench step, `runs/coverage.rst` |
| core clock, partition setup | 1.0 GHz | WNS +5.1 ps at global route, after repair | `slice-grt-7` |
| hold at FF, partition | 0 ps | +2.7 ps at global route, after repair | `slice-grt-7` |
| core clock, top setup | 1.0 GHz | +10.5 ps after the tree; -308.0 ps at global route, before repair | `top-cts-5`, `top-grt-5` |
| hold at FF, top | 0 ps | +5.0 ps after the tree; -53.2 ps at global route, before repair | `top-cts-5`, `top-grt-5` |
| insertion delay, flat | 595 ps | 803.8 ps at SS, derated (top tree, partition global route) | `flat-3`, `runs/flat_timing.rst` |
| clock skew, flat | 100 ps | 181.8 ps at SS (1% to 99% of sinks: 67.2 ps); 103.6 ps inside the partition after its tree | `flat-3`, `slice-cts-7` |
| flat setup / hold | 0 ps | +12.3 ps at SS / -26.5 ps at FF | `flat-3` |
| partition utilization | 52% | 51.47% after the tree | `target-check-2` |
| outline | about 2:1 | 608.69 x 306.72 um (1.985:1) | `target-check-2` |
| channels between partitions | 12 um | 9.94 um | `target-check-2` |
| SLVT share | 32% of cells | 7.78% partition, 9.35% top, 7.99% chip | `target-check-2` |
| global route overflow | none | partition 42 gcells after repair; top 20 gcells | `slice-grt-7`, `top-grt-5` |
| scan chains shift | all chains | 4 of 4 (partition), 36 of 36 (top) on tree netlists | `runs/scan_shift.rst` |
| static IR drop | 1% partition, 2% top | not run | |
| detailed route | no violation | not converged: 7,634 after the second pass | `slice-route-7` |
| DRC, LVS, antennas | clean | not run | |
| partition cells (ENTRIES 48) | about 26,000 | 35,482 after the tree (30,167 synthesized) | `slice-cts-7` |
| top cells (own logic) | about 15,000 | 45,231 after the tree (24,966 synthesized) | `top-cts-5` |

Run names are rows of `runs/runs.csv`; each deciding run has a record in
`runs/`. `signoff/pending` lists the misses of the project's own checks; rows
for the sign-off command's checks follow its full runs.

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design
review (`doc/design_review.rst`), Murphi models of the messages and of the
slice pipeline (`doc/models.rst`, `make model`), the RTL of both levels at
`ENTRIES` = 48 (frozen), the self-checking top bench with its reference model,
the codec unit test and the four-state check, the constraints of both modes,
and the flow scripts of every stage to GDS (`route`, `final` and the GDS merge
are written and the partition has run them up to detailed route). CI runs the
bench with coverage and mutants, the codec test, the partition flow through
placement with the floorplan and scan check, and early sign-off runs of both
levels. The project's own checks run: scan shift (`make test-scan`), flat
timing (`make flat-timing`) and the target checks (`make check-targets`), each
seen failing on a bad input.

Open, in the order the work will take them:

- Detailed routing of the partition did not converge (`slice-route-7`:
  23,850 violations after the router's first pass of 63 minutes, 7,634 after
  the second of 104 minutes, stopped during the third). The demand is vertical: the partition is 66 um wide,
  its banks are stacked in two columns, and only M3 and M5 run vertically
  below M6 (M3 66% used at global route). Extraction, GDS, the partition's
  final views and its full sign-off run follow a routed partition
  (`runs/slice_route_7.rst`).
- The top on the routed partition's views, its detailed route, GDS and full
  sign-off run. At global route the top's trunk fell onto the lower layers
  (31 to 80 ps a stage against about 19 ps estimated), the free and gated band
  trees came 135 ps apart, and the router's rounds against overflow looped on
  `GRT-0273` for 40 minutes (`runs/top_cts_grt_5.rst`).
- Clock: the flat insertion delay misses 595 ps by about 210 ps and the skew
  misses 100 ps (`flat-3`, on estimates). The trunk to the partition pins
  takes about 320 ps where the plan gives it 200 ps, the partition's own tree
  about 366 ps after balancing, and its global route adds to the late leaves
  (the latest sinks are the `entry_id` flops behind `u_entries.g_write[46]`).
- Flat hold misses at FF from the `ret*_tag` ports to the partitions'
  `return_index` flops: the ports' minimum input delay counts from the
  top register nearest the mean arrival, and the partitions' flops are clocked
  later (`flat-3`).
- The partition is 35,482 cells after its tree against the estimate of
  26,000, and the top's own logic 45,231 against 15,000, most of it hold and
  delay buffers. The synthesized counts are within the size limits of the
  sign-off configuration.
- CI time: the bench step with coverage and mutants takes 16 to 21 minutes
  on four cores, and `make ci` runs it beside the flow. Runs of `.ci/run` on
  clean clones passed in 23.7 minutes (`63497ea`) and 31 minutes (`fd70c6e`,
  at low priority), each beside an eight-thread detailed route; the aim is
  20 minutes.
- A second mutant draw (`--seed 2`) caught 25 of 30, one under the bar, with
  survivors that have no test yet (`runs/coverage.rst`). The default draw,
  which CI runs, passes.
- An assertion in `wcb_slice` on simultaneous read and write of one bank
  entry fires from a random start before reset acts, in runs that start from
  random register values.
- IR drop, DRC, LVS and antennas have not run on either level.
- Scan chains change clock gate 43 to 210 times a chain with no lockup latch,
  and top chain 35 changes between `clk` and `axi_clk` twice; shift hold then
  rests on the balanced trees and hold repair in shift mode
  (`runs/scan_shift.rst`).
- Synthesis merged the top's per-partition reset retiming registers into one
  (`u_reset_control.east_retime_n_reg` drives all eight partitions), which the
  RTL means to keep apart; the flat reset paths still pass at SS
  (`runs/flat_timing.rst`).
- The ECO revision (port 1 to the east edge, 500 ps mesh budgets) has not
  started. The top keeps its north-east corner free for it.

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
| `make cts-LEVEL`, `make grt-LEVEL`, `make route-LEVEL` | clock tree, global route, detailed route |
| `make final-LEVEL` | fill, final database, DEF, netlists, SPEF and GDS |
| `make image-slice`, `make image-top`, `make image-routed` | layout pictures in `doc/images/` |
| `make views-slice` | the partition's abstract and its Liberty at each corner, one session a corner |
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
| `doc/` | specification, interfaces, design review, models |
| `runs/` | table of runs and a record of each deciding run |
