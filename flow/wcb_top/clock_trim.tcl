# wcb_top clock trim on the extracted route, sourced by the repair stage
# (flow/eco.tcl, FLOW_ECO_HOOK) before its timing repair
#
# The tree stage balances the register block's two sides and the band on
# placement estimates, which the route does not keep: on top-final-11 the
# register block's clk side reached its registers about 100 ps before the band
# (setup -105.1 ps from the band's log counter into response_data) and its
# axi_clk side 80 ps before its clk side at the slow corner and 60 ps at the
# fast one (hold -45.5 ps from the axi_clk write data into the clk side). The
# trunk's stages are routed slower than their estimate and the axi_clk path's
# single-load stages faster. Here delay cells go in front of the two branch
# roots of the register block, measured on the extracted wires: first the clk
# side to the band's mean at the slow corner, then the axi_clk side to the clk
# side at both corners. New nets are estimated from placement until the stage
# routes them.

set trim_candidates {}
foreach vt {SL L R} {
  foreach cell {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    lappend trim_candidates ${cell}_ASAP7_75t_$vt
  }
}

# Register and macro clock pins below a clock cell, found by walking down
# through buffers, delay cells and clock gates
proc trim_sinks_below {inst} {
  set sinks {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending cell]
    set output [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {![$master isBlock] && [regexp {^(BUF|HB|INV|ICG)} [$master getName]] && [$iterm getMTerm] ne "NULL"
          && [[$iterm getMTerm] getName] in {A CLK}} {
        lappend pending $load
      } else {
        lappend sinks [get_pins [$load getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

# Mean latest rising arrival of clock at the pins for one corner, in ps
# The timing is brought up to date once for the whole set: pin_clock_arrival
# (flow/report.tcl) does so for each pin, which after a change to the clock
# walks the whole graph each time, and over the band's sinks that stalled
# the refinement below for half an hour.
proc trim_mean {pins clock corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set time ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ $clock \\^" [$path tag]]} {
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$time eq "" || $arrival > $time} {
          set time $arrival
        }
      }
    }
    $paths finish
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    error "clock trim: no arrival of $clock at $corner"
  }
  return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

set trim_block [ord::get_db_block]
set trim_band {}
foreach inst [$trim_block getInsts] {
  if {[regexp {^clk_(band|early)_\d$} [$inst getName]]} {
    lappend trim_band {*}[trim_sinks_below $inst]
  }
}
set trim_clk_root [$trim_block findInst clk_registers]
set trim_axi_root [$trim_block findInst axi_clk_registers]
if {![llength $trim_band] || $trim_clk_root eq "NULL" || $trim_axi_root eq "NULL"} {
  error "clock trim: the band's branches or the register block's roots are missing"
}
set trim_clk_sinks [trim_sinks_below $trim_clk_root]
set trim_axi_sinks [trim_sinks_below $trim_axi_root]

proc trim_figures {} {
  set figures {}
  foreach corner {slow fast} {
    dict set figures band_$corner [trim_mean $::trim_band clk $corner]
    dict set figures clk_$corner [trim_mean $::trim_clk_sinks clk $corner]
    dict set figures axi_$corner [trim_mean $::trim_axi_sinks axi_clk $corner]
  }
  return $figures
}
proc trim_report {label} {
  set f [trim_figures]
  puts [format "clock trim, %s: band %.1f / %.1f, register clk side %.1f / %.1f, axi_clk side %.1f / %.1f ps (slow / fast)" \
    $label [dict get $f band_slow] [dict get $f band_fast] [dict get $f clk_slow] [dict get $f clk_fast] \
    [dict get $f axi_slow] [dict get $f axi_fast]]
  return $f
}

# One more delay cell of master in front of root's clock input
set trim_count 0
proc trim_insert {root master} {
  set input [$root findITerm A]
  lassign [$root getLocation] x y
  set name clk_trim_[incr ::trim_count]
  # The resizer appends a number to the names that it is given.
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell [$master getName] \
    -load_pins [list [get_pins [$root getName]/A]] \
    -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] -buffer_name $name -net_name ${name}_net]]
  if {$inst eq "NULL"} {
    error "clock trim: no cell inserted in front of [$root getName]"
  }
  [[$inst findITerm Y] getNet] setSigType CLOCK
  return $inst
}

