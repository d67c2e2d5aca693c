Build 19: the top's register-port mends, both levels from an empty build folder (slice-final-23, top-grt-19b)
================================================================================================================

The build folder of build 18 was lost with its machine, so build 19 started
from an empty folder on a new one (15 cores, 47 GB). It carries the fourth
RTL change after the freeze (``d8f2676``, ``runs/rtl_freeze.rst``):
``HIGH_WATERMARK`` resets to ``ENTRIES`` - 8 = 40 instead of 56, and the
register port's ``RVALID`` and ``BVALID`` are closed by the channel logic's
registered reset. Figures are at SS unless named.

RTL change and bench
--------------------

Two bench cases were added before the mend and run on Verilator against the
RTL before and after it (the bench's own binary, ``+test=registers +seed=9``
and ``+test=resets +seed=7``):

- ``case_watermark_at_reset`` (60 partial lines into slice 2 with
  ``AGE_PERIOD`` 0 and ``CONTROL`` at its reset value, then a whole line to
  slice 3). Before: port 1 held with 59 of 62 beats taken and no read in
  3,000 cycles, and ``CONTROL`` read 0x38. After: port 1 through in 163
  cycles with 27 reads.
- ``case_response_across_axi_reset`` (an R and then a B response held by the
  master across an ``axi_rst_n`` that one edge samples, the master raising
  its ready in its first cycle out of reset). Before: 6 checks failed, first
  ``AXI response valid in the channel's reset``, then ``AXI R with no read
  outstanding``. After: passes.

A monitor of the bench now also checks, in every run, that both response
valids are low wherever the channel logic is in reset. All 12 bench runs
pass on the new RTL (about 14 s together). ``make ci-bench`` on ``d8f2676``:
bench 16 of 16, lines 100% (718 of 718), branches 98.9% (265 of 268),
mutants 30 of 30 and 20 of 20 on the default draw. ``make test-xcheck``
passes, and fails before reset as it must; ``make signoff`` now runs it in
its second phase.

The package constant is read only by the top's register block. The
partition synthesized from the new package is the same netlist byte for byte
(``cmp`` of ``synth.v``), so the partition's layout is unchanged by the RTL
change.

Partition
---------

Every stage ran in make on 6 threads beside the top's stages
(``slice-cts-23`` to ``slice-final-23``) and repeats build 18's figures: the
route converged in 8 passes in 44 minutes 47 seconds::

   17,616  3,671  3,161  236  6  3  3  0      violations after each pass

The repair stage's full round took setup from -80.9 to +11.7 ps and hold at
FF from -7.0 to +11.0 ps (233 swaps, 2,083 changed cells, 36,513 signal nets
routed again, 3,247 s). The slew stage found no pin over the limit. The final
stage gives sinks at 237.9 to 295.5 ps (skew 57.6 ps) and 39,248 cells, the
figures of ``slice-final-22``.

The partition's sign-off run on ``slice-final-23`` (``signoff run
signoff/wcb_slice.toml -j 5 --record``, about 37 minutes beside the top's
route) gives ``SIGNOFF PASS wcb_slice: 28 passed``, with setup +11.7 ps, hold
+1.8 ps at FF (input ``feed_be[6]``), worst slew 313.1 ps, clock slew 49.7 ps
at TT, skew 49.7 ps and IR drop 0.96%, the figures of ``slice-final-22``.
Two recorded figures moved with the RTL change, which the partition's bench
runs at the top's registers: ``bench_cycles`` 6,577 to 6,547, since the
workload's slices now drain from 40 entries on, and the workload's power
84.15 to 84.19 mW (``runs/signoff.csv``).

Top: global route
-----------------

The top's tree (``top-cts-19``) has 48,659 cells with 9,285 hold buffers,
partition pins at 358.7 to 360.3 ps and the band at 552.6 to 646.9 ps; its
worst setup path runs from the input ``sched5_ready`` to ``sched5_tag[2]``
(-58.4 ps), whose register is clocked 85 ps before the reference latency.

Its first global route (``top-grt-19``) left no overflow (1,152,363 um), so
the stage repaired in the router's incremental mode, as it was set to do
since ``top-grt-11``. ``repair_design`` passed, but ``repair_timing`` stopped
in its first iteration::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (102, 499) usage=65535 limit=3400

A usage of 65535 is a 16-bit count run below zero in the incremental router,
not a real demand. Build 18's first route had left 6 gcells of overflow, so
its repair had taken the other branch: a fresh route of the whole top after
each repair round, which led to a detailed route with no violation
(``top-route-18``). The top now always takes that branch
(``grt_repair_incremental 0`` in ``flow/wcb_top/grt_layers.tcl``, ``f320e58``).
The partition never took the incremental branch; its stage, run again on its
tree database with the changed ``flow/grt.tcl``, writes the same
``grt.odb`` byte for byte, so its later stages stand.

Repaired on a fresh route (``top-grt-19b``): 49,938 cells, no overflow
(1,159,087 um), setup -35.4 ps on the same ``sched5_ready`` path, hold
-15.8 ps at FF from ``u_axil_channel.write_data[4]_reg`` (``axi_clk``, clock at
349.7 ps) to ``age_period[4]_reg`` (``clk``, 430.6 ps): the register block's
clock arrives 81 ps after the channel's, which the repair stage's clock trim
(``flow/wcb_top/clock_trim.tcl``) is there to close. Build 18 stood at
-3.4 ps and -2.8 ps at this point; the tree and the placement differ from
build 18's on the changed RTL.

Top: detailed route
-------------------

The route of ``top-grt-19b`` ran in make on 8 threads beside the
partition's stages and sign-off run, every pass saved
(``build/flow/wcb_top/route_passes/``)::

   27,806  4,340  2,687  322  155  130  113  42  8  8  8  0   violations after each pass
   41      59     39     21   12   10   10   8   13 8  8  11  minutes

After its first three passes it stood well below build 18's route (30,162,
7,195 and 5,376 after the same passes on 12 threads), then slowed: the last
eight violations (on M4, M6 and M7: three shorts on M6 and M7, one on M4,
one M4 spacing and two M7 end-of-line keep-outs) stood through three passes
of the router's stubborn-tile schedule before the twelfth pass cleared them.
The route took 3 hours 59 minutes from the global route's database and
reads setup -35.5 ps and hold -17.1 ps at FF on the global route's estimate,
with no router marker.

Top: repair stage
-----------------

The repair stage (``top-eco-19``, ``FLOW_ECO`` 4, 12 threads, 775 s) left the
top worse than build 18's did. On its extraction, setup at SS went from
-77.1 to -50.3 ps (still ``sched5_ready`` to ``sched5_tag[2]``), hold at FF
from -6.8 to -14.5 ps and hold at SS from +14.3 to -43.2 ps. The register
block's clock trim moved the ``clk`` side from 556.1 to 638.0 ps and the
``axi_clk`` side from 512.6 to 636.9 ps at SS, against a band at 615.3 ps,
so the two sides, 43.5 ps apart before, moved by 81.9 and 124.3 ps. The
worst hold path at FF runs across them, from ``response_data[8]_reg``
(``clk``) to ``s_axil_rdata[8]_reg`` (``axi_clk``). With 973
endpoints under the hold margin the stage added no hold buffer, by design.
The paths were not read further in this build. The slew, final and
sign-off stages have not run.
