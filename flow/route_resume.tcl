# Detailed route, going on from a pass that an earlier run of the route stage
# saved (build/flow/LEVEL/route_passes/RUN/drt_iterN.odb, named by
# LEVEL_ROUTE_RESUME in flow.mk), since the top's route takes most of a working
# session. flow/route.tcl runs the router's whole schedule, which on a routed
# database opens with three sweeps that only find violations; this stage runs
# one sweep and then the passes at violations of flow/route_steps.tcl.
set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl
source flow/route_steps.tcl
set resume $::env(FLOW_ROUTE_RESUME)
# The saved database already holds the accessible abstract of the partitions.
load_stage $resume
set_propagated_clock [all_clocks]
puts "route: going on from $resume"

set passes_dir $out_dir/route_passes/[clock format [clock seconds] -format %Y%m%d-%H%M%S -gmt 1]
file mkdir $passes_dir
detailed_route_debug -snapshot_dir $passes_dir
set_debug_level DRT snapshot 1
# At most the stage's pass count, the sweep among them, with the sweep's
# window from LEVEL_ROUTE_SWEEP
set markers [route_steps $out_dir/route_drc.rpt $::env(FLOW_ROUTE_PASSES)]

# The kit has no antenna rules, so this reports what the technology LEF allows.
check_antennas -report_file $out_dir/route_antennas.rpt

estimate_parasitics -global_routing
report_stage route [dict create router_markers $markers]
write_db $out_dir/route.odb
file delete -force $out_dir/route_passes
