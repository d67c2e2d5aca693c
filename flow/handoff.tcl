# Hand-off views of one revision of the top, from its final database
set ::clock_tree_built 1
source flow/load.tcl
read_db $out_dir/final.odb

# Parasitics before the constraints, whose port budgets start from the clock arrivals
# The kit ships one extraction rule set, so every corner reads the same SPEF.
foreach corner $corners {
  read_spef -corner $corner $out_dir/final.spef
}

# A model leaves out the ports' driving cells, which the parent adds again for
# its own drivers. OpenSTA keeps a driving cell under a later set_drive 0, so
# set_driving_cell is made a no-op while a model's constraints are read.
set view $::env(HANDOFF_VIEW)
if {$view eq "model"} {
  proc ::sta::set_driving_cell {args} {}
}
setup_design
set_propagated_clock [all_clocks]

set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
if {$view eq "model"} {
  set corner [lindex $corners 0]
  write_timing_model -library_name $::env(HANDOFF_REVISION)_$corner -cell_name $design \
    $handoff/${design}_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  }
} elseif {$view eq "sdc"} {
  write_sdc -no_timestamp $handoff/${design}_$::env(SIGNOFF_MODE).sdc
} else {
  error "HANDOFF_VIEW must be model or sdc, not $view"
}
