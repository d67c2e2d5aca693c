Design review
=============

Before design work the plan was checked against the requirements by working
concrete cases through it by hand and by small calculations. Each fault that
could be shown with a failing case is kept below with its fix and the test or
run that covers it. Test names are the bench's runs (``+test=NAME``) and run
records are in ``runs/``. Later changes of the architecture were checked the
same way.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A flush of 64 partial entries with a DRAM round trip of about 100
       cycles puts about 50 merges in flight. With the valid word read only at
       lock time, each merging entry keeps 64 mask bits in flops (about 6,000
       cells that the size table did not hold).
     - serious
     - The valid bank is read again at the return's tag when each return beat
       is registered. The merge has priority on the read port.
     - ``+test=flush``: a slice full of partial entries with distinct masks, returns 200
       cycles late and out of order, merged bytes against the model. RTL
       assertion of the 8-cycle unlock bound.
   * - R2
     - With ``sched3_ready`` low for 200 cycles during a flush, drain select
       kept issuing read requests into a request path that holds about six,
       so requests were lost and their entries stayed locked.
     - serious
     - The west-edge request queue returns request credits to its slice.
       Select needs a request credit and a drain credit.
     - ``+test=flush`` holds ``sched3_ready`` low for 500 cycles. Every
       request appears exactly once and every line drains.
   * - R3
     - A poisoned codeword merged again with devices 2 and 5 marked decodes as
       two erasures, is logged as corrected and is re-encoded clean. With two
       marks RS(10,8) has no redundancy left.
     - serious
     - The limit is stated in the specification. ``TWO_MARK_COUNT`` counts
       two-mark decodes so software can scrub first. Only codewords that still
       hold bytes not written anew are poisoned.
     - ``+test=merge``: poison with one mark, merge again with marks 2 and 5
       and with marks 8 and 9, logged kind and count checked.
   * - R4
     - Entry 0 of slice 2 sends a read for line A, ``rst_n`` pulses, line B
       takes entry 0 and sends its own read with tag 0, and A's return then
       fills B's invalid bytes. Drain credits returned after the reset
       overfill the receiver.
     - serious
     - ``rst_n`` is shared with the schedulers and drain receivers, which drop
       outstanding returns and credits. Returns whose tag names no waiting
       entry are dropped and counted.
     - ``+test=resets``: core reset in mid-merge, an access in the first cycle
       after it, a stale return offered afterwards and counted.
   * - R5
     - With devices 3 and 6 marked, ``axi_rst_n`` alone cleared the map, so
       merges decoded without marks until software rewrote it.
     - serious
     - The registers live on ``clk`` under ``rst_n``. ``axi_rst_n`` clears
       only the channel logic.
     - ``+test=resets``: AXI reset alone in mid-traffic with two marks set.
       Merges keep correcting and an AXI access in the first cycle after the
       reset completes.
   * - R6
     - The second synchronizer flop asserts at edge n and the logic resets at
       edge n+1, so ``mesh0_ready`` is still 1 in cycle n and a beat offered
       then is lost.
     - serious
     - Ready outputs are forced low from the first synchronizer stage and rise
       only after the logic has left reset. This fix is replaced by V3's.
     - ``+test=resets``: assertion that valid and ready are never both high
       at a port while its logic is in reset, valid held across entry and exit.
   * - R7
     - A four-phase handshake at 2:1 carries one event per 4 cycles, and with
       ``axi_rst_n`` held low the acknowledge never came, so a merge waited
       past its 8-cycle bound.
     - serious
     - Each slice holds one pending event and counts drops. A merge never
       waits for the log. The register crossing is a toggle handshake whose
       levels are held until the next toggle.
     - ``+test=events``: log full and a burst of corrected lines. Logged plus
       lost events equal corrected lines, every unlock within 8 cycles.
   * - R8
     - With whole lines arriving at one beat per cycle, whole entries always
       outranked a timed-out partial line, and a flush never completed.
     - serious
     - Ranks are merged, then timed-out or flushed, then whole, then the
       watermark. A flush completes when every entry present at its request
       has drained.
     - ``+test=ordering``: whole lines streaming while a partial line times
       out. It drains within its bound and the flush completes.
   * - R9
     - 250 ps at the top plus 300 ps in the partition, with a tool-built tree
       over about 500 um of band and a clock gate driving 39 flops directly,
       came to 570 to 630 ps against 595 ps.
     - serious
     - Scripted trunks of SLVT ``BUFx12f`` at both levels, a leaf buffer after
       every clock gate, and a trial tree on the first floorplan. The split of
       the budget is replaced by V1's and V2's.
     - Trial clock trees at both levels (``runs/``), then the flat insertion
       and skew script on every routed run.
   * - R10
     - One synchronizer at the east pins could not reach 55,000 flops in one
       cycle (about 770 um to the far corner of slice 0).
     - serious
     - The core reset is retimed by one register at each partition's north
       edge, with a matching stage for the top's flops.
     - Flat timing of the reset paths at SS. ``+test=resets`` checks that all
       units leave reset in the same cycle.
   * - R11
     - About 1,221 nets cross the cut between slices 6 and 7, against about
       1,040 usable tracks in a 38 um band.
     - minor
     - The band is about 50 um high.
     - Global route of the top floorplan with overflow per layer in the band.
   * - R12
     - The one-cycle match is about 1.1 ns in RVT at SS.
     - minor
     - A head register of its own, clock gating of the tag registers from the
       allocate decision, SLVT on the path, and the SLVT share counted.
     - Placed timing of the match path at SS and the Vt count.
   * - R13
     - Six ingress credits covered less than the counted round trip of seven
       beats, giving 86% of one beat per cycle.
     - minor
     - The queue depth is the counted round trip plus one.
     - ``+test=ingress``: 2,000 beats into slice 0 at one beat per cycle.
   * - R14
     - Line L drains as write W, its next beat allocates a new partial entry
       that times out, and its read R follows W. A scheduler that serves reads
       first returns stale data.
     - minor
     - The interface requires the scheduler to serve a same-line read after
       the earlier write or forward its data.
     - ``+test=ordering`` with a scheduler that serves reads first and
       honours the rule.
   * - R15
     - Two equal marks make the erasure solve divide by zero, and codes 10 to
       15 name no device.
     - minor
     - Equal marks decode as one mark and codes above 9 as no mark.
     - ``+test=merge``: both marks 3 with an error on device 3, and a mark
       of 12.

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An entry holds new bytes 0 to 3 and codeword 0 returns with two bad
       devices. If the merge set the valid bits of the bytes it filled, the
       drain could no longer tell which codewords must be poisoned, and a
       later write of bytes 4 to 7 could not make the codeword good again.
     - serious
     - The merge leaves the valid bank unchanged. Each entry keeps a merged
       flag and eight decode-failed flags, and the drain poisons a flagged
       codeword whose eight valid bits are not all set.
     - ``+test=merge``: uncorrectable half, later beats completing one
       codeword and not another.
   * - S2
     - Four beats of 16 enabled bytes fill a line, so select does not know it
       is full. It times out with no drain credit, is read, found full and
       drained without a credit.
     - serious
     - Select needs a drain credit for every entry. A line found partial at
       its read gives the credit back.
     - ``+test=basic``: a line filled by partial beats while drain credits
       are held at zero.
   * - S3
     - A read is accepted on ``axi_clk`` and ``rst_n`` falls before the core
       answers. The channel logic waits for a response that never comes and
       the master hangs.
     - serious
     - While the core logic is in reset, the channel logic answers every
       accepted access with SLVERR and takes no new one.
     - ``+test=resets``: core reset alone with an AXI read and write pending.
   * - S4
     - The plan did not say how many drain credits a slice holds after reset,
       so the slice and the receiver could disagree, and early credit pulses
       could be lost while the slice was still in reset.
     - minor
     - The slice holds 8 drain credits after reset, one for each line buffer
       of the receiver, and the receiver pulses a credit only for a line that
       it has freed since.
     - ``+test=resets``: drain after a core reset with the receiver's buffers
       counted.

