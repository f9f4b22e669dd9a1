# Clock insertion and skew across both levels

set report_name report_clocks
set ::env(MODE) func
source [file join [file dirname [info script]] report_flat_load.tcl]

# Collect every clock pin with its late arrival
say "collecting register and macro clock pins"
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set library_cell [get_property $cell liberty_cell]
  set kind [expr {[get_property $library_cell is_macro] || [get_property $library_cell is_memory] ? "macro" : "register"}]
  set arrival [get_property $pin arrival_max_rise]
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] [list [get_full_name $pin] $kind $arrival]
  }
}

# Find the reason that signoff/pending gives for a key, if any
proc pending_reason {key} {
  if {![info exists ::env(PENDING)] || ![file readable $::env(PENDING)]} {
    return ""
  }
  set listing [open $::env(PENDING)]
  set found ""
  foreach line [split [read $listing] \n] {
    if {[regexp {^(\S+)\s+(.*)$} $line -> name reason] && $name eq $key} {
      set found $reason
    }
  }
  close $listing
  return $found
}

# Measure one tree
# SRAM clock pins are left out of the spread, because they may be clocked
# up to 0.3 ns early on purpose. They count for insertion and must lie
# between 0.3 ns before the earliest register and the latest one.
set failures 0
set rows {}
proc measure {clock label within insertion_limit skew_limit} {
  set registers {}
  set macros {}
  set outside 0
  if {[dict exists $::sinks $clock]} {
    foreach sink [dict get $::sinks $clock] {
      lassign $sink name kind arrival
      if {![string match $within $name]} {
        incr outside
        continue
      }
      if {$kind eq "macro"} {
        lappend macros [list $name $arrival]
      } else {
        lappend registers [list $name $arrival]
      }
    }
  }
  if {$outside > 0} {
    say "$label: $outside clock pins of $clock outside $within are not part of this tree"
  }
  if {![llength $registers]} {
    say "FAIL $label: no register reached by $clock"
    incr ::failures
    lappend ::rows [format "%-22s %-5s %7d %6d %9s %9s %7s  FAIL" $label $::corner 0 [llength $macros] - - -]
    return
  }
  set sorted [lsort -real -index 1 $registers]
  lassign [lindex $sorted 0] early_name earliest
  lassign [lindex $sorted end] late_name latest
  set insertion $latest
  set macro_misses {}
  foreach macro $macros {
    lassign $macro name arrival
    set insertion [expr {max($insertion, $arrival)}]
    if {$arrival < $earliest - 0.3 || $arrival > $latest} {
      lappend macro_misses [format "%s at %.3f ns" $name $arrival]
    }
  }
  set skew [expr {$latest - $earliest}]
  set verdict pass
  if {$insertion > $insertion_limit} {
    say [format "FAIL %s: insertion %.3f ns over %.1f ns" $label $insertion $insertion_limit]
    set verdict FAIL
  }
  if {$skew > $skew_limit} {
    say [format "FAIL %s: skew %.3f ns over %.1f ns, from %s (%.3f) to %s (%.3f)" \
      $label $skew $skew_limit $early_name $earliest $late_name $latest]
    set verdict FAIL
  }
  foreach miss $macro_misses {
    say "FAIL $label: macro clock pin outside the register window, $miss"
    set verdict FAIL
  }
  if {$verdict eq "FAIL"} {
    set key clocks_${clock}_$::corner
    set reason [pending_reason $key]
    if {$reason ne ""} {
      say "open: $label at the $::corner corner, listed as $key ($reason)"
      set verdict open
    } else {
      incr ::failures
    }
  }
  lappend ::rows [format "%-22s %-5s %7d %6d %9.3f %9.3f %7.3f  %s" \
    $label $::corner [llength $registers] [llength $macros] $earliest $insertion $skew $verdict]
}

# Measure the core tree and each lane tree
say "measuring the trees at the $corner corner"
measure core "core_clk, all" * 5.1 0.8
dict for {instance lane} $partitions {
  measure lane$lane "lane${lane}_clk, $instance" $instance/* 4.6 0.5
}

# Print and write the table
set heading [format "%-22s %-5s %7s %6s %9s %9s %7s  %s" tree corner regs macros earliest insertion skew verdict]
set table [open $out/clocks_$corner.txt w]
puts $table $heading
puts $heading
foreach row $rows {
  puts $table $row
  puts $row
}
close $table
if {$failures > 0} {
  say "$failures trees miss their limits at the $corner corner"
  exit 1
}
say "every tree within its limits at the $corner corner"
