# wcb_slice constraints (ps, fF) for modes func and shift

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Core clock
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 1000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode
# The scan enable is static in each mode: low in func, high in shift. The scan
# inputs of the flops keep their checks in both, so chain hold is still repaired.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file has only a typical view, so it takes twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# North edge, registered on both sides
set north_inputs [get_ports {
  rst_n feed_valid feed_addr* feed_data* feed_be* feed_id* req_credit
  map_mark0* map_mark1* high_watermark* age_period* flush_request event_ready
  scan_in*
}]
set north_outputs [get_ports {
  feed_credit req_valid req_write req_addr* req_tag* flush_busy
  event_valid event_tag* event_id* event_devices* event_uncorrectable
  event_dropped two_mark_decode stale_return scan_out*
}]
set_input_delay {*}$outside -max 400 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 400 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# South edge, the subchannel's return and drain ports through the top's port strip
set south_inputs [get_ports {ret_valid ret_beat ret_tag* ret_data* drain_credit}]
set south_outputs [get_ports {drain_valid drain_beat drain_data*}]
set_input_delay {*}$outside -max 480 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 480 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs
