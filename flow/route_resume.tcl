# Detailed route, going on from a pass that an earlier run of the route stage
# saved (build/flow/LEVEL/route_passes/RUN/drt_iterN.odb, named by
# LEVEL_ROUTE_RESUME in flow.mk), since the top's route takes most of a working
# session. flow/route.tcl runs the router's whole schedule, which on a routed
# database opens with three sweeps that only find violations; this stage runs
# one sweep and then the passes at violations of flow/route_steps.tcl.
set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl
set resume $::env(FLOW_ROUTE_RESUME)
# The saved database already holds the accessible abstract of the partitions.
load_stage $resume
set_propagated_clock [all_clocks]
puts "route: going on from $resume"

set passes_dir $out_dir/route_passes/[clock format [clock seconds] -format %Y%m%d-%H%M%S -gmt 1]
file mkdir $passes_dir
detailed_route_debug -snapshot_dir $passes_dir
set_debug_level DRT snapshot 1
# The sweep's window, in global-route cells, and its offset (LEVEL_ROUTE_SWEEP
# in flow.mk). The router sets a pin up in a window only with one of its
# access points inside, and stops (DRT-1231) when a wire of the pin's own net
# ends on the pin inside the window while every access point lies outside.
# The saved passes split wires at their own window edges, and on top-route-16's
# sixth pass the router's window of 7 cells at offset 0 has such an end at
# g_request[6].u_queue.entry[31]_reg/SE: its M2 pin spans x = 103.729 to
# 104.747 um, a wire of its net runs along the pin and is split at 103.740 um,
# a window edge, and the pin's access point lies at 104.733 um (top-route-17b,
# 17c: both sweeps stopped there half way). scripts/sweep_windows.py counts,
# for each window size and offset, the pins with an M2 wire end of their own
# net in a window that holds none of their preferred access points; on that
# pass the router's 7 at offset 0 has 363 of them and 58 at offset -34 the
# fewest, 20.
set sweep [split $::env(FLOW_ROUTE_SWEEP)]
lassign $sweep sweep_size sweep_offset
set report $out_dir/route_drc.rpt
file delete $report
detailed_route -single_step_dr -output_drc $report -verbose 1
set shape 8
set marker 32
# A first step at violations only, with none known yet, opens no window and
# counts as the router's first iteration, whose windows are set up as for a
# route from the guides; the sweep then runs as its second.
drt::step_dr 7 0 3 $shape 0 $shape 0.95 0 1
drt::step_dr $sweep_size $sweep_offset 3 $shape 0 $shape 0.95 3 1
puts "route: [detailed_route_num_drvs] violations after the sweep ($sweep_size cells at offset $sweep_offset)"
# Passes at violations only, as in flow/route_steps.tcl
set pass 1
while {[detailed_route_num_drvs] > 0 && $pass < $::env(FLOW_ROUTE_PASSES)} {
  set round [expr {min(($pass - 1) / 7, 2)}]
  set drc_cost [expr {$shape * [lindex {1 2 4} $round]}]
  set fixed_cost [expr {$shape * [lindex {2 3 10} $round]}]
  drt::step_dr 7 [expr {-(($pass - 1) % 7)}] 8 $drc_cost $marker $fixed_cost 0.95 0 0
  puts "route: [detailed_route_num_drvs] violations after pass $pass"
  incr pass
}
drt::step_end
if {![file exists $report]} {
  error "route: the router wrote no violation report $report"
}
set channel [open $report]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

# The kit has no antenna rules, so this reports what the technology LEF allows.
check_antennas -report_file $out_dir/route_antennas.rpt

estimate_parasitics -global_routing
report_stage route [dict create router_markers $markers]
write_db $out_dir/route.odb
file delete -force $out_dir/route_passes
