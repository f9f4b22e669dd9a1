# Scan chains by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(DRX_SCRIPTS)/scan_util.tcl

# Place the cells roughly first, where the flow left them unplaced
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  puts "scan_stitch: $unplaced cells unplaced, running a first global placement"
  global_placement -density $::env(PLACE_DENSITY)
}

# Hold the port and crossing registers where they will stay before the
# chains are ordered, so that each chain runs past them there
source $::env(DRX_SCRIPTS)/port_registers.tcl
source $::env(DRX_SCRIPTS)/crossing_registers.tcl

# Give the net that an iterm is on, or a new one
proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Find the output iterm of an instance
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Find the driver of a net: a port name or an output iterm
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  return [list none {}]
}

# Trace a pin back through buffers, inverters and clock gates to its source
proc source_of {iterm input_pins} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind what
    if {$kind ne "iterm"} {
      return [list $kind $what]
    }
    set inst [$what getInst]
    set master [[$inst getMaster] getName]
    set through {}
    foreach {pattern pin} $input_pins {
      if {[string match $pattern $master]} {
        set through $pin
        break
      }
    }
    if {$through eq {}} {
      return [list iterm $what]
    }
    set net [[$inst findITerm $through] getNet]
  }
  return [list none {}]
}
set clock_path {sg13g2_buf_* A sg13g2_inv_* A sg13g2_slgcp_* CLK}
set data_path {sg13g2_buf_* A}

# Group the scan flops by the clock port they hang on
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [source_of [$inst findITerm CLK] $clock_path] kind what
    if {$kind ne "port"} {
      error "scan_stitch: clock of [$inst getName] comes from no port"
    }
    dict lappend flops $what $inst
  }
}
dict for {clock members} $flops {
  puts "scan_stitch: $clock clocks [llength $members] scan flops"
}

# Mark the first stage of each synchronizer: by name, or by data from another clock
set clock_of {}
dict for {clock members} $flops {
  foreach inst $members {
    dict set clock_of [$inst getName] $clock
  }
}
proc first_stage {inst clock} {
  upvar 1 clock_of clock_of data_path data_path
  if {[string match $::env(SCAN_SYNC_PATTERN) [$inst getName]]} {
    return 1
  }
  lassign [source_of [$inst findITerm D] $data_path] kind what
  if {$kind eq "iterm"} {
    set name [[$what getInst] getName]
    return [expr {[dict exists $clock_of $name] && [dict get $clock_of $name] ne $clock}]
  }
  return 0
}

# Order the flops of a clock along a serpentine of horizontal bands
proc serpentine {members band} {
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst $row $along]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap entry $keyed {lindex $entry 0}]
}

# Order one side of a fan in bands of distance from the pins, sweeping each
# band across the fan in turn, so that neighbours in the chain stand close
proc bands {entries band inwards} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst angle distance
    set ring [expr {int($distance / $band)}]
    set across [expr {$ring % 2 ? -$angle : $angle}]
    lappend keyed [list $inst $ring $across]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 {*}[expr {$inwards ? "-decreasing" : ""}] $keyed]
  return [lmap entry $keyed {lindex $entry 0}]
}

# Split the flops of a clock into fans around the point where its chains'
# pins stand, one fan a chain, each run outwards along one edge and back along
# the other. Every chain then starts and ends beside its pins, where a
# serpentine left chains ending a whole partition away from them, which the
# partition's timing view carries into the top's port paths.
proc fans {members count pin_x pin_y band} {
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend keyed [list $inst [expr {atan2($y - $pin_y, $x - $pin_x)}] [expr {hypot($x - $pin_x, $y - $pin_y)}]]
  }
  set keyed [lsort -real -index 1 $keyed]
  set share [expr {double([llength $keyed]) / $count}]
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    set fan [lrange $keyed [expr {int(round($index * $share))}] [expr {int(round(($index + 1) * $share)) - 1}]]
    set half [expr {[llength $fan] / 2}]
    set out [bands [lrange $fan 0 [expr {$half - 1}]] $band 0]
    set back [bands [lrange $fan $half end] $band 1]
    lappend result [concat $out $back]
  }
  return $result
}

