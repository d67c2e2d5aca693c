# Insertion delay table of one revision from its sta sessions, as CSV and RST
# tclsh scripts/insertion_table.tcl OUTPUT_PREFIX SESSION_DIR...

set header revision,corner,clock,sinks,count,earliest_ps,mean_ps,latest_ps,spread_ps
set prefix [lindex $argv 0]
set sessions [lrange $argv 1 end]
set failures 0
set rows {}

proc fail {message} {
  puts $message
  incr ::failures
}

if {![llength $sessions]} {
  fail "no session given"
}
foreach session $sessions {
  set file $session/arrivals.csv
  if {![file readable $file]} {
    fail "$file is missing: the session did not finish"
    continue
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines 0] ne $header} {
    fail "$file: unexpected header [lindex $lines 0]"
    continue
  }
  set found {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    lassign $fields revision corner clock sinks count earliest mean latest spread
    if {[llength $fields] != 9 || ![string is integer -strict $count]
        || ![string is double -strict $earliest] || ![string is double -strict $mean]
        || ![string is double -strict $latest] || ![string is double -strict $spread]} {
      fail "$file: unparsed line $line"
      continue
    }
    if {$count < 1} {
      fail "$file: no arrivals of $clock at $sinks"
    }
    lappend found $clock/$sinks
    lappend rows $fields
  }
  foreach needed {clk/all clk/partitions clk/top clk/macros axi_clk/all} {
    if {$needed ni $found} {
      fail "$file has no row for $needed"
    }
  }
}
if {$failures} {
  puts "INSERTION FIGURES FAIL: $failures failures"
  exit 1
}

# CSV
set channel [open $prefix.csv w]
puts $channel $header
foreach row $rows {
  puts $channel [join $row ,]
}
close $channel

# RST table fragment
set titles {Revision Corner Clock Sinks Count Earliest Mean Latest Spread}
set names {slow SS typical TT fast FF}
set table [list $titles]
foreach row $rows {
  lassign $row revision corner clock sinks count earliest mean latest spread
  if {[dict exists $names $corner]} {
    set corner [dict get $names $corner]
  }
  lappend table [list $revision $corner "``$clock``" $sinks $count $earliest $mean $latest $spread]
}
set widths {}
foreach index [lsearch -all $titles *] {
  lappend widths [tcl::mathfunc::max {*}[lmap row $table {string length [lindex $row $index]}]]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set channel [open $prefix.rst w]
puts $channel "Clock arrival in ps from the clock port to every flop and register file clock pin,\
  rising edge, without derate, functional mode."
puts $channel ""
puts $channel $rule
set first 1
foreach row $table {
  set cells {}
  foreach cell $row width $widths {
    lappend cells [format "%-*s" $width $cell]
  }
  puts $channel [string trimright [join $cells "  "]]
  if {$first} {
    puts $channel $rule
    set first 0
  }
}
puts $channel $rule
close $channel

set channel [open $prefix.rst]
puts [read $channel]
close $channel
puts "written: $prefix.csv $prefix.rst"
puts "INSERTION FIGURES PASS"
