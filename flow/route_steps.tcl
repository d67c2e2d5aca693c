# Detailed route of a block whose nets are already wired, step by step
# The router's own schedule opens with three sweeps of every window that, on
# a routed block, route only nets without wires and find the violations; on
# slice-slew-19 each took 34 minutes on 3 threads and the 21 violations stayed
# as the first found them, and only the passes after them, which open a window
# only where a violation lies, took the count to none. On the top the first
# such sweep on top-route-16's sixth saved pass was at 20% after 10 minutes on
# 14 threads (top-route-17a, stopped there for this schedule). So
# here one sweep finds the violations, and each later pass opens windows only
# at violations, with the costs of the router's own schedule from its fourth
# pass on: DRC and fixed-shape costs of 1 and 2, then 2 and 3, then 4 and 10
# times the shape cost, raised every seven passes, with window offsets 0 to -6.
# The step arguments are the window size in global-route cells, its offset,
# maze passes, DRC cost, marker cost, fixed-shape cost, marker decay, rip-up
# mode (0 at violations only, 3 nets without wires only) and whether to follow
# the guides.
# The sweep's window size and offset come from FLOW_ROUTE_SWEEP (LEVEL_ROUTE_SWEEP
# and LEVEL_SLEW_SWEEP in flow/flow.mk): the router sets a pin up in a window
# only with one of the pin's access points inside, and stops (DRT-1231) when a
# wire of the pin's own net ends on the pin inside a window that holds none of
# them. On top-route-16's sixth saved pass the router's own 7 cells at offset 0
# have such an end at g_request[6].u_queue.entry[31]_reg/SE, whose M2 pin spans
# x = 103.729 to 104.747 um: a wire of its net runs along the pin and is split
# at 103.740 um, a window edge, and the pin's access point lies at 104.733 um
# (top-route-17b and 17c both stopped there half way through the sweep).
# scripts/sweep_windows.tcl and .py count, for each window size and offset,
# the pins with an M2 wire end of their own net in a window that holds none of
# their preferred access points: 363 for 7 cells at offset 0 on that pass, 20
# for 58 cells at offset -34. A wider window takes more memory: 58 cells on 11
# threads went over the machine's 47 GB beside the partition's slew stage
# (top-route-17d); on 8 threads the top's route held 28 GB (top-route-17).
# Writes the router's violation report and returns its violation count, after
# at most `passes` passes in all (the sweep and the passes at violations).
proc route_steps {report passes} {
  lassign [split $::env(FLOW_ROUTE_SWEEP)] sweep_size sweep_offset
  if {![string is integer -strict $sweep_size] || ![string is integer -strict $sweep_offset]} {
    error "route steps: FLOW_ROUTE_SWEEP '$::env(FLOW_ROUTE_SWEEP)' is not a size and an offset"
  }
  file delete $report
  detailed_route -single_step_dr -output_drc $report -verbose 1
  # The router's costs of a shape (ROUTESHAPECOST)
  set shape 8
  # The router sets up the windows of its first iteration as for a route
  # from the guides. A first step at violations only, with none yet known,
  # opens no window and counts as that iteration, so the sweep's windows are
  # set up as in the passes at violations. This alone does not avoid DRT-1231:
  # the sweep of top-route-17c at the second iteration stopped at the same pin
  # as that of top-route-17b at the first.
  drt::step_dr 7 0 3 $shape 0 $shape 0.95 0 1
  drt::step_dr $sweep_size $sweep_offset 3 $shape 0 $shape 0.95 3 1
  puts "route steps: [detailed_route_num_drvs] violations after the sweep ($sweep_size cells at offset $sweep_offset)"
  return [route_steps_at_violations $report $passes]
}

# Detailed route from the global route's guides, step by step: the router's own
# first pass (every window, every net, on the guides), then only passes at
# violations as in route_steps, leaving out the router's second and third
# passes, which rip up and route every net of every window again. On the top
# those two took 88 and 63 of the route's 313 minutes (top-route-16) and left
# 7,195 and 5,376 of the first pass's 30,162 violations.
proc route_fresh_steps {report passes} {
  file delete $report
  detailed_route -single_step_dr -output_drc $report -verbose 1
  set shape 8
  drt::step_dr 7 0 3 $shape 0 $shape 0.95 1 1
  puts "route steps: [detailed_route_num_drvs] violations after the first pass"
  return [route_steps_at_violations $report $passes]
}

# Passes at violations only, then the end of the router's session; returns the
# violation count of the router's report
proc route_steps_at_violations {report passes} {
  # The router's costs of a shape (ROUTESHAPECOST) and of a violation (MARKERCOST)
  set shape 8
  set marker 32
  set pass 1
  while {[detailed_route_num_drvs] > 0 && $pass < $passes} {
    set round [expr {min(($pass - 1) / 7, 2)}]
    set drc_cost [expr {$shape * [lindex {1 2 4} $round]}]
    set fixed_cost [expr {$shape * [lindex {2 3 10} $round]}]
    set start [clock seconds]
    drt::step_dr 7 [expr {-(($pass - 1) % 7)}] 8 $drc_cost $marker $fixed_cost 0.95 0 0
    puts "route steps: [detailed_route_num_drvs] violations after pass $pass ([expr {[clock seconds] - $start}] s)"
    incr pass
  }
  drt::step_end
  if {![file exists $report]} {
    error "route steps: the router wrote no violation report $report"
  }
  set channel [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  if {$markers != [detailed_route_num_drvs]} {
    puts "route steps: $markers violations in $report, [detailed_route_num_drvs] counted by the router"
  }
  return $markers
}
