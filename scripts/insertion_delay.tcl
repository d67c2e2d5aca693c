# Clock insertion delay of one revision at one corner, flat across both levels
source flow/settings.tcl

set corner $::env(INSERTION_CORNER)
set revision $::env(INSERTION_REVISION)
set out_dir $::env(INSERTION_OUT)
set clocks {clk axi_clk}
set started [clock seconds]
file mkdir $out_dir
file delete -force $out_dir/arrivals.csv

# Inputs
set top_netlist $::env(INSERTION_TOP_NETLIST)
set top_spef $::env(INSERTION_TOP_SPEF)
set slice_netlist $::env(INSERTION_SLICE_NETLIST)
set slice_spef $::env(INSERTION_SLICE_SPEF)
set sdc $::env(INSERTION_SDC)
if {![info exists libs($corner)]} {
  error "no Liberty for corner $corner"
}
set channel [open $out_dir/inputs w]
foreach file [list $top_netlist $top_spef $slice_netlist $slice_spef $sdc $macro_lib {*}$libs($corner)] {
  if {![file readable $file] || [file size $file] == 0} {
    error "missing input $file"
  }
  puts $channel [format "%-60s %12d bytes  %s" $file [file size $file] \
    [clock format [file mtime $file] -format {%Y-%m-%d %H:%M} -gmt 1]]
}
close $channel

# Kit views of the corner and the register file's only view, which is typical
# The kit's views carry arcs from output pins (1212) and a few conditional arcs
# that differ between corners (1111), both harmless here.
suppress_msg 1212 1111
foreach lib $libs($corner) {
  read_liberty $lib
}
read_liberty $macro_lib
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  error "time unit is not ps"
}

# Both levels, linked flat
# Every partition copy links to the partition's own netlist. Only taps,
# fillers and decaps, which have no signal pin, may become black boxes.
read_verilog $slice_netlist
read_verilog $top_netlist
sta::redirect_string_begin
set linked [link_design wcb_top]
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
  if {[string trim $line] ne "" && ![regexp {module (?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+ not found} $line]} {
    error "link_design: $line"
  }
}
if {!$linked} {
  error "link_design wcb_top failed"
}
set partitions [get_cells -filter "ref_name == wcb_slice" *]
if {[llength $partitions] != $::env(INSERTION_PARTITIONS)} {
  error "found [llength $partitions] partitions, expected $::env(INSERTION_PARTITIONS)"
}

# Parasitics
# The top goes first, because its SPEF replaces the whole network of a
# partition's boundary net, and a partition's inner networks would be added to
# on a second read, so each file is read once.
proc read_parasitics {arguments} {
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$arguments} result]
  set messages [sta::redirect_string_end]
  set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $messages]
  if {$failed || [llength $warnings]} {
    error "read_spef $arguments: [join [concat [list $result] [lrange $warnings 0 9]] {; }]"
  }
}
read_parasitics [list $top_spef]
foreach partition $partitions {
  read_parasitics [list -path [get_full_name $partition] $slice_spef]
}

# Functional mode, propagated clocks, no derate
# The figures are nominal arrivals. The SDC's 5% derate is left to the
# analysis that balances against them, and flat timing applies it to the limit.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} result]
set messages [sta::redirect_string_end]
if {$failed || [regexp {(?:Warning|Error)} $messages]} {
  error "read_sdc $sdc: $result $messages"
}
set_propagated_clock [all_clocks]
unset_timing_derate
foreach name $clocks {
  if {[sta::find_clock $name] eq "NULL"} {
    error "the SDC defines no clock $name"
  }
}

# Clock nets without parasitics
# A driver whose net carries a clock and has no parasitics, or only some of
# its loads, would give an arrival without its wire. A driver with no load,
# such as the output of a tree's dummy load cell, has nothing to annotate.
proc loaded {pin} {
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  set result [$edges has_next]
  $edges finish
  return $result
}
sta::worst_slack_cmd max
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set clock_unannotated {}
set kind ""
foreach line [split [string trimright $annotation \n] \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count header]} {
    set kind $header
    incr unannotated $count
  } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "no pin $name of the annotation report"
    }
    if {[llength [get_property $pin clocks]] && [loaded $pin]} {
      lappend clock_unannotated "$name ($kind)"
    }
  } elseif {$kind ne "partially unannotated" || ![regexp {^  \S+$} $line]} {
    error "unparsed line in the annotation report: $line"
  }
}
if {[llength $clock_unannotated]} {
  error "[llength $clock_unannotated] clock drivers without full parasitics: [lrange $clock_unannotated 0 9]"
}

