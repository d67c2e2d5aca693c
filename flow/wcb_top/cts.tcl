# wcb_top trial clock tree: a scripted trunk of SLVT BUFx12f along the band, then
# tool-built leaf trees for the band's own flops
source flow/load.tcl
source flow/report.tcl
load_stage $out_dir/placed.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $clock_buffer]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# Sinks of the core clock: the partitions' clock pins, and the flops and clock
# gates of the band
set partition_pins {}
set band_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "wcb_slice"} {
    lappend partition_pins $iterm
  } elseif {[$iterm getIoType] eq "INPUT"} {
    lappend band_sinks $iterm
  }
}
if {[llength $partition_pins] != 8} {
  error "expected eight partition clock pins, found [llength $partition_pins]"
}
foreach iterm [concat $partition_pins $band_sinks] {
  $iterm disconnect
}

# One trunk buffer at x y (um), fed by net, driving a new net of its own name
proc trunk_buffer {name x y feed} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::trunk_master $name]
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

# Partition clock pins, west to east
set taps {}
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  lappend taps [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set taps [lsort -real -index 1 $taps]
set band_y [expr {[lindex $taps 0 2] + 12.0}]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]

# Trunk: from the pin on the east edge up into the band, then west to its middle.
# A buffer every 100 um or so keeps each stage's slope short on M7.
set pin_y [expr {double([[lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0] yMin]) / $dbu}]
set net [trunk_buffer clk_trunk_root [expr {$width - 3.0}] $pin_y $clock_net]
set net [trunk_buffer clk_trunk_rise [expr {$width - 3.0}] $band_y $net]
set middle [expr {([lindex $taps 3 1] + [lindex $taps 4 1]) / 2}]
set steps [expr {int(ceil(($width - $middle) / 100.0))}]
for {set i 1} {$i < $steps} {incr i} {
  set x [expr {$width - 3.0 - $i * ($width - 3.0 - $middle) / $steps}]
  set net [trunk_buffer clk_trunk_$i $x $band_y $net]
}

# A balanced tree along the band from the middle: halves, quarters, then each
# partition, so every partition pin sees the same length of trunk
set center [trunk_buffer clk_trunk_center $middle $band_y $net]
set leaf_nets {}
foreach half {0 1} {
  set quarter_x [expr {([lindex $taps [expr {4 * $half + 1}] 1] + [lindex $taps [expr {4 * $half + 2}] 1]) / 2}]
  set quarter [trunk_buffer clk_trunk_h$half $quarter_x $band_y $center]
  foreach pair {0 1} {
    set first [expr {4 * $half + 2 * $pair}]
    set pair_x [expr {([lindex $taps $first 1] + [lindex $taps [expr {$first + 1}] 1]) / 2}]
    set eighth [trunk_buffer clk_trunk_q$first $pair_x $band_y $quarter]
    foreach s [list $first [expr {$first + 1}]] {
      lassign [lindex $taps $s] iterm x y
      set partition_net [trunk_buffer clk_partition_$s $x [expr {$y + 3.0}] $eighth]
      $iterm connect $partition_net
      lappend leaf_nets [trunk_buffer clk_band_$s $x $band_y $eighth]
    }
  }
}

# The band's sinks go to the band leaf nearest in x. Clock gates hang on the
# leaf itself, and the free flops on a buffer of their own, which stands in for a
# gate's delay so both kinds of branch reach their flops at about the same depth.
proc nearest_leaf {x} {
  set best 0
  foreach s {1 2 3 4 5 6 7} {
    if {abs($x - [lindex $::taps $s 1]) < abs($x - [lindex $::taps $best 1])} {
      set best $s
    }
  }
  return $best
}
set free_nets {}
foreach s {0 1 2 3 4 5 6 7} {
  set leaf_net [lindex $leaf_nets $s]
  lassign [[[lindex [$leaf_net getITerms] 0] getInst] getLocation] x y
  dict set free_nets $s [trunk_buffer clk_free$s [expr {double($x) / $dbu + 2.0}] [expr {double($y) / $dbu}] \
    $leaf_net]
}
foreach iterm $band_sinks {
  lassign [$iterm getAvgXY] found x y
  set s [nearest_leaf [expr {double($x) / $dbu}]]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm connect [lindex $leaf_nets $s]
  } else {
    $iterm connect [dict get $free_nets $s]
  }
}

