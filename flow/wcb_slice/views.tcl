# Partition views for the top: abstract LEF and a timing model of one corner
# Each corner is written in a session of its own, since with several loaded the
# fast model takes the slow clock-to-output.
set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl
set source $::env(FLOW_VIEWS_SOURCE)

# The model must not count the ports' driving cells into its arcs, which the
# top adds again for its own drivers. OpenSTA keeps a driving cell under a
# later set_drive 0 (2.4 ps of delay and 11.1 ps of slew stayed at a top
# input), so set_driving_cell does nothing while the constraints are read.
proc ::sta::set_driving_cell {args} {}
load_stage $out_dir/$source.odb
set_propagated_clock [all_clocks]
if {$source eq "final"} {
  read_spef $out_dir/final.spef
} else {
  estimate_parasitics -placement
}

set views $::env(FLOW_VIEWS)
file mkdir $views
set corner [lindex $corners 0]
write_timing_model -library_name wcb_slice_$corner -cell_name wcb_slice $views/wcb_slice_$corner.lib
# The abstract of an unrouted stage is written with fillers in every free
# site, as the routed block has them, so that its implant obstructions reach as
# far; flow/abstract_lef.tcl then makes it the same as the routed block's.
if {$corner eq "slow"} {
  if {$source ne "final"} {
    set fillers {}
    foreach flavour $vt_flavors {
      lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
    }
    filler_placement $fillers
  }
  write_abstract_lef -bloat_occupied_layers $views/wcb_slice.lef
}
