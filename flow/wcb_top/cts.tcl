# wcb_top clock tree: a scripted trunk of SLVT BUFx12f to the partition pins,
# band branches balanced by one delay stage at their roots, and the register
# block's clk and axi_clk registers on neighbouring taps with like leaf trees
source flow/load.tcl
source flow/report.tcl
load_stage $out_dir/placed.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set trunk_master [[ord::get_db] findMaster $clock_buffer]

# Sinks
# The register block holds the registers on either side of the axi_clk
# crossing, which the floorplan marks with the property register_block. Its clk
# registers get a branch of their own.
set register_block {}
foreach inst [$block getInsts] {
  if {[odb::dbBoolProperty_find $inst register_block] ne "NULL"} {
    dict set register_block [$inst getName] 1
  }
}
if {![dict size $register_block]} {
  error "no register of the register block in the database"
}
set clock_net [[$block findBTerm clk] getNet]
set axi_net [[$block findBTerm axi_clk] getNet]
set partition_pins {}
set band_sinks {}
set register_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "wcb_slice"} {
    lappend partition_pins $iterm
  } elseif {[$iterm getIoType] eq "INPUT"} {
    if {[dict exists $register_block [$inst getName]]} {
      lappend register_sinks $iterm
    } else {
      lappend band_sinks $iterm
    }
  }
}
set axi_sinks {}
foreach iterm [$axi_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend axi_sinks $iterm
  }
}
if {[llength $partition_pins] != 8} {
  error "expected eight partition clock pins, found [llength $partition_pins]"
}
foreach iterm [concat $partition_pins $band_sinks $register_sinks $axi_sinks] {
  $iterm disconnect
}
puts "sinks: [llength $band_sinks] band, [llength $register_sinks] register block clk, [llength $axi_sinks] axi_clk"

# One clock cell of master at x y (um), fed by net, driving a new net of its own name
proc clock_cell {name master x y feed} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block $master $name]
  $cell setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $feed
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$cell findITerm Y] connect $net
  return $net
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Partition clock pins, west to east
set taps {}
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  lappend taps [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set taps [lsort -real -index 1 $taps]
set band_y [expr {[lindex $taps 0 2] + 12.0}]

# Trunk
# From the pin on the east edge up into the band, then west to its middle, with
# a buffer at most every 105 um: on the M4 and M5 wires that global route gives
# the trunk, about the length at which a BUFx12f stage costs least per um.
set stage_length 105.0
set pin_y [expr {double([[lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0] yMin]) / $dbu}]
set trunk_x [expr {$width - 3.0}]
set net [clock_cell clk_trunk_root $trunk_master $trunk_x $pin_y $clock_net]
set net [clock_cell clk_trunk_rise $trunk_master $trunk_x $band_y $net]
set middle [expr {([lindex $taps 3 1] + [lindex $taps 4 1]) / 2}]
set steps [expr {int(ceil(($trunk_x - $middle) / $stage_length))}]
for {set i 1} {$i < $steps} {incr i} {
  set net [clock_cell clk_trunk_$i $trunk_master [expr {$trunk_x - $i * ($trunk_x - $middle) / $steps}] $band_y $net]
}

# A balanced tree from the middle of the band: halves, then pairs of
# partitions. Each pair's buffer drives its two partition pins directly, and the
# roots of the two band branches above them.
set center [clock_cell clk_trunk_center $trunk_master $middle $band_y $net]
set pair_nets {}
foreach half {0 1} {
  set quarter_x [expr {([lindex $taps [expr {4 * $half + 1}] 1] + [lindex $taps [expr {4 * $half + 2}] 1]) / 2}]
  set quarter [clock_cell clk_trunk_h$half $trunk_master $quarter_x $band_y $center]
  foreach pair {0 1} {
    set first [expr {4 * $half + 2 * $pair}]
    set pair_x [expr {([lindex $taps $first 1] + [lindex $taps [expr {$first + 1}] 1]) / 2}]
    set pair_net [clock_cell clk_trunk_q$first $trunk_master $pair_x $band_y $quarter]
    foreach s [list $first [expr {$first + 1}]] {
      [lindex $taps $s 0] connect $pair_net
      dict set pair_nets $s $pair_net
    }
  }
}

proc middle_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $::dbu}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $::dbu}]]
}

