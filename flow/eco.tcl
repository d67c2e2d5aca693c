# Timing repair on the routed database
set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl
source flow/routed.tcl
load_stage $out_dir/route.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set started [clock seconds]

# A level with FLOW_ECO 0 passes its routed database on unchanged.
if {!$::env(FLOW_ECO)} {
  puts "eco: no repair at this level (FLOW_ECO 0)"
  estimate_parasitics -global_routing
  report_stage eco [dict create eco_cells 0 eco_nets 0]
  write_db $out_dir/eco.odb
  exit
}

proc elapsed {} {
  return [expr {[clock seconds] - $::started}]
}

# Pin shapes of a master, to show that a swap keeps every wire on its pin
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# The nets that the repair changes are estimated from placement, every other
# net keeps its extracted parasitics.
estimate_parasitics -placement
read_extraction $out_dir/eco_before.spef $out_dir/route.odb
set before [corner_slacks]
puts "eco: before repair $before"
set wires_before [block_wire_shapes $block]

# Threshold swaps
# Setup is repaired first by swapping cells on the failing paths for their next
# faster flavour (R to L, L to SL) in place. Every flavour of a cell has the
# same outline and pin shapes (checked below), so the routed wires stay on
# their pins and no net is routed again. The swaps are made here, by odb,
# because the resizer's swaps, reported to the global router's incremental
# mode, took the wires off every net of the swapped cells (228 nets in
# slice-eco-2).
proc threshold_swaps {} {
  global block dont_use
  set states [cell_states $block]
  set faster {R L L SL}
  for {set pass 0} {$pass < 40} {incr pass} {
    set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 \
      -slack_max 5]
    set candidates [dict create]
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [dict exists $candidates [$inst getName]]} {
          continue
        }
        set clocked 0
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clocked 1
          }
        }
        if {$clocked || ![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> cell flavour]} {
          continue
        }
        set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_[dict get $faster $flavour]]
        if {$master eq "NULL"} {
          continue
        }
        set usable 1
        foreach pattern $dont_use {
          if {[string match $pattern [$master getName]]} {
            set usable 0
          }
        }
        if {$usable} {
          dict set candidates [$inst getName] [list $inst $master]
        }
      }
    }
    if {![dict size $candidates]} {
      break
    }
    dict for {name candidate} $candidates {
      lassign $candidate inst master
      $inst swapMaster $master
    }
  }
  set swapped 0
  foreach inst [changed_cells $block $states] {
    lassign [dict get $states [$inst getName]] master location orient
    set old [[ord::get_db] findMaster $master]
    set new [$inst getMaster]
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient
        || [regsub {_(L|R|SL)$} $master ""] ne [regsub {_(L|R|SL)$} [$new getName] ""]
        || [pin_shapes $old] ne [pin_shapes $new]} {
      error "eco: [$inst getName] changed beyond a threshold swap ($master to [$new getName])"
    }
    incr swapped
  }
  return $swapped
}
set swapped [threshold_swaps]
set after_swaps [corner_slacks]

puts "eco: $swapped cells swapped at [elapsed] s, $after_swaps"

# The resizer reports every change to the global router, which must be in its
# incremental mode before the first one (the first change crashed it
# otherwise). The swaps were made behind the estimator's back, so the
# parasitics are set up again, from the same extraction, since no wire moved.
remove_fillers
global_route -start_incremental -allow_congestion
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $out_dir/eco_before.spef
}

# Sinks split by halves along the longer side until each group has at most
# count sinks within a span of um; a sink is {object x y}
proc sink_groups {sinks count span} {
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
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [sink_groups [lrange $sorted $half end] $count $span]]
}
set dbu [$block getDbUnitsPerMicron]

# Incremental round
# Hold buffers, and setup sizing where the swaps were not enough, with the
# router's incremental mode tracking the nets that they change. A full round
# (FLOW_ECO 2) also repairs slew, with the scan enable freed as in the global
# route's repair, and holds a wider hold margin, since every net is routed
# again after it.
set full [expr {$::env(FLOW_ECO) == 2}]
# FLOW_ECO 4 makes the swaps and the level's own changes only, with no
# resizer repair, so that few nets change.
set repair [expr {$::env(FLOW_ECO) != 4}]
set states [cell_states $block]

# A level's own changes on the extracted wires, ahead of the repair
# (FLOW_ECO_HOOK: a script that may set hook_figures for the stage's report)
set hook_figures [dict create]
if {[info exists ::env(FLOW_ECO_HOOK)] && $::env(FLOW_ECO_HOOK) ne ""} {
  source $::env(FLOW_ECO_HOOK)
}

# Constraints of the repair
# FLOW_REPAIR_SDC, where set, is read for the repair alone, and the stage's
# figures come from the level's own constraints again.
proc read_repair_constraints {file} {
  read_constraints $file
  set_propagated_clock [all_clocks]
}
set repair_sdc [expr {[info exists ::env(FLOW_REPAIR_SDC)] ? $::env(FLOW_REPAIR_SDC) : ""}]
if {$repair_sdc ne ""} {
  read_repair_constraints $repair_sdc
}