Findings on the revision after the first full build
---------------------------------------------------

The first full build of both levels (runs ``slice-final-9`` and
``top-final-7``, both SIGNOFF FAIL) led to a revision of the partition
floorplan, the clock budget, the ``axi_clk`` tree, the reset synchronizers and
the repair of a routed database. The revision was checked by reading and
calculation against the requirements, the plan and the figures of that build,
and fixed as below before the specification took it up. The last column names
the runs made so far, and a finding stays open until its run meets the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - With trunk arrivals of 305 and 320 ps and partition sinks anywhere
       from 150 to 240 ps, flops see 455 to 560 ps, a skew of 105 ps plain
       and 110 ps derated against 100 ps. Band registers on taps at the
       partition pins' latency plus their own leaf trees arrive near 410 ps,
       about 150 ps early.
     - serious
     - Every flop and macro clock pin of the partition lies in one window of
       at most 75 ps that ends by 240 ps. The trunk reaches every partition
       pin at 300 to 320 ps, within 15 ps. The top's registers hang on
       branches whose latency falls in the same flat window, and port
       registers stay within 50 ps of the mean arrival.
     - Open. The partition's routed tree spans 226.8 to 283.6 ps, a window
       of 56.8 ps that ends 43.6 ps late (``slice-final-11``), and the top's
       trunk reaches the partition pins at 391.1 to 414.3 ps at the tree
       stage (``top-cts-9``). ``make flat-timing`` has not been run on the
       revised build.
   * - V2
     - A clock pin at the middle of the partition's west edge needs a drop of
       about 139 um from the band down the channel on M7, about 58 ps at the
       trunk's 0.46 ps/um, and shortens the spine by only about 92 um. The
       spine already has SLVT ``BUFx12f`` with a double-width rule, and most of
       the partition's 343 to 476 ps (``slice-final-9``) lies below the taps,
       in clock gates and gated leaves that span up to 182 um.
     - serious
     - The clock pin stays at the middle of the north edge. The spine gets
       more taps, and clock gates are cloned by region so that no gated leaf
       spans more than about 40 um.
     - Run: the latest sink of ``slice-final-9`` read stage by stage, and
       trial trees a to e (``runs/slice_cts_10.rst``). Gates are cloned into
       leaves of at most 32 flops within 40 um (widest 40.0 um), and the
       latest sink fell from 475.6 to 283.6 ps (``slice-final-11``), still
       over the window's end (V1).
   * - V3
     - Asserting the last synchronizer stage asynchronously, as a cure for
       R6, lets ``mesh0_ready`` fall anywhere in the cycle when ``rst_n``
       falls 30 ps before an edge. That is outside its 400 ps output budget,
       toward a mesh stop that is not in reset and can then disagree with
       itself about the handshake.
     - serious
     - Plain two-flop synchronizers. Each ready output is gated by the
       registered reset that resets the logic behind it
       (``ready = ready_q & reset_released``), so it is low in exactly the
       cycles in which that logic is in reset and changes only on a clock
       edge.
     - Partly run: ``+test=resets`` and the rest of the bench pass 16 of 16
       on ``d0c674f`` (``runs/reset_synchronizers.rst``). Open: gate-level
       simulation and the crossings check on a built top.
   * - V4
     - The incremental repair first written for the routed database was the
       sequence that had already failed: it stopped with RSZ-0074, or a fresh
       global route of every net sent the detailed router over the whole
       partition again (868,201 violations at 30% of a pass). The router also
       moves neighbours and clock trunks whatever their wire type, which in
       the ECO would change the frozen tree's insertion delay.
     - serious
     - Setup is repaired first by threshold swaps, which need no new route.
       Further repair uses the incremental round of the sign-off tool's help
       on closing, with fillers removed. Where clock wires must not move, the
       changed nets are routed in a scratch session from the DEF with every
       other net held as special wiring, and spliced back.
     - Partly run: on the partition the stage reroutes exactly the nets it
       changes and no clock net (``slice-eco-3``, ``slice-eco-4``), but its
       route of them left 30 markers, 21 of them shorts, on the clean route
       of ``slice-route-11``, so it is off. Open: the top and the ECO.
   * - V5
     - With both macro columns starting on one row, 416 macro pins stand
       beside the upper slab, which held the worst bin of ``slice-route-9``
       (1,125 markers in 6 x 10 um).
     - minor
     - The east column starts one slot lower, so the slab beside the valid
       bank has pins on one side only and the free slot above the east column
       is open floor.
     - Closed: the first floorplan left 30 gcells over at global route
       (``slice-grt-9``) and 11,729 violations after two router passes; the
       revised one none after its final global route (``slice-grt-10``) and
       none after ten router passes (``slice-route-11``).
   * - V6
     - The central region was given as 45 um. 66.10 um less two 0.432 um
       margins, two 8.36 um macros and two 3 um keep-outs leaves about
       42.5 um.
     - minor
     - Corrected in the specification's floorplan.
     - Closed: the rows between the keep-outs of the revised floorplan run
       from 11.83 to 54.00 um, 42.2 um (``slice-cts-10``).
   * - V7
     - Copying the ``clk`` trunk stage for stage for ``axi_clk`` puts about
       700 um of double-width wire on the band's crowded horizontal layers
       and matches only the trunk. The first build's ``axi_clk`` chain of 29
       buffers (173 to 762 ps, ``top-cts-7``) matched ``clk`` at SS only, and
       hold from ``axi_clk`` to ``clk`` registers failed by 75 ps at FF on
       3,277 endpoints (``top-final-7``).
     - minor
     - The register block's ``clk`` and ``axi_clk`` registers stand together
       and take their clocks from neighbouring taps with like leaf trees of
       the same cells and layers. The specification allows at most 20 ps
       between the two arrivals at FF and 30 ps at SS.
     - Open: the top's tree reports ``axi_clk`` 24.8 to 37.3 ps ahead of
       ``clk`` at FF and 52.6 to 74.9 ps at SS (``top-cts-9``), over both
       limits; the crossing paths' hold has not been signed off.

