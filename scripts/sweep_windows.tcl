# Pins at risk in the detailed router's sweep of a routed database
# The router sets a pin up in a window only with one of the pin's access points
# inside the window, and stops with DRT-1231 when a wire of the pin's own net
# ends on the pin inside a window that holds none of them. On ASAP7 such ends
# lie where an M2 wire runs along a pin that has M2 shapes (the SE, SI and D
# pins of the scan flops, clock-gate pins and a few others) and is split there.
# This writes, for every such pin, the part of the pin that a wire of its net
# overlaps on M2, the track and the pin's preferred access points, and the
# global-route cell grid; scripts/sweep_windows.py counts the pins at risk for
# each window size and offset of a sweep.
#   FLOW_ROUTE_RESUME=DATABASE SWEEP_OUT=FILE openroad -exit scripts/sweep_windows.tcl
# (with the level's flow variables, as for a stage of flow/flow.mk)
set ::clock_tree_built 1
source flow/load.tcl
load_stage $::env(FLOW_ROUTE_RESUME)
set block [ord::get_db_block]

# Master pins with M2 shapes
set m2terms [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] eq "M2"} {
            dict set m2terms [$master getName]/[$mterm getName] 1
          }
        }
      }
    }
  }
}

# Horizontal M2 segments {y x1 x2} of a net's wire
proc m2_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    # 12 ends the wire; 0 to 2 open a path, 4 and 5 are points, 6 and 7 vias
    if {$op == 12} {
      break
    }
    if {$op <= 2} {
      set layer [[$decoder getLayer] getName]
      set last ""
    }
    if {$op == 4 || $op == 5} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$layer eq "M2" && $last ne ""} {
        lassign $last ax ay
        lassign $point bx by
        if {$ay == $by && $ax != $bx} {
          lappend segments [list $ay [expr {min($ax, $bx)}] [expr {max($ax, $bx)}]]
        }
      }
      set last $point
    }
    if {$op == 6 || $op == 7} {
      set layer [[$decoder getLayer] getName]
    }
  }
  return $segments
}

set out [open $::env(SWEEP_OUT) w]
set pins 0
set overlaps 0
set net_segments [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {![dict exists $m2terms $master/[[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    incr pins
    set name [$net getName]
    if {![dict exists $net_segments $name]} {
      dict set net_segments $name [m2_segments $net]
    }
    # Preferred access points in the block's coordinates
    lassign [$inst getOrigin] ox oy
    set points {}
    foreach ap [$iterm getPrefAccessPoints] {
      lassign [$ap getPoint] px py
      switch [$inst getOrient] {
        R0 { set qx $px; set qy $py }
        MX { set qx $px; set qy [expr {-$py}] }
        MY { set qx [expr {-$px}]; set qy $py }
        R180 { set qx [expr {-$px}]; set qy [expr {-$py}] }
        default { error "sweep windows: orientation [$inst getOrient] of [$inst getName]" }
      }
      lappend points "[expr {$ox + $qx}],[expr {$oy + $qy}]"
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ne "M2"} {
        continue
      }
      foreach segment [dict get $net_segments $name] {
        lassign $segment y x1 x2
        if {$y < [$rect yMin] || $y > [$rect yMax] || $x2 <= [$rect xMin] || $x1 >= [$rect xMax]} {
          continue
        }
        incr overlaps
        puts $out "pin [$inst getName]/[[$iterm getMTerm] getName] [expr {max($x1, [$rect xMin])}]\
          [expr {min($x2, [$rect xMax])}] $y [join $points { }]"
      }
    }
  }
}
set grid [$block getGCellGrid]
puts $out "grid_x [$grid getGridX]"
puts $out "grid_y [$grid getGridY]"
set die [$block getDieArea]
puts $out "die [$die xMax] [$die yMax]"
close $out
puts "sweep windows: $pins pins with M2 shapes on signal nets, $overlaps overlaps by an M2 wire of their own net"