if {!$repair} {
  # Hold buffers where few endpoints fail
  # The scratch session routes a few changed nets cleanly but did not converge
  # on the 4,730 of a full resizer repair (top-repair-12t1), so this mode
  # takes hold buffers only where at most 150 endpoints are under the margin.
  set hold_endpoints [llength [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max 10]]
  dict set hook_figures hold_endpoints $hold_endpoints
  if {$hold_endpoints > 0 && $hold_endpoints <= 150} {
    puts "eco: hold buffers for $hold_endpoints endpoints (FLOW_ECO 4)"
    repair_timing -hold -hold_margin 10 -repair_tns 100
  } else {
    puts "eco: no resizer repair, $hold_endpoints endpoints under the hold margin (FLOW_ECO 4)"
  }
} elseif {$full} {
  # The scan enable's nets reach clock gates spread over the partition. Their
  # routed wires came out slower than the estimate by more than any margin
  # (333 ps at a 10% margin in slice-final-13, 392 ps at 25% in
  # slice-final-14, against 320), so each net's gates are first split by
  # halves into groups of at most 8 within 30 um, and each group gets a
  # buffer of its own at its middle.
  set se_groups 0
  set se_pins [dict create]
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    dict lappend se_pins [[$iterm getNet] getName] [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  dict for {name sinks} $se_pins {
    set groups [sink_groups $sinks 8 30.0]
    if {[llength $groups] < 2} {
      continue
    }
    foreach group $groups {
      set count [llength $group]
      set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / $count}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / $count}]
      incr se_groups
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins [lmap sink $group {lindex $sink 0}] \
        -location [list $x $y] -buffer_name eco_scan_enable_$se_groups -net_name eco_scan_enable_$se_groups
    }
  }
  puts "eco: $se_groups scan enable buffers at the clock gates"
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  # Sign-off read hold 5.3 ps lower than this stage's extraction at a port
  # input (slice-final-14: +4.9 here, -0.4 ps there), hence 15 ps.
  repair_timing -hold -hold_margin 15 -repair_tns 100
  repair_timing -setup -setup_margin 10 -repair_tns 100
} else {
  # Slew first: on top-final-11, 321 pins were over 320 ps at the slow corner
  # on their extracted wires (worst 506 ps), which only the wires show. Sign-off
  # read hold a few ps lower than this stage's extraction (5.3 ps at a
  # partition input, slice-final-14), hence a hold margin of 10 ps.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -hold -hold_margin 10 -repair_tns 100
  repair_timing -setup -sequence sizeup,vt_swap -skip_last_gasp -setup_margin 5 -repair_tns 100
}

if {$repair_sdc ne ""} {
  read_repair_constraints $::env(FLOW_SDC)
}

# Only new and resized cells are legalized.
legalize_cells $block [changed_cells $block $states]
set changed [changed_cells $block $states]
set nets [cell_nets $changed]
global_route -end_incremental -allow_congestion

if {$full} {
  # Full route
  # Every signal net loses its wire and the router starts again on the global
  # route's guides, as in the route stage; clock nets are routed again too,
  # so their wires differ from the routed database's.
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: [llength $changed] cells changed, [dict size $nets] nets on them, $destroyed nets to route\
    again, at [elapsed] s"
  file delete $out_dir/eco_drc.rpt
  detailed_route -output_drc $out_dir/eco_drc.rpt -drc_report_iter_step 10 \
    -droute_end_iter [expr {$::env(FLOW_ECO_PASSES) - 1}] -verbose 1
  set markers 0
  if {[file exists $out_dir/eco_drc.rpt]} {
    set channel [open $out_dir/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  set clock_rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      incr clock_rerouted
    }
  }

  # Threshold swaps again on the extraction of the new wires
  read_extraction $out_dir/eco_routed.spef
  set after_route [corner_slacks]
  puts "eco: after the route $after_route"
  set late_swaps [threshold_swaps]
  read_extraction $out_dir/eco_after.spef
  set figures [dict merge $hook_figures [dict create router_markers $markers swapped_cells [expr {$swapped + $late_swaps}] \
    late_swaps $late_swaps eco_cells [llength $changed] eco_nets [dict size $nets] rerouted_nets $destroyed \
    clock_rerouted $clock_rerouted seconds [elapsed]]]
  dict for {key value} $before {
    dict set figures before_$key $value
  }
  dict for {key value} $after_route {
    dict set figures routed_$key $value
  }
  dict for {key value} [corner_slacks] {
    dict set figures $key $value
  }
  report_stage eco $figures
  write_db $out_dir/eco.odb
  exit
}

# A net that lost or changed its wire without a changed cell on it is routed
# again too, and counted. A clock net never is.
set damaged {}
dict for {name shapes} [block_wire_shapes $block] {
  if {![dict exists $nets $name] && [dict get $wires_before $name] ne $shapes} {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
      error "eco: clock net $name lost its wire in the repair"
    }
    dict set nets $name $net
    lappend damaged $name
  }
}
puts "eco: [llength $changed] cells changed, [dict size $nets] nets to route ([llength $damaged] without a\
  changed cell), at [elapsed] s"
set changed_nets [dict size $nets]
lassign [route_changed_nets $block $nets $out_dir] markers nets released

# Nets whose wires differ from the routed database, and clock nets among them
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

# The figures after the repair are read on the extracted new wires
read_extraction $out_dir/eco_after.spef
set figures [dict merge $hook_figures [dict create router_markers $markers swapped_cells $swapped eco_cells [llength $changed] \
  eco_nets $changed_nets damaged_nets [llength $damaged] released_nets [llength $released] \
  rerouted_nets [llength $rerouted] \
  unchanged_rerouted [llength $unexpected] clock_rerouted [llength $clock_rerouted] seconds [elapsed]]]
dict for {key value} $before {
  dict set figures before_$key $value
}
dict for {key value} [corner_slacks] {
  dict set figures $key $value
}
report_stage eco $figures
write_db $out_dir/eco.odb
