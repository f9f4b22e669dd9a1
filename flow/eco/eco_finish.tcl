# Timing, antennas and fill of the ECO top

set out $::env(OUT_DIR)
set fill_cells $::env(FILL_CELLS)

proc say {text} {
  puts "eco_finish: $text"
}

# Load both corners and the routed ECO layout
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $out/eco_1_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(ECO_REPAIR_HOOK)
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 1]

# Start cells keep their size and place: repair may only add cells
set start_cells {}
set start_status {}
set source [open $out/start_cells.txt]
foreach line [split [string trim [read $source]] \n] {
  lassign $line name status
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_finish: start cell $name is missing"
  }
  lappend start_cells $inst
  lappend start_status $inst $status
}
close $source

proc lock_start_cells {} {
  foreach inst $::start_cells {
    $inst setPlacementStatus LOCKED
  }
}

proc release_start_cells {} {
  foreach {inst status} $::start_status {
    $inst setPlacementStatus $status
  }
}
say "[llength $start_cells] start cells held"

# Extract the routed wires as sign-off does: the kit's resistances, and the
# slow corner's capacitance scaled to its maximum, fill cells in place
proc extract {out} {
  filler_placement $::env(FILL_CELLS)
  extract_parasitics -ext_model_file $::env(RCX_RULES) -lef_res
  remove_fillers
  write_spef $out/eco_fast.spef
  set source [open $out/eco_fast.spef]
  set scaled [open $out/eco_slow.spef w]
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $::env(SLOW_CAP_SCALE)}] $unit"
    }
    puts $scaled $line
  }
  close $source
  close $scaled
  read_spef -corner slow $out/eco_slow.spef
  read_spef -corner fast $out/eco_fast.spef
}

proc state {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

proc report_state {when} {
  lassign [state] setup hold slews caps fanouts
  say "$when: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns,\
    $slews slew, $caps capacitance and $fanouts fanout violations"
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set found {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend found [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    dict set pins [$net getName] [lsort $found]
  }
  return $pins
}

proc router_violations {out} {
  detailed_route -check_only -output_drc $out/eco_check_drc.rpt
  set source [open $out/eco_check_drc.rpt]
  set count [regexp -all -line {^violation type:} [read $source]]
  close $source
  return $count
}

# Route again what repair changed, until the router is clean
proc route_changed {block before out} {
  set changed 0
  dict for {name pins} [net_pins $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  say "$changed nets to route again"
  global_route -end_incremental
  detailed_route {*}$::route_args -output_drc $out/eco_route_drc.rpt
  return $changed
}

# A start cell may change its size only where the larger cell fits in its
# place; any other is given its size back. Repair legalizes the cells that it
# resizes, so every start cell also goes back to its place. Held at their
# sizes, the start cells left the read data 0.6 ns short, where old drivers
# took the new gates' loads.
proc note_start_cells {} {
  set noted [dict create]
  foreach inst $::start_cells {
    dict set noted $inst [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
  }
  return $noted
}

proc keep_start_cells_in_place {noted} {
  set moved 0
  set resized {}
  dict for {inst entry} $noted {
    lassign $entry master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      incr moved
    }
    if {[$inst getMaster] ne $master} {
      lappend resized $inst
    }
  }

  # Start cells by row, to find a resized cell's neighbours
  set rows [dict create]
  set blocks {}
  foreach inst $::start_cells {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks $inst
    } else {
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
  }
  set core [$::block getCoreArea]
  set kept 0
  set restored 0
  foreach inst $resized {
    set box [$inst getBBox]
    set fits [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]}]
    foreach other [concat [dict get $rows [$box yMin]] $blocks] {
      if {!$fits} {
        break
      }
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
          && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        set fits 0
      }
    }
    if {$fits} {
      incr kept
    } else {
      lassign [dict get $noted $inst] master location orient
      $inst swapMaster $master
      $inst setOrient $orient
      $inst setLocation {*}$location
      incr restored
    }
  }
  say "$moved start cells put back in place; [llength $resized] resized, $kept of them fit in place\
    and $restored given their size back"
}

# Where a start cell had to keep its size, repair buffers none of its nets,
# so a buffer is put beside each start cell that drives more than
# ECO_BUFFER_LOAD of wire and pins, and takes more than ECO_BUFFER_DELAY for
# it, on a path within the setup margin: the old cell then drives one pin,
# and the buffer the wire. Buffers beside strong drivers had slowed an SRAM
# read path. Rerouted wires had
# grown on old paths of the read data (a nor2b_2 from 0.118 to 0.187 pF),
# 0.7 ns short. Paths only just met on this extraction missed by 0.05 ns at
# sign-off, so the margin counts here too.
proc buffer_slow_start_drivers {out} {
  set start [dict create]
  foreach inst $::start_cells {
    dict set start [$inst getName] 1
  }
  report_checks -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) -group_path_count 200 -endpoint_path_count 1 -corner slow \
    -fields {fanout cap} -digits 3 > $out/eco_late_paths.txt
  set source [open $out/eco_late_paths.txt]
  set drivers [dict create]
  foreach line [split [read $source] \n] {
    if {[regexp {^\s+\d+\s+([0-9.]+)\s+([0-9.]+)\s+[0-9.]+\s+[v^]\s+(\S+)/(\w+)\s+\((\S+)\)} $line -> cap delay name pin master]
        && $cap > $::env(ECO_BUFFER_LOAD) && $delay > $::env(ECO_BUFFER_DELAY) && [dict exists $start $name] && [[[$::db findMaster $master] findMTerm $pin] getSigType] ne "CLOCK"} {
      dict set drivers $name $pin
    }
  }
  close $source
  set cell [$::db findMaster $::env(ECO_DRIVE_CELL)]
  set count 0
  dict for {name pin} $drivers {
    set inst [$::block findInst $name]
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [$net getBTermCount] > 0} {
      continue
    }
    set buffer [odb::dbInst_create $::block $cell $::env(ECO_PREFIX)_drive_${::drive_index}]
    set driven [odb::dbNet_create $::block $::env(ECO_PREFIX)_drive_net_${::drive_index}]
    incr ::drive_index
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $driven
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $driven
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr count
  }
  say "[dict size $drivers] start cells on late paths drive more than $::env(ECO_BUFFER_LOAD) pF\
    in more than $::env(ECO_BUFFER_DELAY) ns, $count buffered"
}
set drive_index 0

