# Flat timing across both levels

set report_name report_timing_flat
source [file join [file dirname [info script]] report_flat_load.tcl]
set case ${mode}_$corner

# Check for endpoints that nothing times
say "checking for unconstrained endpoints and unclocked registers"
with_output_to_variable gaps { check_setup -verbose -unconstrained_endpoints -no_clock }
set listing [open $out/timing_flat_${case}_gaps.txt w]
puts $listing $gaps
close $listing
set gap_lines [lmap line [split $gaps \n] {
  if {![regexp {^Warning} $line]} continue
  set line
}]

# Measure setup and hold
say "timing $case"
set setup_wns [expr {min(0.0, [sta::worst_slack_cmd max] * 1e9)}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set hold_wns [expr {min(0.0, [sta::worst_slack_cmd min] * 1e9)}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e9}]

# Write the worst paths
foreach {side name} {max setup min hold} {
  report_checks -path_delay $side -group_path_count 50 -endpoint_path_count 1 -sort_by_slack -format end -digits 3 \
    > $out/timing_flat_${case}_${name}_ends.txt
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 \
    > $out/timing_flat_${case}_${name}_paths.txt
}

# Name the worst ends of each side
proc worst_ends {path count} {
  set listing [open $path]
  set ends {}
  foreach line [split [read $listing] \n] {
    if {[regexp {^(\S+) .* ([-0-9.]+) \((VIOLATED|MET)\)$} $line -> pin slack]} {
      lappend ends [list $pin $slack]
    }
  }
  close $listing
  return [lrange [lsort -real -index 1 $ends] 0 $count-1]
}
foreach name {setup hold} {
  foreach end [worst_ends $out/timing_flat_${case}_${name}_ends.txt 3] {
    say [format "worst %s: %8.3f ns at %s" $name [lindex $end 1] [lindex $end 0]]
  }
}

# The pass-through outputs' worst hold, which the flat view measures from
# the east stage's registers with the clock tree of both levels
if {[llength [get_ports -quiet pt_out*]] > 0} {
  with_output_to_variable ends {
    report_checks -path_delay min -to [get_ports pt_out*] -group_path_count 1 -endpoint_path_count 1 \
      -format end -digits 3
  }
  set found 0
  foreach line [split $ends \n] {
    if {[regexp {^(\S+) .* ([-0-9.]+) \((VIOLATED|MET)\)$} $line -> pin slack]} {
      say [format "worst hold at the pass-through outputs: %8.3f ns at %s" $slack $pin]
      set found 1
    }
  }
  if {!$found} {
    say "worst hold at the pass-through outputs: none found in $case"
  }
}

# Look up an open item for negative slack
set pending_key timing_flat_$case
set pending_reason ""
if {[file readable $::env(PENDING)]} {
  set listing [open $::env(PENDING)]
  foreach line [split [read $listing] \n] {
    if {[regexp {^(\S+)\s+(.*)$} $line -> key reason] && $key eq $pending_key} {
      set pending_reason $reason
    }
  }
  close $listing
}

# Judge the case
set negative [expr {$setup_wns < 0.0 || $hold_wns < 0.0}]
set verdict pass
if {[llength $gap_lines]} {
  set verdict FAIL
} elseif {$negative} {
  set verdict [expr {$pending_reason eq "" ? "FAIL" : "open"}]
}
set row [format "%-6s %-5s %9.3f %10.3f %9.3f %10.3f  %s" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $verdict]
set table [open $out/timing_flat_$case.txt w]
puts $table $row
close $table
puts [format "%-6s %-5s %9s %10s %9s %10s  %s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" verdict]
puts $row
foreach line $gap_lines {
  say "FAIL $line (see $out/timing_flat_${case}_gaps.txt)"
}
if {$negative} {
  if {$pending_reason eq ""} {
    say "FAIL negative slack in $case, and signoff/pending lists no $pending_key"
  } else {
    say "open: negative slack in $case, listed as $pending_key ($pending_reason)"
  }
}
if {$verdict eq "FAIL"} {
  exit 1
}
say "$case $verdict"