# Delay that each candidate adds in front of a root at both corners, measured
# in place with one probe cell, as the change of the root's sinks' mean
proc trim_table {root sinks clock} {
  set base_slow [trim_mean $sinks $clock slow]
  set base_fast [trim_mean $sinks $clock fast]
  set probe [trim_insert $root [[ord::get_db] findMaster [lindex $::trim_candidates 0]]]
  set table {}
  foreach name $::trim_candidates {
    $probe swapMaster [[ord::get_db] findMaster $name]
    dict set table $name [list [expr {[trim_mean $sinks $clock slow] - $base_slow}] \
      [expr {[trim_mean $sinks $clock fast] - $base_fast}]]
  }
  return [list $probe $table]
}

# Chains of up to three candidates, cheapest first by cost {slow fast}
proc trim_chains {table} {
  set names [dict keys $table]
  set chains [list {}]
  foreach a $names {
    lappend chains [list $a]
    foreach b $names {
      if {[lsearch $names $b] < [lsearch $names $a]} {
        continue
      }
      lappend chains [list $a $b]
      foreach c $names {
        if {[lsearch $names $c] < [lsearch $names $b]} {
          continue
        }
        lappend chains [list $a $b $c]
      }
    }
  }
  return $chains
}
proc trim_chain_delay {table chain} {
  set slow 0.0
  set fast 0.0
  foreach name $chain {
    lassign [dict get $table $name] s f
    set slow [expr {$slow + $s}]
    set fast [expr {$fast + $f}]
  }
  return [list $slow $fast]
}

# Sets the chain in front of root: the probe takes the chain's first master,
# further cells follow it
proc trim_apply {root probe chain} {
  if {![llength $chain]} {
    set feed [[$probe findITerm A] getNet]
    set probe_net [[$probe findITerm Y] getNet]
    [$root findITerm A] disconnect
    odb::dbInst_destroy $probe
    odb::dbNet_destroy $probe_net
    [$root findITerm A] connect $feed
    return 0
  }
  $probe swapMaster [[ord::get_db] findMaster [lindex $chain 0]]
  foreach name [lrange $chain 1 end] {
    trim_insert $root [[ord::get_db] findMaster $name]
  }
  return [llength $chain]
}

# The trim cells in front of root, nearest the root first
proc trim_chain_cells {root count} {
  set cells {}
  set pin [$root findITerm A]
  for {set i 0} {$i < $count} {incr i} {
    set driver ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clk_trim_* [$driver getName]]} {
      break
    }
    lappend cells $driver
    set pin [$driver findITerm A]
  }
  return $cells
}

# Each trim cell in front of root takes, in turn, the candidate that leaves
# the least cost as measured by the procedure named; returns that cost
proc trim_refine {root count cost_proc} {
  set cost [$cost_proc]
  foreach inst [trim_chain_cells $root $count] {
    set kept [[$inst getMaster] getName]
    foreach name $::trim_candidates {
      if {$name eq $kept} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $name]
      set tried [$cost_proc]
      if {$tried < $cost - 0.01} {
        set cost $tried
        set kept $name
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $kept]
  }
  return $cost
}

set trim_before [trim_report "before"]

# Register block, clk side, to the band's mean at the slow corner
set need [expr {[dict get $trim_before band_slow] - [dict get $trim_before clk_slow]}]
set trim_clk_cells 0
if {$need > 10.0} {
  lassign [trim_table $trim_clk_root $trim_clk_sinks clk] probe table
  set best {}
  set best_error $need
  foreach chain [trim_chains $table] {
    lassign [trim_chain_delay $table $chain] slow fast
    if {abs($need - $slow) < $best_error - 0.5} {
      set best $chain
      set best_error [expr {abs($need - $slow)}]
    }
  }
  set trim_clk_cells [trim_apply $trim_clk_root $probe $best]
  puts [format "clock trim: clk side needs %.1f ps, chain {%s}" $need $best]
  # The chain's cells do not add up to the sum of their probes here either:
  # on top-route-19 a chain chosen for 59.2 ps gave 81.9 ps at the slow corner,
  # which put the register block's clk side 22.7 ps after the band and broke
  # hold on the scan paths into it (-43.2 ps at SS, top-eco-19). So each cell
  # is refined in turn as measured, as on the axi_clk side below.
  # The band's mean is measured once with the chain in place.
  set trim_band_slow [trim_mean $trim_band clk slow]
  proc trim_clk_cost {} {
    return [expr {abs($::trim_band_slow - [trim_mean $::trim_clk_sinks clk slow])}]
  }
  set cost [trim_refine $trim_clk_root $trim_clk_cells trim_clk_cost]
  puts [format "clock trim: clk chain refined to {%s}, %.1f ps from the band at the slow corner" \
    [join [lmap inst [trim_chain_cells $trim_clk_root $trim_clk_cells] {[$inst getMaster] getName}] " "] $cost]
}
set trim_middle [trim_report "clk side trimmed"]