# Find the middle of a clock's chain inputs
proc pin_middle {block chains} {
  set xs {}
  set ys {}
  foreach chain $chains {
    set bterm [$block findBTerm "$::env(SCAN_IN)\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
      error "scan_stitch: no placed pin for chain $chain"
    }
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Stitch each clock's flops into its chains, equal in length
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set order [expr {[info exists ::env(SCAN_ORDER)] ? $::env(SCAN_ORDER) : "serpentine"}]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach {clock chains} $::env(SCAN_CHAINS) {
  if {![dict exists $flops $clock]} {
    error "scan_stitch: no scan flops on $clock"
  }
  set indexes [split $chains ,]

  # Keep back for each chain the flop nearest its output pin as its last,
  # so that no chain's output path crosses the strip
  set tails {}
  if {[info exists ::env(SCAN_TAIL_AT_PIN)] && $::env(SCAN_TAIL_AT_PIN)} {
    set pool [dict get $flops $clock]
    foreach chain $indexes {
      set bterm [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
      if {$bterm eq "NULL" || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        error "scan_stitch: no placed output pin for chain $chain"
      }
      set box [$bterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set best {}
      set best_distance {}
      foreach inst $pool {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {($best eq {} || $distance < $best_distance) && ![first_stage $inst $clock]} {
          set best $inst
          set best_distance $distance
        }
      }
      if {$best eq {}} {
        error "scan_stitch: no flop to end chain $chain"
      }
      set pool [lsearch -all -inline -not -exact $pool $best]
      dict set tails $chain $best
      puts "scan_stitch: chain $chain ends [format %.1f [expr {$best_distance / double($dbu)}]] um from its output pin"
    }
    dict set flops $clock $pool
  }
  if {$order eq "fans"} {
    lassign [pin_middle $block $indexes] pin_x pin_y
    set groups [fans [dict get $flops $clock] [llength $indexes] $pin_x $pin_y $band]
  } elseif {$order eq "serpentine"} {
    set ordered [serpentine [dict get $flops $clock] $band]
    set share [expr {double([llength $ordered]) / [llength $indexes]}]
    set groups {}
    for {set number 0} {$number < [llength $indexes]} {incr number} {
      lappend groups [lrange $ordered [expr {int(round($number * $share))}] [expr {int(round(($number + 1) * $share)) - 1}]]
    }
  } else {
    error "scan_stitch: unknown SCAN_ORDER $order"
  }
  dict unset flops $clock
  foreach chain $indexes members $groups {
    if {[dict exists $tails $chain]} {
      lappend members [dict get $tails $chain]
    }

    # Move the last flop that is no first stage to the end
    for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
      if {![first_stage [lindex $members $last] $clock]} {
        break
      }
    }
    if {$last < 0} {
      error "scan_stitch: chain $chain holds only synchronizer first stages"
    }
    set tail [lindex $members $last]
    set members [concat [lreplace $members $last $last] [list $tail]]

    # Connect the scan input, each Q to the next SCD, and the last Q to the output
    set scan_in [$block findBTerm "$::env(SCAN_IN)\[$chain\]"]
    set scan_out [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan_stitch: no ports for chain $chain"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$scan_in getName]]
      $scan_in connect $net
    }
    foreach inst $members {
      [$inst findITerm SCD] connect $net
      set net [net_of $block [$inst findITerm Q] "scan_chain_${chain}_[$inst getName]"]
      puts $report "$chain $clock [$inst getName]"
    }
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old ne "NULL"} {
      drop_idle_tie $old
    }
    puts "scan_stitch: chain $chain on $clock, [llength $members] flops"
  }
}
close $report
if {[dict size $flops] > 0} {
  error "scan_stitch: no chain for the clocks [dict keys $flops]"
}
