# Gray pointer and level crossings of every partition

set report_name report_gray
set ::env(MODE) func
source [file join [file dirname [info script]] report_flat_load.tcl]
set delay_limit 6.0
set spread_limit 1.0
set failures 0

# Time one crossing from the launch clock pin to the first stage's D pin
# The path is taken late, from its clock pin, whatever the exceptions on it.
proc crossing_delay {launch capture} {
  with_output_to_variable text {
    report_checks -from $launch -to $capture -path_delay max -format json -digits 6
  }
  if {![regexp {"data_arrival_time": ([-+0-9.eE]+)} $text -> arrival]} {
    return ""
  }
  set clock_part [string range $text [string first {"source_clock_path"} $text] [string first {"source_path"} $text]]
  set clock_arrivals [regexp -all -inline {"arrival": ([-+0-9.eE]+)} $clock_part]
  set start [expr {[llength $clock_arrivals] ? [lindex $clock_arrivals end] : 0.0}]
  return [expr {($arrival - $start) * 1e9}]
}

proc flop_clock_pin {cell} {
  set pins [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $pins] != 1} {
    set pins [get_pins -quiet [get_full_name $cell]/CLK]
  }
  return $pins
}

# Find the pointer bits and their first stages
set rows {}
dict for {instance lane} $partitions {
  say "timing the crossings of $instance"
  set bits {}
  foreach cell [get_cells -quiet $instance/u_lane_write.wptr_gray*] {
    if {[regexp {wptr_gray\[(\d+)\]} [get_full_name $cell] -> bit]} {
      dict set bits $bit launch $cell
    }
  }
  foreach pin [get_pins -quiet "$instance/u_lane_read.g_gray_sync*.u_sync.meta*/D"] {
    if {[regexp {g_gray_sync\[(\d+)\]} [get_full_name $pin] -> bit]} {
      dict set bits $bit capture $pin
    }
  }
  if {![dict size $bits]} {
    say "FAIL $instance: no Gray pointer bit found"
    incr failures
    continue
  }

  # Time each bit and the spread of the bus
  set delays {}
  set misses {}
  foreach bit [lsort -integer [dict keys $bits]] {
    if {![dict exists $bits $bit launch] || ![dict exists $bits $bit capture]} {
      lappend misses "bit $bit has no [expr {[dict exists $bits $bit launch] ? "first stage" : "launch flop"}]"
      lappend delays -
      continue
    }
    set delay [crossing_delay [flop_clock_pin [dict get $bits $bit launch]] [dict get $bits $bit capture]]
    if {$delay eq ""} {
      lappend misses "bit $bit has no timed path"
      lappend delays -
      continue
    }
    if {$delay > $delay_limit} {
      lappend misses [format "bit %d takes %.3f ns, over %.1f ns" $bit $delay $delay_limit]
    }
    lappend delays [format %.3f $delay]
  }
  set timed [lsearch -all -inline -not -exact $delays -]
  set spread [expr {[llength $timed] ? [tcl::mathfunc::max {*}$timed] - [tcl::mathfunc::min {*}$timed] : 0.0}]
  if {$spread > $spread_limit} {
    lappend misses [format "spread %.3f ns, over %.1f ns" $spread $spread_limit]
  }
  foreach miss $misses {
    say "FAIL $instance wptr_gray: $miss"
  }
  if {[llength $misses]} {
    incr failures
  }
  set worst -
  if {[llength $timed]} {
    set worst [format %.3f [tcl::mathfunc::max {*}$timed]]
  }
  lappend rows [list "$instance wptr_gray" $delays $worst [format %.3f $spread] \
    [expr {[llength $misses] ? "FAIL" : "pass"}]]

  # Time the single-bit levels
  foreach {name launch_pattern capture_pattern} {
    lane_down u_lane_write.lane_down* u_lane_read.u_down_sync.meta*/D
    core_hold u_lane_read.core_hold* u_lane_write.u_hold_sync.meta*/D
  } {
    set launch [get_cells -quiet $instance/$launch_pattern]
    set capture [get_pins -quiet $instance/$capture_pattern]
    if {[llength $launch] == 0 || [llength $capture] == 0} {
      say "FAIL $instance $name: launch flop or first stage not found"
      incr failures
      lappend rows [list "$instance $name" - - - FAIL]
      continue
    }
    if {[llength $launch] > 1 || [llength $capture] > 1} {
      say "$instance $name: not a single bit ([llength $launch] flops), so no delay is judged"
      lappend rows [list "$instance $name" - - - "not judged"]
      continue
    }
    set delay [crossing_delay [flop_clock_pin $launch] $capture]
    set verdict pass
    if {$delay eq ""} {
      say "FAIL $instance $name: no timed path"
      set verdict FAIL
      set delay -
    } elseif {$delay > $delay_limit} {
      say [format "FAIL %s %s: %.3f ns, over %.1f ns" $instance $name $delay $delay_limit]
      set verdict FAIL
    }
    if {$verdict eq "FAIL"} {
      incr failures
    }
    if {$delay ne "-"} {
      set delay [format %.3f $delay]
    }
    lappend rows [list "$instance $name" [list $delay] $delay - $verdict]
  }
}

# Print and write the table, under another name when GRAY_TABLE gives one
set table_name gray
if {[info exists ::env(GRAY_TABLE)] && $::env(GRAY_TABLE) ne ""} {
  set table_name $::env(GRAY_TABLE)
}
set table [open $out/${table_name}_$corner.txt w]
set heading [format "%-20s %-5s %-36s %7s %7s  %s" bus corner "delay of each bit (ns)" worst spread verdict]
puts $heading
puts $table $heading
foreach row $rows {
  lassign $row bus delays worst spread verdict
  set line [format "%-20s %-5s %-36s %7s %7s  %s" $bus $corner [join $delays " "] $worst $spread $verdict]
  puts $line
  puts $table $line
}
close $table
if {$failures > 0} {
  say "$failures crossings miss at the $corner corner"
  exit 1
}
say "every crossing within [format %.1f $delay_limit] ns and every bus within [format %.1f $spread_limit] ns at the $corner corner"
