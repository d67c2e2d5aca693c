# Scan chains stitched by location after global placement
source flow/load.tcl
source flow/report.tcl
load_stage $out_dir/gplace.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A chain runs through this level where the RTL ties its scan output low
set chains {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$port getName] -> index]} {
    foreach iterm [[$port getNet] getITerms] {
      if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        lappend chains $index
      }
    }
  }
}
set chains [lsort -integer $chains]
if {![llength $chains]} {
  error "no scan output is tied low, so no chain runs here"
}

# First stages of the synchronizers: flops whose D sits on an asynchronous input
set first_stages {}
foreach name [split $::env(FLOW_ASYNC_INPUTS)] {
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend first_stages [$iterm getInst]
    }
  }
}

# Clock port behind a clock net, through clock gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [$net getName]
}

# Branch of the tree that takes a flop on the core clock's own net. The tree
# stage hangs these flops on one free leaf for each quarter of the partition's
# height, and at the top on the band leaf nearest to each partition's clock pin.
set die [$block getDieArea]
set height [expr {double([$die yMax]) / $dbu}]
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wcb_slice"} {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    lappend partition_pins [expr {double($x) / $dbu}]
  }
}
proc free_branch {x y} {
  if {![llength $::partition_pins]} {
    return [expr {min(3, int(4.0 * $y / $::height))}]
  }
  set best 0
  set index 0
  foreach pin_x $::partition_pins {
    if {abs($x - $pin_x) < abs($x - [lindex $::partition_pins $best])} {
      set best $index
    }
    incr index
  }
  return $best
}

# Position along the space-filling curve by which the tree builder orders a
# net's sinks (x and y scaled to 0..1 over their bounding box) before it cuts
# the order into leaf clusters. Flops that follow each other on this curve
# mostly share a leaf buffer. The recursion ends where both coordinates reach 1
# within the double-precision epsilon, as in the builder.
proc curve_position {x y} {
  if {1.0 - $x < 2.220446e-16 && 1.0 - $y < 2.220446e-16} {
    return 0.5
  }
  set quadrant [lindex {{0 1} {3 2}} [expr {min(int(2.0 * $x), 1)}] [expr {min(int(2.0 * $y), 1)}]]
  set position [curve_position [expr {2.0 * abs($x - 0.5)}] [expr {2.0 * abs($y - 0.5)}]]
  if {$quadrant % 2} {
    set position [expr {1.0 - $position}]
  }
  set position [expr {($quadrant + $position) / 4.0 + 7.0 / 8.0}]
  return [expr {$position - floor($position)}]
}

proc curve_order {members} {
  set xs [lmap flop $members {lindex $flop 1}]
  set ys [lmap flop $members {lindex $flop 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - $x_min}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - $y_min}]
  set keyed {}
  foreach flop $members {
    lassign $flop inst x y
    set u [expr {$x_span > 0 ? ($x - $x_min) / $x_span : 0.0}]
    set v [expr {$y_span > 0 ? ($y - $y_min) / $y_span : 0.0}]
    lappend keyed [list $inst [curve_position $u $v]]
  }
  return [lmap flop [lsort -real -index 1 $keyed] {lindex $flop 0}]
}

# Clock groups
# Flops on one clock gate's net form a group, and so do the flops on a clock
# port's own net, those of the core clock split by their free branch. A group's
# flops follow each other in a chain, so that neighbours share their leaf and
# hold on the shift path needs few buffers.
set groups {}
set roots {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {![dict exists $roots $clock]} {
    dict set roots $clock [clock_root $clock]
  }
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set branch [expr {[dict get $roots $clock] eq "clk" && [llength [$clock getBTerms]] ? [free_branch $x $y] : ""}]
  dict lappend groups [list $clock $branch] [list $inst $x $y]
}