# Double width and spacing on the trunk's nets
create_ndr -name clock_trunk -spacing {*2} -width {*2}
foreach net [$block getNets] {
  if {[string match clk_trunk_* [$net getName]] || [string match clk_partition_* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Leaf trees: the band leaves, the register clock's own net (short, at the east
# end) and every gated net behind them
set tree_nets [lmap net [concat $leaf_nets [dict values $free_nets]] {$net getName}]
lappend tree_nets [[[$block findBTerm axi_clk] getNet] getName]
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
detailed_placement
global_connect

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Balance the band to the partitions
# A partition's registers see its clock pin's arrival plus the partition's own
# insertion (its mean, from FLOW_BLOCK_FIGURES). The tree builder balances each
# tree under a clock gate or free buffer on its own, so each such tree whose
# flops are on average more than 10 ps early gets delay buffers in front of its
# root, in three rounds measured at the slow corner. Every core-clock register
# of the top counts, the gated ones too, and the partitions are left out.
set channel [open $::env(FLOW_BLOCK_FIGURES)]
set partition_insertion [dict get [read $channel] insertion_mean_ps]
close $channel

proc tree_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]] || \
        [string match clk_free* [$driver getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc root_input {root} {
  return [$root findITerm [expr {[string match ICG* [[$root getMaster] getName]] ? "CLK" : "A"}]]
}

set band_flops {}
foreach pin [sta::all_registers -clock_pins -clock clk] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend band_flops [list $iterm $pin]
  }
}
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set delays 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set pin_times {}
  foreach iterm $partition_pins {
    lappend pin_times [pin_clock_arrival [get_pins [[$iterm getInst] getName]/clk] clk slow]
  }
  set target [expr {[tcl::mathop::+ {*}$pin_times] / [llength $pin_times] + $partition_insertion}]
  set arrivals {}
  foreach flop $band_flops {
    lassign $flop iterm pin
    set root [tree_root $iterm]
    if {$root eq ""} {
      continue
    }
    set time [pin_clock_arrival $pin clk slow]
    if {$time ne ""} {
      dict lappend arrivals $root $time
    }
  }
  dict for {root times} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set count [expr {int(($target - $mean) / 14.0)}]
    if {$target - $mean < 10.0 || $count < 1} {
      continue
    }
    lassign [$root getLocation] x y
    set input [root_input $root]
    for {set i 0} {$i < $count} {incr i} {
      set feed [$input getNet]
      set buffer [odb::dbInst_create $block $delay_master "clk_band_delay_[incr delays]"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "clk_band_delay_${delays}_net"]
      $net setSigType CLOCK
      $input disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $input connect $net
    }
  }
  detailed_placement
  puts "band balance round $round: target [format %.1f $target] ps, $delays delay buffers so far"
}
# Balance the register clock to the core clock
# axi_clk comes from the same source as clk and its domain exchanges data with
# the core every cycle, so its short tree at the east end is delayed to reach its
# flops at the core's target. Without this, hold repair met -400 ps on every
# crossing and ran out of buffers (RSZ-0060).
set axi_net [[$block findBTerm axi_clk] getNet]
set axi_times {}
foreach pin [sta::all_registers -clock_pins -clock axi_clk] {
  set time [pin_clock_arrival $pin axi_clk slow]
  if {$time ne ""} {
    lappend axi_times $time
  }
}
set axi_mean [expr {[tcl::mathop::+ {*}$axi_times] / [llength $axi_times]}]
set axi_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set axi_loads [$axi_net getITerms]
lassign [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBoxes] box
set x [expr {[$box xMin] - 4000}]
set y [$box yMin]
set feed $axi_net
set count [expr {int(round(($target - $axi_mean) / 17.5))}]
for {set i 0} {$i < $count} {incr i} {
  set buffer [odb::dbInst_create $block $axi_master "clk_axi_delay_$i"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set feed [odb::dbNet_create $block "clk_axi_delay_${i}_net"]
  $feed setSigType CLOCK
  [$buffer findITerm Y] connect $feed
}
foreach iterm $axi_loads {
  $iterm disconnect
  $iterm connect $feed
}
detailed_placement
estimate_parasitics -placement
set axi_after {}
foreach pin [sta::all_registers -clock_pins -clock axi_clk] {
  lappend axi_after [pin_clock_arrival $pin axi_clk slow]
}
puts [format "axi_clk: mean %.1f ps before, %.1f ps after %d delay buffers, target %.1f ps" $axi_mean \
  [expr {[tcl::mathop::+ {*}$axi_after] / [llength $axi_after]}] $count $target]

global_connect
estimate_parasitics -placement

# Insertion delay at the partition pins and at the band's flops, slow corner
set partition_times {}
foreach iterm $partition_pins {
  set pin [get_pins [[$iterm getInst] getName]/clk]
  lappend partition_times [format %.1f [pin_clock_arrival $pin clk slow]]
}
set latency [clock_latency_figures clk slow]
report_clock_latency -clocks clk -scenes slow > $out_dir/cts_latency.rpt
write_db $out_dir/cts_tree.odb

repair_timing -hold -hold_margin 5 -setup_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage cts [dict merge $latency [dict create partition_pin_ps $partition_times]]
write_db $out_dir/cts.odb
