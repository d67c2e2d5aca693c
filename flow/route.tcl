# Detailed route on the global route's guides
set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl
# A run can go on from the last pass that an earlier run of this stage saved
# (LEVEL_ROUTE_RESUME in flow.mk), since the top's route takes most of a
# working session. That database already holds the accessible abstract.
set resume $::env(FLOW_ROUTE_RESUME)
if {$resume ne ""} {
  load_stage $resume
  set_propagated_clock [all_clocks]
  puts "route: going on from $resume"
} else {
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
}

# Layers M2 up to the level's top layer come from set_routing_layers in the set-up.
# The number of router passes is set by level in flow.mk; the last pass is
# numbered from 0.
# Each pass is saved for a later run to go on from, in a folder of this run's own
set passes_dir $out_dir/route_passes/[clock format [clock seconds] -format %Y%m%d-%H%M%S -gmt 1]
file mkdir $passes_dir
detailed_route_debug -snapshot_dir $passes_dir
set_debug_level DRT snapshot 1
detailed_route -output_drc $out_dir/route_drc.rpt -drc_report_iter_step 10 \
  -droute_end_iter [expr {$::env(FLOW_ROUTE_PASSES) - 1}] -verbose 1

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
file delete -force $out_dir/route_passes
