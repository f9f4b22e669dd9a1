# Power of both levels on the workload's activity

set report_name report_power
set ::env(MODE) func
source [file join [file dirname [info script]] report_flat_load.tcl]

# Read the workload's activity
# The dump holds every net of both levels, so each pin takes the signal of
# its net. Clock pins are counted too, so the gated clocks count as they ran.
set vcd $::env(VCD)
need_file $vcd
say "reading $vcd from $::env(VCD_BEGIN) to $::env(VCD_END) (the dump's time steps)"
read_vcd -scope $::env(VCD_SCOPE) -nets -begin_time $::env(VCD_BEGIN) -end_time $::env(VCD_END) $vcd
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
set counts {}
foreach line [split $annotation \n] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    dict set counts $source $count
  }
}
if {![dict exists $counts vcd]} {
  refuse "read_vcd gave no pin an activity from $vcd"
}
set pins [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {100.0 * [dict get $counts vcd] / $pins}]
if {$share < 95.0} {
  refuse [format "the dump gives only %.1f%% of %d pins their activity" $share $pins]
}
say [format "the dump gives %.2f%% of %d pins their activity" $share $pins]

# Report the whole design and each partition
# A partition's power is the sum over its leaf cells, which report_power
# lists one by one for a hierarchical instance.
with_output_to_variable summary { report_power -digits 6 }
puts $summary
if {![regexp {\nTotal\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)} $summary -> internal switching leakage total]} {
  refuse "cannot read the total of report_power"
}
set whole [list $internal $switching $leakage $total]
with_output_to_variable text { report_power -instances [get_cells [dict keys $partitions]] -digits 6 }
set lines {}
set counts {}
foreach line [split $text \n] {
  if {[regexp {^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(u_line\d+)/} $line -> internal switching leakage total instance]} {
    set sum [expr {[dict exists $lines $instance] ? [dict get $lines $instance] : {0 0 0 0}}]
    dict set lines $instance [lmap a $sum b [list $internal $switching $leakage $total] { expr {$a + $b} }]
    dict incr counts $instance
  }
}
if {[dict size $lines] != [dict size $partitions]} {
  refuse "report_power listed cells of [dict size $lines] of [dict size $partitions] partitions"
}
dict for {instance count} $counts {
  say "$instance: $count cells"
}

# Write the table in milliwatts
set own $whole
dict for {instance figures} $lines {
  set own [lmap a $own b $figures { expr {$a - $b} }]
}
set table [open $out/power_$corner.txt w]
set heading [format "%-16s %-5s %10s %10s %10s %10s" level corner internal switching leakage total]
puts $heading
proc row {table label corner figures} {
  set line [format "%-16s %-5s %10.3f %10.3f %10.4f %10.3f" $label $corner {*}[lmap value $figures { expr {$value * 1e3} }]]
  puts $line
  puts $table $line
}
foreach instance [lsort [dict keys $lines]] {
  row $table "drx_line $instance" $corner [dict get $lines $instance]
}
row $table "drx_top own" $corner $own
row $table "drx_top whole" $corner $whole
close $table
say "wrote $out/power_$corner.txt"
