# Changes to a routed database: cell states, parasitics, wire comparison and
# the route of changed nets among held wiring

# Setup and hold at every corner, in ps
proc corner_slacks {} {
  set slacks [dict create]
  foreach corner $::corners {
    foreach {check min_max} {setup max hold min} {
      set slack [sta::worst_slack_scene [sta::find_scene $corner] $min_max]
      dict set slacks ${check}_${corner}_ps [format %.1f [sta::time_sta_ui $slack]]
    }
  }
  return $slacks
}

# Extracted parasitics of the routed wires, one rule set for every corner
# Extraction drops the detailed router's patches from the database, which then
# left thousands of corner-spacing, end-of-line and via enclosure breaks in a
# database written after it (slice-final-13). So the extraction runs in a
# session of its own on a copy of the database (the one given, or the
# session's database written beside the SPEF), and this session reads the SPEF.
proc read_extraction {spef {odb ""}} {
  if {$odb eq ""} {
    set odb [file rootname $spef].odb
    write_db $odb
  }
  set script [file rootname $spef]_extract.tcl
  set channel [open $script w]
  puts $channel "source flow/settings.tcl"
  puts $channel "read_db $odb"
  puts $channel "extract_parasitics -ext_model_file \$platform/rcx_patterns.rules"
  puts $channel "write_spef $spef"
  close $channel
  exec openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit $script \
    > [file rootname $spef]_extract.log 2>@1
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# Each cell's master, place and orientation
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Cells that are new or differ from the states given
proc changed_cells {block states} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $states $name] || [dict get $states $name] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legal places for the given cells alone: every other cell is locked meanwhile
proc legalize_cells {block insts} {
  set moving [dict create]
  foreach inst $insts {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM} && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst $status
    }
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

# Signal nets on the given cells, by name
proc cell_nets {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Segments, vias and patches of a net's wire as a sorted list, {} without a wire
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  $itr -delete
  $path -delete
  $path_shape -delete
  return [lsort -unique $shapes]
}

# Shapes of every signal net of the block, by name
proc block_wire_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set shapes [$net getName] [wire_shapes $net]
    }
  }
  return $shapes
}

# Names of the nets whose shapes differ between two such dictionaries
proc changed_wires {before after} {
  set changed {}
  dict for {name shapes} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $shapes} {
      lappend changed $name
    }
  }
  dict for {name shapes} $before {
    if {![dict exists $after $name]} {
      lappend changed $name
    }
  }
  return $changed
}

# Route of the changed nets
# The detailed router, run on the routed database itself, found over two
# million violations in the wiring that it was meant to keep and left nets
# broken (slice-eco-1). So the block goes to a scratch session as DEF, in which
# every other net is special wiring that the router can neither move nor
# check against itself (flow/eco_route.tcl). Where markers remain, the held
# nets named in them, other than clock and supply nets, lose their wires too
# and the route runs once more, as the sign-off help advises for nets that
# block a new pin. The new wiring is then read back from the scratch session's
# DEF. Returns the router's marker count, all on routed nets, the routed nets
# by name and the names of the held nets released.
proc route_changed_nets {block nets out_dir} {
  set released {}
  for {set round 1} {$round <= 2} {incr round} {
    foreach net [dict values $nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    write_def $out_dir/eco_patched.def
    set channel [open $out_dir/eco_nets.txt w]
    puts $channel [join [dict keys $nets] \n]
    close $channel
    file delete $out_dir/eco_routed.def $out_dir/eco_drc.rpt
    exec env ECO_ROUTE_DEF=$out_dir/eco_patched.def ECO_ROUTE_NETS=$out_dir/eco_nets.txt \
      ECO_ROUTE_OUT=$out_dir/eco_routed.def ECO_ROUTE_DRC=$out_dir/eco_drc.rpt \
      openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit flow/eco_route.tcl \
      > $out_dir/eco_route_$round.log 2>@1

    set channel [open $out_dir/eco_drc.rpt]
    set report [read $channel]
    close $channel
    set markers [regexp -all -line {^\s*violation type:} $report]
    puts "eco route, round $round: [dict size $nets] nets, $markers markers"
    if {$round == 2 || !$markers} {
      break
    }
    set more 0
    foreach {-> name} [regexp -all -inline {net:(\S+)} $report] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [dict exists $nets $name] || [$net getWire] eq "NULL"
          || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      dict set nets $name $net
      lappend released $name
      incr more
    }
    if {!$more} {
      break
    }
  }
  read_routed_wires $block $nets $out_dir/eco_routed.def
  return [list $markers $nets $released]
}

# Wiring of the given nets from the NETS section of a DEF file, encoded as
# odb's DEF reader does: each path starts anew, a via follows the last point
proc read_routed_wires {block nets def} {
  set channel [open $def]
  set text [read $channel]
  close $channel
  set first [string first "\nNETS " $text]
  set last [string first "\nEND NETS" $text $first]
  if {$first < 0 || $last < 0} {
    error "$def has no NETS section"
  }
  set section [string range $text $first $last]
  set tech [[ord::get_db] getTech]
  set read 0
  foreach entry [regexp -all -inline {\n\s*- [^;]*;} $section] {
    set tokens [regexp -all -inline {\S+} $entry]
    set name [lindex $tokens 1]
    if {![dict exists $nets $name]} {
      continue
    }
    set start [lsearch -exact $tokens ROUTED]
    if {$start < 0} {
      error "net $name has no wiring in $def"
    }
    set net [dict get $nets $name]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set x ""
    set y ""
    set i [expr {$start + 1}]
    set path_start 1
    while {$i < [llength $tokens]} {
      set token [lindex $tokens $i]
      if {$path_start} {
        set layer [$tech findLayer $token]
        if {$layer eq "NULL"} {
          error "net $name: unknown layer $token"
        }
        $encoder newPath $layer ROUTED
        set path_start 0
        incr i
        continue
      }
      switch -- $token {
        NEW {
          set path_start 1
        }
        ( {
          set close [lsearch -exact -start $i $tokens )]
          lassign [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]] new_x new_y extension
          if {$new_x ne "*"} {
            set x $new_x
          }
          if {$new_y ne "*"} {
            set y $new_y
          }
          $encoder addPoint $x $y {*}$extension
          set i $close
        }
        RECT {
          lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] x0 y0 x1 y1
          $encoder addRect $x0 $y0 $x1 $y1
          incr i 6
        }
        ; - + {
          break
        }
        default {
          set via [$tech findVia $token]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
          } else {
            set via [$block findVia $token]
            if {$via eq "NULL"} {
              error "net $name: unknown via or keyword $token in $def"
            }
            $encoder addVia $via
          }
        }
      }
      incr i
    }
    $encoder end
    $encoder -delete
    incr read
  }
  if {$read != [dict size $nets]} {
    error "$def holds the wiring of $read of [dict size $nets] changed nets"
  }
}