# Clock gates cloned by region
# A gate's registers follow their data, so one gate's registers spread over up
# to 181 um of the band (mesh port 1's beat gates, 331 registers). The gate then
# has to stand far ahead of them in the tree, and its enable meets a clock that
# arrives about 200 ps before the reference: with the ECO revision's 500 ps
# mesh budgets the beat gates' enables missed by 64.6 and 79.6 ps. Every gate
# takes ICGx2 in SLVT (the synthesized ICGx1 in RVT needs 92.7 ps of setup at
# the slow corner), and the registers of each band gate are split by halves
# along the longer side until each group has at most 32 registers within 40 um.
# Each group gets a gate of its own beside it, a clone of the original on the
# same enable and test enable, so that the gate's clock arrives within one
# leaf of its registers' clock. Gates on axi_clk or in the register block keep
# their registers and only take the new cell.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set clone_span 40.0
proc sink_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $iterm [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}
proc clusters {sinks count span} {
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
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [clusters [lrange $sorted $half end] $count $span]]
}
proc centroid {sinks} {
  set count [llength $sinks]
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / $count}]
  return [list $x $y]
}
set band_gate_pins {}
foreach iterm $band_sinks {
  dict set band_gate_pins [[$iterm getInst] getName] 1
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
set largest_group 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL" || ![dict exists $band_gate_pins [$gate getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks [sink_xy $iterm]
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set first 1
  foreach group [clusters $sinks 32 $clone_span] {
    set largest_group [expr {max($largest_group, [llength $group])}]
    lassign [centroid $group] x y
    if {$first} {
      set clone $gate
      set first 0
    } else {
      set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone[incr clones]"]
      foreach pin {ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set clone_net [odb::dbNet_create $block "[$clone getName]_gclk"]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $clone_net
      }
      lappend band_sinks [$clone findITerm CLK]
    }
    $clone setLocation [expr {round(($x - 1.0) * $dbu)}] [expr {round($y * $dbu)}]
    $clone setPlacementStatus PLACED
  }
}
detailed_placement
puts "clock gates: [llength $gates] on ICGx2_ASAP7_75t_SL, $clones clones, at most $largest_group registers a gate"

# Band branches
# Each band sink belongs to the section above the nearest partition. A section's
# branch root stands at the middle of its sinks and drives the section's clock
# gates and one buffer for its free flops.
proc nearest_section {x} {
  set best 0
  foreach s {1 2 3 4 5 6 7} {
    if {abs($x - [lindex $::taps $s 1]) < abs($x - [lindex $::taps $best 1])} {
      set best $s
    }
  }
  return $best
}
set section_sinks {}
foreach iterm $band_sinks {
  lassign [$iterm getAvgXY] found x y
  dict lappend section_sinks [nearest_section [expr {double($x) / $dbu}]] $iterm
}
set branch_roots {}
set tree_nets {}
foreach s {0 1 2 3 4 5 6 7} {
  if {![dict exists $section_sinks $s]} {
    continue
  }
  set sinks [dict get $section_sinks $s]
  lassign [middle_of $sinks] x y
  set branch_net [clock_cell clk_band_$s $trunk_master $x $y [dict get $pair_nets $s]]
  dict set branch_roots clk_band_$s 1
  set free_net [clock_cell clk_free_$s $trunk_master [expr {$x + 2.0}] $y $branch_net]
  lappend tree_nets [$branch_net getName] [$free_net getName]
  foreach iterm $sinks {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      $iterm connect $branch_net
    } else {
      $iterm connect $free_net
    }
  }
}

