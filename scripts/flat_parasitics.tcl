# Netlist and estimated parasitics of one level from its database
set ::clock_tree_built 1
source flow/load.tcl
load_stage $::env(FLAT_ODB)

# The estimate leaves out the nets of ideal clocks, so the built tree's clocks
# are propagated first.
set_propagated_clock [all_clocks]

# Global route comes back from the guides kept in the database; a tree
# database has none, so its wires are estimated from placement. The SPEF is
# written last and under its own name only when complete, since its date
# decides whether the estimate is current.
write_verilog $::env(FLAT_NETLIST)
if {$::env(FLAT_ESTIMATE) eq "grt"} {
  estimate_parasitics -global_routing -spef_file $::env(FLAT_SPEF).new
} else {
  estimate_parasitics -placement -spef_file $::env(FLAT_SPEF).new
}
set channel [open [file rootname $::env(FLAT_SPEF)].source w]
puts $channel [format "%-40s %12d bytes  %s" $::env(FLAT_ODB) [file size $::env(FLAT_ODB)] \
  [clock format [file mtime $::env(FLAT_ODB)] -format {%Y-%m-%d %H:%M} -gmt 1]]
close $channel
file rename -force $::env(FLAT_SPEF).new $::env(FLAT_SPEF)
