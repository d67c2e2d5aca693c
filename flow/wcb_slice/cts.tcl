# wcb_slice clock tree: a scripted tree from the clock pin at the middle of the
# north edge down to the leaves, and hold and setup repair against it
source flow/load.tcl
source flow/report.tcl
load_stage $out_dir/placed.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
    lappend gates [$iterm getInst]
  } else {
    lappend flops $iterm
  }
  $iterm disconnect
}

# One clock buffer of a master at x y (um), fed by a net, driving a new net of its own name
proc clock_buffer {master name x y feed} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

# Leaf clusters
# A clock gate's flops follow their data, so one gate's flops can spread over
# most of the partition (182 um in slice-final-9). The flops of each gate, and
# the free flops, are split by halves along the longer side until each group
# fits in a 36 um square and has at most 32 flops. Each group gets a clock gate
# of its own (a clone of the original, with the same enable and test enable) or,
# for free flops, a buffer that stands in for the gate's delay, then one leaf
# buffer, or two for more than 16 flops, that drive the group's flops.
# A leaf of 20 flops over 27 x 30 um reached 61.1 ps of slew at TT on its
# routed wires, against 60 (slice-final-11), hence 36 um rather than 40.
set leaf_span 36.0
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

proc split_into {sinks parts} {
  if {$parts <= 1 || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$y_span > $x_span ? 2 : 1}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_into [lrange $sorted 0 [expr {$half - 1}]] [expr {$parts / 2}]] \
    [split_into [lrange $sorted $half end] [expr {$parts / 2}]]]
}

proc centroid {sinks} {
  set count [llength $sinks]
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / $count}]
  return [list $x $y]
}

# Roots of the leaves: the input pin of each clock gate, free-leaf buffer and
# register-file feed, with its place
set roots {}
set leaf_count 0
# A group of more than 16 flops is halved between two leaf buffers on the same
# feed: a leaf of 21 flops over 25 x 24 um reached 61.2 ps at TT on its routed
# wire (slice-final-13), where the wire, not the buffer, set the slew.
proc leaf_buffer {sinks feed} {
  foreach half [split_into $sinks [expr {[llength $sinks] > 16 ? 2 : 1}]] {
    lassign [centroid $half] x y
    set net [clock_buffer $::clock_buffer "clk_leaf_[incr ::leaf_count]" $x $y $feed]
    foreach sink $half {
      [lindex $sink 0] connect $net
    }
  }
}

# Every gate, the synthesized ones too, takes a stronger and faster cell
# (ICGx2 in SLVT for the synthesized ICGx1 in RVT) with a faster stand-in for
# free leaves: a gate that drives two leaf buffers apart left the latest tenth
# of the flops 28 ps later with ICGx1 (a trial of this tree).
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set clones 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks [sink_xy $iterm]
      $iterm disconnect
    }
  }
  set first 1
  foreach group [clusters $sinks 32 $leaf_span] {
    lassign [centroid $group] x y
    if {$first} {
      set clone $gate
      set first 0
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone[incr clones]"]
      foreach pin {ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set gated [odb::dbNet_create $block "[$clone getName]_gclk"]
      $gated setSigType CLOCK
      [$clone findITerm GCLK] connect $gated
    }
    $clone setLocation [expr {round(($x - 1.0) * $dbu)}] [expr {round($y * $dbu)}]
    $clone setPlacementStatus PLACED
    lappend roots [list [$clone findITerm CLK] $x $y]
    leaf_buffer $group [[$clone findITerm GCLK] getNet]
  }
}

set free_count 0
foreach group [clusters [lmap iterm $flops {sink_xy $iterm}] 32 $leaf_span] {
  lassign [centroid $group] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] clk_free[incr free_count]]
  $buffer setLocation [expr {round(($x - 1.0) * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_free${free_count}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  lappend roots [list [$buffer findITerm A] $x $y]
  leaf_buffer $group $net
}
puts "leaf clusters: [expr {[llength $gates] + $clones}] clock gates ($clones clones), $free_count free, $leaf_count leaf buffers"

# The register files hang on two buffers of their own beside their clock pins,
# a little ahead of the flops that write them: their inputs have 50 ps of hold,
# and their reads gain the same time.
set macro_groups {}
foreach iterm $macro_pins {
  dict lappend macro_groups [$iterm getInst] $iterm
}
dict for {macro iterms} $macro_groups {
  set box [$macro getBBox]
  set pin_x [expr {[$macro getOrient] eq "MY" ? [$box xMax] + 3500 : [$box xMin] - 3500}]
  set pin_y [expr {[$box yMax] - 2200}]
  set x [expr {double($pin_x) / $dbu}]
  set y [expr {double($pin_y) / $dbu}]
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clk_macro[$macro getId]_feed]
  $feed setLocation $pin_x $pin_y
  $feed setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_macro[$macro getId]_feed_net]
  $net setSigType CLOCK
  [$feed findITerm Y] connect $net
  lappend roots [list [$feed findITerm A] $x $y]
  set net [clock_buffer $clock_buffer clk_macro[$macro getId] $x $y $net]
  foreach iterm $iterms {
    $iterm connect $net
  }
}

