# Fill, then the hand-off views: database, DEF, netlist and extracted parasitics
set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl
load_stage $out_dir/slew.odb
set_propagated_clock [all_clocks]

# Every free site gets a filler
# The filler must carry the threshold implant of the cells beside it
# (DPL-0050), so every flavour's fillers are offered. Decap cells carry M1
# shapes that can break spacing to routed wires, so only the plain fillers go
# in after routing.
set fillers {}
foreach flavour $vt_flavors {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supply_nets

# The database and DEF are written before extraction, which drops the router's patches.
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
write_verilog -include_pwr_gnd $out_dir/final_pg.v

# Extraction with the kit's one rule set
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/final.spef
}
report_stage final [clock_latency_figures clk slow]
