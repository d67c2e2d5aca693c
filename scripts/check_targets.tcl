# Utilization, outline, channel and SLVT targets of one level's database
# openroad -exit scripts/check_targets.tcl with CHECK_DESIGN (wcb_slice or wcb_top),
# CHECK_ODB and, for the top, CHECK_PARTITION_ODB (the partition's database) in the
# environment

set failures 0

proc verdict {name ok detail} {
  puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# A database that cannot be read fails the check, and nothing else is measured
proc read_level {name path} {
  if {![file readable $path]} {
    verdict $name 0 "cannot read $path"
    puts "TARGET CHECK FAIL ($::failures)"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Cells, SLVT cells and used area of one block, counted as the placement check
# counts utilisation_pct: cells, ties, taps and macros over the core, with fill
# and decap (class CORE SPACER) left out. Taps and macros are not cells.
proc block_figures {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set unknown {}
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] || $type eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      lappend unknown [$master getName]
    } elseif {$flavour eq "SL"} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [dict create cells $cells slvt $slvt used $used core_area $core_area \
    unknown [lsort -unique $unknown]]
}

set design $::env(CHECK_DESIGN)
puts "$design $::env(CHECK_ODB)"
set block [read_level database $::env(CHECK_ODB)]
set dbu [$block getDbUnitsPerMicron]
set figures [block_figures $block]
set slvt_limit 32.0

if {$design eq "wcb_slice"} {
  # The floorplan sizes the core for 52% without its taps and rounds it up to
  # whole rows. Taps add about 0.8 point and a row (2.16 um of about 240 um)
  # takes off up to 0.5, so we hold the figure to 52 +- 1.
  set target 52.0
  set tolerance 1.0
  set utilization [expr {100.0 * [dict get $figures used] / [dict get $figures core_area]}]
  verdict utilization [expr {abs($utilization - $target) <= $tolerance}] \
    [format "%.2f%% of the core, limit %.0f +- %.0f (%.1f to %.1f)" $utilization $target $tolerance \
      [expr {$target - $tolerance}] [expr {$target + $tolerance}]]

} elseif {$design eq "wcb_top"} {
  # Outline about 2:1 and wider than tall, read as 1.8 to 2.2
  set die [$block getDieArea]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  verdict outline [expr {$ratio >= 1.8 && $ratio <= 2.2}] \
    [format "%.2f x %.2f um, ratio %.3f, limit 1.8 to 2.2" [expr {double([$die dx]) / $dbu}] \
      [expr {double([$die dy]) / $dbu}] $ratio]

  # Partition boxes in um
  set boxes {}
  set master NULL
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wcb_slice"} {
      set master [$inst getMaster]
      set box [$inst getBBox]
      dict set boxes [$inst getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {expr {double($value) / $dbu}}]
    }
  }

  # Channels from each partition to its neighbours east and north. Boxes are
  # given as {x0 y0 x1 y1}, and swapping the axes turns north into east. Two
  # partitions are neighbours when they face each other over a common span with
  # no third partition in the gap.
  proc channels_east {boxes} {
    set found {}
    dict for {west box} $boxes {
      lassign $box wx0 wy0 wx1 wy1
      dict for {east other} $boxes {
        lassign $other ex0 ey0 ex1 ey1
        set low [expr {max($wy0, $ey0)}]
        set high [expr {min($wy1, $ey1)}]
        if {$east eq $west || $ex0 < $wx1 || $high <= $low} {
          continue
        }
        set blocked 0
        dict for {third box3} $boxes {
          lassign $box3 tx0 ty0 tx1 ty1
          if {$tx0 < $ex0 && $tx1 > $wx1 && $ty0 < $high && $ty1 > $low} {
            set blocked 1
          }
        }
        if {!$blocked} {
          lappend found [list $west $east [expr {$ex0 - $wx1}]]
        }
      }
    }
    return $found
  }

  set swapped [dict map {name box} $boxes {lassign $box x0 y0 x1 y1; list $y0 $x0 $y1 $x1}]
  set channels [concat [channels_east $boxes] [channels_east $swapped]]
  set alone {}
  foreach name [dict keys $boxes] {
    if {[lsearch -index 0 $channels $name] < 0 && [lsearch -index 1 $channels $name] < 0} {
      lappend alone $name
    }
  }
  set widest [lindex [lsort -real -decreasing -index 2 $channels] 0]
  set partitions [dict size $boxes]
  if {$partitions != 8 || [llength $alone] || ![llength $channels]} {
    verdict channels 0 "partitions $partitions of 8, channels [llength $channels], without a neighbour: $alone"
  } else {
    verdict channels [expr {[lindex $widest 2] <= 12.0}] \
      [format "%d channels, widest %.2f um (%s to %s), limit 12 um" [llength $channels] \
        [lindex $widest 2] [lindex $widest 0] [lindex $widest 1]]
  }

} else {
  verdict design 0 "unknown level $design"
}

# A cell of no known threshold voltage cannot be counted
set unknown [dict get $figures unknown]
if {[llength $unknown] || ![dict get $figures cells]} {
  verdict slvt_share 0 "cells [dict get $figures cells], masters of no known flavour: [lrange $unknown 0 4]"
} else {
  set share [expr {100.0 * [dict get $figures slvt] / [dict get $figures cells]}]
  verdict slvt_share [expr {$share <= $slvt_limit}] \
    [format "%.2f%% SLVT (%d of %d cells), limit %.0f%%" $share [dict get $figures slvt] \
      [dict get $figures cells] $slvt_limit]
}

if {$design eq "wcb_top"} {
  # Whole chip: the top's own cells and eight copies of the partition's. The
  # partition's database must have the outline that the top placed.
  set path [expr {[info exists ::env(CHECK_PARTITION_ODB)] ? $::env(CHECK_PARTITION_ODB) : ""}]
  set partition_block [read_level slvt_share_chip $path]
  set partition [block_figures $partition_block]
  set outline [$partition_block getDieArea]
  if {$master eq "NULL" || [$master getWidth] != [$outline dx] || [$master getHeight] != [$outline dy]} {
    verdict slvt_share_chip 0 "the partition's database does not have the outline of the placed wcb_slice"
  } elseif {[llength [dict get $partition unknown]] || ![dict get $partition cells] || $partitions != 8} {
    verdict slvt_share_chip 0 "partitions $partitions of 8, partition cells [dict get $partition cells],\
      masters of no known flavour: [lrange [dict get $partition unknown] 0 4]"
  } else {
    set cells [expr {[dict get $figures cells] + $partitions * [dict get $partition cells]}]
    set slvt [expr {[dict get $figures slvt] + $partitions * [dict get $partition slvt]}]
    set share [expr {100.0 * $slvt / $cells}]
    verdict slvt_share_chip [expr {$share <= $slvt_limit}] \
      [format "%.2f%% SLVT (%d of %d cells, partition counted %d times), limit %.0f%%" $share $slvt $cells \
        $partitions $slvt_limit]
  }
}

puts [expr {$failures ? "TARGET CHECK FAIL ($failures)" : "TARGET CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