Findings on the clock trees as built
------------------------------------

The partition's tree gained a root buffer at its pin, gates of ``ICGx2`` in
SLVT and two leaf buffers for a group of more than 16 flops, and its routed
database a full repair round; the top's tree is balanced again on global-route
parasitics inside its tree stage. That changed plan was checked in the same
way, with timing read on the tree-stage databases of ``slice-cts-14`` and the
top built on ``slice-cts-13``'s views (placement estimate, SS plain unless
named).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - Ref.
     - Failing case
     - Severity
     - Fix
     - Test or run, status
   * - W1
     - The split of the flat budget fails at both levels. The partition's
       sinks lie at 228.4 to 267.8 ps, and 204.7 to 265.6 ps with every delay
       buffer removed, so half its flops are past 240 ps before balancing;
       174 ps are spent before the taps, mostly in wire. The trunk reaches the
       partition pins at 339.0 to 341.1 ps. Partition flops then sit at 567.4
       to 608.9 ps flat, over 565 ps even with the trunk at 320 ps.
     - serious
     - Lower the resistance of the spine, centre, quarter and trunk wires with
       the layers' legal widths (0.12 um on M5, 0.16 um on M6 and M7, keeping
       off M4, where ``slice-route-12`` left 3 markers), estimate those nets
       with that wire, prove it on an extracted trial and split the budget
       again from measured figures.
     - Open: ``make flat-timing`` on the routed databases.
   * - W2
     - The register block's ``clk`` registers arrive at 520.6 to 532.7 ps
       and its ``axi_clk`` registers at 519.4 to 528.7 ps, while the band's
       branches arrive at 577.5 to 629.5 ps and the earliest partition flop at
       567.4 ps, so flat skew reads 108.9 ps. The global-route rounds leave
       the register block out.
     - serious
     - Bring both register-block roots into the global-route rounds with the
       same stage, the ``axi_clk`` stage following the ``clk`` one, and
       report the block's offset from the flat window.
     - Partly met: the top's repair stage brings the register block's
       ``clk`` side to the band's mean on the extracted route and its
       ``axi_clk`` side to the ``clk`` side (W5); open in the tree stage and
       the global-route rounds.
   * - W3
     - The head gate has 21 clones over 190 um on one enable net, reached
       through three ``BUFx16f`` in 192 ps, while each clone's clock pin is at
       186.7 ps against 287.6 ps at the launching flop:
       ``u_match.u_head_gate.u_icg_clone143/ENA`` at -14.1 ps
       (``slice-grt-14``), -43.8 ps on 39 clone enables in
       ``slice-final-11``.
     - serious
     - Build each cloned gate's enable fan-out as a balanced SLVT tree, or
       give each region its own enable buffer, and report every enable's
       gating-check slack at the tree stage.
     - Partly met: the full repair round's threshold swaps met these paths
       (+11.6 ps, ``slice-eco-5``); the tree does not yet.
   * - W4
     - With the ECO revision's 500 ps budgets on the base tree, ``mesh0_valid``
       misses by 64.6 ps and ``mesh1_valid`` by 79.6 ps at the beat gates'
       enables (400 ps: +35.4 and +20.4 ps), before any pin moves. The gate's
       clock pin is 200 ps ahead of the reference, the ``ICGx1`` in RVT needs
       92.7 ps of setup, and three hold buffers add 73.5 ps. The ECO may change
       neither the tree nor the RTL, and port 0 does not move.
     - serious
     - Fix it in the base: the top's gates on ``ICGx2`` in SLVT, the beat
       gates cloned by region one leaf above their registers, and the base
       timed against the revision's SDC at every stage.
     - Fixed in the base's tree stage (``flow/wcb_top/cts.tcl``): every top
       gate takes ``ICGx2`` in SLVT, each band gate is cloned by region into
       groups of at most 32 registers within 40 um (386 clones), and the
       tree stage repairs against the revision's SDC. On ``top-cts-12``'s
       estimate with 500 ps budgets: ``mesh0`` inputs +34.8 ps, ``mesh1``
       inputs +15.9 ps (at a beat gate clone's enable), ready outputs +66.8
       and +39.4 ps. Open: not yet read on a routed base or the revision.
   * - W5
     - The ``axi_clk`` stage is chosen on a route that does not last: the chosen
       stage read -34.0 ps at SS and -17.4 ps at FF, and -4.7 and +6.7 ps
       after one more global route of the same placement (``top-cts-8`` to
       ``top-grt-8``: -8.2 and +4.6 ps to -58.2 and -39.6 ps).
     - moderate
     - Trim the stage on the extracted route by a flavour swap of the same
       cell, and route both register-block clock paths on the same layers
       and rule.
     - Partly met: the repair stage trims both register-block roots on the
       extracted route with chains of delay cells measured in place
       (``flow/wcb_top/clock_trim.tcl``). On ``top-route-11`` the ``clk``
       side went from 584.7 to 687.6 ps against the band's 678.4 ps (SS), and
       ``axi_clk`` minus ``clk`` from -82.8 / -61.0 to +2.1 / -11.9 ps
       (SS / FF). The layers and rule are not yet the same.
   * - W6
     - The band tracks the partitions at SS only: at equal SS arrival it is
       about 23 ps early at FF, since 50 of its 102 stages are LVT or RVT
       delay cells, and 2,220 of the 2,560 return data pins then fail hold at
       FF before repair.
     - moderate
     - Take band stages from SLVT cells and balance at both corners.
     - Open.
   * - W7
     - A top register clock pin reads 60.7 ps at TT on the estimate
       (``u_reset_control.core_sync_n_reg``), with more at 59.6 to 60 ps; the
       partition's routed misses started from estimates under 60 ps.
     - moderate
     - Build the top's leaf trees as the partition's: at most 16 sinks a leaf
       buffer within 30 to 36 um.
     - Open: top sign-off ``clocks``.
   * - W8
     - The top's routed database has no repair (``wcb_top_ECO`` 0), while the
       partition's needed 28.6 ps of setup and 6.0 ps of hold repaired
       (``slice-eco-5``) and the top carries about 9,200 hold buffers at a
       3 to 5 ps margin.
     - moderate
     - Run a repair round on the top's routed database.
     - Partly met: the top's repair stage makes threshold swaps and the
       clock trim (``FLOW_ECO`` 4); on ``top-route-11`` the swaps alone took
       setup from -105.1 to +5.3 ps. The resizer's hold and slew repair
       changed 4,730 nets there, which neither the scratch session (1,235
       violations after six passes) nor an incremental route in the stage's
       session (first pass over the whole block) routed in reasonable time:
       open, for the full round (``FLOW_ECO`` 2, about two hours).
   * - W9
     - The partition's balancer counts 14 ps a ``BUFx2`` SLVT delay buffer;
       in place they take 15.6 to 29.3 ps (median 20.1), and 172 of the 183
       sinks more than 5 ps past the target sit behind delay buffers.
     - minor
     - Measure the stage in place, as the top's balancer does, and let the
       second round remove buffers.
     - Open.
   * - W10
     - The partition's views take an ideal edge at ``clk``, while the top
       drives the pin with 48 to 52 ps of slew at SS; the root buffer then
       takes about 28.1 ps against 21.5, so the top misses about 7 ps of the
       partition's latency and is optimistic on hold into it.
     - minor
     - Write the views with the top's pin slew on ``clk`` for each corner.
     - Open.
   * - W11
     - Chains follow the tree builder's curve within a gate's group, but the
       leaves come from bisection: 3,127 of 8,650 chain links cross leaves
       (up to 19.8 ps at FF), and 128 of the 324 flop-to-flop hold misses
       before repair are scan inputs.
     - minor
     - Order each group by the same bisection that builds the leaves.
     - Open.
   * - W12
     - The register files are balanced 15 ps ahead at SS only; at FF one
       bank's write clock arrives 22.8 ps after its writing flop, and its
       input hold reads -16.0 ps before repair.
     - minor
     - Set the register files' offset at both corners.
     - Open: repaired by hold buffers today.
   * - W13
     - The top's database holds two masters named ``wcb_slice``: the
       tree-stage abstract, read from the floorplan on, and the routed
       abstract that the route stage moves the partitions to. A reader that
       looks the master up by name gets the first, whose implant obstructions
       end 0.43 um inside the edge against 0.04 um (sign-off ``macros``
       on ``top-final-11``: 12 differences).
     - moderate
     - Write the tree stage's abstract with fillers in place, and take every
       whole-block obstruction to the outline (``flow/abstract_lef.tcl``), so
       that both abstracts are the same file.
     - Fixed: the two abstracts of ``slice-final-15`` are identical; the top
       is placed on it from ``top-place-12``.
   * - W14
     - The tree builder copies a clock buffer that is both a sink of one
       listed net and the root of another (``clk_free_7`` into
       ``clone_1_clk_free_7``) and leaves the copy's input open: two
       registers unclocked, among them the core reset synchronizer's first
       stage, so sign-off ``crossings``, ``structure`` and the workload
       (power, IR) fail on ``top-final-11``, and the scan trace stops.
     - serious
     - Merge each such copy back into its original after the tree, keep the
       resizer's gate cloning out of the tree stage's repair, and stop the
       stage on any buffer or gate with an open input.
     - Fixed in ``flow/wcb_top/cts.tcl``: the check stopped the first run
       of ``top-cts-12``; the second merged one copy back.

Points that were checked and hold: the widest partition leaf is 35.9 um with
at most 32 flops and clock pins at 34.4 ps at TT on the estimate; the root
buffer gives the specification's ``BUFx2`` one input (10.5 ps); the partition
window is 41.3 ps wide; the trunk's pins lie within 2.2 ps of each other;
registers on port paths lie within 50 ps of the mean at both levels;
``axi_clk`` against ``clk`` at the tree stage is within both limits; the top
chain's one lockup latch suffices; the ECO's disturbed count on ``top-eco-3``
(444 cells, 0.97%) and its untouched clock nets meet the revision's rules.
