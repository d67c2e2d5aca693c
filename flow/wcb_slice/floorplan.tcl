# wcb_slice floorplan: outline, rows, tracks, macros, pins and taps
source flow/load.tcl
source flow/report.tcl
source flow/pins.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $design
setup_design
check_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell area with every flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Outline
# The core holds the specification's 52% utilization at the final database. The
# placement repair, the clock tree and hold repair grew the cell area by 15% over
# the netlist with scan flops (slice-place-3), so the core is sized for that.
# Its width is chosen so that the top, eight partitions in a row with 10 um
# channels and 5 um edges (8w + 80) beside a 56 um band and strip (h + 56), is
# twice as wide as tall: 8w^2 - 32w - 2A = 0 for a core area A.
set utilization 0.52
set margin_x 0.432
set margin_y 0.54
set growth 1.15
set core_area [expr {($growth * $cell_area + $macro_area) / $utilization}]
set width [expr {(32 + sqrt(1024 + 64 * $core_area)) / 16}]
set width [expr {round($width / 0.432) * 0.432}]
set core_width [expr {$width - 2 * $margin_x}]
set core_height [expr {ceil($core_area / $core_width / 2.16) * 2.16}]
set height [expr {$core_height + 2 * $margin_y}]
puts [format "outline %.2f x %.2f um, cells %.0f um2 with scan, macros %.0f um2" \
  $width $height $cell_area $macro_area]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]] \
  -site $site
source $platform/openRoad/make_tracks.tcl

# Macros
# The columns stand against the west and east edges with their pins (all on the
# macro's west edge) facing one central logic region, so the west column is
# mirrored. The valid bank heads the west column next to the match and select
# logic, and data banks 0 to 3 and 4 to 7 fill the columns below it, top down.
# The east column holds one macro less and starts one slot lower, so the slot
# beside the valid bank is open floor joined to the upper and central regions.
set macro_width 8.36
set macro_height 28.0
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
set valid_bank [lsearch -inline -glob $banks $::env(SLICE_VALID_BANK)]
set data_banks [lsearch -all -inline -not -exact $banks $valid_bank]
if {$valid_bank eq "" || [llength $data_banks] != 8} {
  error "expected one valid bank and eight data banks, found: $banks"
}
set west_x $margin_x
set east_x [expr {floor(($width - $margin_x - $macro_width) / 0.432) * 0.432}]

# The stack sits below an upper region for ingress, match and select, which takes
# 60% of the height that the macros leave free. Macros stack at a pitch of
# 28.08 um from origins on multiples of 2.16 um, so that each one starts on a row
# and its M4 pins (every 0.096 um from 0.108 um) lie on the M4 tracks.
set pitch 28.08
set stack_height [expr {5 * $pitch}]
set free_height [expr {$core_height - $stack_height}]
set stack_top [expr {$height - $margin_y - 0.6 * $free_height}]
set stack_top [expr {floor(($stack_top - $macro_height) / 2.16) * 2.16 + $macro_height}]
place_macro -macro_name $valid_bank -location [list $west_x [expr {$stack_top - $macro_height}]] \
  -orientation MY -exact
for {set i 0} {$i < 4} {incr i} {
  set y [expr {$stack_top - $macro_height - ($i + 1) * $pitch}]
  place_macro -macro_name [lindex $data_banks $i] -location [list $west_x $y] -orientation MY -exact
  place_macro -macro_name [lindex $data_banks [expr {$i + 4}]] -location [list $east_x $y] -orientation R0 -exact
}

# Keep-out around the macros
# Rows stop 3 um from the pin side, which leaves the M4 pins clear for the router
# and room for their hold buffers just outside. Above and below a column they
# stop one row pitch away: with 0.54 um there, the cells against the east
# column's top edge left 18 gcells of M5 overflow in global route (slice-grt-10a),
# where their nets turn south over the macros.
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_[lindex $vt_flavors 0]
set ::env(MACRO_ROWS_HALO_X) 3.0
set ::env(MACRO_ROWS_HALO_Y) 2.16
source $platform/openRoad/tapcell.tcl

# Pins
# North edge, west to east: requests (the request path runs west along the band),
# the feed bus around the clock and reset, then control, map and events (the
# register block sits east), and the scan ports.
suppress_message PPL 70
set middle [expr {$width / 2}]
set east [expr {$width - 1.0}]
set feed [port_names {feed_credit feed_valid feed_addr* feed_id* feed_be* feed_data*}]
set half [expr {[llength $feed] / 2}]
place_row [port_names {req_valid req_write req_addr* req_tag* req_credit}] 1.0 7.8 north {M3 M5}
place_row [lrange $feed 0 [expr {$half - 1}]] 8.4 [expr {$middle - 1.6}] north {M3 M5}
place_row [port_names rst_n] [expr {$middle - 0.96}] [expr {$middle - 0.96}] north M5
place_row [port_names clk] $middle $middle north M5
place_row [port_names scan_en] [expr {$middle + 0.96}] [expr {$middle + 0.96}] north M5
place_row [lrange $feed $half end] [expr {$middle + 1.6}] [expr {$east - 9.6}] north {M3 M5}
place_row [port_names {map_mark0* map_mark1* high_watermark* age_period* flush_request flush_busy}] \
  [expr {$east - 9.2}] [expr {$east - 5.6}] north {M3 M5}
place_row [port_names {event_* two_mark_decode stale_return}] [expr {$east - 5.2}] [expr {$east - 1.0}] \
  north {M3 M5}
place_row [port_names {scan_in* scan_out*}] [expr {$east - 0.7}] $east north {M3 M5}

# South edge: the return bus on M3 and the drain bus on M5, bit for bit at the
# same places, with their control bits in the middle.
set ret_data [port_names {ret_data*}]
set drain_data [port_names {drain_data*}]
set return_side [concat [lrange $ret_data 0 159] [port_names {ret_valid ret_beat ret_tag* drain_credit}] \
  [lrange $ret_data 160 end]]
set drain_side [concat [lrange $drain_data 0 159] [port_names {drain_valid drain_beat}] \
  [lrange $drain_data 160 end]]
place_row $return_side 1.0 [expr {$width - 1.0}] south M3
place_row $drain_side 1.0 [expr {$width - 1.0}] south M5

check_pins_placed

# Ties one for each load
repair_tie_fanout -separation 2 [get_lib_pins */$tie_low/L]
repair_tie_fanout -separation 2 [get_lib_pins */$tie_high/H]

report_stage floorplan
write_db $out_dir/floorplan.odb
