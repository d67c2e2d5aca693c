# Holds a placed database and the flow's settings to the floorplan and scan targets
# openroad -exit scripts/check_floorplan.tcl with CHECK_DESIGN (wcb_slice or wcb_top),
# CHECK_ODB, CHECK_TOP_LAYER (the flow's top routing layer) and CHECK_ASYNC_INPUTS
# (the asynchronous input ports) in the environment

set design $::env(CHECK_DESIGN)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Limits of the specification for this level
set limits [read [open signoff/$design.limits.toml]]
regexp {\[routing\][^\[]*top_layer\s*=\s*"(M\d)"} $limits -> top_layer
regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"(M\d)"} $limits -> supply_layer

proc layer_number {name} {
  return [string range $name 1 end]
}

# Routing layers: the flow's setting, the signal pins and the supply pins
verdict routing_layer [expr {$::env(CHECK_TOP_LAYER) eq $top_layer}] \
  "flow routes to $::env(CHECK_TOP_LAYER), limit $top_layer"
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers $layer
      } elseif {[layer_number $layer] > [layer_number $top_layer]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict pin_layers [expr {![llength $high_pins]}] "signal pins above $top_layer: [llength $high_pins]"
set supply_layers [lsort -unique $supply_layers]
verdict supply_pin_layer [expr {$supply_layers eq $supply_layer}] \
  "supply pins on [join $supply_layers {, }], limit $supply_layer"

# Utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / $core_area}]
if {$design eq "wcb_slice"} {
  verdict utilization [expr {$utilization >= 46.0 && $utilization <= 52.0}] \
    [format "%.1f%% of the core, 46 to 52 when placed for 52%% at the end" $utilization]
} else {
  set macro_area 0.0
  foreach macro $macros {
    set macro_area [expr {$macro_area + [um [[$macro getMaster] getWidth]] * [um [[$macro getMaster] getHeight]]}]
  }
  set band_use [expr {100.0 * ($used - $macro_area) / ($core_area - $macro_area)}]
  verdict utilization [expr {$band_use <= 60.0}] \
    [format "top cells fill %.1f%% of the core outside the partitions, at most 60%%" $band_use]
}

# Placement status of every cell
set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
verdict cells_placed [expr {!$unplaced}] "unplaced cells: $unplaced"

# Macros: fixed, inside the core, on the site grid (which puts the slice's M4
# macro pins on their tracks) and apart from each other
set illegal {}
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name [$macro getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || \
      [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend illegal "$name off the site grid"
  }
  foreach other $macros {
    if {$other ne $macro && [[$other getBBox] xMin] < [$box xMax] && \
        [$box xMin] < [[$other getBBox] xMax] && [[$other getBBox] yMin] < [$box yMax] && \
        [$box yMin] < [[$other getBBox] yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
verdict macros_legal [expr {![llength $illegal]}] "macros: [llength $macros], faults: [lrange $illegal 0 3]"

# Keep-outs: no cell closer to a macro than its halo (pin side, other sides)
if {$design eq "wcb_slice"} {
  set halo_pin 3.0
  set halo_other 0.54
} else {
  set halo_pin 0.54
  set halo_other 0.54
}
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set pin_west [expr {[$macro getOrient] ne "MY"}]
  set x0 [expr {[um [$box xMin]] - ($pin_west ? $halo_pin : $halo_other) + 0.001}]
  set x1 [expr {[um [$box xMax]] + ($pin_west ? $halo_other : $halo_pin) - 0.001}]
  set y0 [expr {[um [$box yMin]] - $halo_other + 0.001}]
  set y1 [expr {[um [$box yMax]] + $halo_other - 0.001}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[um [$cell xMax]] > $x0 && [um [$cell xMin]] < $x1 && [um [$cell yMax]] > $y0 && [um [$cell yMin]] < $y1} {
      incr intruders
    }
  }
}
verdict keep_outs [expr {!$intruders}] "cells inside a macro keep-out: $intruders"

# Pin sides
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
proc side_of {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$y > $::height - 0.5} {
    return [list north $x $y]
  } elseif {$y < 0.5} {
    return [list south $x $y]
  } elseif {$x > $::width - 0.5} {
    return [list east $x $y]
  }
  return [list west $x $y]
}

if {$design eq "wcb_slice"} {
  set expected {
    {ret_* drain_*} south
    {*} north
  }
} else {
  set expected {
    {ret* drain*} south
    {mesh*} north
    {sched*} west
    {*} east
  }
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [side_of $bterm] side x y
  foreach {patterns edge} $expected {
    if {[lsearch -glob -inline [lmap pattern $patterns {string match $pattern $name}] 1] ne ""} {
      break
    }
  }
  if {$side ne $edge} {
    lappend misplaced "$name ($side, $edge expected)"
  }
  dict set place $name [list $side $x $y]
}
verdict pin_sides [expr {![llength $misplaced]}] \
  "pins off their edge: [llength $misplaced] [lrange $misplaced 0 4]"

if {$design eq "wcb_slice"} {
  lassign [dict get $place clk] side x y
  verdict clock_pin [expr {abs($x - $width / 2) < 1.0}] [format "clk at x = %.2f of %.2f um" $x $width]
} else {
  # Mesh ports in the eastern half, port 1 nearest the north-east corner
  set mesh0 {}
  set mesh1 {}
  dict for {name where} $place {
    if {[string match mesh0_* $name]} {
      lappend mesh0 [lindex $where 1]
    } elseif {[string match mesh1_* $name]} {
      lappend mesh1 [lindex $where 1]
    }
  }
  set ok [expr {[tcl::mathfunc::min {*}$mesh0] > $width / 2 && [tcl::mathfunc::min {*}$mesh1] > \
    [tcl::mathfunc::max {*}$mesh0]}]
  verdict mesh_ports $ok "port 0 from [format %.1f [tcl::mathfunc::min {*}$mesh0]] um, port 1 from\
    [format %.1f [tcl::mathfunc::min {*}$mesh1]] um"

  # East pins below the middle, so the north half stays free for the revision
  set high 0
  dict for {name where} $place {
    if {[lindex $where 0] eq "east" && [lindex $where 2] > $height / 2} {
      incr high
    }
  }
  verdict east_north_half_free [expr {!$high}] "pins in the north half of the east edge: $high"

  # Each subchannel's pins below its partition, partitions in order with narrow channels
  set slices [lsort -dictionary -index 0 [lmap macro $macros {list [$macro getName] $macro}]]
  set outside 0
  set previous_end ""
  set widest 0.0
  set index 0
  foreach entry $slices {
    set box [[lindex $entry 1] getBBox]
    if {$previous_end ne ""} {
      set widest [expr {max($widest, [um [$box xMin]] - $previous_end)}]
    }
    set previous_end [um [$box xMax]]
    dict for {name where} $place {
      if {[regexp "^(ret|drain)${index}_" $name]} {
        set x [lindex $where 1]
        if {$x < [um [$box xMin]] || $x > [um [$box xMax]]} {
          incr outside
        }
      }
    }
    incr index
  }
  verdict subchannel_order [expr {!$outside}] "return and drain pins outside their partition's span: $outside"
  verdict channels [expr {$widest <= 12.0}] [format "widest channel %.2f um, at most 12" $widest]
}

# Macro orientation
if {$design eq "wcb_slice"} {
  # Pins (west edge of an unmirrored macro) face a shared central channel
  set center [expr {$width / 2}]
  set wrong {}
  foreach macro $macros {
    set box [$macro getBBox]
    set orient [$macro getOrient]
    if {$orient eq "MY"} {
      set ok [expr {[um [$box xMax]] < $center}]
    } elseif {$orient eq "R0"} {
      set ok [expr {[um [$box xMin]] > $center}]
    } else {
      set ok 0
    }
    if {!$ok} {
      lappend wrong "[$macro getName] $orient"
    }
  }
  verdict macro_orientation [expr {![llength $wrong]}] "macros not facing the channel: $wrong"
  set valid [lsearch -inline -glob [lmap macro $macros {$macro getName}] *valid_bank*]
  set highest [lindex [lsort -real -decreasing -index 1 [lmap macro $macros \
    {list [$macro getName] [um [[$macro getBBox] yMax]]}]] 0 0]
  verdict valid_bank_on_top [expr {$valid ne "" && $valid eq $highest}] "highest macro: $highest"
} else {
  set wrong {}
  foreach macro $macros {
    if {[$macro getOrient] ne "R0"} {
      lappend wrong [$macro getName]
    }
  }
  verdict macro_orientation [expr {![llength $wrong]}] "partitions not in R0: $wrong"
}

# Scan: every flop a scan flop, and every chain from scan_in[k] to scan_out[k]
set plain 0
set scan_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain
  } elseif {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] $inst
  }
}
verdict scan_flops [expr {!$plain && [dict size $scan_flops]}] \
  "scan flops [dict size $scan_flops], flops without scan $plain"

