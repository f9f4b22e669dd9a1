# Timing ECO on the routed layout

# The router's extraction gives the strip's long wires about half the
# resistance and 12% less capacitance than sign-off's extraction at the slow
# corner, so repair before routing leaves paths that sign-off finds 0.5 to
# 1 ns short. This round times the routed wires as sign-off does, with the
# kit's resistances from the technology LEF and the slow corner's
# capacitance scaled up, repairs, and routes the changed nets again.
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
source $::env(DRX_SCRIPTS)/eco_split.tcl
source $::env(DRX_SCRIPTS)/block_clock_align.tcl
source $::env(DRX_SCRIPTS)/eco_skew.tcl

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

# Note the worst setup and hold slack and the limit violations
proc eco_state {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
proc eco_report {when state} {
  lassign $state setup hold slews caps
  puts "eco_timing: $when, setup [format %.3f $setup] ns, hold [format %.3f $hold] ns,\
    $slews slew and $caps capacitance violations"
}

# Count the router's violations left on the layout
proc eco_violations {results} {
  set listing $results/5_2_eco_drc.rpt
  detailed_route -check_only -output_drc $listing
  set source [open $listing]
  set count [regexp -all -line {^violation type:} [read $source]]
  close $source
  return $count
}

# One round: repair limits, setup and hold on the extracted wires, take the
# wires off every net whose pins changed or moved, and route those again
proc eco_round {block results} {
  set before [net_shapes $block]
  global_route -start_incremental
  if {[info exists ::env(ECO_BLOCK_CLOCK_CELL)] && $::env(ECO_BLOCK_CLOCK_CELL) ne ""} {
    align_block_clocks $block $::env(ECO_BLOCK_CLOCK_CELL)
  }
  if {[info exists ::env(ECO_SKEW_CELL)]} {
    eco_skew_read_registers $block $::env(ECO_SKEW_CELL) $::env(ECO_SKEW_TARGET) $::env(ECO_SKEW_MACROS)
  }
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -repair_tns 100 -verbose
  # The setup repair's rebuffers can drive long wires past the limits that
  # the first repair met, so the limits are repaired once more before hold
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  eco_report "after repair" [eco_state]
  # The nets that the repair leaves over their limits run round macros
  eco_split_long_wires $block $::env(ECO_SPLIT_CELL)
  if {[info exists ::env(ECO_SPLIT_STAGE_DELAY)]} {
    eco_split_slow_stages $block $::env(ECO_SPLIT_CELL) $::env(ECO_SPLIT_STAGE_DELAY) $::env(ECO_SPLIT_STAGE_LENGTH)
  }
  detailed_placement
  check_placement -verbose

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

  # A route that stops with violations left goes on from its own wires in a
  # further call: with one resized cell more than the release run, the same
  # ECO on AL5's layout stopped with 25 shorts on the wires along the die's
  # west edge, and a second call closed them (L2)
  set calls 1
  while {[set left [eco_violations $results]] > 0 && $calls < 4} {
    puts "eco_timing: $left router violations left after call $calls, routing on"
    detailed_route {*}$::all_args
    incr calls
  }
  puts "eco_timing: $left router violations left after $calls calls"
}

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(DRX_SDC)
set_propagated_clock [all_clocks]
eco_extract $results $slow_cap_scale
set state [eco_state]
eco_report "before" $state

# Rounds until a fresh extraction of the routed wires shows no miss
# The repairs time a changed net with the parasitics of the wire it had, and
# the new wires differ: in L2 a slew buffer's output kept its old 0.41 pF
# wire in the session (hold +0.69 ns there), and the routed 0.06 pF gave
# -0.029 ns at the fast corner and left two slews and two capacitances over
# their limits at sign-off. So each round ends with a fresh extraction.
set rounds 0
while {$rounds < 3} {
  lassign $state setup hold slews caps
  if {$setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0 && $rounds > 0} {
    break
  }
  eco_round $block $results
  incr rounds
  eco_extract $results $slow_cap_scale
  set state [eco_state]
  eco_report "routed, round $rounds, fresh extraction" $state
}
