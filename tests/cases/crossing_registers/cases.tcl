# Crossing register placement against its own pattern and two bad ones

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set script $::env(DRX_SCRIPTS)/crossing_registers.tcl
set passed 0
set failed 0

# Run the step on one pattern and compare its outcome
proc expect {name pattern want} {
  set ::env(CROSSING_FIRST_STAGES) $pattern
  set status [catch {uplevel #0 [list source $::script]} message]
  set outcome [expr {$status ? $message : "done"}]
  if {($want eq "done" && !$status) || ($want ne "done" && $status && [string match *$want* $message])} {
    puts "case $name: as expected ($outcome)"
    incr ::passed
  } else {
    puts "case $name: expected \"$want\", got \"$outcome\""
    incr ::failed
  }
}

# Check the flow's own pattern first
expect configured $::env(CONFIGURED) done
expect no-match {u_lane_read.no_such_stage*} "no first stage matches"
expect no-launch {u_lane_write.wptr_gray*} "no launch register drives"

puts "crossing-registers cases: $passed as expected, $failed not"
if {$failed > 0} {
  exit 1
}
