# Timing ECO on the routed layout

# The router's extraction gives the strip's long wires about half the
# resistance and 12% less capacitance than sign-off's extraction at the slow
# corner, so repair before routing leaves paths that sign-off finds 0.5 to
# 1 ns short. This round times the routed wires as sign-off does, with the
# kit's resistances from the technology LEF and the slow corner's
# capacitance scaled up, repairs, and routes the changed nets again.
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# Route with the router's settings, or plain ones in the fill step's session
if {![info exists ::all_args]} {
  set ::all_args [list -droute_end_iter 64 -verbose 1]
}
set slow_cap_scale $::env(ECO_SLOW_CAP_SCALE)

# Extract the routed wires with the LEF's resistances, fill cells in place
# Without the fill cells' metal beside them the wires read 0.2 ns faster
# than in the final layout.
proc eco_extract {results scale} {
  filler_placement $::env(ECO_FILL_CELLS)
  extract_parasitics -ext_model_file $::env(RCX_RULES) -lef_res
  remove_fillers
  write_spef $results/5_2_eco_fast.spef
  set source [open $results/5_2_eco_fast.spef]
  set scaled [open $results/5_2_eco_slow.spef w]
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
    }
    puts $scaled $line
  }
  close $source
  close $scaled
  read_spef -corner slow $results/5_2_eco_slow.spef
  read_spef -corner fast $results/5_2_eco_fast.spef
}

# Note every net's pins and where their cells stand
proc net_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(DRX_SDC)
set_propagated_clock [all_clocks]
eco_extract $results $slow_cap_scale
puts "eco_timing: before, setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns,\
  hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
set before [net_shapes $block]

# Repair limits, setup and hold on the routed wires, in one round
# A second round in the same session timed the rerouted nets with the
# repair's own estimates, up to 0.18 ns better than a fresh extraction, so a
# second round runs in the fill step's session instead.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins changed or moved
set after [net_shapes $block]
set rerouted 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "eco_timing: $rerouted nets to route again"

# Route the changed nets, then mend antennas on them
global_route -end_incremental
detailed_route {*}$::all_args
if {[repair_antennas]} {
  detailed_route {*}$::all_args
}