# Register block, clk side
# Its clk registers hang on a branch of their own from the pair buffer of the
# two east partitions, like a band section without clock gates.
lassign [middle_of $register_sinks] register_x register_y
set register_net [clock_cell clk_registers $trunk_master $register_x $register_y [dict get $pair_nets 7]]
dict set branch_roots clk_registers 1
foreach iterm $register_sinks {
  $iterm connect $register_net
}

# Register block, axi_clk side
# axi_clk must reach the register block with the core clock's latency at every
# corner, so its path repeats the core clock's path to the register branch with
# the same cells, count and wire lengths: root at the pin, then a stage for each
# trunk stage from the rise to the east pair buffer. Its wires run up and down
# the east edge on the vertical layers, so that they take no horizontal track
# in the band. Its root in the register block is a neighbour of the clk side's.
set trunk_path [list clk_trunk_root clk_trunk_rise]
for {set i 1} {$i < $steps} {incr i} {
  lappend trunk_path clk_trunk_$i
}
lappend trunk_path clk_trunk_center clk_trunk_h1 clk_trunk_q6
set lengths {}
for {set i 1} {$i < [llength $trunk_path]} {incr i} {
  lassign [location [$block findInst [lindex $trunk_path [expr {$i - 1}]]]] x0 y0
  lassign [location [$block findInst [lindex $trunk_path $i]]] x1 y1
  lappend lengths [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}
set axi_pin_y [expr {double([[lindex [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBoxes] 0] yMin]) / $dbu}]
set axi_x [expr {$width - 1.5}]
lassign [location [$block findInst clk_trunk_q6]] x0 y0
set last_length [expr {abs($register_x - $x0) + abs($register_y - $y0)}]
# Places of the axi_clk stages for the trunk's stage lengths times scale, or ""
# when they do not fit: of the ways up or down for each stage that stay on the
# east edge, the one whose last stage lies as far from the register block as the
# east pair buffer does.
proc axi_places {scale} {
  set low 10.0
  set high [expr {double([$::die yMax]) / $::dbu - 5.0}]
  set count [llength $::lengths]
  set best ""
  set found ""
  for {set ways 0} {$ways < (1 << $count)} {incr ways} {
    set y $::axi_pin_y
    set places {}
    for {set bit 0} {$bit < $count} {incr bit} {
      set length [expr {$scale * [lindex $::lengths $bit]}]
      set y [expr {$y + (($ways >> $bit) & 1 ? $length : -$length)}]
      if {$y < $low || $y > $high} {
        break
      }
      lappend places $y
    }
    if {[llength $places] < $count} {
      continue
    }
    set error [expr {abs(abs($::register_x + 2.0 - $::axi_x) + abs($::register_y - $y) - $::last_length)}]
    if {$best eq "" || $error < $best} {
      set best $error
      set found $places
    }
  }
  return $found
}
set places [axi_places 1.0]
if {$places eq ""} {
  error "the axi_clk stages ([lmap value $lengths {format %.1f $value}] um) do not fit on the east edge"
}
set net [clock_cell axi_clk_trunk_root $trunk_master $axi_x $axi_pin_y $axi_net]
set i 0
foreach y $places {
  set net [clock_cell axi_clk_trunk_[incr i] $trunk_master $axi_x $y $net]
}
set axi_register_net [clock_cell axi_clk_registers $trunk_master [expr {$register_x + 2.0}] $register_y $net]
dict set branch_roots axi_clk_registers 1
foreach iterm $axi_sinks {
  $iterm connect $axi_register_net
}

# Register block leaves
# Both sides get the same tree from their roots: a BUFx4 for every 16 registers
# in a column of the floorplan's array, at their middle, and a BUFx4 for every
# four of those. With the middle level they reach the band's latency, which
# comes from a clock gate and its tree.
proc register_leaves {root_net name} {
  set sinks {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set sinks [lsort -integer -index 0 [lsort -integer -index 1 $sinks]]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
  set groups {}
  for {set first 0} {$first < [llength $sinks]} {incr first 16} {
    lappend groups [lmap sink [lrange $sinks $first [expr {$first + 15}]] {lindex $sink 2}]
  }
  set count 0
  for {set first 0} {$first < [llength $groups]} {incr first 4} {
    set quarter [lrange $groups $first [expr {$first + 3}]]
    lassign [middle_of [concat {*}$quarter]] x y
    set middle_net [clock_cell ${name}_middle_[expr {$first / 4}] $master $x $y $root_net]
    foreach group $quarter {
      lassign [middle_of $group] x y
      set leaf_net [clock_cell ${name}_leaf_[incr count] $master $x $y $middle_net]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $leaf_net
      }
    }
  }
  return $count
}
puts "register block leaves: [register_leaves $register_net clk_registers] clk, \
[register_leaves $axi_register_net axi_clk_registers] axi_clk"

# Double spacing on the trunks' nets
# M4 to M7 allow only their listed wire widths (0.024 um, then 0.12 um on M4
# and M5), so a double-width rule left Rect Only markers on every clock net
# that carried it, 201 of them in top-route-7.
create_ndr -name clock_trunk -spacing {*2}
foreach net [$block getNets] {
  if {[string match clk_trunk_* [$net getName]] || [string match axi_clk_trunk_* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Leaf trees under every branch root, free buffer and clock gate
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
# The tree builder splits this argument at spaces and looks up each name as odb
# spells it, so the names go in as one plain string with their escapes.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40
# The tree builder copies a clock buffer that is both a sink of one tree and
# the root of another, and leaves the copy's input open: clk_free_7 became
# clone_1_clk_free_7, with two of its loads and no clock (top-cts-11, and this
# stage again with the cloned gates). Each such copy's loads go back to the
# buffer that it was copied from, and the copy is removed.
set merged 0
foreach inst [$block getInsts] {
  if {![regexp {^clone_\d+_(.+)$} [$inst getName] -> original_name]} {
    continue
  }
  set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  if {$input eq "NULL" || [$input getNet] ne "NULL"} {
    continue
  }
  set original [$block findInst $original_name]
  if {$original eq "NULL"} {
    error "clock cell [$inst getName] has an open input and no original $original_name"
  }
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set copy_net [[$inst findITerm $output] getNet]
  set target [[$original findITerm $output] getNet]
  foreach iterm [$copy_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $target
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $copy_net
  incr merged
}
puts "copies of clock cells with an open input merged back: $merged"
detailed_placement
global_connect
puts "[clock format [clock seconds] -format %T] leaf trees built"

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Enables of the cloned gates
# Each band gate's enable and test enable now reach its clones over up to
# 181 um, so their nets are buffered here, with the scan enable freed from its
# case analysis as in the later repairs.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement

# axi_clk stage lengths
# The trunk's nets from the middle on carry two branches or several loads, the
# axi_clk stages one wire each, so the same lengths leave axi_clk early. The
# lengths are scaled until both clocks reach their register branch roots at the
# same time at the slow corner, by the secant through the last two tries.
proc axi_lag {scale} {
  set places [axi_places $scale]
  set i 0
  foreach y $places {
    set inst [[ord::get_db_block] findInst axi_clk_trunk_[incr i]]
    $inst setLocation [expr {round($::axi_x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  estimate_parasitics -placement
  set lag [expr {[pin_clock_arrival [get_pins axi_clk_registers/A] axi_clk slow] - \
    [pin_clock_arrival [get_pins clk_registers/A] clk slow]}]
  puts [format "axi_clk stages scaled by %.3f: %.1f ps behind the core clock" $scale $lag]
  return $lag
}
set largest_scale 1.0
while {[axi_places [expr {$largest_scale + 0.05}]] ne "" && $largest_scale < 3.0} {
  set largest_scale [expr {$largest_scale + 0.05}]
}
set tries [list [list 1.0 [axi_lag 1.0]]]
set scale [expr {min(1.3, $largest_scale)}]
for {set try 0} {$try < 4} {incr try} {
  lappend tries [list $scale [axi_lag $scale]]
  lassign [lindex $tries end-1] scale0 lag0
  lassign [lindex $tries end] scale1 lag1
  if {abs($lag1) < 2.0 || $lag1 == $lag0} {
    break
  }
  set scale [expr {max(0.5, min($largest_scale, $scale1 - $lag1 * ($scale1 - $scale0) / ($lag1 - $lag0)))}]
}
set best_try [lindex [lsort -real -index 1 [lmap try $tries {list [lindex $try 0] [expr {abs([lindex $try 1])}]}]] 0]
if {[lindex $best_try 0] != [lindex $tries end 0]} {
  axi_lag [lindex $best_try 0]
}

# Band target
# A partition's registers see its clock pin's arrival plus the partition's own
# insertion, which lies in the window of FLOW_BLOCK_FIGURES. The top's registers
# aim at the middle of that window behind the mean pin arrival.
set channel [open $::env(FLOW_BLOCK_FIGURES)]
set block_figures [read $channel]
close $channel
set window_middle [expr {([dict get $block_figures insertion_min_ps] + [dict get $block_figures insertion_max_ps]) / 2}]

proc partition_arrivals {corner} {
  set times {}
  foreach iterm $::partition_pins {
    lappend times [pin_clock_arrival [get_pins [[$iterm getInst] getName]/clk] clk $corner]
  }
  return $times
}
proc mean {values} {
  if {![llength $values]} {
    error "mean of no values"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Trees: the driver that each register's clock pin hangs under (a clock gate, a
# free buffer or a register branch root), found by walking up the drivers
proc tree_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [$driver getName]
    if {[string match ICG* [[$driver getMaster] getName]] || [string match clk_free_* $name] || \
        $name eq "clk_registers" || $name eq "axi_clk_registers"} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
proc root_input {root} {
  return [$root findITerm [expr {[string match ICG* [[$root getMaster] getName]] ? "CLK" : "A"}]]
}
# The branch root above a tree root
proc branch_of {root} {
  set inst $root
  for {set depth 0} {$depth < 40} {incr depth} {
    set name [$inst getName]
    if {[string match clk_band_? $name] || [string match clk_early_? $name] || \
        $name in {clk_registers axi_clk_registers}} {
      return $name
    }
    set driver ""
    foreach candidate [[[root_input $inst] getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst $driver
  }
  return ""
}

set trees {}
foreach pin [concat [sta::all_registers -clock_pins -clock clk] [sta::all_registers -clock_pins -clock axi_clk]] {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set root [tree_root $iterm]
  if {$root eq ""} {
    error "no tree root above [get_full_name $pin]"
  }
  dict lappend trees $root $pin
}

proc root_mean {root corner} {
  set clock [expr {[$root getName] eq "axi_clk_registers" ? "axi_clk" : "clk"}]
  set times {}
  foreach pin [dict get $::trees $root] {
    lappend times [pin_clock_arrival $pin $clock $corner]
  }
  return [mean $times]
}
proc tree_means {corner} {
  set means {}
  foreach root [dict keys $::trees] {
    dict set means $root [root_mean $root $corner]
  }
  return $means
}

# One delay stage in front of a root: its input is cut and fed through a new
# cell of master, or the cell already there takes master
proc set_delay_stage {root master name} {
  set input [root_input $root]
  set feed [$input getNet]
  foreach candidate [$feed getITerms] {
    if {[$candidate isOutputSignal] && [[$candidate getInst] getName] eq $name} {
      [$candidate getInst] swapMaster $master
      return
    }
  }
  lassign [$root getLocation] x y
  set cell [odb::dbInst_create [ord::get_db_block] $master $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  $input disconnect
  [$cell findITerm A] connect $feed
  [$cell findITerm Y] connect $net
  $input connect $net
}

proc remove_delay_stage {root name} {
  set input [root_input $root]
  set stage [[ord::get_db_block] findInst $name]
  set feed [[$stage findITerm A] getNet]
  set stage_net [[$stage findITerm Y] getNet]
  $input disconnect
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $stage_net
  $input connect $feed
}

# Delay of each candidate stage in place, measured once in front of the first
# band branch root at the slow corner as the change of that root's output
set candidates {}
foreach vt {SL L R} {
  foreach cell {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    lappend candidates ${cell}_ASAP7_75t_$vt
  }
}
lappend candidates BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
set probe [$block findInst [lindex [dict keys $branch_roots] 0]]
set probe_pin [get_pins [$probe getName]/Y]
set before [pin_clock_arrival $probe_pin clk slow]
set stage_delay {}
foreach name $candidates {
  set_delay_stage $probe [[ord::get_db] findMaster $name] clk_delay_probe
  if {$name eq [lindex $candidates 0]} {
    estimate_parasitics -placement
  }
  dict set stage_delay $name [expr {[pin_clock_arrival $probe_pin clk slow] - $before}]
}
remove_delay_stage $probe clk_delay_probe
puts "[clock format [clock seconds] -format %T] delay stages in place (slow): [dict map {name delay} $stage_delay {format %.1f $delay}]"

# The candidate whose delay is nearest to need, or "" when none is nearer than no stage
proc nearest_stage {need} {
  set best ""
  set error [expr {abs($need)}]
  dict for {name delay} $::stage_delay {
    if {abs($need - $delay) < $error} {
      set best $name
      set error [expr {abs($need - $delay)}]
    }
  }
  return $best
}

# Balance at the slow corner
# First each branch: one stage at its root brings the latest of its trees to
# 12 ps past the target. Then any tree that is still more than 12 ps early gets
# one stage at its own root. Each is set twice, the second time from the
# arrivals that the first gave. The register block's two sides come after that.
set target [expr {[mean [partition_arrivals slow]] + $window_middle}]
proc stage_master {root name} {
  foreach candidate [[[root_input $root] getNet] getITerms] {
    if {[$candidate isOutputSignal] && [[$candidate getInst] getName] eq $name} {
      return [[[$candidate getInst] getMaster] getName]
    }
  }
  return ""
}
# The stage in front of root that adds about need ps more than the one there now
proc adjust_stage {root name need} {
  set master [stage_master $root $name]
  set have [expr {$master eq "" ? 0.0 : [dict get $::stage_delay $master]}]
  set stage [nearest_stage [expr {$have + $need}]]
  if {$stage ne ""} {
    set_delay_stage $root [[ord::get_db] findMaster $stage] $name
  } elseif {$master ne ""} {
    remove_delay_stage $root $name
  }
}
# Trees that the pair level leaves late
# A tree whose registers arrive more than 20 ps past the target when fed at the
# pair level moves to an early branch, fed by the quarter buffer of its half
# and standing at the middle of those trees. These are the mesh ports' beat
# gates and the spines, whose registers span 100 um and more.
set late {}
dict for {root value} [tree_means slow] {
  if {[string match clk_band_? [branch_of $root]] && $value > $target + 20.0} {
    dict lappend late [expr {[lindex [location $root] 0] < $middle ? 0 : 1}] $root
  }
}
dict for {half roots} $late {
  lassign [middle_of [lmap root $roots {root_input $root}]] x y
  set quarter_net [[[$block findInst clk_trunk_h$half] findITerm Y] getNet]
  set early_net [clock_cell clk_early_$half $trunk_master $x $y $quarter_net]
  foreach root $roots {
    set input [root_input $root]
    $input disconnect
    $input connect $early_net
  }
  puts "early branch $half: [llength $roots] trees"
}
if {[dict size $late]} {
  detailed_placement
  estimate_parasitics -placement
}

for {set round 0} {$round < 2} {incr round} {
  set branch_latest {}
  dict for {root value} [tree_means slow] {
    set branch [branch_of $root]
    if {$branch eq "axi_clk_registers"} {
      continue
    }
    if {![dict exists $branch_latest $branch] || $value > [dict get $branch_latest $branch]} {
      dict set branch_latest $branch $value
    }
  }
  dict for {branch latest} $branch_latest {
    adjust_stage [$block findInst $branch] ${branch}_delay [expr {$target + 12.0 - $latest}]
  }
  estimate_parasitics -placement
}
set tree_stages {}
for {set round 0} {$round < 2} {incr round} {
  dict for {root value} [tree_means slow] {
    if {[branch_of $root] in {clk_registers axi_clk_registers}} {
      continue
    }
    if {![dict exists $tree_stages $root]} {
      if {$target - $value < 12.0} {
        continue
      }
      dict set tree_stages $root clk_tree_delay_[dict size $tree_stages]
    }
    adjust_stage $root [dict get $tree_stages $root] [expr {$target - $value}]
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
puts "[clock format [clock seconds] -format %T] band balanced"

# The axi_clk side takes the stage that brings its mean nearest to the clk
# side's at both corners, weighing a difference at the slow corner by 30 ps and
# at the fast one by 20 ps.
set register_root [$block findInst clk_registers]
set axi_root [$block findInst axi_clk_registers]
proc side_means {corner} {
  return [list [root_mean $::register_root $corner] [root_mean $::axi_root $corner]]
}
set best ""
set best_cost ""
foreach stage [concat [list ""] [dict keys $stage_delay]] {
  if {$stage ne ""} {
    set new [expr {[$block findInst axi_clk_registers_delay] eq "NULL"}]
    set_delay_stage $axi_root [[ord::get_db] findMaster $stage] axi_clk_registers_delay
    if {$new} {
      detailed_placement
      estimate_parasitics -placement
    }
  }
  lassign [side_means slow] clk_slow axi_slow
  lassign [side_means fast] clk_fast axi_fast
  set cost [expr {max(abs($axi_slow - $clk_slow) / 30.0, abs($axi_fast - $clk_fast) / 20.0)}]
  puts [format "axi_clk stage %-22s slow %+.1f fast %+.1f ps (estimate during the choice)" [expr {$stage eq "" ? "none" : $stage}] \
    [expr {$axi_slow - $clk_slow}] [expr {$axi_fast - $clk_fast}]]
  if {$best_cost eq "" || $cost < $best_cost} {
    set best $stage
    set best_cost $cost
  }
}
if {$best ne ""} {
  set_delay_stage $axi_root [[ord::get_db] findMaster $best] axi_clk_registers_delay
} else {
  remove_delay_stage $axi_root axi_clk_registers_delay
}
detailed_placement
global_connect
estimate_parasitics -placement

write_db $out_dir/cts_tree.odb

# Clock figures at both corners
# Partition pins; the top's core registers (the band and the register block's
# clk side); registers on port paths against their clock's mean; the axi_clk
# side of the register block against its clk side, by their means and their
# widest pair.
proc stats {values} {
  set values [lsort -real $values]
  return [list [lindex $values 0] [lindex $values end] [mean $values]]
}
proc register_arrivals {clock corner} {
  set times {}
  foreach pin [sta::all_registers -clock_pins -clock $clock] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      dict set times $pin [pin_clock_arrival $pin $clock $corner]
    }
  }
  return $times
}
set port_registers {}
set inputs {}
set outputs {}
foreach port [get_ports {mesh* sched* s_axil_* irq}] {
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to $outputs -startpoints_only -only_cells]] {
  dict set port_registers [get_full_name $cell] 1
}
proc clock_figures {} {
  set figures {}
  foreach corner {slow fast} {
    dict set figures partition_pin_${corner}_ps [lmap value [partition_arrivals $corner] {format %.1f $value}]
    set core [register_arrivals clk $corner]
    set axi [register_arrivals axi_clk $corner]
    lassign [stats [dict values $core]] least largest core_mean
    lassign [stats [dict values $axi]] axi_least axi_largest axi_mean
    dict set figures band_${corner}_ps [format "%.1f %.1f %.1f" $least $largest $core_mean]
    set port_least ""
    set port_largest ""
    dict for {pin time} [dict merge $core $axi] {
      if {[dict exists $::port_registers [get_full_name [$pin instance]]]} {
        set off [expr {$time - ([dict exists $axi $pin] ? $axi_mean : $core_mean)}]
        if {$port_least eq "" || $off < $port_least} {
          set port_least $off
        }
        if {$port_largest eq "" || $off > $port_largest} {
          set port_largest $off
        }
      }
    }
    dict set figures port_register_off_${corner}_ps [format "%.1f %.1f" $port_least $port_largest]
    set register_side {}
    foreach pin [dict get $::trees $::register_root] {
      lappend register_side [dict get $core $pin]
    }
    lassign [stats $register_side] clk_least clk_largest clk_mean
    dict set figures axi_minus_clk_${corner}_ps [format "%.1f %.1f %.1f" [expr {$axi_mean - $clk_mean}] \
      [expr {$axi_least - $clk_largest}] [expr {$axi_largest - $clk_least}]]
  }
  return $figures
}
set delays 0
foreach inst [$block getInsts] {
  if {[string match *_delay [$inst getName]] || [string match clk_tree_delay_* [$inst getName]]} {
    incr delays
  }
}
if {[catch {clock_figures} clock]} {
  puts $::errorInfo
  error $clock
}
set figures [dict merge [dict create target_ps [format %.1f $target] delay_stages $delays] $clock]
dict for {key value} $figures {
  puts "clock $key: $value"
}
set latency [clock_latency_figures clk slow]
report_clock_latency -clocks clk -scenes slow > $out_dir/cts_latency.rpt

# Repair, counting the hold buffers
# Most hold endpoints are port paths: the return data into the partitions
# (2,560, about -25 ps at FF) and the mesh inputs into their port registers
# (about -64 ps), since both take their minimum input delay at the clock's
# mean arrival. With the resizer's default cap of 20% of the cells it stopped
# at 8,318 buffers (RSZ-0060), so the cap is 40%.
# The repair reads the ECO revision's constraints (FLOW_REPAIR_SDC), which
# differ from the base's only in the mesh ports' 500 ps budgets, so that the
# base leaves the revision its margin on those paths.
# The resizer's gate cloning copied the free buffer clk_free_7 and left the
# copy's input unconnected (top-cts-11: two registers unclocked), so the setup
# repair clones no gate, and every clock cell's input is checked afterwards.
if {[info exists ::env(FLOW_REPAIR_SDC)] && $::env(FLOW_REPAIR_SDC) ne ""} {
  read_constraints $::env(FLOW_REPAIR_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 40
dict set figures hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_gate_cloning
detailed_placement
check_placement -verbose
if {[info exists ::env(FLOW_REPAIR_SDC)] && $::env(FLOW_REPAIR_SDC) ne ""} {
  read_constraints $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
set open_inputs {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB|INV|ICG)} $master]} {
    continue
  }
  set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
  if {$input ne "NULL" && [$input getNet] eq "NULL"} {
    lappend open_inputs [$inst getName]
  }
}
if {[llength $open_inputs]} {
  error "buffers and clock gates with an open input: [lrange $open_inputs 0 9]"
}

report_stage cts [dict merge $latency $figures]
write_db $out_dir/cts.odb

# The same clock figures without derate, as the clock budget counts them
unset_timing_derate
set channel [open $out_dir/cts_clock.rpt w]
dict for {key value} [clock_figures] {
  puts $channel [format "%-28s %s" $key $value]
}
close $channel
