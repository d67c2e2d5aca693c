# Flat timing of wcb_top with every partition copy, one mode and one corner a session
source flow/settings.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set out_dir $::env(FLAT_OUT)
set started [clock seconds]
file mkdir $out_dir
set figures [open $out_dir/figures.partial w]

# One figure a line with its limit, judged where the limit is a bound
proc figure {name value unit limit} {
  set result INFO
  if {$limit eq ""} {
    set limit -
  } elseif {[regexp {^(<=|>=|==)(-?[\d.]+)$} $limit -> relation bound]} {
    set met [expr "\$value $relation \$bound"]
    set result [expr {$met ? "PASS" : "FAIL"}]
  } else {
    error "figure $name: unknown limit $limit"
  }
  set line [format "%-5s %-4s %-30s %10s %-5s limit %-6s %s" $::mode $::corner $name $value $unit $limit $result]
  puts $line
  puts $::figures $line
  flush $::figures
}

# Output of one command, which fails on any warning or error
proc quiet {command {log ""}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} result]
  set messages [sta::redirect_string_end]
  if {$log ne ""} {
    set channel [open $log a]
    puts -nonewline $channel $messages
    close $channel
  }
  set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $messages]
  if {$failed || [llength $warnings]} {
    puts $messages
    error "$command: [join [concat [list $result] [lrange $warnings 0 9]] {; }]"
  }
  return $messages
}

# Worst slack over a set of paths; none found means the check could not run
proc worst_slack {side args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 {*}$args] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $side path $args"
  }
  return $worst
}

# Inputs
set top_netlist $::env(FLAT_TOP_NETLIST)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set slice_spef $::env(FLAT_SLICE_SPEF)
set sdc constraints/wcb_top.sdc
set channel [open $out_dir/inputs w]
foreach file [list $top_netlist $top_spef $slice_netlist $slice_spef $sdc] {
  if {![file readable $file] || [file size $file] == 0} {
    error "missing input $file"
  }
  puts $channel [format "%-40s %12d bytes  %s" $file [file size $file] \
    [clock format [file mtime $file] -format {%Y-%m-%d %H:%M} -gmt 1]]
  set source [file rootname $file].source
  if {[file extension $file] eq ".spef" && [file readable $source]} {
    set estimate [open $source]
    puts $channel "  estimated from [string trim [read $estimate]]"
    close $estimate
  }
}
close $channel

# Kit and macro views of the corner
# The kit's views carry arcs from output pins (1212) and a few conditional arcs
# that differ between corners (1111); both are harmless here.
suppress_msg 1212 1111
foreach lib $libs($corner) {
  read_liberty $lib
}
read_liberty $macro_lib
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  error "time unit is not ps"
}

# Both levels, linked flat
# No partition timing model is read, so every copy links to the slice's own
# netlist. Only taps, fillers and decaps, which have no Liberty view and no
# signal pin, may become black boxes.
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
figure partitions [llength $partitions] count "==$::env(FLAT_PARTITIONS)"

# Parasitics of both levels, each read exactly once and before the constraints
# A partition's boundary net joins the top's network of that net, which the
# top's SPEF replaces as a whole, so the top goes first. A partition's inner
# networks are added to on a second read, not replaced, so nothing is read
# again. The SDC's set_load comes after this but before any timing, so the
# networks are still reduced with the port loads.
quiet {read_spef $top_spef} $out_dir/spef.log
foreach partition $partitions {
  quiet {read_spef -path [get_full_name $partition] $slice_spef} $out_dir/spef.log
}

# Constraints of the top, with the tree built
set ::clock_tree_built 1
quiet {read_sdc $sdc} $out_dir/sdc.log

# Scan enable in shift
# OpenSTA passes no rising edge through a clock gate whose test enable is held
# at 1, which leaves every gated flop without a clock in shift. We move the
# SDC's constant from the scan_en port to the flops' own scan enables, so the
# gates pass the clock as they do on silicon and the flops still shift.
set released {}
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
  figure scan_enables_held [llength $scan_enables] count ">=1"
  if {[llength $scan_enables]} {
    set_case_analysis 1 $scan_enables
  }
  set held [dict create]
  foreach pin $scan_enables {
    dict set held [get_full_name $pin] 1
  }
  lappend released scan_en
  foreach pin [get_pins -hierarchical -filter "lib_pin_name == SE" *] {
    if {![dict exists $held [get_full_name $pin]]} {
      lappend released [get_full_name $pin]
    }
  }
}
set_propagated_clock [all_clocks]

