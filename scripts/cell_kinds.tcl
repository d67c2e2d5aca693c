# Cells of one level by kind (settings: scripts/targets.mk)
source flow/settings.tcl
suppress_message ORD 2011

proc fail {message} {
  puts "CELL KINDS FAIL: $message"
  exit 1
}

# Kit and partition views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
set block_lefs [expr {[info exists ::env(KINDS_BLOCK_LEFS)] ? $::env(KINDS_BLOCK_LEFS) : ""}]
foreach lef [split $block_lefs] {
  if {$lef eq ""} {
    continue
  }
  if {![file readable $lef]} {
    fail "cannot read $lef"
  }
  read_lef $lef
}

# A placed database, or a netlist, which has no placement to check
if {[info exists ::env(KINDS_ODB)] && $::env(KINDS_ODB) ne ""} {
  set source $::env(KINDS_ODB)
  set placed 1
  if {![file readable $source]} {
    fail "cannot read $source"
  }
  read_db $source
} elseif {[info exists ::env(KINDS_NETLIST)] && $::env(KINDS_NETLIST) ne ""} {
  set source $::env(KINDS_NETLIST)
  set placed 0
  if {![file readable $source] || ![info exists ::env(KINDS_DESIGN)]} {
    fail "cannot read $source, or KINDS_DESIGN is not set"
  }
  read_verilog $source
  link_design $::env(KINDS_DESIGN)
} else {
  fail "neither KINDS_ODB nor KINDS_NETLIST is set"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$source holds no design"
}

# What identifies each kind
#   filler, decap  masters of class CORE SPACER (FILLER*, DECAP*), not counted
#   tap            masters of class CORE WELLTAP, not counted
#   macro          block masters (the register files, and the partitions at the top), not counted
#   tie            masters of class CORE TIEHIGH or TIELOW
#   register       flops and latches: DFF*, SDF*, DHL*, DLL*
#   clock          clock gates (ICG*); the scripted trees' buffers (clk_spine_*,
#                  clk_free*, clk_macro*, clk_split_*, clk_trunk_*, clk_partition_*,
#                  clk_band_*); the tree builder's buffers and dummy loads
#                  (clkbuf_*, clkload*); any other buffer or inverter that drives
#                  a net of type CLOCK
#   delay          the balancing chains (clk_balance_*, clk_band_delay_*,
#                  clk_axi_delay_*) and any HB* delay cell not named below
#   hold           hold buffers of repair_timing (hold*)
#   port           buffers of buffer_ports (input*, output*)
#   repair         buffers and clones of repair_design, repair_timing and the
#                  timing-driven placer (place*, wire*, load_slew*, rebuffer*,
#                  split*, clone*, gain*, fanout*, max_cap*)
#   logic          every other kit cell named by synthesis (_N_)
# The delay names are tried before the clock names, since clk_band_* also
# matches clk_band_delay_*. A cell that the repair commands resized in place
# keeps its name, so it stays in its first kind. A cell that matches none of these is an error, because a
# new tool prefix would otherwise be counted as logic.
set kinds {logic register clock delay hold repair port tie}
set excluded {tap filler decap macro}
set clock_buffers {clk_spine_* clk_free* clk_macro* clk_split_* clk_trunk_* clk_partition_* clk_band_* clkbuf_* clkload*}
set delay_buffers {clk_balance_* clk_band_delay_* clk_axi_delay_*}
set repair_buffers {place* wire* load_slew* rebuffer* split* clone* gain* fanout* max_cap*}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc kind_of {inst} {
  set master [$inst getMaster]
  set type [$master getType]
  set cell [$master getName]
  set name [$inst getName]
  if {$type eq "CORE_SPACER"} {
    return [expr {[string match DECAP* $cell] ? "decap" : "filler"}]
  }
  if {$type eq "CORE_WELLTAP"} {
    return tap
  }
  if {[$master isBlock]} {
    return macro
  }
  if {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    return tie
  }
  if {![regexp {^([A-Z0-9]+?)(x[0-9p]+[a-z]?)?_ASAP7_75t_(L|R|SL)$} $cell -> family]} {
    return unknown
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $family]} {
    return register
  }
  if {$family eq "ICG"} {
    return clock
  }
  set buffer [regexp {^(BUF|INV|CKINVDC|HB[0-9])} $family]
  if {[matches $name $::delay_buffers]} {
    return [expr {$buffer ? "delay" : "unknown"}]
  }
  if {[matches $name $::clock_buffers]} {
    return [expr {$buffer ? "clock" : "unknown"}]
  }
  if {[string match hold* $name]} {
    return hold
  }
  if {[string match input* $name] || [string match output* $name]} {
    return port
  }
  if {[matches $name $::repair_buffers]} {
    return repair
  }
  if {[string match HB* $family]} {
    return delay
  }
  if {$buffer && [drives_clock $inst]} {
    return clock
  }
  if {[regexp {^_[0-9]+_$} $name]} {
    return logic
  }
  return unknown
}

# Count
set counts {}
foreach kind [concat $kinds $excluded] {
  dict set counts $kind 0
}
set unknown {}
set unplaced {}
foreach inst [$block getInsts] {
  set kind [kind_of $inst]
  if {$kind eq "unknown"} {
    lappend unknown "[$inst getName] ([[$inst getMaster] getName])"
    continue
  }
  dict incr counts $kind
  if {$placed && $kind ni {filler decap} && ![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}

# Table
set cells 0
foreach kind $kinds {
  incr cells [dict get $counts $kind]
}
puts "[$block getName] $source"
puts [format "%-10s %8s %7s" kind cells share]
foreach kind $kinds {
  set count [dict get $counts $kind]
  puts [format "%-10s %8d %6.1f%%" $kind $count [expr {$cells ? 100.0 * $count / $cells : 0.0}]]
}
puts [format "%-10s %8d" cells $cells]
foreach kind $excluded {
  puts [format "%-10s %8d %7s" $kind [dict get $counts $kind] "not counted"]
}

if {[info exists ::env(KINDS_CSV)] && $::env(KINDS_CSV) ne ""} {
  set channel [open $::env(KINDS_CSV) w]
  puts $channel "kind,cells"
  foreach kind $kinds {
    puts $channel "$kind,[dict get $counts $kind]"
  }
  puts $channel "cells,$cells"
  foreach kind $excluded {
    puts $channel "$kind,[dict get $counts $kind]"
  }
  close $channel
}

set failures {}
if {[llength $unknown]} {
  lappend failures "[llength $unknown] cells of no kind, such as [lrange $unknown 0 4]"
}
if {[llength $unplaced]} {
  lappend failures "[llength $unplaced] cells not placed, such as [lrange $unplaced 0 4]"
}
if {!$cells} {
  lappend failures "no cells counted"
}
if {[llength $failures]} {
  fail [join $failures "; "]
}
puts "CELL KINDS PASS"