# Register block, axi_clk side, to the clk side at both corners, weighing a
# difference at the slow corner by 30 ps and at the fast one by 20 ps
set need_slow [expr {[dict get $trim_middle clk_slow] - [dict get $trim_middle axi_slow]}]
set need_fast [expr {[dict get $trim_middle clk_fast] - [dict get $trim_middle axi_fast]}]
set trim_axi_cells 0
if {max(abs($need_slow) / 30.0, abs($need_fast) / 20.0) > 0.25} {
  lassign [trim_table $trim_axi_root $trim_axi_sinks axi_clk] probe table
  set best {}
  set best_cost [expr {max(abs($need_slow) / 30.0, abs($need_fast) / 20.0)}]
  foreach chain [trim_chains $table] {
    lassign [trim_chain_delay $table $chain] slow fast
    set cost [expr {max(abs($need_slow - $slow) / 30.0, abs($need_fast - $fast) / 20.0)}]
    if {$cost < $best_cost - 0.01} {
      set best $chain
      set best_cost $cost
    }
  }
  set trim_axi_cells [trim_apply $trim_axi_root $probe $best]
  puts [format "clock trim: axi_clk side needs %.1f / %.1f ps, chain {%s}" $need_slow $need_fast $best]

  # The cells of a chain do not add up exactly (on top-route-11 a chain chosen
  # for 185.7 / 115.1 ps gave 215.6 / 112.7), so each cell of the chain then
  # takes, in turn, the candidate that leaves the least cost as measured.
  proc trim_axi_cost {} {
    set clk_slow [trim_mean $::trim_clk_sinks clk slow]
    set clk_fast [trim_mean $::trim_clk_sinks clk fast]
    set axi_slow [trim_mean $::trim_axi_sinks axi_clk slow]
    set axi_fast [trim_mean $::trim_axi_sinks axi_clk fast]
    return [expr {max(abs($clk_slow - $axi_slow) / 30.0, abs($clk_fast - $axi_fast) / 20.0)}]
  }
  set cost [trim_refine $trim_axi_root $trim_axi_cells trim_axi_cost]
  set chain_cells [trim_chain_cells $trim_axi_root $trim_axi_cells]
  puts [format "clock trim: axi_clk chain refined to {%s}, cost %.2f" \
    [join [lmap inst $chain_cells {[$inst getMaster] getName}] " "] $cost]
}
set trim_after [trim_report "after"]
set hook_figures [dict create trim_clk_cells $trim_clk_cells trim_axi_cells $trim_axi_cells]
foreach {key value} [concat [dict map {k v} $trim_before {format %.1f $v}]] {
  dict set hook_figures trim_before_$key $value
}
foreach {key value} [concat [dict map {k v} $trim_after {format %.1f $v}]] {
  dict set hook_figures trim_after_$key $value
}

# Threshold swaps again on the trimmed clock
# The stage's swaps ran on the untrimmed clock; the trim moves the register
# block's launch and capture by up to 190 ps, which left setup at -50.9 ps on
# top-route-11 (+5.3 ps before the trim). The swaps keep every cell's outline
# and pins, so the swapped cells are recorded as they now stand and only the
# trim's cells count as changed, whose nets alone are routed again. The global
# router's incremental mode takes the wires off every net of a cell swapped
# while it is on (a clock leaf net lost its wire in a trial of this stage), so
# it is closed for the swaps and opened again after them.
global_route -end_incremental -allow_congestion
set trim_swaps [threshold_swaps]
global_route -start_incremental -allow_congestion
foreach inst [$trim_block getInsts] {
  set name [$inst getName]
  if {[dict exists $states $name]} {
    dict set states $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
dict set hook_figures trim_swaps $trim_swaps
puts "clock trim: $trim_swaps cells swapped on the trimmed clock, [corner_slacks]"
