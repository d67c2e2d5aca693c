# Partition abstract that the top's router can land on
# usage: tclsh flow/abstract_lef.tcl TECH_LEF ABSTRACT_LEF
#
# write_abstract_lef -bloat_occupied_layers gives each layer one obstruction
# over the whole block, the block's own edge pins included, and it copies the
# pins at their drawn width of 0.048 um, which the width tables of M3 and M5
# do not allow. The top's detailed router then finds no access point for them
# (DRT-0073). Here each signal pin is narrowed to its layer's wire width on the
# same centre line, and each obstruction is cut back by one track pitch around
# the pins on its layer. The file is rewritten in place.

lassign $argv tech_file abstract_file

# Width, pitch and direction of each routing layer
set channel [open $tech_file]
set layers {}
set name ""
while {[gets $channel line] >= 0} {
  if {[regexp {^LAYER (\w+)} $line -> name]} {
    set fields {}
  } elseif {$name ne "" && [regexp {^END (\w+)} $line]} {
    if {[dict exists $fields type] && [dict get $fields type] eq "ROUTING"} {
      dict set layers $name $fields
    }
    set name ""
  } elseif {$name ne "" && [regexp {^\s*(TYPE|DIRECTION|PITCH|WIDTH) (\S+) ;} $line -> key value]} {
    if {![dict exists $fields [string tolower $key]]} {
      dict set fields [string tolower $key] $value
    }
  }
}
close $channel

# Rectangles {x0 y0 x1 y1} of a box minus holes, by vertical slabs; slabs with
# the same free spans are merged
proc subtract_rects {box holes} {
  lassign $box bx0 by0 bx1 by1
  set xs [list $bx0 $bx1]
  foreach hole $holes {
    lassign $hole x0 y0 x1 y1
    lappend xs [expr {max($bx0, min($bx1, $x0))}] [expr {max($bx0, min($bx1, $x1))}]
  }
  set xs [lsort -real -unique $xs]
  set pieces {}
  set open {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set covered {}
    foreach hole $holes {
      lassign $hole x0 y0 x1 y1
      set low [expr {max($by0, $y0)}]
      set high [expr {min($by1, $y1)}]
      if {$x0 < $right && $x1 > $left && $low < $high} {
        lappend covered [list $low $high]
      }
    }
    set free {}
    set y $by0
    foreach span [lsort -real -index 0 $covered] {
      lassign $span low high
      if {$low > $y} {
        lappend free [list $y $low]
      }
      set y [expr {max($y, $high)}]
    }
    if {$y < $by1} {
      lappend free [list $y $by1]
    }
    if {[llength $open] && $free eq [lindex $open 1]} {
      lset open 2 $right
      continue
    }
    if {[llength $open]} {
      lappend pieces {*}[slab_rects {*}$open]
    }
    set open [list $left $free $right]
  }
  if {[llength $open]} {
    lappend pieces {*}[slab_rects {*}$open]
  }
  return $pieces
}

proc slab_rects {left spans right} {
  set rects {}
  foreach span $spans {
    lappend rects [list $left [lindex $span 0] $right [lindex $span 1]]
  }
  return $rects
}

proc format_rect {rect} {
  return [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
}

set channel [open $abstract_file]
set lines [split [read $channel] \n]
close $channel

# Signal pins narrowed on their centre lines
set output {}
set pins {}
set pin ""
set signal 1
set layer ""
set narrowed 0
foreach line $lines {
  if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
    set signal 1
  } elseif {$pin ne "" && [regexp {^\s*USE (POWER|GROUND) ;} $line]} {
    set signal 0
  } elseif {$pin ne "" && [regexp "^\\s*END [string map {[ \\[ ] \\]} $pin]\\s*$" $line]} {
    set pin ""
  } elseif {[regexp {^\s*LAYER (\w+) ;} $line -> layer]} {
  } elseif {$pin ne "" && $signal && [dict exists $layers $layer] \
      && [regexp {^(\s*)RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;} $line -> indent x0 y0 x1 y1]} {
    set width [dict get $layers $layer width]
    if {[dict get $layers $layer direction] eq "VERTICAL"} {
      set middle [expr {($x0 + $x1) / 2.0}]
      if {$x1 - $x0 > $width} {
        set x0 [expr {$middle - $width / 2.0}]
        set x1 [expr {$middle + $width / 2.0}]
        incr narrowed
      }
    } else {
      set middle [expr {($y0 + $y1) / 2.0}]
      if {$y1 - $y0 > $width} {
        set y0 [expr {$middle - $width / 2.0}]
        set y1 [expr {$middle + $width / 2.0}]
        incr narrowed
      }
    }
    set line [format_rect [list $x0 $y0 $x1 $y1]]
    dict lappend pins $layer [list $x0 $y0 $x1 $y1]
  }
  lappend output $line
}

# Obstructions over the whole block reach its outline
# The bloated obstruction of each layer covers the bounding box of everything
# drawn in the block, which ends at the rows (0.432 um inside the west and east
# edges) after the tree and at the routed wires (0.229 um inside) after the
# route. Taken to the outline, the abstract of the tree stage, written with
# fillers in place, and that of the routed block are the same.
if {![regexp {\n\s*SIZE ([\d.]+) BY ([\d.]+) ;} [join $output \n] -> size_x size_y]} {
  error "$abstract_file has no SIZE"
}
set whole 0
set in_obs 0
for {set i 0} {$i < [llength $output]} {incr i} {
  set line [lindex $output $i]
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;} $line -> x0 y0 x1 y1]
      && $x1 - $x0 >= 0.9 * $size_x && $y1 - $y0 >= 0.9 * $size_y} {
    lset output $i [format_rect [list 0 0 $size_x $size_y]]
    incr whole
  }
}

# Obstructions cut back around the pins on their layer
set result {}
set in_obs 0
set cut 0
foreach line $output {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s*LAYER (\w+) ;} $line -> layer]} {
  } elseif {$in_obs && [dict exists $pins $layer] \
      && [regexp {^\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;} $line -> x0 y0 x1 y1]} {
    set pitch [expr {2 * [dict get $layers $layer pitch]}]
    set holes {}
    foreach rect [dict get $pins $layer] {
      lassign $rect px0 py0 px1 py1
      if {$px1 + $pitch > $x0 && $px0 - $pitch < $x1 && $py1 + $pitch > $y0 && $py0 - $pitch < $y1} {
        lappend holes [list [expr {$px0 - $pitch}] [expr {$py0 - $pitch}] [expr {$px1 + $pitch}] \
          [expr {$py1 + $pitch}]]
      }
    }
    if {[llength $holes]} {
      foreach piece [subtract_rects [list $x0 $y0 $x1 $y1] $holes] {
        lappend result [format_rect $piece]
      }
      incr cut [llength $holes]
      continue
    }
  }
  lappend result $line
}

set channel [open $abstract_file w]
puts -nonewline $channel [join $result \n]
close $channel
puts "$abstract_file: $narrowed pin shapes narrowed, $whole obstructions taken to the outline, obstructions cut around $cut pins"