# Annotation
# A driver whose net reaches no load (an unused input bit, a tree's dummy load)
# has nothing to annotate and is left out of the count.
proc loaded {name} {
  set driver [sta::find_pin $name]
  if {$driver eq "NULL"} {
    error "no pin $name of the annotation report"
  }
  set edges [[lindex [$driver vertices] end] out_edge_iterator]
  set result [$edges has_next]
  $edges finish
  return $result
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set channel [open $out_dir/annotation.rpt w]
puts -nonewline $channel $annotation
close $channel
set counts {unannotated 0 partially 0}
set listed {unannotated 0 partially 0}
set loaded_counts {unannotated 0 partially 0}
set missing_loads 0
set kind ""
foreach line [split [string trimright $annotation \n] \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count header]} {
    set kind [lindex $header 0]
    dict set counts $kind $count
  } elseif {$kind eq "partially" && [regexp {^  (\S+)$} $line]} {
    incr missing_loads
  } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
    dict incr listed $kind
    if {[loaded $name]} {
      dict incr loaded_counts $kind
      if {[dict get $loaded_counts $kind] <= 20} {
        puts "$kind driver: $name"
      }
    }
  } else {
    error "unparsed line in the annotation report: $line"
  }
}
if {$counts ne $listed} {
  error "annotation report lists $listed drivers against its counts $counts"
}
figure unannotated_drivers [dict get $counts unannotated] count ""
figure unannotated_loaded_drivers [dict get $loaded_counts unannotated] count "<=$::env(FLAT_UNANNOTATED_LIMIT)"
figure partially_annotated_drivers [dict get $loaded_counts partially] count "<=$::env(FLAT_UNANNOTATED_LIMIT)"
figure unannotated_loads_of_partial $missing_loads count ""

# Slack
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
figure setup_wns [format %.1f $setup_wns] ps ">=0"
figure setup_tns [format %.1f $setup_tns] ps ""
figure hold_wns [format %.1f $hold_wns] ps ">=0"
figure hold_tns [format %.1f $hold_tns] ps ""

report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $out_dir/setup.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $out_dir/hold.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $out_dir/hold.rpt

# Reset paths at the slow corner
# The reset ports are bounded by set_max_delay up to their synchronizers. The
# synchronized reset then crosses into every partition at its rst_n pin, and
# the register that takes it there fans it out inside.
set async_ports [get_ports $::env(FLAT_ASYNC_INPUTS)]
if {![llength $async_ports]} {
  error "no asynchronous inputs given"
}
if {$corner eq "slow"} {
  set partition_resets [get_pins [lmap partition $partitions {format %s/rst_n [get_full_name $partition]}]]
  set reset_registers {}
  foreach path_end [find_timing_paths -through $partition_resets -path_delay max -group_path_count 1000 \
      -endpoint_path_count 1] {
    lappend reset_registers [[$path_end pin] instance]
  }
  if {![llength $reset_registers]} {
    error "no register takes the partitions' reset"
  }
  figure reset_input_slack [format %.1f [worst_slack max -from $async_ports]] ps ">=0"
  figure reset_partition_slack [format %.1f [worst_slack max -through $partition_resets]] ps ">=0"
  figure reset_partition_registers [llength [lsort -unique $reset_registers]] count ""
  figure reset_fanout_slack [format %.1f [worst_slack max -from $reset_registers]] ps ">=0"
  report_checks -path_delay max -through $partition_resets -fields {slew cap fanout} -digits 1 > $out_dir/reset.rpt
  report_checks -path_delay max -from $reset_registers -fields {slew cap fanout} -digits 1 >> $out_dir/reset.rpt
}

# Constraint coverage
# The asynchronous reset inputs have no input delay, and the endpoints behind
# them are bounded by set_max_delay alone, which check_setup does not count.
# In shift, the scan_en port and the clock gates' test enables lost their
# constant above and show as unconstrained, although the SDC holds them static.
# Those are let pass; every other name counts.
sta::redirect_string_begin
check_setup -verbose
set checks [sta::redirect_string_end]
set channel [open $out_dir/check_setup.rpt w]
puts -nonewline $channel $checks
close $channel
set async_endpoints {}
foreach path_end [find_timing_paths -from $async_ports -path_delay max \
    -group_path_count 1000 -endpoint_path_count 1] {
  lappend async_endpoints [get_full_name [$path_end pin]]
}
set findings 0
set bounded 0
set static 0
set kind ""
set expected 0
foreach line [split [string trimright $checks \n] \n] {
  if {[regexp {^Warning: There (?:are|is) (\d+) (.+)\.$} $line -> count kind]} {
    if {$expected} {
      error "check_setup lists fewer names than it counts before: $line"
    }
    set expected $count
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name] || !$expected} {
    error "unparsed check_setup line: $line"
  }
  incr expected -1
  if {[regexp {^input ports? missing set_input_delay$} $kind] && $name in $::env(FLAT_ASYNC_INPUTS)} {
    incr bounded
  } elseif {[regexp {^unconstrained endpoints?$} $kind] && $name in $async_endpoints} {
    incr bounded
  } elseif {$name in $released} {
    incr static
  } else {
    incr findings
    if {$findings <= 20} {
      puts "check_setup, $kind: $name"
    }
  }
}
if {$expected} {
  error "check_setup lists fewer names than it counts"
}
figure check_setup_async_bounded $bounded count ""
if {$mode eq "shift"} {
  figure check_setup_scan_enable $static count ""
}
figure check_setup_findings $findings count "<=0"

