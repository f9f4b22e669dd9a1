# Timing repair behind the clock tree

# Read the constraints again with the tree built, so that the port budgets
# count from the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(DRX_SDC)
set_propagated_clock [all_clocks]

# Repair setup on the placed tree, and hold unless the level leaves it
# to global routing
source $::env(DRX_SCRIPTS)/late_margin.tcl
estimate_parasitics -placement

# Keep each clock net on one side of the macros
if {[info exists ::env(CLOCK_SIDE_DETOUR)]} {
  source $::env(DRX_SCRIPTS)/clock_sides.tcl
  estimate_parasitics -placement
}

# Balance the trunk's branches where the trunk was built
if {[llength [info procs clock_trunk_balance]]} {
  clock_trunk_balance
  estimate_parasitics -placement
}

if {[info exists ::env(USEFUL_SKEW_REGISTERS)] || [info exists ::env(USEFUL_SKEW_MACROS)]
    || [info exists ::env(USEFUL_SKEW_HOLD_MACROS)]} {
  source $::env(DRX_SCRIPTS)/useful_skew.tcl
}
if {[info exists ::env(POST_CTS_HOLD)] && !$::env(POST_CTS_HOLD)} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
