# Slew repair on the repaired database's own extraction
# The repair stage (flow/eco.tcl) repairs slew on the wires it starts from.
# Its full round then routes every net again, and the new wires can be slower:
# on slice-eco-18 a BUFx16f net with 27 loads over 67 um came out of the new
# route at 324.4 ps (SS) and 333.4 ps (FF) at its far loads against 320, and
# the partition's sign-off run failed on those 4 to 7 pins. The resizer does
# not see this: its repair_design estimates every net from placement again, and
# on that estimate it buffered 9 other nets and left this one as it was
# (slice-slew-18t1). So this stage reads the extraction of the wires as they
# stand, takes every net with a load over the slew limit at either corner in
# either mode, splits the net's loads by halves into groups of at most 8
# within 30 um, as the repair stage does for the scan enable, and gives each
# group a buffer of its own at its middle. Only the nets of the new buffers
# and of the split nets are routed again, among every other net held as
# special wiring (flow/routed.tcl), and then the whole block is routed in
# place, which repairs what the scratch session did not see (below). With no
# violation the database passes on unchanged, except at a level whose repair
# stage routed in the scratch session, whose wiring is routed in place here.
set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl
source flow/routed.tcl
source flow/route_steps.tcl
load_stage $out_dir/eco.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set started [clock seconds]

# Slew and capacitance violations over both modes' case analysis
proc electrical_counts {} {
  unset_case_analysis [get_ports scan_en]
  set counts [dict create slew_violations [sta::max_slew_violation_count] \
    capacitance_violations [sta::max_capacitance_violation_count]]
  set_case_analysis 0 [get_ports scan_en]
  return $counts
}

# Nets with a load over the slew limit, at either corner in either mode
proc slew_violator_nets {} {
  set nets [dict create]
  unset_case_analysis [get_ports scan_en]
  foreach corner $::corners {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
          error "slew: no pin $name from the slew report"
        }
        set net [get_nets -of_objects $pin]
        dict set nets [get_full_name $net] 1
      } elseif {[regexp {VIOLATED} $line]} {
        error "slew: unread line of the slew report: $line"
      }
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  return [dict keys $nets]
}

# Sinks split by halves along the longer side until each group has at most
# count sinks within a span of um; a sink is {object x y}
proc load_groups {sinks count span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $count && max($x_span, $y_span) <= $span} {
    return [list $sinks]
  }
  set axis [expr {$y_span > $x_span ? 2 : 1}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [load_groups [lrange $sorted $half end] $count $span]]
}

estimate_parasitics -placement
read_extraction $out_dir/slew_before.spef $out_dir/eco.odb
set before [dict merge [corner_slacks] [electrical_counts]]
puts "slew: before $before"
set figures [dict create]
dict for {key value} $before {
  dict set figures before_$key $value
}

# Route in place
# The scratch session holds every other net as special wiring, against which
# the router does not apply every rule: the sign-off run on slice-final-19
# found 15 corner, end-of-line and spacing violations between the slew
# stage's routed nets and held neighbours, where the scratch router had
# reported none. The detailed router, run once more in the block's own
# session with every wire in place, reads each net as routed and repairs what
# it finds, by the schedule of flow/route_steps.tcl (one sweep, then passes at
# violations only, at most the level's FLOW_ECO_PASSES in all).
# Returns the router's violation count.
# A level whose sweep is "none" (LEVEL_SLEW_SWEEP in flow/flow.mk) is not
# routed in place: its changed nets keep the scratch session's wires, and
# returns -1 in place of a violation count.
proc route_in_place {out_dir name} {
  if {$::env(FLOW_ROUTE_SWEEP) eq "none"} {
    puts "slew: no route in place at this level (sweep none)"
    return -1
  }
  return [route_steps $out_dir/${name}_drc.rpt $::env(FLOW_ECO_PASSES)]
}