# Order of the groups
# Each clock port's groups stand together, the port with the most flops first,
# so that a chain changes clock at most once at each boundary between ports.
# Within a port the groups follow their centres along the die's longer side,
# from the end away from the scan ports, so that the last chain ends next to them.
set long_axis [expr {[$die dx] >= [$die dy] ? 1 : 2}]
set port_box [[lindex [[$block findBTerm "scan_out\[[lindex $chains 0]\]"] getBPins] 0] getBBox]
set port_along [expr {$long_axis == 1 ? [$port_box xMin] : [$port_box yMin]}]
set away [expr {2 * $port_along > ($long_axis == 1 ? [$die xMax] : [$die yMax]) ? 1 : -1}]
set port_flops {}
dict for {key members} $groups {
  dict incr port_flops [dict get $roots [lindex $key 0]] [llength $members]
}
set port_rank {}
set rank 0
foreach {port count} [lsort -integer -decreasing -stride 2 -index 1 $port_flops] {
  dict set port_rank $port [incr rank]
}
set keyed {}
dict for {key members} $groups {
  set sum 0.0
  foreach flop $members {
    set sum [expr {$sum + [lindex $flop $long_axis]}]
  }
  set centre [expr {$away * $sum / [llength $members]}]
  set clock [lindex $key 0]
  lappend keyed [list $key [dict get $port_rank [dict get $roots $clock]] $centre [$clock getName]]
}
set sequence {}
foreach entry [lsort -integer -index 1 [lsort -real -index 2 [lsort -index 3 $keyed]]] {
  lappend sequence {*}[curve_order [dict get $groups [lindex $entry 0]]]
}

# Chain lengths
# The flops are dealt out in pairs, so that every chain but at most one has an
# even length and passes its data uninverted.
set pairs [expr {[llength $sequence] / 2}]
set lengths {}
for {set i 0} {$i < [llength $chains]} {incr i} {
  lappend lengths [expr {2 * ($pairs / [llength $chains] + ($i < $pairs % [llength $chains]))}]
}
lset lengths end [expr {[lindex $lengths end] + [llength $sequence] % 2}]

# Lockup latches
# Where a chain passes from one clock port's flops to another's, a latch that
# is open while the launching flop's clock is low holds the bit for half a
# cycle, so that the shift does not rest on the skew between the two trees. It
# takes the launching flop's clock net and its place.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set lockups 0
proc lockup_latch {chain launch} {
  set latch [odb::dbInst_create $::block $::lockup_master "scan_lockup_${chain}_[incr ::lockups]"]
  $latch setLocation {*}[$launch getLocation]
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm D] connect [[$launch findITerm QN] getNet]
  set net [odb::dbNet_create $::block "[$latch getName]_net"]
  [$latch findITerm Q] connect $net
  return $net
}

set first 0
set chain_report {}
foreach chain $chains length $lengths {
  set ordered [lrange $sequence $first [expr {$first + $length - 1}]]
  incr first $length

  # A chain must not end on a synchronizer's first stage, which would make the
  # scan output a crossing, so such a flop trades places with the one before it.
  set last [lindex $ordered end]
  if {$last in $first_stages} {
    set ordered [lreplace $ordered end-1 end $last [lindex $ordered end-1]]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_root ""
  set previous_flop ""
  set gate_changes 0
  set chain_lockups 0
  foreach inst $ordered {
    set clock [[$inst findITerm CLK] getNet]
    set root [dict get $roots $clock]
    if {$previous_flop ne ""} {
      if {$root ne $previous_root} {
        set previous [lockup_latch $chain $previous_flop]
        incr chain_lockups
      } elseif {$clock ne [[$previous_flop findITerm CLK] getNet]} {
        incr gate_changes
      }
    }
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_link_[$inst getId]"]
    }
    set previous [$output getNet]
    set previous_root $root
    set previous_flop $inst
  }

  # The chain end replaces the RTL's tie on scan_out
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  foreach iterm [$tie_net getITerms] {
    if {![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [[$iterm getInst] getName], not by a tie"
    }
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tie_net
  $port connect $previous
  lappend chain_report [format "%d: %d flops, %d clock-net changes, %d lockup latches" \
    $chain [llength $ordered] $gate_changes $chain_lockups]
}
puts "[dict size $groups] clock groups"
puts "scan chains:\n  [join $chain_report "\n  "]"

report_stage stitch [dict create scan_chains $lengths scan_lockups $lockups clock_groups [dict size $groups]]
write_db $out_dir/stitch.odb
