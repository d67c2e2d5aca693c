run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
slice-synth-e64,2026-12-20,synth,,,,,,7483,"ENTRIES 64: 32,615 cells (9,576 flops, 146 clock gates, 9 macros), slow corner"
slice-synth-e56,2026-12-20,synth,,,,,,7158,"ENTRIES 56: 30,655 cells"
slice-synth-e48,2026-12-20,synth,,,,,,6828,"ENTRIES 48: 28,532 cells"
slice-place-1,2026-12-20,cts,10.7,0.0,-50.4,,,7497,"RTL f056741 + working tree; placed (ideal clocks) WNS +20.6 TNS 0 hold -7.4 util 54.0% 34,885 cells SLVT 4.7%; trial tree insertion 302-426 ps (mean 375) skew 124 ps; 5,811 hold buffers, 46,208 cells, util 60.1%"
slice-place-2,2026-12-20,cts,11.4,0.0,3.7,,,9168,"RTL 44cb470 + working tree; placed (ideal clocks) WNS +23.2 hold -2.8 util 53.8% 35,740 cells SLVT 4.1%; chains grouped by clock net, register files a level early, hold margin 5 ps: 445 hold buffers; insertion 352-508 ps (mean 386) skew 157 ps; 40,036 cells, util 56.8%, SLVT 7.1%; match path +18.4 ps"
top-synth-1,2026-12-20,synth,,,,,,4301,"wcb_top with wcb_slice as a black box (RTL 232eb3a): 24,717 cells with the 8 partitions, 10,008 flops, 120 clock gates; estimate 15,000"
top-place-1,2026-12-20,placed,21.9,0.0,0.7,,,6584,"RTL 232eb3a, partitions by slice-place-2 views; outline 601.78 x 306.72 um, band 50.76 um; 35,261 top cells, band and channels 12.6% full, SLVT 2.8%; first try failed legalization (414 cells) under a half-density blockage at the north-east corner"
top-cts-1,2026-12-20,cts,-285.6,-1155.7,-64.2,,,7608,"scripted trunk: partition pins 324-372 ps (split 200); band balanced to pin mean + 386 ps = 705 ps (limit 595); axi_clk tree 69 ps; 10,053 hold buffers; worst setup at request-queue clock-gate enables"
slice-synth-e48b,2026-12-20,synth,,,,,,6990,"RTL 041c757 (ENTRIES 48 as set from slice-synth-e48): 30,167 cells, 8,662 flops, 115 clock gates"
slice-place-3,2026-12-20,cts,11.0,0.0,4.4,,,8492,"ENTRIES 48; outline 62.64 x 240.84 um; placed WNS +27.5 util 53.9% 31,767 cells SLVT 3.8%; scripted spine with balanced leaf trees: insertion 279-392 ps (mean 329, flops p1-p99 283-373, macros 298-329) skew 114 ps; 3,940 hold buffers; 36,784 cells util 57.3% SLVT 6.2%; match path +157 ps"
slice-grt-1,2026-12-20,grt,-35.0,-426.1,-33.1,1498,,8492,"global route of slice-place-3 to M6 with 25% kept back: overflow M3 604 and M5 854 gcells at y 140-180 um (top of the macro stack), M2 1, M4 19, M6 20"
top-grt-1,2026-12-20,grt,-608.5,-78348.3,-190.8,49705,,7608,"global route of top-cts-1 to M7: overflow M2 44,011, M4 5,640, M3 42, M5 10, M6 2, M7 0, in the channels and over the partitions, none in the band; M7 0.9% used"
top-place-2,2026-12-20,placed,29.5,0.0,-36.4,,,6189,"RTL 041c757, partitions by slice-place-3 views (48 entries); outline 581.04 x 295.92 um; rows beside the partitions removed (east end kept); 35,094 top cells; band 12.3% full; SLVT 2.9%; floorplan check passes"
top-cts-2,2026-12-20,cts,-203.8,-482.7,-6.3,,,6971,"trunk to partition pins 297-330 ps (split 200); band balanced to pins plus 329 ps = 633 ps (limit 595); band flops 409-742 ps; 47 delay and 6,881 hold buffers; worst setup at request-queue clock-gate enables"
top-grt-2,2026-12-20,grt,-311.1,-41753.4,-117.8,73,,6971,"M2 7, M3 25, M4 34, M5 7, M6 0, M7 0 (M7 1.4% used); none in the band, 39 of 39 overflow markers beside the partitions"
target-check-1,2026-12-20,check,,,,,,,"make check-targets TARGETS_STAGE=cts on slice-place-3 and top-cts-2: partition utilization 57.33% FAIL (52 +- 1; placed 53.89%); SLVT partition 6.18%, top 5.71%, chip 6.12% (partition x8); outline 581.04 x 295.92 um (1.964); widest channel 9.94 um; IR split FAIL, no ir_drop_pct in either report"
slice-cts-7,2026-12-21,cts,10.1,0.0,5.0,,,8412,"RTL b9263ab; outline 66.10 x 251.64 um, density 0.55; placed WNS +31.0 util 48.9% 31,713 cells; wide leaves split (135 buffers), every register balanced to the 90th percentile (402 delay buffers): insertion 310-414 ps (mean 366) skew 103.6 ps; 35,482 cells util 51.5% SLVT 7.8%"
slice-grt-7,2026-12-21,grt,5.1,0.0,2.7,42,,8438,"global route of slice-cts-7, M2-M3 25% and M4-M6 10% kept back: no overflow on the first pass (M3 66% used); hold -46.4 ps (136 endpoints) repaired with 267 buffers; 42 gcells after repair; run 6 before the fixes: hold -175.8 ps at a gated leaf of 182 um with 586 ps of slew"
top-cts-5,2026-12-21,cts,10.5,0.0,5.0,,,7145,"RTL b9263ab, partition views of slice-cts-7 (tree stage); trunk to partition pins 319-325 ps; every gated tree balanced to pins plus 366 ps = 688 ps (1,787 delay buffers, 6,481 hold buffers); top flops mean 707 ps; axi_clk chain of 29 buffers 178 -> 765 ps; 45,231 top cells SLVT 9.4%"
top-grt-5,2026-12-21,grt,-308.0,,-53.2,20,,7145,"global route of top-cts-5 in a separate session with 3 rounds (the flow's 10 rounds looped on GRT-0273 for 40 minutes and were stopped): M2 5, M3 8, M4 6, M5 1; worst setup a feed register, 135 ps of skew between free and gated band trees and a trunk on the lower layers; no repair run"
target-check-2,2026-12-21,check,,,,,,,"make check-targets TARGETS_STAGE=cts on slice-cts-7 and top-cts-5: partition utilization 51.47% PASS (52 +- 1); outline 608.69 x 306.72 um (1.985) PASS; widest channel 9.94 um PASS; SLVT partition 7.78%, top 9.35%, chip 7.99% (329,087 cells, partition x8) PASS; IR split FAIL, no sign-off report of either level"
flat-3,2026-12-21,flat,12.3,0.0,-26.5,,,,"make flat-timing on top-cts-5 (placement estimate) and slice-grt-7 (global-route estimate): func SS setup +12.3 hold -15.4, func FF hold -26.5 (ret*_tag ports to return_index flops); clk insertion 622.0-803.8 ps at SS, skew 181.8 (p1-p99 67.2); reset paths pass; runs/flat_timing.rst"
slice-route-7,2026-12-21,route,,,,,7634,8438,"detailed route of slice-grt-7 on 8 threads: iteration 0 took 63 min and left 23,850 violations (EOL keep-out M2 4,734, metal spacing M3 2,112, shorts M2 1,543); iteration 1 took 104 min and left 7,634; stopped in iteration 2 at 40% with 7,157; 456,341 um of wire, 192,607 on M3; not converged"
slice-grt-7b,2026-12-21,grt,,,,,,8438,"global route of slice-cts-7 in a separate session with 40% of M2 and M3 held back: overflow after every round and the router's loop of non-default rules; stopped after 20 min"
top-grt-5b,2026-12-21,grt,-291.2,,-17.5,20,,7145,"global route of top-cts-5 with -resistance_aware and 3 rounds in a separate session: M7 2.9% used (1.6% without), same 20 gcells; trunk stages still 31-67 ps; no repair run"
slice-grt-7c,2026-12-21,grt,-9.6,,-17.7,88,,8438,"global route of slice-cts-7 with the flow's reserve and -resistance_aware, 3 rounds, separate session: M3 64.7%, M5 46.4% (87 gcells over), M6 19.4%; before repair setup -9.6 hold -17.7 (without: -75.7 and -46.4)"
top-grt-5c,2026-12-21,grt,-262.5,,-36.1,788,,7145,"global route of top-cts-5 with clock nets above the leaves on M6-M7, 3 rounds, separate session: overflow M6 354, M7 415; trunk stages still 30-77 ps; no repair run"
slice-grt-7d,2026-12-21,grt,-106.6,,-7.6,252,,8438,"global route of slice-cts-7 with clock nets above the leaves on M5-M6, 3 rounds, separate session: M3 67.2%, overflow M5 60, M6 188; no repair run"
slice-grt-8,2026-12-21,grt,0.5,0.0,-13.9,31,,8421,"global route of slice-cts-7 with M2 40%, M3 35%, M4 5%, M5 0, M6 5% kept back (trials b and c in separate sessions first): M3 demand 326,521 -> 273,557 gcells, M5 197,403 -> 251,034; 29 gcells over after the first route, 31 after the last; repair rounds route afresh (GRT-0232 in the incremental router); before repair setup -70.9 hold -20.4; runs/slice_grt_8.rst"
slice-route-8,2026-12-21,route,,,,,7548,8421,"detailed route of slice-grt-8 on 8 threads, bounded to two passes: 24,508 violations after the first (61 min), 7,548 after the second (96 min); 452,030 um of wire, 166,035 on M3 after the first pass; 63% of the markers in a 24 x 60 um patch over the entry table (y 140-200 um, x 36-60 um), 771 at the south pins; runs/slice_route_8.rst"
slice-final-8,2026-12-21,final,-51.2,-655.5,-32.0,,7548,8421,"fill (every flavour, 258,779 fillers), extraction with the kit's rules read at both corners, GDS; setup at the enable of entry 17's write clock gate, hold at a bank write mask register; clock insertion 316.5-459.2 ps, skew 142.6 ps at SS; no repair after routing"
top-cts-6,2026-12-21,cts,10.5,0.0,-1.0,,,7144,"top tree again with the make flow on the tree-stage partition views of slice-cts-7 (the flow's inputs of the tree stage had changed); partition pins 318.6-324.8 ps, top flops mean 707.0 ps"
top-grt-6,2026-12-21,grt,-91.8,-15205.0,-10.9,23,,7325,"global route of top-cts-6, repair rounds routed afresh: before repair setup -295.2 hold -60.9, 22 gcells over; after repair the worst path launches at 832.9 ps of clock and captures at 715.9 ps (u_event_log.buffer_valid[7]_reg to entry[334]_reg); 46,491 cells"
top-route-6,2026-12-21,route,,,,,36650,7325,"detailed route of top-grt-6 on 12 threads, one pass (66 min), partitions on the accessible abstract of flow/abstract_lef.tcl (DRT-0073 at every M5 partition pin before, from their 0.048 um width): 30,792 markers in the band, 5,583 in the south strip; a two-pass start on 6 threads was stopped at 70% of its first pass (26,423); runs/top_route_6.rst"
top-final-6,2026-12-21,final,-133.1,-49593.8,-82.1,,36650,7325,"fill, extraction, GDS with the partition's; tree-stage partition views; band trees 160 ps apart after routing (feed select register clocked at 923.1 ps, feed_data register at 759.8 ps); top flops' clock 451.5-953.8 ps at SS"
target-check-3,2026-12-21,check,,,,,,,"make check-targets-slice check-targets-top on slice-final-8 and top-final-6: partition utilization 51.52% PASS; outline 608.69 x 306.72 um (1.985) PASS; widest channel 9.94 um PASS; SLVT partition 7.80%, top 9.86%, chip 8.09% (331,259 cells, partition x8) PASS; IR split waits for the top's sign-off report"
scan-shift-2,2026-12-21,check,,,,,,,"make test-scan on the final netlists of slice-final-8 and top-final-6: 4 of 4 partition chains (2,164 to 2,166 flops) and 36 of 36 top chains (79,304 flops) shift clean; no lockup latch, 43 to 210 clock-gate changes a partition chain"
flat-4,2026-12-21,flat,-207.9,-54175.1,-82.1,,,,"make flat-timing on slice-final-8 and top-final-6 (routed, extracted): func SS setup -207.9 hold -40.2, func FF hold -82.1 (axi_clk write_data to clk map registers), shift hold -41.0 SS -82.1 FF; clk insertion 755.4-953.8 ps at SS, skew 198.5 (p1-p99 112.1); reset paths pass; runs/flat_timing.rst"
slice-cts-9,2026-12-21,cts,10.5,0.0,3.3,,,8461,"RTL e786c92 (two changes after the freeze, neither in the partition's netlist); pins at their layer's wire width; entry table cells (3,025) padded by two sites in detailed placement; outline 66.10 x 253.80 um; placed WNS +30.4 util 48.6%; insertion 315.5-414.7 ps (mean 364.9) skew 99.2 ps; 35,993 cells util 51.3% SLVT 7.6%"
slice-grt-9,2026-12-21,grt,-57.6,-323.3,-14.7,30,,8499,"global route of slice-cts-9 with the reserves of slice-grt-8: 30 gcells over (M5 26, M3 3, M6 1); repair reached +5.4 / +3.0 ps on its own estimate, the last route's estimate gives -57.6 at lowest_free registers (a NOR2x1 with 168 ps of slew) and -14.7 hold; 36,483 cells"
top-cts-7,2026-12-21,cts,-0.6,-0.8,-1.0,,,7059,"RTL e786c92, partition views of slice-cts-9; trunk to partition pins 318.7-324.6 ps; band balanced to 685.2 ps (1,807 delay buffers), axi_clk chain 173.0 -> 761.6 ps (29 buffers); 1,460 hold buffers (6,481 in top-cts-5); 44,060 top cells SLVT 9.7%"
top-grt-7,2026-12-21,grt,-77.2,-2024.2,-24.6,0,,7251,"global route of top-cts-7 with the router's seed fixed (the flow's first start stopped with GRT-0183 in its overflow rounds; a start with every non-default rule taken off passed but held -102.0 ps of hold before repair against -21.8); no overflow after repair; worst setup a feed_be register (-77.2) and sched7_valid (-75.3); 45,808 cells"
slice-route-9,2026-12-21,route,,,,,11729,8499,"detailed route of slice-grt-9 on 8 threads, two passes: 29,726 violations after the first (38 min), 11,729 after the second (53 min); 464,198 um of wire; south-edge markers 771 -> 180; 72% of the markers at x 30-54, y 150-190 um (valid bank's pins, pocket above the east column, entry table's gated clocks); runs/slice_route_9.rst"
slice-final-9,2026-12-21,final,-42.5,-562.1,-25.5,,11729,8499,"no repair after routing (repair stage off; its trials: runs/slice_route_9.rst); sign-off run recorded: SIGNOFF FAIL only on two stale pending rows (removed), the rest open: routing 9,959, drc 354 markers in 13 rules, lvs 220 shorts, setup -42.5, hold -25.5 FF, clock slew 69.2 ps TT, 28 slew pins; bench 14/14, gatesim 22/22, mutants 26/30 18/20, power 81.0 mW, IR 0.92%; insertion 342.9-475.6 ps skew 132.7 (flow)"
top-route-7,2026-12-21,route,,,,,36484,7251,"detailed route of top-grt-7 on 7 threads, one pass (43 min); 956,818 um of wire; 30,863 markers above y 250 um (band), 5,375 in the south 50 um, 4,362 of them Rect Only on M5 at the south pins; runs/top_route_7.rst"
top-final-7,2026-12-21,final,-143.3,-23963.8,-75.0,,36484,7251,"no repair after routing; fill, extraction, GDS with slice-final-9's; sign-off: setup -143.3 (684 endpoints), output setup -36.7, hold -75.0 FF (3,277), 463 slew pins at SS, lvs 1,185 shorts; gatesim 24/24, bench 16/16; insertion 420.5-903.4 ps (flow)"
flat-5,2026-12-21,flat,-176.8,-29765.7,-75.0,,,,"make flat-timing on slice-final-9 and top-final-7: func SS setup -176.8 hold -40.5, func FF hold -75.0; clk insertion 750.9-903.4 ps at SS, skew 152.5 (p1-p99 98.4); partition reset registers -0.6 ps; runs/flat_timing.rst"
scan-shift-3,2026-12-21,check,,,,,,,"make test-scan on the final netlists of slice-final-9 and top-final-7: 4 of 4 partition chains and 36 of 36 top chains (79,305 flops) shift clean; no chain ends on a synchronizer's first stage; no lockup latch"
target-check-4,2026-12-21,check,,,,,,,"make check-targets on slice-final-9 and top-final-7 after both sign-off runs: partition utilization 51.55% PASS; outline 608.69 x 308.88 um (1.971) PASS; widest channel 9.94 um PASS; SLVT partition 7.49%, top 9.80%, chip 7.80% PASS; IR split 0.917% + 1.866% = 2.782% PASS"
cell-kinds-1,2026-12-21,check,,,,,,,"make cell-kinds on slice-final-9 and top-final-7, and on their placed, tree and synthesized stages: partition 36,483 cells (logic 19,413, registers 8,662, clock 1,339, delay 393, hold 2,957, repair 2,608, port 1,111) from 30,074 synthesized; top 45,808 (logic 12,876, registers 10,009, clock 1,442, delay 1,836, hold 6,852, repair 6,490, port 6,301, tie 2) from 25,000; chip 337,672 placed; top-cts-7 holds 5,455 hold buffers where its log says 1,460; seen to fail on three bad inputs; runs/cell_kinds_1.rst"
slice-cts-10,2026-12-21,cts,10.3,0.0,4.6,,,8487,"revised floorplan (macro columns against the west and east edges, 42.5 um central region, east column one slot lower) and scripted tree (centre, quarter, tap, cloned gate or free buffer, leaf): 518 gates (403 clones), 584 leaves at most 32 flops / 40 um, 32 taps; insertion 203.2-245.3 ps at SS on placement parasitics, skew 42.0 ps, 620 delay buffers, 2,703 hold buffers; trials a-e in runs/slice_cts_10.rst"
slice-grt-10a,2026-12-21,grt,-16.2,-32.3,-5.6,18,,8487,"global route of slice-cts-10: 18 gcells over (M5 17, M3 1) at y 155-157 um above the east column's top edge; M3 69.4%, M5 48.8%, M6 3.7%; rows 0.54 um from the columns' top and bottom"
slice-grt-10b,2026-12-21,grt,-43.5,-646.0,-2.2,16,,8533,"rows 2.16 um from the columns' top and bottom: tree 206.8-248.2 ps (skew 41.4), 3,189 hold buffers; 16 gcells over (M3 6, M5 10) at y 153-157 um over bank 4's top and beside it; M3 69.5%, M5 49.1%; its detailed route was stopped after six minutes for the new scan stitch"
scan-stitch-4-old,2026-12-21,cts,10.5,0.0,3.3,,,8461,"stitch of c68cdb5 on slice-cts-9's gplace.odb, then repair and tree stages on 3 threads: reproduces slice-cts-9 (35,993 cells); 3,181 hold endpoints, 2,486 hold buffers, 382 of them feeding scan inputs alone; runs/scan_stitch_4.rst"
scan-stitch-4,2026-12-21,cts,10.1,0.0,4.9,,,8417,"stitch of 6a87da3 on the same database: 119 clock groups, 118 clock-gate changes in 4 chains; 2,636 hold endpoints, 1,878 hold buffers, 144 feeding scan inputs alone; insertion 315.7-413.3 ps, skew 97.6 ps; 35,404 cells; runs/scan_stitch_4.rst"
scan-stitch-4-reversed,2026-12-21,cts,8.9,0.0,4.9,,,8481,"control: stitch of 6a87da3 with its sequence reversed; 3,268 hold endpoints, 2,709 hold buffers, 142 feeding scan inputs alone, so the functional share moves with the tree; 36,271 cells; runs/scan_stitch_4.rst"
scan-stitch-4-top,2026-12-21,placed,21.4,0.0,-35.0,,,6247,"stitch of 6a87da3 and repair on top-cts-7's gplace.odb with slice-cts-9's views: chains of 2,502, 2,502, 2,502 and 2,503 flops, one DLLx1 lockup latch in chain 35 (clk to axi_clk flops); 35,402 cells (35,429 with the old stitch); tree not run; runs/scan_stitch_4.rst"
scan-shift-4,2026-12-21,check,,,,,,,"make test-scan on the netlists of scan-stitch-4 (tree) and scan-stitch-4-top (placed): 4 of 4 and 36 of 36 chains shift clean, one lockup latch; test-scan-faulty, test-scan-faulty-sync and test-scan-faulty-lockup catch every faulty copy; runs/scan_stitch_4.rst"
slice-grt-10,2026-12-21,grt,-30.6,-62.3,-2.8,0,,8533,"as slice-grt-10b with chains stitched by clock-gate group (flow/stitch.tcl): tree 208.5-245.9 ps at SS on placement parasitics (skew 37.3), 583 delay buffers, 2,754 hold buffers in the repair's count; no overflow; M2 45.1%, M3 68.6%, M4 24.1%, M5 46.9%, M6 3.2%; 534,599 um"
slice-route-10a,2026-12-21,route,,,,,3946,8533,"detailed route of slice-grt-10 on 8 threads, bounded to two passes: 18,683 violations after the first (13 min), 3,946 after the second (20 min); 861 M2 end-of-line keep-out, 638 M3 spacing; 2,449 of them at y 120-200 um, no patch holding most of them; the stage runs again to convergence"
slice-route-10b,2026-12-21,route,,,,,72,8533,"detailed route of slice-grt-10 on 8 threads toward convergence: 18,683, 3,946, 3,489, then 392, 162, 140, 104, 95 and 72 violations at passes 3-9, then 72 at passes 9-11 (about 3 minutes a pass), all Rect Only on M4 and M5 of the spine's double-width nets (clk_spine_center_net 36, quarter nets 33) and 3 M4 spacing; stopped at pass 11, no database written"
slice-cts-11,2026-12-21,cts,11.2,0.0,5.0,,,8568,"tree of slice-cts-10 with the spine's rule at double spacing only (flow/wcb_slice/cts.tcl of 1cd2787, run by hand on 6 threads from the flow's placed database and adopted by the flow with its checksums): 514 gates (399 clones), 580 leaves, 32 taps; insertion 231.5-269.6 ps at SS on placement parasitics (skew 38.1), 800 delay buffers, 3,145 hold buffers in the repair's count; a copy with widths 0.12 um on M4-M5 and 0.16 um on M6 (slice-cts-12 trial) gave the same figures on these parasitics"
slice-grt-11,2026-12-21,grt,-19.4,-45.5,-10.6,0,,8568,"global route of slice-cts-11: no overflow in the final route; M2 45.4%, M3 68.5%, M4 24.3%, M5 47.2%, M6 3.4%; 537,652 um"
slice-route-11,2026-12-21,route,-19.4,-45.0,-14.5,,0,8568,"detailed route of slice-grt-11 on 6 threads to convergence: 17,385, 3,338, ... 89, 18, 8, 8, 0 violations in 10 passes, 41 minutes; the partition's first route without a violation"
slice-eco-1,2026-12-21,eco,,,,,,,"repair stage on a copy of slice-route-9's route.odb, incremental round in place: 76 resizer swaps (+6.1 ps), 252 hold buffers (+3.0 ps), 498 nets without wires, guides off the 37,253 others; one router pass over the routed block counted 2,225,790 violations in 50 min, then checkConnectivity break on untouched nets and a crash; runs/eco_repair_1.rst"
slice-eco-2,2026-12-21,eco,10.5,0.0,-19.8,,2737,,"changed nets routed in a scratch session among held special wiring, one pass (2,737 markers on new wires); the resizer's swaps in the incremental mode had taken the wires off 228 nets of swapped cells: 725 nets with new wires, 227 without a changed cell, 10 of them clock nets; runs/eco_repair_1.rst"
slice-eco-3,2026-12-21,eco,15.2,0.0,0.7,,37,8518,"205 threshold swaps by odb (setup +10.6 ps, no wire changed), 256 hold buffers, 505 nets on changed cells routed in the scratch session in six passes (37 markers on new wires, 20 min on 4 threads); 505 nets with new wires and no other, 0 of 1,474 clock nets; setup fast +267.4, hold slow +10.5; runs/eco_repair_1.rst"
top-floorplan-8,2026-12-21,floorplan,,,,,,4506,"south return and drain pins at their layer's wire width, read back: 2,632 on M3 at 0.018 um and 2,576 on M5 at 0.024 um (0.048 um before); register block (91 axi_clk and 228 clk registers) placed as an array at the band's east end; runs/top_cts_8.rst"
top-cts-8a,2026-12-21,cts,10.0,0.0,5.0,,,6736,"revised tree of flow/wcb_top/cts.tcl on trial partition views moved to the revised window (middle 212.6 ps derated), register block at the foot of the band; derated: partition pins 289.2-293.6 ps, top registers 480.1-549.2 ps, axi_clk minus clk -12.4 ps SS and +1.9 ps FF; 90 delay cells, 3,718 hold buffers"
top-grt-8a,2026-12-21,grt,-63.7,-4306.8,-4.1,3796,,6850,"global route of top-cts-8a: 3,796 gcells of overflow (18 in the band), over slice 7 from the register block's logic in the east end below the band (241 cells at y 225-250 um); worst setup response_data[8] from the event log; re-routed apart: pins 329.4-345.7 ps plain, axi_clk minus clk -55.9 ps SS"
top-cts-8b,2026-12-21,cts,10.3,0.0,5.0,,,6888,"top-cts-8 with the trees of mesh and scheduler input registers aimed 25 ps early: 2,515 hold endpoints and 4,980 hold buffers (3,718 in top-cts-8a), port registers to -50.2 ps plain; taken out"
top-cts-8,2026-12-21,cts,10.9,0.0,5.0,,,6798,"trial partition views as top-cts-8a, register block 9 um above the foot of the band; plain: partition pins 277.2-280.0 ps, top registers 449.5-507.9 ps (mean 481.7), port registers -32.2 to +22.2 ps, axi_clk minus clk -8.2 ps SS and +4.6 ps FF (pairs -15.4 to +3.6, +0.5 to +11.2); 102 delay cells (1,836 in top-cts-7), 3,757 hold buffers (1,460); 40,548 cells; runs/top_cts_8.rst"
top-grt-8,2026-12-21,grt,-87.7,-15985.2,-26.3,0,,6849,"global route of top-cts-8, no overflow; re-routed apart with global-route parasitics, plain: partition pins 326.8-348.9 ps, top registers 504.6-589.9 ps, axi_clk minus clk -58.2 ps SS and -39.6 ps FF; worst setup at u_event_log.entry registers; 24 hold buffers; runs/top_cts_8.rst"
slice-eco-4,2026-12-21,eco,18.4,0.0,2.0,,30,8568,"repair stage (flow/eco.tcl of 119625c) on slice-route-11, six threads, by hand in a scratch folder: before -43.8 ps setup (SS) and -27.2 ps hold (FF); 224 threshold swaps took setup to +18.8 ps with no wire changed, then hold buffers; 284 cells changed, 555 nets routed again, no other net and no clock net; setup +18.4 ps, hold +2.0 ps (FF) on extraction; 30 router markers on the new wires (19 M2 shorts, 2 M3, 1 M4, 4 M3 spacing), where the base had none; 557 s; not taken into the build, the stage stays off"
top-placed-9,2026-12-21,place,20.2,0.0,-6.4,,,7067,"RTL with plain reset synchronizers and nine retiming registers (merge of the reset change), chains stitched by clock-gate group, placement density 0.35 in place of 0.60 (top-placed-9a at 0.60 packed the cells into a strip along the partitions' north edges); 35,587 cells"
top-cts-9,2026-12-21,cts,-8.5,-8.5,-1.6,,,7267,"revised top tree (4aec7ec) with the trunk's rule at double spacing only, on the tree-stage views of slice-cts-11: partition pins 391.1-414.3 ps at SS (top-cts-8 with double width: 277.2-280.0), band mean 617.6 ps, axi_clk less clk -52.6 to -74.9 ps at SS and -24.8 to -37.3 at FF, 85 delay stages, 7,871 hold buffers in the repair's count; runs/top_cts_9.rst"
top-grt-9,2026-12-21,grt,-34.0,-791.3,-13.9,0,,7671,"global route of top-cts-9: no overflow in the final route, M4 36.3%, M6 32.1%, M7 0.7%; before repair setup -130.9 and hold -42.2 ps; 50,721 cells"
slice-final-11,2026-12-21,final,-43.8,-687.4,-27.2,,0,8568,"slice-route-11 through the repair stage (off), fill, extraction, GDS and views; sign-off run recorded: routing, DRC and LVS pass (their pending rows removed), sdc fails on the clock pin's BUFx12f driver (SDC reverted in e6638bc), setup -43.8 ps at a cloned gate's enable, hold -27.2 ps at FF (160), 41 slew pins, clock slew 61.1 ps at 3 pins; insertion 226.8-283.6 ps, skew 56.8 ps; IR 0.958%; 82.5 mW; runs/slice_final_11.rst"
top-eco-1,2026-12-21,eco,-376.4,,,,2129,,"mesh port move on a copy of top-route-7's route.odb, revision SDC (500 ps): mesh1 pins 0.288 um apart down to y 211 um, 503 BUFx4 buffers and repeaters, 836 nets rerouted and no other, no clock net; 989 markers in the east end beside slice 7; mesh1 input setup -90.6 -> -376.4, ready +41.1 -> -246.5; runs/eco_repair_1.rst"
top-eco-2,2026-12-21,eco,-217.6,,18.4,,8,,"mesh port move: mesh1 pins over the band's height (259.1-306.9 um, M4/M6), 333 BUFx12f at the pins or output buffer and 111 repeaters (444 added, 0.97% of 45,808), 777 nets rerouted and no other, 0 of 2,921 clock nets, 8 markers on new wires, 9 min 45 s; WNS/hold columns are mesh1 input setup (slow) and hold (fast); mesh0 input -71.5, mesh1_ready -46.2; runs/eco_repair_1.rst"
top-route-9,2026-12-21,route,,,,,35624,7671,"detailed route of top-grt-9 by hand on 6 threads against the routed partition's accessible abstract (slice-final-11 views), one pass (38 minutes): 35,624 violations against 36,484 in top-route-7; 33,174 in the band (y from 250 um), spread from x 0 to 600 um with no patch, 6,858 of them on clock nets, 5,526 against the supply rails; south edge 680 against 5,375 with the pins at their layer's width; a spread placement (density 0.35) did not change the band's count after one pass"
slice-route-12,2026-12-21,route,,,,,3,8568,"trial in a scratch folder: the tree of slice-cts-11 with the spine's rule at widths 0.12 um (M4, M5) and 0.16 um (M6) and double spacing, global and detailed route on 6 threads: 18,530 and 3,512 after two passes, 3 Rect Only markers on M4 of clk_spine_quarter0_net from pass 18 to 24 (49 minutes)"
slice-final-12,2026-12-21,final,-34.4,-501.6,-21.3,,3,8568,"fill and extraction of slice-route-12 with the reverted SDC (clock pin driven by the specification's BUFx2 through 125 um of wire to the centre buffer): insertion 297.9-357.0 ps at SS, skew 59.1 ps, against 226.8-283.6 in slice-final-11 with a BUFx12f driver and single-width spine; the wide rule and the driver both changed, so the run does not separate them; not signed off"
slice-eco-3b,2026-12-21,eco,15.2,0.0,0.8,,19,8518,"as slice-eco-3 with a second route round: the 25 held nets named in the first round's 37 markers (no clock or supply net) released and routed with the 505 changed nets; 19 markers on new wires, 529 nets with new wires and no other, 0 clock nets; 26 min on 4 threads; runs/eco_repair_1.rst"
top-eco-3,2026-12-21,eco,-217.7,,18.4,,0,,"as top-eco-2 with the route's second round: 5 held nets from the first round's 8 markers released; 444 cells added (0.97%), none moved, resized or removed, 782 nets rerouted (777 on new cells + 5) and no other, 0 of 2,921 clock nets, 0 markers on new wires, 16.5 min; WNS/hold columns are mesh1 input setup (slow) and hold (fast); runs/eco_repair_1.rst"
slice-final-eco-3b,2026-12-21,final,15.2,0.0,0.8,,,8518,"flow/final.tcl on slice-eco-3b's eco.odb: 260,226 fillers, extraction; insertion 343.4-475.7 ps (mean 394.4, skew 132.3) against 342.9-475.6 in slice-final-9; no GDS or sign-off run"
top-final-eco-3,2026-12-21,final,-217.7,-26452.9,-73.7,,,,"flow/final.tcl on top-eco-3's eco.odb with the revision's SDC; insertion 420.2-903.4 ps (mean 829.0, skew 483.2) against 420.5-903.4 in top-final-7; no GDS or sign-off run"
slice-cts-13,2026-12-22,cts,12.4,0.0,5.0,,,6465,"tree with a root buffer at the clock pin (the SDC's BUFx2 driver), leaves within 36 um, 616 leaf buffers, 851 delay buffers, 3,061 hold buffers; sinks 258.5-295.7 ps at SS on the placement estimate, skew 37.2; 37,114 cells; runs/slice_build_13.rst"
slice-grt-13,2026-12-22,grt,-1.0,-1.0,-3.7,0,,6540,"global route of slice-cts-13 with the scan enable freed for the slew repair: no overflow, 989 hold buffers, 38,120 cells"
slice-route-13,2026-12-22,route,,,,,0,6540,"detailed route on 8 threads: 17,652, 3,694, 2,744, 136, 10, 6, 6, 0 violations in 8 passes, 31 minutes"
slice-eco-5,2026-12-22,eco,11.6,0.0,6.7,,0,6602,"full repair round on slice-route-13: 228 threshold swaps (-28.6 to +9.0 ps setup), 72 slew buffers, 699 hold buffers, every signal net routed again (8 passes, 0 violations), 37 minutes; database written after an extraction in the same session; runs/slice_build_13.rst"
slice-final-13,2026-12-22,final,11.6,0.0,6.7,,0,6602,"sign-off SIGNOFF FAIL: setup +11.6 ps, hold +6.7 ps, SDC driver met; routing and DRC fail by the thousand (corner spacing, via enclosure) from the repair stage's extraction, LVS on six 6 nm M2 ends lost in stream-out, clock slew 61.2 ps at 2 pins, 16 scan enable pins at up to 333 ps; sinks 254.0-300.9 ps; runs/slice_build_13.rst"
slice-cts-14a,2026-12-22,cts,,,,,,,"trial: leaves of more than 16 flops split between two leaf buffers on the synthesized ICGx1 gates: 929 leaf buffers, 1,516 delay buffers, sinks 287.9-324.9 ps; stopped at global route"
slice-cts-14,2026-12-22,cts,15.3,0.0,4.8,,,6526,"as slice-cts-14a with every gate on ICGx2 in SLVT and free-leaf stand-ins on BUFx2 in SLVT: 929 leaf buffers, 833 delay buffers, sinks 239.9-281.2 ps at SS on the placement estimate, skew 41.3; 37,036 cells"
top-cts-10,2026-12-22,cts,10.6,0.0,5.0,,,7186,"revised top tree on the views of slice-cts-13 (root buffer at the partition pin, views without the port's driving cell): partition pins 355.9-358.1 ps at SS (391.1-414.3 in top-cts-9), band 546.6-660.9 ps, axi_clk less clk -14.0 to +8.5 ps SS and +1.5 to +14.1 ps FF; hold repair first stopped with RSZ-0060 at 8,318 buffers (20% cap), then 9,199 at a 40% cap; 46,106 cells; runs/top_cts_10.rst"
top-grt-10,2026-12-22,grt,-275.0,-19132.8,-41.3,1302,,7593,"global route of top-cts-10: 1,801 overflow (1,302 gcells) at the east end beside partition 7, band registers at 713-889 ps on global-route parasitics against 546-661 on the estimate (trunk on M4 and M5: centre to half 130 ps against 76); a trial with every clock net on M6 and M7 brought the partition pins from 437-463 to 370-384 ps; 50,373 cells; runs/top_cts_10.rst"
top-cts-10b,2026-12-22,cts,,,,,,,"trial: band stages balanced again inside the tree stage on global routes with the next stage's settings; stopped with GRT-0183 in the third route, target 746.5 then 655.0 ps on two routes of one placement; taken out"
slice-grt-14,2026-12-22,grt,-14.1,-35.0,-6.0,0,,6539,"global route of slice-cts-14: no overflow in the final route, 108 hold buffers, 37,170 cells"
slice-route-14,2026-12-22,route,,,,,0,6539,"detailed route on 8 threads: 17,616, 3,671, 3,161, 236, 6, 3, 3, 0 violations in 8 passes, 32 minutes"
slice-eco-6,2026-12-22,eco,18.1,0.0,4.9,,0,6625,"full repair round on slice-route-14 with extraction in a session of its own: before -80.9 ps setup (SS) and -7.0 ps hold (FF); 233 threshold swaps (+10.3 ps), 191 slew buffers (scan enable at a 25% margin), 812 hold buffers, every signal net routed again (9 passes, 0 violations), 42 minutes; 38,173 cells"
slice-final-14,2026-12-22,final,18.1,0.0,4.9,,0,6625,"fill, extraction, GDS (end stubs left out of the streamed DEF) and views of slice-eco-6: sinks 237.0-292.5 ps at SS routed, skew 55.5 ps; sign-off SIGNOFF FAIL with 26 passed (routing, DRC, LVS, clocks at 52.3 ps, SDC pass), failed hold -0.4 ps at FF on 3 port inputs and slew at 15 gate test enables (392 ps); runs/slice_build_13.rst"
top-cts-11,2026-12-22,cts,10.2,0.0,5.0,,,7286,"top tree on the views of slice-cts-14 and the east end kept clear above the east pins: partition pins 355.8-357.9 ps, band 548.2-647.4 ps, port registers -24.5 to +27.5 ps, axi_clk less clk -14.5 to +7.3 ps SS and +1.8 to +14.1 ps FF; 10,247 hold buffers; 47,264 cells"
top-grt-11,2026-12-22,grt,-48.7,-905.4,-55.1,0,,7358,"global route of top-cts-11: 2 overflow on M6 (1,801 in top-grt-10), repair met hold on its route (+3.2 ps) but the final route read -55.1 ps; 47,648 cells"
slice-eco-7,2026-12-22,eco,11.7,0.0,11.0,,0,6700,"full repair round on slice-route-14 with the clock gates' test enables split into groups of at most 8 within 30 um (129 BUFx4f), slew repair, 1,887 hold buffers at a 15 ps margin; every signal net routed again (19,618, 4,104, 3,611, 244, 16, 5, 5, 0), 48 minutes; setup +11.7 ps, hold +11.0 ps on its extraction; 39,248 cells"
slice-final-15,2026-12-22,final,11.7,0.0,11.0,,0,6700,"fill, extraction, GDS and views of slice-eco-7: sinks 237.9-295.5 ps at SS routed, skew 57.6 ps; sign-off SIGNOFF PASS wcb_slice (28 passed): setup +11.7 ps, hold +1.8 ps, slew 313.1 ps worst, clock slew 49.7 ps at TT, IR 0.958%, 84.1 mW, routing, DRC and LVS clean; runs/slice_build_13.rst"
top-route-11,2026-12-22,route,-48.5,-916.0,-56.9,,1,7358,"detailed route of top-grt-11 in make on 8 threads against the routed partition's abstract: 27,750, 5,138, 3,153, 207, 46, 34, 34, then 1 violation from the 8th to the 20th pass (an M6 spacing between a net and partition 7's obstruction at x 603.3, y 129.8 um, beside the east pins), 2 hours; 1,004,211 um of wire; timing on global-route estimates; run on the views of slice-final-14 and taken over by make on those of slice-final-15, whose abstract is identical; runs/top_cts_10.rst"
top-final-11,2026-12-22,final,-105.1,-3922.5,-45.5,,1,7358,"top-route-11 through the repair stage (off), fill, extraction and GDS with the routed partition of slice-final-15: setup -105.1 ps (SS), hold -45.5 ps (FF) on the flow's extraction, clock pins of the top from 388.9 to 759.8 ps (partition pins to band registers); no sign-off run"
flat-6,2026-12-22,check,-105.8,-4119.2,-45.5,,,,"make flat-timing on slice-final-15 and top-final-11: clk insertion 574.0-759.7 ps at SS (limit 595), skew 185.7 ps (limit 100), 145.2 ps at FF; setup -105.8 ps, hold -45.5 ps at FF; 2 sinks unreached behind clone_1_clk_free_7, a clone of a top clock buffer with its input unconnected since top-cts-11; FLAT TIMING FAIL (16); runs/flat_timing.rst"
scan-shift-5,2026-12-22,check,,,,,,,"make test-scan on the final netlists: partition 4 of 4 chains shift clean (8,662 flops, with the new ICGx2_ASAP7_75t_SL model in sim/); the top's trace stopped with a KeyError on clone_1_clk_free_7, a clock buffer clone without an input, so the top's chains were not shifted"
top-place-12,2026-12-22,placed,23.9,,,,,,"flow of 69a168b on the tree-stage views of the partition; 35,642 cells; database lost with its machine; runs/top_build_12.rst"
top-cts-12,2026-12-22,cts,10.4,,4.8,,,,"every top gate on ICGx2_ASAP7_75t_SL, band gates cloned by region (386 clones), repair against the ECO revision's SDC, one open-input clock buffer copy merged back (the first start stopped at the new check); 48,099 cells, 9,673 hold buffers, 9,941 sinks clocked; partition pins 355.7-360.1 ps, band 552.5-660.6 ps, axi_clk less clk -6.3 ps SS, +5.6 ps FF; 500 ps mesh budgets on the estimate: inputs +34.8 / +15.9 ps, ready +66.8 / +39.4 ps; runs/top_build_12.rst"
top-grt-12,2026-12-22,grt,-172.7,,-38.7,0,,,"global route of top-cts-12: no overflow (M4 31%, M2 27%), 52,403 cells; worst setup axi_clk request register through hold buffers to response_data; runs/top_build_12.rst"
top-route-12,2026-12-22,route,,,,,96,,"detailed route of top-grt-12 in make on 8 threads: 27,958, 5,711, ..., 315, 127, 96 violations about three hours in, when its machine was replaced; no database kept; runs/top_build_12.rst"
top-repair-12t1,2026-12-22,eco,5.3,,,,1235,,"trial on top-route-11, FLOW_ECO 1: swaps -105.1 -> +5.3 ps, register-block clock trim, 283 repair and 320 hold buffers, 36 resized, 2,369 cells and 4,730 nets changed; scratch route 14,235 -> 1,235 violations in six passes, stopped; runs/top_build_12.rst"
top-repair-12t2,2026-12-22,eco,,,,,4948,,"trial on top-route-11: the changed nets routed incrementally in the stage's own session; the first pass covered the whole block, 4,948 violations at 40% after 16 minutes, stopped; mode taken out; runs/top_build_12.rst"
top-repair-12t3,2026-12-22,eco,-50.9,,-31.0,,0,,"trial on top-route-11, FLOW_ECO 4 (swaps and clock trim only): 5 cells changed, 7 clock nets routed again, no violation, 842 s; setup -50.9 ps, hold -31.0 ps at FF after the trim; runs/top_build_12.rst"
top-repair-12t4,2026-12-22,eco,,,,,,,"trial on top-route-11: 71 threshold swaps after the trim inside the global router's incremental mode; stopped, clk_registers_leaf_10_net lost its wire; runs/top_build_12.rst"
top-repair-12t5,2026-12-22,eco,,,,,,,"trial on top-route-11 with the late swaps outside the incremental mode (7526fa9); cut off with its machine, no result; runs/top_build_12.rst"
slice-grt-16,2026-12-22,grt,-14.1,-35.0,-6.0,0,,6539,"partition rebuilt from the checkout on a new machine, every stage on 6 threads: 31,900 cells placed (+22.9 ps), tree 37,036 cells, sinks 239.9-281.2 ps on the estimate, skew 41.3 ps; global route 37,170 cells, the same figures as slice-grt-14; detailed route running when the work was landed"
slice-grt-17,2026-12-22,grt,-1.5,-1.5,-6.0,8,,6546,"make signoff of ed45b4a, 6 threads: global route of the same tree as slice-cts-16 (37,036 cells, sinks 239.9-281.2 ps); 37,275 cells and 8 gcells of overflow where slice-grt-16 gave 37,170 and none; the script of a2678c1 on a copy of the tree gave the same figures, so the difference comes from the machine; runs/signoff_run_13.rst"
slice-route-17,2026-12-22,route,-1.9,-1.9,-6.0,,0,6546,"detailed route on 6 threads beside the top's route: 18,157, 3,595, 3,179, 198, 10, 2, 2, 0 violations in 8 passes, about 65 minutes; runs/signoff_run_13.rst"
slice-eco-17,2026-12-22,eco,,,,,3526,,"full repair round on slice-route-17: before -38.6 ps setup (SS), -11.6 ps hold (FF); 158 swaps (+6.5 ps), 129 test-enable buffers, 1,946 cells changed, 36,768 nets routed again: 20,000 and 3,526 violations after two passes (slice-eco-7: 19,618 and 4,104); its process was ended in the third pass, no database; runs/signoff_run_13.rst"
top-grt-13,2026-12-22,grt,-3.4,-3.4,-2.8,6,,7711,"global route of top-cts-13 (the figures of top-cts-12) with the repair in the router's incremental mode (20482dd): first route without overflow, 312 slew buffers, 201 resized, 5 hold buffers, 3,251 nets routed again; setup -3.4 ps, hold -2.8 ps at FF (top-grt-12: -172.7 and -38.7 ps); 48,886 cells, 6 gcells of overflow in the band; runs/signoff_run_13.rst"
top-route-13,2026-12-22,route,,,,,30162,,"detailed route of top-grt-13 on 8 threads beside the partition's route and repair: 30,162 violations after the first pass (2 hours, 13 CPU hours), 25,547 at 20% of the second after 45 minutes; stopped; no database; runs/signoff_run_13.rst"
slice-eco-18,2026-12-23,eco,9.0,0.0,13.0,,0,6697,"full repair round on slice-route-17 in make on 14 threads: before -38.6 ps setup (SS), -11.6 ps hold (FF); 158 swaps (+6.5 ps), 129 test-enable buffers, 65 slew buffers, 1,743 hold buffers, 1,946 cells changed; every one of 36,768 signal nets routed again: 20,000, 3,853, 3,491, 179, 4, 1, 1, 0 violations in 57 minutes; 39,212 cells, 4,089 s; runs/signoff_run_14.rst"
slice-final-18,2026-12-23,final,9.0,0.0,13.0,,0,6697,"fill, extraction, GDS and views of slice-eco-18: sinks 234.7-287.1 ps at SS, skew 52.4 ps; sign-off SIGNOFF FAIL wcb_slice, 28 passed, electrical failed: 4 pins over 320 ps at SS (worst 324.4 ps), 5 at TT, 7 at FF (333.4 ps), all loads of one BUFx16f net of 27 loads over 67 um; setup +9.0 ps, hold +7.3 ps in sign-off; 2,004 s; runs/signoff_run_14.rst"
slice-slew-18t1,2026-12-23,slew,9.2,0.0,12.9,,0,6699,"first slew stage (repair_design at a 10% margin, then the changed nets routed in the scratch session) on slice-eco-18, by hand on 2 threads: the resizer, estimating every net from placement, buffered 9 other nets (8 buffers) and not the violating one; 16 nets routed (1 marker), then 17 with one held net released (0 markers), no clock net, no other wire changed; 7 pins still over the slew limit; 11,420 s; runs/signoff_run_14.rst"
top-route-14,2026-12-23,route,,,,,7195,,"detailed route of top-grt-13 in make on 13 threads: 30,162 violations after the first pass (92 minutes, 13.8 hours of processor time), 7,195 after the second (129 minutes), 6,367 at 30% of the third, then stopped so that the partition's slew stage could run on the machine's threads within the session; no database; runs/signoff_run_14.rst"
slice-slew-18,2026-12-23,slew,9.0,0.0,13.0,,0,6698,"slew stage (flow/slew.tcl, loads of each violating net split by place) on slice-eco-18 in make on 14 threads: net9670's 27 loads in 4 groups with a BUFx4f each; 5 nets routed in the scratch session (1 marker), 6 with one held net released (0 markers), no clock net and no other wire changed; slew violations 7 -> 0 on its extraction, setup +9.0 ps, hold +13.0 ps (FF); 39,216 cells, 1,130 s; final stage and sign-off not completed; runs/signoff_run_14.rst"
slice-final-19,2026-12-23,final,9.0,0.0,13.0,,15,6698,"final stage and views of slice-slew-18 (build 14, 14 threads); sign-off in build 15 on 3 threads, 4,330 s: SIGNOFF FAIL wcb_slice, 26 passed; electrical passes with no pin over the slew limit (pending row to remove); routing 15 markers and drc 7 (M2.S.6, M3.S.6, M5.S.2), all between the slew stage's scratch-routed nets and held neighbours; setup +9.0 ps, hold +5.4 ps in sign-off; runs/signoff_run_15.rst"
slice-slew-19t1,2026-12-23,slew,,,,,21,,"trial by hand on 3 threads: detailed route in place on slice-slew-18's database, first pass 35 minutes, 21 violations (M2 spacing 10, M5 spacing 7, end of line 4); cut off by its time-out in the second pass; runs/signoff_run_15.rst"
slice-slew-19,2026-12-23,slew,9.5,0.0,13.0,,0,6698,"slew stage with the route in place after the scratch route, in make on 3 threads: 4 buffers, 6 nets in the scratch session (0 markers), route in place 21, 6, ..., 0; 144 nets with new wires (138 beyond the stage's own, 16 clock nets); no pin over the slew limit; 9,481 s; runs/signoff_run_15.rst"
slice-final-20,2026-12-23,final,9.5,0.0,13.0,,0,6698,"final stage and views of slice-slew-19 on 3 threads: sinks 236.2-288.7 ps at SS, skew 52.4 ps; sign-off SIGNOFF FAIL wcb_slice, 27 passed, routing and drc failed only on the two pending rows with nothing under them (rows removed); setup +9.5 ps, hold +5.0 ps in sign-off; second sign-off run without those rows (build 16, 3 threads, 3,985 s): SIGNOFF PASS wcb_slice, 29 passed, setup +9.5 ps, hold +5.0 ps; runs/signoff_run_15.rst, runs/signoff_run_16.rst"
top-route-15,2026-12-23,route,,,,,56,,"detailed route of top-grt-13 in make on 12 threads beside 3-thread partition work: 30,162, 7,195, 5,376, 546, 202, 56 violations after passes of 71, 104, 75, 58, 28 and 22 minutes; stopped in the seventh pass at the end of the build; no database; runs/signoff_run_15.rst"
top-route-16,2026-12-23,route,,,,,56,,"detailed route of top-grt-13 in make on 14 threads, every pass saved: 30,162, 7,195, 5,376, 546, 202, 56 violations after passes of 54, 88, 63, 55, 33 and 20 minutes (counts as in top-route-15); seventh pass running when the build was landed; passes 0 to 5 saved in the build folder; runs/signoff_run_16.rst"
top-route-17a,2026-12-23,route,,,,,,,"going on from top-route-16's sixth saved pass with the router's own schedule (flow/route.tcl's resume at 5db348a) on 14 threads: its first sweep found 157 violations in the first 10% (4 minutes) and 368 at 20% (10 minutes); stopped for the step schedule; runs/signoff_run_17.rst"
top-route-17b,2026-12-23,route,,,,,,,"step schedule going on from top-route-16's sixth pass, one sweep of 7 cells at offset 0 at the router's first iteration, 11 threads beside the partition's slew stage: stopped 31 minutes in, half way, 935 violations found, with DRT-1231 at g_request[6].u_queue.entry[31]_reg/SE (an M2 pin with its own net's wire split on it at a window edge); runs/signoff_run_17.rst"
top-route-17c,2026-12-23,route,,,,,,,"as top-route-17b with the sweep at the router's second iteration: stopped at the same pin at the same point; runs/signoff_run_17.rst"
top-route-17d,2026-12-23,route,,,,,,,"as top-route-17b with the sweep's window at 58 cells and offset -34 (20 pins at risk by scripts/sweep_windows.py against 363 at 7 and 0), 11 threads: stopped by the kernel at 31.9 GB beside the partition's slew stage (18 GB); runs/signoff_run_17.rst"
slice-slew-21,2026-12-23,slew,9.7,0.0,13.0,,0,6698,"slew stage on slice-eco-18 with the route in place step by step (flow/route_steps.tcl, 378fb91), make on 3 threads: 4 buffers, 6 nets in the scratch session (0 markers in its second round), route in place 21, 7, 5, 4, 4, 0 violations; 109 nets with new wires (103 neither changed nor released, 16 clock nets); no pin over the slew limit; setup +9.7 ps (SS), hold +13.0 ps (FF); 6,170 s against 9,481 s for slice-slew-19; runs/signoff_run_17.rst"
slice-final-21,2026-12-23,final,9.7,0.0,13.0,,0,6698,"final stage, GDS and views of slice-slew-21 on 3 threads: sinks 236.5-289.0 ps at SS (mean 260.2), skew 52.5 ps; routed abstract the tree stage's byte for byte; runs/signoff_run_17.rst"
top-route-17,2026-12-23,route,,,,,1770,,"step schedule going on from top-route-16's sixth saved pass, sweep of 58 cells at offset -34 on 8 threads (28.1 GB): 1,770 violations after the sweep (about four hours); first pass at violations at 50% with 1,139 after 34 minutes when the build was landed; no pass saved in single-step mode; no database; runs/signoff_run_17.rst"
signoff-slice-21,2026-12-23,signoff,9.7,0.0,4.7,,0,6622,"signoff run signoff/wcb_slice.toml -j 3 on slice-final-21: SIGNOFF PASS wcb_slice, 29 passed; setup +9.7 ps, hold +4.7 ps (FF), skew 46.5 ps, clock slew 43.8 ps at TT, IR 0.96%, power 84.1 mW; runs/signoff_run_17.rst"
slice-grt-22,2026-12-24,grt,-14.1,-35.0,-6.0,18,,6539,"partition rebuilt from an empty build folder on a new machine, make on 6 threads (flow of 9643dd9): 31,900 cells placed, tree 37,036, global route 37,170 cells, 18 gcells of overflow left to detailed routing; runs/signoff_run_18.rst"
slice-route-22,2026-12-24,route,-14.1,-34.5,-5.9,,0,6539,"detailed route of slice-grt-22 in make on 6 threads beside the top's stages: 17,616, 3,671, 3,161, 236, 6, 3, 3, 0 violations in 8 passes, 45 minutes; runs/signoff_run_18.rst"
slice-eco-22,2026-12-24,eco,11.7,0.0,11.0,,0,6700,"full repair round on slice-route-22, 6 threads: before -80.9 ps setup (SS), -7.0 ps hold (FF); 233 swaps, 2,083 cells changed, all 36,513 signal nets routed again with no violation left, 3,137 s; the figures of slice-eco-7; runs/signoff_run_18.rst"
slice-slew-22,2026-12-24,slew,11.7,0.0,11.0,,0,6700,"slew stage on slice-eco-22: no pin over the slew limit on its extraction, no buffer, database passed on in 56 s; runs/signoff_run_18.rst"
slice-final-22,2026-12-24,final,11.7,0.0,11.0,,0,6700,"final stage, GDS and views of slice-slew-22: sinks 237.9-295.5 ps at SS (mean 265.0), skew 57.6 ps, 39,248 cells (slice-final-15's figures); sign-off SIGNOFF PASS wcb_slice, 28 passed, 1,748 s on 5 cores: setup +11.7 ps, hold +1.8 ps at FF (feed_be[6] input), worst slew 313.1 ps, clock slew 49.7 ps at TT, IR 0.96%, 84.1 mW; runs/signoff_run_18.rst"
top-cts-18,2026-12-24,cts,10.4,0.0,4.8,,,7607,"top rebuilt from an empty build folder on the views of slice-cts-22, 8 threads: 48,099 cells, 9,673 hold buffers, 9,941 sinks, partition pins 355.7-360.1 ps, band 552.5-660.6 ps (top-cts-12's figures); runs/signoff_run_18.rst"
top-grt-18,2026-12-24,grt,-3.4,-3.4,-2.8,6,,7711,"global route of top-cts-18, 4 threads: 48,886 cells, 6 gcells of overflow in the band after the repair, 1,089,377 um in the first route (M2 25.9%, M4 30.3%, M6 29.8%), the figures of top-grt-13; runs/signoff_run_18.rst"
top-grt-18b,2026-12-24,grt,,,,13,,,"trial on top-cts-18 with more of M2 (40%), M3 (30%) and M4 (25%) held back and M6 at 5%, to move the band's horizontal wires up: 13 gcells of overflow in the first route and 1,212,401 um of wire (+11%), M6 32.4%; stopped in its repair; reserves kept; runs/signoff_run_18.rst"
top-route-18s,2026-12-24,route,,,,,25703,,"detailed route of top-grt-18 by the steps schedule (flow/route_fresh.tcl), 8 threads: 30,162 violations after the router's first pass (37 minutes), then the first pass at violations only 30% of the way after 28 minutes with 25,703 left, on course for about 95 minutes and 16,000 against the router's second pass's 7,195; stopped; runs/signoff_run_18.rst"
top-route-18,2026-12-24,route,-3.7,-3.7,-2.5,,0,7711,"detailed route of top-grt-18 by the router's own schedule in make on 12 threads, every pass saved: 30,162, 7,195, 5,376, 546, 202, 56, 11, 4, 4, 0 violations in passes of 35, 43, 31, 21, 11, 8, 15, 5, 4 and 6 minutes, 2 h 59 min; first complete route of the revised top; runs/signoff_run_18.rst"
top-eco-18,2026-12-24,eco,5.7,0.0,-1.6,,0,7711,"repair stage on top-route-18 (FLOW_ECO 4) in make on 12 threads with the routed partition's views: on its extraction setup -86.6 -> +5.7 ps (SS), hold -11.3 -> -1.6 ps (FF); register-block clock trim (3 cells a side, band 607.3 ps, clk and axi_clk sides 629.9 ps at SS), 672 threshold swaps, 6 cells changed, 8 clock nets routed in the scratch session with no marker; 1,016 hold endpoints under the margin, so no hold buffer; 570 s; runs/signoff_run_18.rst"
