# wcb_top changes on the extracted route, sourced by the repair stage
# (flow/eco.tcl, FLOW_ECO_HOOK) ahead of its own repair: the register block's
# clock trim, then hold buffers and setup sizing under the repair constraints
source flow/wcb_top/clock_trim.tcl

# Hold and setup repair
# The stage's own FLOW_ECO 4 mode adds hold buffers only where at most 150
# endpoints are under its 10 ps margin, so that few nets change. On
# top-route-19 970 endpoints were under 10 ps at FF and 49 under 0 (scan
# shift paths into the event log and the feed registers, the register block's
# configuration outputs and the clk to axi_clk read data), so that mode added
# none and hold stayed at -14.5 ps (top-eco-19). Under 8 ps there were 452
# endpoints; the resizer's hold repair at that margin took 604 buffers and
# 1,224 nets in a trial on top-eco-19's database, where the repair of
# top-route-11 had changed 4,730 nets. Sign-off read hold 5.3 ps lower than
# the repair stage's extraction at a partition's port input (slice-final-14),
# hence 8 ps. The changed nets are routed in the stage's scratch session and
# then the whole top in place by the slew stage.
# Setup is sized on the failing paths (sizeup and threshold swaps only: the
# resizer's buffering moves stopped on the routed top with RSZ-0074 and
# GRT-0703 in the same trial). The paths that fail after the swaps start at
# sched5_ready, on the west edge at y = 295 um, and end at the scheduler port
# 5 registers, which the placer put 285 to 387 um east of the port (port 0's
# lie within 33 um of it).
read_constraints $::env(FLOW_REPAIR_SDC)
set_propagated_clock [all_clocks]
set hook_hold_before [corner_slacks]
repair_timing -hold -hold_margin 8 -repair_tns 100
repair_timing -setup -sequence sizeup,vt_swap -skip_last_gasp -setup_margin 5 -repair_tns 100
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
dict set hook_figures hook_hold_margin_ps 8
puts "eco hook: hold and setup repair, [corner_slacks] (before: $hook_hold_before)"