# Follows a net through buffers and lockup latches: the scan flops whose SI it reaches, and the ports
proc chain_loads {net} {
  set flops {}
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} {
      lappend flops $inst
    } elseif {($pin eq "A" && [regexp {^(BUF|HB)} $master]) || ($pin eq "D" && [string match DLL* $master])} {
      set output [[$inst findITerm [expr {$pin eq "D" ? "Q" : "Y"}]] getNet]
      if {$output ne "NULL"} {
        lassign [chain_loads $output] more_flops more_ports
        lappend flops {*}$more_flops
        lappend ports {*}$more_ports
      }
    }
  }
  return [list $flops $ports]
}

# The port that drives a pin through buffers, or ""
proc port_behind {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|DLL)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm [expr {[string match DLL* [[$driver getMaster] getName]] ? "D" : "A"}]] getNet]
  }
  return ""
}

set chained 0
set broken {}
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set ends {}
  while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
    lassign [chain_loads $net] flops ends
    if {[llength $flops] != 1} {
      if {[llength $flops] > 1} {
        lappend broken "chain $index forks after [expr {$last eq {} ? {its input} : $last}]"
      }
      break
    }
    set last [lindex $flops 0]
    incr length
    set net [[$last findITerm QN] getNet]
  }
  if {$length} {
    incr chained $length
    lappend lengths $length
    if {"scan_out\[$index\]" ni $ends} {
      lappend broken "chain $index ends on [join $ends ,]"
    }
    if {[port_behind [$last findITerm D]] in [split $::env(CHECK_ASYNC_INPUTS)]} {
      lappend broken "chain $index ends on the synchronizer stage [$last getName]"
    }
  }
}
# Four chains in each partition and four through the top's own flops
set expected_chains 4
verdict scan_chains [expr {[llength $lengths] == $expected_chains && ![llength $broken] && \
  $chained == [dict size $scan_flops]}] \
  "chains [llength $lengths] of $expected_chains, lengths $lengths, chained $chained of [dict size $scan_flops] $broken"

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
