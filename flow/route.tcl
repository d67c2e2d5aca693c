# Detailed route on the global route's guides
set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl
load_stage $out_dir/grt.odb
set_propagated_clock [all_clocks]

# Layers M2 up to the level's top layer come from set_routing_layers in the set-up
detailed_route -output_drc $out_dir/route_drc.rpt -drc_report_iter_step 10 -droute_end_iter 64 -verbose 1

# The kit has no antenna rules, so this reports what the technology LEF allows.
check_antennas -report_file $out_dir/route_antennas.rpt
set markers 0
if {[file exists $out_dir/route_drc.rpt]} {
  set channel [open $out_dir/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

estimate_parasitics -global_routing
report_stage route [dict create router_markers $markers]
write_db $out_dir/route.odb
