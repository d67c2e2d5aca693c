# wcb_slice trial clock tree: a scripted spine from the clock pin at the middle of
# the north edge, tool-built leaf trees, and hold and setup repair against it
source flow/load.tcl
source flow/report.tcl
load_stage $out_dir/placed.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_master [[ord::get_db] findMaster $clock_buffer]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set middle [expr {$width / 2}]

# Sinks of the clock pin: flops, clock gates and the register files
set flops {}
set gates {}
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend macro_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $iterm
  } else {
    lappend flops $iterm
  }
  $iterm disconnect
}

# One spine buffer at x y (um), fed by a net, driving a new net of its own name
proc spine_buffer {name x y feed} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::spine_master $name]
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

# Spine
# From the pin the spine runs down the middle to half height, then splits into
# halves and quarters, so each of the four regions (north to south) gets a tap
# at the same depth and length of spine.
set net [spine_buffer clk_spine_root $middle [expr {$height - 2.0}] $clock_net]
set net [spine_buffer clk_spine_upper $middle [expr {0.75 * $height}] $net]
set center [spine_buffer clk_spine_center $middle [expr {0.5 * $height}] $net]
set taps {}
foreach half {1 0} {
  set half_net [spine_buffer clk_spine_half$half $middle [expr {(0.25 + 0.5 * $half) * $height}] $center]
  foreach quarter {1 0} {
    set region [expr {2 * $half + $quarter}]
    set y [expr {(0.125 + 0.25 * $region) * $height}]
    lappend taps [list $region [spine_buffer clk_spine_tap$region $middle $y $half_net]]
  }
}
set taps [lsort -integer -index 0 $taps]

# In each region the clock gates hang on the tap, and the free flops on a leaf
# buffer of their own, which stands in for a clock gate's delay so both kinds of
# branch reach their flops at about the same depth.
proc region_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  set region [expr {int(4.0 * $y / $::dbu / $::height)}]
  return [expr {min(max($region, 0), 3)}]
}
set free_nets {}
foreach tap $taps {
  lassign $tap region tap_net
  set y [expr {(0.125 + 0.25 * $region) * $height}]
  dict set free_nets $region [spine_buffer clk_free$region [expr {$middle + 2.0}] $y $tap_net]
}
foreach iterm $gates {
  $iterm connect [lindex [lindex $taps [region_of $iterm]] 1]
}
foreach iterm $flops {
  $iterm connect [dict get $free_nets [region_of $iterm]]
}

# Double width and spacing on the spine
create_ndr -name clock_spine -spacing {*2} -width {*2}
foreach net [$block getNets] {
  if {[string match clk_spine_* [$net getName]]} {
    assign_ndr -ndr clock_spine -net [$net getName]
  }
}

# Leaf trees under the taps, the free leaves and every clock gate
set tree_nets {}
foreach tap $taps {
  lappend tree_nets [[lindex $tap 1] getName]
}
dict for {region net} $free_nets {
  lappend tree_nets [$net getName]
}
foreach iterm $gates {
  set gated [[[$iterm getInst] findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    lappend tree_nets [$gated getName]
  }
}
# The tree builder splits this argument at spaces and looks up each name as odb
# spells it, so the names go in as one plain string with their escapes.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40

# The register files hang on their region's free leaf net, a little ahead of the
# flops that write them: their inputs have 50 ps of hold, and their reads gain
# the same time.
foreach iterm $macro_pins {
  set macro [$iterm getInst]
  dict lappend macro_groups $macro $iterm
}
dict for {macro iterms} $macro_groups {
  set box [$macro getBBox]
  set pin_x [expr {[$macro getOrient] eq "MY" ? [$box xMax] + 1500 : [$box xMin] - 1500}]
  set pin_y [expr {[$box yMax] - 2200}]
  set region [expr {min(max(int(4.0 * $pin_y / $dbu / $height), 0), 3)}]
  set net [spine_buffer clk_macro[$macro getId] [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}] \
    [dict get $free_nets $region]]
  foreach iterm $iterms {
    $iterm connect $net
  }
}
detailed_placement
global_connect

# Split wide leaves
# A clock gate's flops follow their data, so a leaf net can span most of the
# partition's height. Routed on the lower layers such a leaf reached 586 ps of
# slew in global route. Each leaf whose flops span more than 50 um gets one
# buffer for each run of flops within 40 um, along its longer side.
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$x_span + $y_span <= 50.0} {
    continue
  }
  set axis [expr {$y_span > $x_span ? 2 : 1}]
  set groups {}
  set group {}
  foreach sink [lsort -real -index $axis $sinks] {
    if {[llength $group] && [lindex $sink $axis] - [lindex $group 0 $axis] > 40.0} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    set buffer [odb::dbInst_create $block $leaf_master "clk_split_[incr splits]"]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set leaf [odb::dbNet_create $block "clk_split_${splits}_net"]
    $leaf setSigType CLOCK
    [$buffer findITerm Y] connect $leaf
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf
    }
  }
}
detailed_placement
puts "wide leaves split: $splits buffers"

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the leaf trees
# The tree builder balances each leaf tree on its own, so trees of different
# depth reach their flops at different times. Each tree under a clock gate or
# free leaf buffer whose flops are on average more than 10 ps early gets delay
# buffers in front of its root, in two rounds, measured at the slow corner. The
# target is the 90th percentile of all flops' arrivals, so that a few late
# trees do not pull the whole partition's insertion up with them.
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

set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set delays 0
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  set all_times {}
  foreach pin [sta::all_registers -clock_pins -clock clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set root [tree_root $iterm]
    set time [pin_clock_arrival $pin clk slow]
    if {$root eq "" || $time eq ""} {
      continue
    }
    dict lappend arrivals $root $time
    lappend all_times $time
  }
  set means {}
  dict for {root times} $arrivals {
    dict set means $root [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set all_times [lsort -real $all_times]
  set target [lindex $all_times [expr {int(0.9 * [llength $all_times])}]]
  dict for {root mean} $means {
    set count [expr {int(($target - $mean) / 14.0)}]
    if {$target - $mean < 10.0 || $count < 1} {
      continue
    }
    lassign [$root getLocation] x y
    set input [root_input $root]
    for {set i 0} {$i < $count} {incr i} {
      set feed [$input getNet]
      set buffer [odb::dbInst_create $block $delay_master "clk_balance_[incr delays]"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "clk_balance_${delays}_net"]
      $net setSigType CLOCK
      $input disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $input connect $net
    }
  }
  detailed_placement
  puts "balance round $round: target [format %.1f $target] ps, $delays delay buffers so far"
}
global_connect
estimate_parasitics -placement

report_clock_latency -clocks clk -scenes slow > $out_dir/cts_latency.rpt
report_clock_latency -clocks clk -scenes fast >> $out_dir/cts_latency.rpt
set latency [clock_latency_figures clk slow]
write_db $out_dir/cts_tree.odb

# Hold at both corners, then setup
repair_timing -hold -hold_margin 5 -setup_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage cts $latency
write_db $out_dir/cts.odb