# Spine and taps
# The pin runs down the middle to a centre buffer, which drives four quarter
# buffers, one for each quarter of the partition's
# height, and each quarter buffer drives the eight taps of its quarter. The
# roots of a quarter are halved along the longer side three times, so the
# quarters load their buffers alike however densely they are filled (a
# quarter with twice the taps reached them 30 ps later in a trial), and each
# tap stands at its group's centre. A root buffer beside the pin drives the
# spine, so that the port's driver (the specification's BUFx2) sees one input
# and no long wire: without it the port drove 125 um of spine and the sinks
# came 71 ps later (slice-final-12). Every flop is thus six buffers from the
# pin (root, centre, quarter, tap, gate or free buffer, leaf).
set quarter_height [expr {$height / 4}]
set spine_root [clock_buffer $clock_buffer clk_spine_root $middle [expr {$height - 2.0}] $clock_net]
set center [clock_buffer $clock_buffer clk_spine_center $middle [expr {0.5 * $height}] $spine_root]
set quarter_roots {}
foreach root $roots {
  set quarter [expr {min(max(int([lindex $root 2] / $quarter_height), 0), 3)}]
  dict lappend quarter_roots $quarter $root
}
set tap_count 0
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set quarter_net [clock_buffer $clock_buffer clk_spine_quarter$quarter $middle \
    [expr {($quarter + 0.5) * $quarter_height}] $center]
  foreach group [split_into [dict get $quarter_roots $quarter] 8] {
    lassign [centroid $group] x y
    set net [clock_buffer $clock_buffer clk_tap[incr tap_count] $x $y $quarter_net]
    foreach root $group {
      [lindex $root 0] connect $net
    }
  }
}
puts "spine: $tap_count taps"

# Double spacing on the spine
# M4 to M6 allow only their listed wire widths (0.024 um, then 0.12 um on M4
# and M5), so a double-width rule left 72 Rect Only markers on the spine's
# nets that no later pass of the router removed (slice-route-10b).
create_ndr -name clock_spine -spacing {*2}
foreach net [$block getNets] {
  if {[string match clk_spine_* [$net getName]] || $net eq $clock_net} {
    assign_ndr -ndr clock_spine -net [$net getName]
  }
}
detailed_placement
global_connect

# Enables of the cloned gates
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Widest leaf
set widest 0.0
foreach net [$block getNets] {
  if {![string match clk_leaf_* [$net getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [sink_xy $iterm] iterm x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set widest [expr {max($widest, $span)}]
}
puts [format "widest leaf after placement: %.1f um" $widest]

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the leaves
# Every leaf has the same depth, but not the same wire and load. Each leaf under
# a clock gate or free buffer whose flops are on average more than 10 ps early
# gets delay buffers in front of its root, in two rounds, measured at the slow
# corner. The target is the 90th percentile of all flops' arrivals, so that a
# few late leaves do not pull the whole partition's insertion up with them. The
# register files' feeds are brought to 15 ps ahead of that target.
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
        [string match clk_free* [$driver getName]] || [string match clk_macro*_feed [$driver getName]]} {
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
  set early {}
  foreach pin [sta::all_registers -clock_pins -clock clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set root [tree_root $iterm]
    set time [pin_clock_arrival $pin clk slow]
    if {$root eq "" || $time eq ""} {
      continue
    }
    dict lappend arrivals $root $time
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict set early $root 15.0
    } else {
      lappend all_times $time
    }
  }
  set means {}
  dict for {root times} $arrivals {
    dict set means $root [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set all_times [lsort -real $all_times]
  set target [lindex $all_times [expr {int(0.9 * [llength $all_times])}]]
  puts [format "balance round %d: flops from %.1f, median %.1f, 90%% %.1f, latest %.1f ps" $round \
    [lindex $all_times 0] [lindex $all_times [expr {[llength $all_times] / 2}]] $target [lindex $all_times end]]
  dict for {root mean} $means {
    set goal [expr {$target - ([dict exists $early $root] ? [dict get $early $root] : 0.0)}]
    set count [expr {int(($goal - $mean) / 14.0)}]
    if {$goal - $mean < 10.0 || $count < 1} {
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
