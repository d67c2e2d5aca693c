# Detailed route on the global route's guides, step by step: the router's
# first pass, then passes at violations only (flow/route_steps.tcl), in place
# of the router's own schedule (flow/route.tcl); chosen by LEVEL_ROUTE_SCHEDULE
# in flow/flow.mk. No pass is saved in this mode.
set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl
source flow/route_steps.tcl
load_stage $out_dir/grt.odb
set_propagated_clock [all_clocks]

# Partitions by the abstract that the router can land on
# The database holds the partition master of the tree-stage abstract, whose
# obstructions cover its pins. Each instance is moved to the master of the
# abstract from flow/abstract_lef.tcl, read as a library of its own name.
foreach lef [split $::env(FLOW_BLOCK_ROUTE_LEFS)] {
  set name [file rootname [file tail $lef]]
  # The copy stays out of the stage's folder, where the GDS merge reads every LEF.
  file mkdir $out_dir/route_views
  set copy $out_dir/route_views/${name}_routed.lef
  file copy -force $lef $copy
  read_lef -library $copy
  set master [[[ord::get_db] findLib ${name}_routed] findMaster $name]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name && [$inst swapMaster $master]} {
      incr moved
    }
  }
  puts "$name: $moved instances on the abstract of $lef"
}

# Layers M2 up to the level's top layer come from set_routing_layers in the set-up.
# At most the stage's pass count, the first pass among them
set markers [route_fresh_steps $out_dir/route_drc.rpt $::env(FLOW_ROUTE_PASSES)]

# The kit has no antenna rules, so this reports what the technology LEF allows.
check_antennas -report_file $out_dir/route_antennas.rpt

estimate_parasitics -global_routing
report_stage route [dict create router_markers $markers]
write_db $out_dir/route.odb