# Sinks
# Every flop clock pin and every register file clock pin count. Clock gates
# are not sinks, but the flops behind them are. The scan lockup latches are not
# flops and are left out.
set sinks [dict create]
set gates 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] is_clock_gate]} {
    incr gates
    continue
  }
  dict set sinks [get_full_name $pin] $pin
}
set macros [get_cells -hierarchical -filter "ref_name == [file rootname [file tail $macro_lib]]" *]
set macro_pins [dict create]
foreach pin [get_pins -of_objects $macros -filter "is_clock == 1"] {
  dict set sinks [get_full_name $pin] $pin
  dict set macro_pins [get_full_name $pin] 1
}
if {![dict size $macro_pins]} {
  error "no register file clock pin found"
}

# Latest arrival of the clock's rising edge at a pin, counted from the clock's
# edge. Behind an inverting stage the pin itself falls.
proc arrival {pin clock} {
  set arrival ""
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]
          || $name ne $clock || $mark ne "^"} {
        continue
      }
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
    $paths finish
  }
  return $arrival
}

# Arrivals from each clock port
set partition_names [lmap partition $partitions {get_full_name $partition}]
set reached [dict create]
set rows {}
set report [open $out_dir/clock.rpt w]
puts $report "Clock arrival from the port, rising edge, nominal (no derate), func mode, $revision, $corner\n"
set sink_file [open $out_dir/clock_sinks.txt w]
foreach clock $clocks {
  set port [sta::find_pin $clock]
  if {$port eq "NULL"} {
    error "no port $clock"
  }
  set source [arrival $port $clock]
  if {$source eq ""} {
    error "no arrival of $clock at its port"
  }
  set groups [dict create all {}]
  dict for {name pin} $sinks {
    set time [arrival $pin $clock]
    if {$time eq ""} {
      continue
    }
    set time [expr {$time - $source}]
    dict set reached $name 1
    dict lappend groups all $time
    if {[regexp {^([^/]+)/} $name -> prefix] && $prefix in $partition_names} {
      dict lappend groups partitions $time
      dict lappend groups $prefix $time
    } else {
      dict lappend groups top $time
    }
    if {[dict exists $macro_pins $name]} {
      dict lappend groups macros $time
    }
    puts $sink_file [format "%s %.1f %s" $clock $time $name]
  }
  if {![llength [dict get $groups all]]} {
    error "$clock reaches no flop or register file clock pin"
  }

  # The table takes all sinks, and the top, the partitions and the register
  # files where they are only part of them. The report takes every group.
  puts $report [format "%-8s %-10s %7s %9s %9s %9s %9s" clock sinks count earliest mean latest spread]
  set count [llength [dict get $groups all]]
  set table_groups {all top partitions macros}
  set order {}
  foreach group [concat $table_groups [lsort -dictionary [dict keys $groups]]] {
    if {[dict exists $groups $group] && $group ni $order} {
      lappend order $group
    }
  }
  foreach group $order {
    set times [lsort -real [dict get $groups $group]]
    set earliest [lindex $times 0]
    set latest [lindex $times end]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [list $clock $group [llength $times] [format %.1f $earliest] [format %.1f $mean] \
      [format %.1f $latest] [format %.1f [expr {$latest - $earliest}]]]
    puts $report [format "%-8s %-10s %7d %9s %9s %9s %9s" {*}$line]
    if {$group eq "all" || ($group in $table_groups && [llength $times] < $count)} {
      lappend rows [list $revision $corner {*}$line]
    }
  }
  puts $report ""
}
close $sink_file

# Every sink must be reached by one of the two clocks
set unreached {}
dict for {name pin} $sinks {
  if {![dict exists $reached $name]} {
    lappend unreached $name
  }
}
puts $report "sinks: [dict size $sinks], register file clock pins: [dict size $macro_pins],\
  clock gates left out: $gates, drivers without parasitics (none on a loaded clock net): $unannotated,\
  time: [expr {[clock seconds] - $started}] s"
close $report
if {[llength $unreached]} {
  error "[llength $unreached] sinks reached by neither clock: [lrange $unreached 0 9]"
}

# One row a clock and group, written whole or not at all
set channel [open $out_dir/arrivals.csv.new w]
puts $channel "revision,corner,clock,sinks,count,earliest_ps,mean_ps,latest_ps,spread_ps"
foreach row $rows {
  puts $channel [join $row ,]
}
close $channel
file rename -force $out_dir/arrivals.csv.new $out_dir/arrivals.csv
puts [join [lmap row $rows {join $row ,}] \n]