# Clock arrival at every sink
# The sinks are every flop's clock pin and every macro clock pin, inside the
# partitions too. A clock gate is no sink: the flops behind it are, and their
# arrival counts the gate and its leaf buffer. The arrival is the late one of
# the rising edge, derates included, counted from the clk port, so the delay
# of the driving cell that the SDC puts on that port is left out.
proc late_arrival {pin clock} {
  set arrival ""
  set clocked 0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name edge]} {
      continue
    }
    set clocked 1
    if {$name eq $clock && $edge eq "^"} {
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
  }
  $paths finish
  return [list $clocked $arrival]
}
set source [lindex [late_arrival [sta::find_pin clk] clk] 1]
if {$source eq ""} {
  error "no arrival of clk at its port"
}
figure clk_port_arrival [format %.1f $source] ps ""

set sinks [dict create]
set gates 0
foreach pin [all_registers -clock_pins] {
  if {[get_property [$pin instance] is_clock_gate]} {
    incr gates
    continue
  }
  dict set sinks [get_full_name $pin] $pin
}
set macros [get_cells -hierarchical -filter "ref_name == [file rootname [file tail $macro_lib]]" *]
set macro_pins {}
foreach pin [get_pins -of_objects $macros -filter "is_clock == 1"] {
  dict set sinks [get_full_name $pin] $pin
  lappend macro_pins [get_full_name $pin]
}
figure clock_gates_left_out $gates count ""

set arrivals {}
set other_clock 0
set unreached {}
dict for {name pin} $sinks {
  lassign [late_arrival $pin clk] clocked arrival
  if {$arrival ne ""} {
    lappend arrivals [list $name [expr {$arrival - $source}]]
  } elseif {$clocked} {
    incr other_clock
  } else {
    lappend unreached $name
  }
}
if {![llength $arrivals]} {
  error "clk reaches no sink"
}
figure clk_sinks [llength $arrivals] count ""
figure clk_macro_pins [llength $macro_pins] count ">=1"
figure sinks_other_clock $other_clock count ""
figure sinks_unreached [llength $unreached] count "<=0"

# Core insertion delay and skew, judged in func
set sorted [lsort -real -index 1 $arrivals]
set count [llength $sorted]
set least [lindex $sorted 0 1]
set largest [lindex $sorted end 1]
set p1 [lindex $sorted [expr {int(0.01 * ($count - 1))}] 1]
set p99 [lindex $sorted [expr {int(ceil(0.99 * ($count - 1)))}] 1]
if {$mode eq "func"} {
  figure clk_insertion_max [format %.1f $largest] ps "<=$::env(FLAT_INSERTION_LIMIT_PS)"
  figure clk_insertion_min [format %.1f $least] ps ""
  figure clk_skew [format %.1f [expr {$largest - $least}]] ps "<=$::env(FLAT_SKEW_LIMIT_PS)"
  figure clk_skew_p1_p99 [format %.1f [expr {$p99 - $p1}]] ps ""
}

# Arrival by level, partition and macros, with the extremes and every sink
set partition_names [lmap partition $partitions {get_full_name $partition}]
set groups [dict create]
foreach item $sorted {
  lassign $item name time
  set group top
  if {[regexp {^([^/]+)/} $name -> prefix] && $prefix in $partition_names} {
    set group $prefix
  }
  dict lappend groups $group $time
  if {$name in $macro_pins} {
    dict lappend groups macros $time
  }
}
set channel [open $out_dir/clock.rpt w]
puts $channel "clk arrival from the port, late, rising, derated ($mode, $corner); port arrival [format %.1f $source] ps\n"
puts $channel [format "%-10s %7s %8s %8s %8s" group sinks min_ps mean_ps max_ps]
foreach group [lsort -dictionary [dict keys $groups]] {
  set times [dict get $groups $group]
  puts $channel [format "%-10s %7d %8.1f %8.1f %8.1f" $group [llength $times] [lindex $times 0] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
}
puts $channel [format "\n%-10s %7s %8.1f %8.1f" p1_p99 "" $p1 $p99]
puts $channel "\nearliest sinks"
foreach item [lrange $sorted 0 9] {
  puts $channel [format "%8.1f %s" [lindex $item 1] [lindex $item 0]]
}
puts $channel "\nlatest sinks"
foreach item [lrange $sorted end-9 end] {
  puts $channel [format "%8.1f %s" [lindex $item 1] [lindex $item 0]]
}
puts $channel "\nsinks that no clock reaches"
foreach name $unreached {
  puts $channel $name
}
close $channel
set channel [open $out_dir/clock_sinks.txt w]
foreach item $sorted {
  puts $channel [format "%.1f %s" [lindex $item 1] [lindex $item 0]]
}
close $channel

figure run_time [expr {[clock seconds] - $started}] s ""
close $figures
file rename -force $out_dir/figures.partial $out_dir/figures
