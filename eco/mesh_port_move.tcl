# Mesh port 1 moved to the north half of the east edge, on the routed top
set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl
source flow/pins.tcl
source flow/routed.tcl
load_stage $::env(ECO_BASE_ODB)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set started [clock seconds]

# Worst setup slack at the slow corner and hold slack at the fast one of the
# paths from and to the mesh ports, in ps
proc mesh_slacks {} {
  set slacks [dict create]
  foreach port {0 1} {
    set inputs [get_ports [list mesh${port}_valid mesh${port}_addr* mesh${port}_data* mesh${port}_be* mesh${port}_id*]]
    set ready [get_ports mesh${port}_ready]
    foreach {check min_max corner} {setup max slow hold min fast} {
      foreach {direction from to} [list in $inputs {} out {} $ready] {
        set arguments [list -path_delay $min_max -scenes $corner]
        if {$from ne ""} {
          lappend arguments -from $from
        } else {
          lappend arguments -to $to
        }
        set path [lindex [find_timing_paths {*}$arguments] 0]
        dict set slacks mesh${port}_${direction}_${check}_ps [format %.1f [sta::time_sta_ui [$path slack]]]
      }
    }
  }
  return $slacks
}

estimate_parasitics -placement
read_extraction $out_dir/eco_before.spef $::env(ECO_BASE_ODB)
set before [mesh_slacks]
puts "eco: before the move, with the revision's budgets: $before"
set wires_before [block_wire_shapes $block]
set states [cell_states $block]
set instances_before [llength [$block getInsts]]
set cells_before [dict get [design_figures] cells]

# The resizer reports every new cell to the global router, which must be in
# its incremental mode before the first one.
global_route -start_incremental -allow_congestion

# New pins
# Port 1 keeps its bit order around the north-east corner: the pin that stood
# nearest the corner on the north edge (the last data bit) stands nearest it on
# the east edge, and the others follow southward, alternating M4 and M6, over
# the band's height as the scheduler pins do on the west edge (about 0.144 um
# apart, 0.288 um on each layer). Pins further south would stand beside the
# partition, where their wires could leave only upward in the 5 um east end
# (top-eco-1).
set names [port_names {mesh1_ready mesh1_valid mesh1_id* mesh1_addr* mesh1_be* mesh1_data*}]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set band_bottom 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_bottom [expr {max($band_bottom, double([[$inst getBBox] yMax]) / $dbu)}]
  }
}
suppress_message PPL 70
place_row $names [expr {$band_bottom + 1.0}] [expr {$height - 2.0}] east {M4 M6}

# Buffers
# The long leg between a new pin and the port's existing cells is driven by a
# new strong buffer: beside the pin for an input, driving the port's existing
# first cells, and beside the existing output buffer for the ready output,
# driving the pin. A leg longer than the repeater distance gets a repeater
# halfway between its ends. With buffers of four times the drive, the legs of
# top-eco-1 took 150 ps a stage, and the ready output's leg was driven by the
# existing two-times output buffer.
set buffer BUFx12f_ASAP7_75t_L
set repeater_distance 100.0
set inset 2.0
foreach name $names {
  set bterm [$block findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {$width - $inset}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set net [$bterm getNet]
  set bit [regsub -all {[\[\]]} $name _]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -location [list $pin_x $pin_y] \
      -buffer_name eco_${bit}_pin -net_name eco_${bit}_pin
    set driver [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set leg [[$driver findITerm Y] getNet]
  } else {
    set output_buffer [[[$net getFirstOutput] getInst] getBBox]
    set location [list [expr {([$output_buffer xMin] + [$output_buffer xMax]) / 2.0 / $dbu}] \
      [expr {([$output_buffer yMin] + [$output_buffer yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -location $location \
      -buffer_name eco_${bit}_driver -net_name eco_${bit}_driver
    set driver [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set leg [$bterm getNet]
  }

  # Far end of the leg from the pin
  set far_x $pin_x
  set far_y $pin_y
  foreach iterm [$leg getITerms] {
    set cell [[$iterm getInst] getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2.0 / $dbu}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2.0 / $dbu}]
    if {abs($x - $pin_x) + abs($y - $pin_y) > abs($far_x - $pin_x) + abs($far_y - $pin_y)} {
      set far_x $x
      set far_y $y
    }
  }
  if {abs($far_x - $pin_x) + abs($far_y - $pin_y) > $repeater_distance} {
    insert_buffer -buffer_cell $buffer -net [get_nets [$leg getName]] \
      -location [list [expr {($pin_x + $far_x) / 2}] [expr {($pin_y + $far_y) / 2}]] \
      -buffer_name eco_${bit}_repeater -net_name eco_${bit}_repeater
  }
}

# Only the new buffers are legalized, and only nets on them are routed again.
legalize_cells $block [changed_cells $block $states]
set changed [changed_cells $block $states]
set moved 0
foreach inst $changed {
  if {[dict exists $states [$inst getName]]} {
    incr moved
  }
}
set added [expr {[llength [$block getInsts]] - $instances_before}]
set nets [cell_nets $changed]
global_route -end_incremental -allow_congestion
puts "eco: $added buffers added, [llength $changed] cells changed, [dict size $nets] nets to route"
set changed_nets [dict size $nets]
lassign [route_changed_nets $block $nets $out_dir] markers nets released

# Nets with new wires, and clock nets among them
set rerouted [changed_wires $wires_before [block_wire_shapes $block]]
set unexpected {}
set clock_rerouted {}
foreach name $rerouted {
  if {![dict exists $nets $name]} {
    lappend unexpected $name
  }
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    lappend clock_rerouted $name
  }
}
puts "eco: [llength $rerouted] nets with new wires, [llength $unexpected] of them neither changed nor released\
  ([lrange $unexpected 0 9]), [llength $clock_rerouted] clock nets ([lrange $clock_rerouted 0 9])"

# Disturbed count against the 4% of the top's cells that the revision allows
read_extraction $out_dir/eco_after.spef
set figures [dict create pins_moved [llength $names] cells_added $added cells_removed 0 cells_resized 0 \
  cells_moved $moved cells_before $cells_before \
  disturbed_pct [format %.2f [expr {100.0 * ($added + $moved) / $cells_before}]] \
  nets_changed $changed_nets nets_released [llength $released] nets_rerouted [llength $rerouted] \
  unchanged_rerouted [llength $unexpected] \
  clock_rerouted [llength $clock_rerouted] router_markers $markers seconds [expr {[clock seconds] - $started}]]
dict for {key value} $before {
  dict set figures before_$key $value
}
dict for {key value} [mesh_slacks] {
  dict set figures $key $value
}
report_stage eco $figures
write_db $out_dir/eco.odb