# A level whose repair stage routed its changed nets in the scratch session
# (FLOW_ECO 1 or 4) has its wiring routed in place here even when no pin is
# over the limit; a level whose repair routed every net in its own session
# (FLOW_ECO 2) needs it only after this stage's own scratch route.
set scratch_repair [expr {$::env(FLOW_ECO) in {1 4}}]
if {![dict get $before slew_violations]} {
  puts "slew: nothing to repair"
  dict set figures slew_cells 0
  dict set figures slew_nets 0
  dict set figures split_nets 0
  if {$scratch_repair} {
    set wires_before [block_wire_shapes $block]
    dict set figures router_markers [route_in_place $out_dir slew_in_place]
    set rerouted [changed_wires $wires_before [block_wire_shapes $block]]
    set clock_rerouted [llength [lmap name $rerouted {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set name
    }]]
    dict set figures rerouted_nets [llength $rerouted]
    dict set figures clock_rerouted $clock_rerouted
    puts "slew: route in place, [dict get $figures router_markers] markers, [llength $rerouted] nets with new\
      wires, $clock_rerouted clock nets"
    read_extraction $out_dir/slew_after.spef
    set before [dict merge [corner_slacks] [electrical_counts]]
  }
  dict set figures seconds [expr {[clock seconds] - $started}]
  report_stage slew [dict merge $figures $before]
  write_db $out_dir/slew.odb
  exit
}

# Split of each violating net's loads
# On the top the nets over the limit were mostly long rather than wide: 86
# nets on top-eco-20, most of them a placement buffer (BUFx2 to BUFx5) or an
# INVx1 or INVx2 with one to four loads 77 to 222 um away, at 351 to 433 ps.
# A buffer at the loads alone left the driver on the same wire, and the
# group buffers' inputs then read up to 1,062 ps (top-slew-20). So a group
# farther than slew_segment um from the driver also gets repeaters along the
# way: 70 um, half the shortest single-load net over the limit there (an
# INVx2 at 134 um, 368.9 ps), since a wire's own slew grows with the square
# of its length. The partition's slew stage found no pin over the limit in
# builds 18 and 19, so its result does not change.
set slew_segment 70.0
set states [cell_states $block]
set wires_before [block_wire_shapes $block]
set dbu [$block getDbUnitsPerMicron]
set split_nets [slew_violator_nets]
set buffers 0
foreach name $split_nets {
  set net [get_nets $name]
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    error "slew: clock net $name over the slew limit"
  }
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend loads [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set groups [load_groups $loads 8 30.0]
  set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  set driver_x [expr {double($driver_x) / $dbu}]
  set driver_y [expr {double($driver_y) / $dbu}]
  puts "slew: $name, [llength $loads] loads in [llength $groups] groups"
  foreach group $groups {
    set count [llength $group]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / $count}]
    incr buffers
    set inst [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins [lmap load $group {lindex $load 0}] \
      -location [list $x $y] -buffer_name slew_split_$buffers -net_name slew_split_$buffers]
    # A group far from the driver gets repeaters on the straight line between
    # them, no segment longer than slew_segment um, nearest the group first.
    set length [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set segments [expr {int(ceil($length / $slew_segment))}]
    for {set k [expr {$segments - 1}]} {$k >= 1} {incr k -1} {
      incr buffers
      set inst [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins [list [get_pins [get_full_name $inst]/A]] \
        -location [list [expr {$driver_x + ($x - $driver_x) * $k / $segments}] \
        [expr {$driver_y + ($y - $driver_y) * $k / $segments}]] \
        -buffer_name slew_split_$buffers -net_name slew_split_$buffers]
    }
  }
}
set changed [changed_cells $block $states]
legalize_cells $block $changed
set changed [changed_cells $block $states]
set nets [cell_nets $changed]
foreach name [dict keys $nets] {
  if {[[dict get $nets $name] getSigType] eq "CLOCK"} {
    error "slew: the repair changed clock net $name"
  }
}
puts "slew: [llength $changed] cells changed, [dict size $nets] nets to route, at\
  [expr {[clock seconds] - $started}] s"
lassign [route_changed_nets $block $nets $out_dir] markers nets released
set scratch_markers $markers
set markers [route_in_place $out_dir slew_in_place]
puts "slew: $markers markers after the route in place ($scratch_markers in the scratch session)"

# Nets whose wires differ from the repaired database, and clock nets among them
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
puts "slew: [llength $rerouted] nets with new wires, [llength $unexpected] of them neither changed nor released,\
  [llength $clock_rerouted] clock nets"

read_extraction $out_dir/slew_after.spef
set after [dict merge [corner_slacks] [electrical_counts]]
puts "slew: after $after"
set figures [dict merge $figures $after [dict create router_markers $markers scratch_markers $scratch_markers split_nets [llength $split_nets] \
  slew_buffers $buffers slew_cells [llength $changed] \
  slew_nets [dict size $nets] released_nets [llength $released] rerouted_nets [llength $rerouted] \
  unchanged_rerouted [llength $unexpected] clock_rerouted [llength $clock_rerouted] \
  seconds [expr {[clock seconds] - $started}]]]
report_stage slew $figures
write_db $out_dir/slew.odb
