# Verdict over the figures of every flat timing session
set expected {
  partitions unannotated_drivers unannotated_loaded_drivers partially_annotated_drivers
  unannotated_loads_of_partial setup_wns setup_tns hold_wns hold_tns
  check_setup_async_bounded check_setup_findings clk_port_arrival clock_gates_left_out
  clk_sinks clk_macro_pins sinks_other_clock sinks_unreached run_time
}
set by_mode {
  func {clk_insertion_max clk_insertion_min clk_skew clk_skew_p1_p99}
  shift {scan_enables_held check_setup_scan_enable}
}
set by_corner {
  slow {reset_input_slack reset_partition_slack reset_partition_registers reset_fanout_slack}
  fast {}
}
set table_columns {setup_wns setup_tns hold_wns hold_tns clk_insertion_min clk_insertion_max clk_skew}

set failures [expr {[llength $argv] ? 0 : 1}]
set table {}
foreach session $argv {
  lassign [split [file tail $session] _] mode corner
  set file $session/figures
  if {![dict exists $by_mode $mode] || ![dict exists $by_corner $corner]} {
    puts "unknown session $session"
    incr failures
    continue
  }
  if {![file readable $file]} {
    puts "$file is missing: the session did not finish"
    incr failures
    continue
  }
  if {[file readable $session/inputs]} {
    set channel [open $session/inputs]
    puts "$session read:\n[string trimright [read $channel]]"
    close $channel
  }
  set found [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(func|shift)\s+(slow|fast)\s+(\S+)\s+(-?[\d.]+)\s+(ps|count|s)\s+limit\s+(\S+)\s+(PASS|FAIL|INFO)$} \
         $line -> line_mode line_corner name value unit limit result]
        || $line_mode ne $mode || $line_corner ne $corner} {
      puts "unparsed line in $file: $line"
      incr failures
      continue
    }
    puts $line
    if {[dict exists $found $name]} {
      puts "$file gives $name twice"
      incr failures
    }
    dict set found $name $value
    if {$result eq "FAIL"} {
      incr failures
    }
  }
  close $channel
  foreach name [concat $expected [dict get $by_mode $mode] [dict get $by_corner $corner]] {
    if {![dict exists $found $name]} {
      puts "$file has no $name"
      incr failures
    }
  }
  set row [list [file tail $session]]
  foreach name $table_columns {
    lappend row [expr {[dict exists $found $name] ? [dict get $found $name] : "-"}]
  }
  lappend table $row
}

puts "\nsession      setup WNS  setup TNS   hold WNS   hold TNS  clk min  clk max  clk skew (ps)"
foreach row $table {
  puts [format "%-10s %10s %10s %10s %10s %8s %8s %9s" {*}$row]
}
if {$failures} {
  puts "FLAT TIMING FAIL: $failures failures"
  exit 1
}
puts "FLAT TIMING PASS"
