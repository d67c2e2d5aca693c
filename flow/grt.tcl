# Global route, repair on routed-wire estimates, overflow by layer
set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl
load_stage $out_dir/cts.odb
set_propagated_clock [all_clocks]

# The top's first route stopped in its overflow rounds with GRT-0183 (heap
# underflow in 3D maze routing, on a signal net) once a round had taken the
# non-default rule off a clock net. With the router's random seed fixed at 7 it
# passes and every clock net keeps its rule; taking all rules off beforehand
# passed too, but left hold 80 ps worse after the first repair round.
if {$::env(FLOW_DESIGN) eq "wcb_top"} {
  set_global_routing_random -seed 7
}

# Track reserve by layer: flow/LEVEL/grt_layers.tcl, a file of each level's
# own, so that a change at one level leaves the other's stages as they are
set top_layer $::env(FLOW_TOP_LAYER)
source flow/$::env(FLOW_DESIGN)/grt_layers.tcl
# After each set of rounds that leaves overflow the router takes the
# non-default rule off one more clock net and starts again. With ten rounds a
# set the top had not ended after 40 minutes; with three it ended after eight
# nets with 20 gcells of overflow left to detailed routing.
tee -file $out_dir/grt_usage.rpt [list global_route -allow_congestion -congestion_iterations 3 -verbose \
  -congestion_report_file $out_dir/grt_congestion.rpt]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Total overflow in the last congestion table of a route's report
proc route_overflow {file} {
  set channel [open $file]
  set usage [read $channel]
  close $channel
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $usage]
  if {![llength $totals]} {
    error "no total overflow in the router's last congestion table of $file"
  }
  return [lindex $totals end]
}

# Repair with global-route parasitics
# The scan enable is held low by case analysis in the func mode, where its
# nets then have no slew; it is freed for the repair, since the cloned clock
# gates' test enables had grown to 338 ps at sign-off (slice-final-11).
# A level whose grt_layers.tcl sets grt_repair_incremental to 1 repairs in the
# router's incremental mode when the first route leaves no overflow, so that
# only the nets the repair changes are routed again. Routed afresh after the
# repair, the top's clock nets once took other paths, and hold that the repair
# had met (+3.2 ps in top-grt-11) read -55.1 ps at FF.
set incremental [expr {[info exists grt_repair_incremental] && $grt_repair_incremental
  && [route_overflow $out_dir/grt_usage.rpt] == 0}]
puts "grt: repair with the router in incremental mode: $incremental"
if {$incremental} {
  global_route -start_incremental -allow_congestion
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/grt_congestion_repair.rpt
  estimate_parasitics -global_routing
  global_route -start_incremental -allow_congestion
  repair_timing -setup -hold -setup_margin 5 -hold_margin 3 -repair_tns 100
  detailed_placement
  file delete $out_dir/grt_congestion.rpt
  tee -file $out_dir/grt_final_usage.rpt [list global_route -end_incremental -allow_congestion \
    -congestion_iterations 3 -verbose -congestion_report_file $out_dir/grt_congestion.rpt]
} else {
  # Each round moves cells, so the design is routed again before the next
  # estimate. The routes are made afresh: with overflow left by the first
  # route, the incremental router stops repair_design with GRT-0232.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  global_route -allow_congestion -congestion_iterations 3 -congestion_report_file $out_dir/grt_congestion_repair.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -hold -setup_margin 5 -hold_margin 3 -repair_tns 100
  detailed_placement
  file delete $out_dir/grt_congestion.rpt
  tee -file $out_dir/grt_final_usage.rpt [list global_route -allow_congestion -congestion_iterations 3 -verbose \
    -congestion_report_file $out_dir/grt_congestion.rpt]
}
estimate_parasitics -global_routing
check_placement -verbose
global_connect

# Overflow by layer from the congestion report, over the whole block and over the
# region above the macros (the band at the top, the upper part of a partition)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set macro_top [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set region [lmap value [list [$die xMin] $macro_top [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
set overflow {}
set region_overflow {}
# The router writes no congestion report when nothing overflows, which its own
# last table must then show as a total overflow of 0
set total_overflow [route_overflow $out_dir/grt_final_usage.rpt]
if {![file exists $out_dir/grt_congestion.rpt]} {
  if {$total_overflow != 0} {
    error "total overflow $total_overflow but no congestion report"
  }
  set channel [open /dev/null]
} else {
  set channel [open $out_dir/grt_congestion.rpt]
}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*bbox\s*=\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} \
       $line -> x0 y0 x1 y1]} {
    dict incr overflow cells
    lassign $region rx0 ry0 rx1 ry1
    if {$x0 < $rx1 && $x1 > $rx0 && $y0 < $ry1 && $y1 > $ry0} {
      dict incr region_overflow cells
    }
  }
}
close $channel

report_stage grt [dict create overflow_cells $overflow region [format "%.1f %.1f %.1f %.1f" {*}$region] \
  region_overflow_cells $region_overflow]
write_db $out_dir/grt.odb
write_guides $out_dir/grt.guide