# Size the new clock leaves so that their registers' clock arrives as that
# of the other leaves on the same buffer, at the slow corner
proc clock_arrival {leaf} {
  set values {}
  foreach sink [[[$leaf findITerm X] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      set name [string map {\\ {}} [[$sink getInst] getName]]
      lappend values [get_property [get_pins $name/[[$sink getMTerm] getName]] arrival_max_rise]
    }
  }
  return [tcl::mathfunc::max {*}$values]
}

proc match_clock_leaves {} {
  set leaves {}
  foreach inst [$::block getInsts] {
    if {[string match $::env(ECO_PREFIX)_clock_leaf_* [$inst getName]]} {
      lappend leaves $inst
    }
  }
  if {[llength $leaves] == 0} {
    error "eco_finish: no new clock leaves"
  }
  set parent [[[lindex $leaves 0] findITerm A] getNet]
  set others {}
  foreach iterm [$parent getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [lsearch -exact $leaves $inst] < 0} {
      if {[$inst findITerm X] eq "NULL"} {
        error "eco_finish: [$inst getName] on the new leaves' branch is no tree buffer"
      }
      lappend others [clock_arrival $inst]
    }
  }
  set target [expr {[tcl::mathfunc::max {*}$others]}]
  foreach leaf $leaves {
    set best ""
    foreach master $::env(ECO_CLOCK_LEAF_CELLS) {
      $leaf swapMaster [$::db findMaster $master]
      set gap [expr {abs([clock_arrival $leaf] - $target)}]
      if {$best eq "" || $gap < $best_gap} {
        set best $master
        set best_gap $gap
      }
    }
    $leaf swapMaster [$::db findMaster $best]
    say "clock: [$leaf getName] as $best, its registers' clock [format %.3f [clock_arrival $leaf]] ns\
      against [format %.3f $target] ns at the branch's other leaves"
  }
}

extract $out
report_state "routed"
report_checks -path_delay max -slack_max 0 -group_path_count 10 -corner slow -format end

# Repair rounds on the extracted wires, start cells held. The repair weighs
# area against slack, and with the first setting it stopped 1.5 ns short on
# the read data's new gates; area counts for little in an ECO.
eco_repair_settings $::env(ECO_AREA_PER_PERIOD)
set rounds 0
while {$rounds < 2} {
  lassign [state] setup hold slews caps fanouts
  if {$setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0 && $fanouts == 0} {
    break
  }
  incr rounds
  set before [net_pins $block]
  set noted [note_start_cells]
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  eco_repair_setup $::env(ECO_SETUP_MARGIN)
  eco_repair_hold $::env(ECO_HOLD_MARGIN)
  keep_start_cells_in_place $noted

  buffer_slow_start_drivers $out

  # Repair the new buffers' paths, start cells again kept in place
  set noted [note_start_cells]
  eco_repair_setup $::env(ECO_SETUP_MARGIN)
  keep_start_cells_in_place $noted
  if {$rounds == 1} {
    match_clock_leaves
  }
  report_state "round $rounds, repaired"
  lock_start_cells
  detailed_placement
  release_start_cells
  check_placement -verbose
  route_changed $block $before $out
  extract $out
  report_state "round $rounds"
}

# Mend antennas on the routed nets
set before [net_pins $block]
global_route -start_incremental
if {[repair_antennas]} {
  lock_start_cells
  detailed_placement
  release_start_cells
  route_changed $block $before $out
}
check_antennas

# Route on while the router reports violations
set calls 0
while {[set left [router_violations $out]] > 0 && $calls < 3} {
  say "$left router violations left, routing on"
  detailed_route {*}$route_args -output_drc $out/eco_route_drc.rpt
  incr calls
}
say "$left router violations left"

# Fill the rows again and join the new cells to the grid
filler_placement $fill_cells
global_connect
check_placement -verbose
report_state "final"
report_checks -path_delay max -group_path_count 1 -corner slow -digits 3 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 1 -corner fast -digits 3 -fields {fanout cap slew}

write_db $out/6_1_fill.odb
file copy -force $::env(BASE_SDC) $out/6_1_fill.sdc
say "wrote $out/6_1_fill.odb"
