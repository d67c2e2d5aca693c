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
# Writes the router's violation report and returns its violation count, after
# at most `passes` passes in all (the sweep and the passes at violations).
proc route_steps {report passes} {
  file delete $report
  detailed_route -single_step_dr -output_drc $report -verbose 1
  # The router's costs of a shape (ROUTESHAPECOST) and of a violation (MARKERCOST)
  set shape 8
  set marker 32
  # The router sets up the windows of its first iteration as for a route
  # from the guides, and at that iteration a sweep of top-route-16's sixth
  # saved pass stopped at half way with DRT-1231 (a scan-enable pin without
  # an access point in its window, top-route-17b). A first step at violations
  # only, with none yet known, opens no window and counts as that iteration,
  # so the sweep's windows are set up as in the passes at violations.
  drt::step_dr 7 0 3 $shape 0 $shape 0.95 0 1
  drt::step_dr 7 0 3 $shape 0 $shape 0.95 3 1
  puts "route steps: [detailed_route_num_drvs] violations after the sweep"
  set pass 1
  while {[detailed_route_num_drvs] > 0 && $pass < $passes} {
    set round [expr {min(($pass - 1) / 7, 2)}]
    set drc_cost [expr {$shape * [lindex {1 2 4} $round]}]
    set fixed_cost [expr {$shape * [lindex {2 3 10} $round]}]
    drt::step_dr 7 [expr {-(($pass - 1) % 7)}] 8 $drc_cost $marker $fixed_cost 0.95 0 0
    puts "route steps: [detailed_route_num_drvs] violations after pass $pass"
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
