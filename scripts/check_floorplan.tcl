# Floorplan and scan check

set level $::env(LEVEL)
set failures 0

# Read the open items, whose rows floorplan_LEVEL_CHECK turn a failure open
set open_items {}
if {[info exists ::env(PENDING)]} {
  if {![file readable $::env(PENDING)]} {
    error "check_floorplan: cannot read $::env(PENDING)"
  }
  set listing [open $::env(PENDING)]
  foreach line [split [read $listing] \n] {
    if {[regexp {^(floorplan_\S+)\s+(\S.*)$} $line -> key reason]} {
      dict set open_items $key $reason
    }
  }
  close $listing
}

# Report one finding, and count it as a failure unless it passes or is listed
proc finding {check ok text} {
  upvar #0 failures failures open_items open_items
  set key floorplan_$::env(LEVEL)_$check
  if {$ok} {
    puts "check_floorplan: pass $check: $text"
  } elseif {[dict exists $open_items $key]} {
    puts "check_floorplan: open $check: $text, listed as $key ([dict get $open_items $key])"
  } else {
    puts "check_floorplan: FAIL $check: $text"
    incr failures
  }
}

# Read the flow's settings from its make configuration
set settings {}
set config [open $::env(CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*:?=\s*(.*)$} $line -> name value] && ![string match {*$(*} $value]} {
    dict set settings $name [string map {$$ $} [string trim $value]]
  }
}
close $config
proc setting {name} {
  upvar #0 settings settings
  if {![dict exists $settings $name]} {
    error "check_floorplan: $::env(CONFIG) sets no $name"
  }
  return [dict get $settings $name]
}

# Load the placed design
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  upvar #0 dbu dbu
  return [expr {$value / double($dbu)}]
}
set die [$block getDieArea]
puts "check_floorplan: $level from $::env(DEF)"

# Check the die against the configured outline
lassign [setting DIE_AREA] x0 y0 x1 y1
finding die [expr {abs([um [$die xMax]] - $x1) < 0.01 && abs([um [$die yMax]] - $y1) < 0.01}] \
  "die [um [$die dx]] x [um [$die dy]] um, configured $x1 x $y1"

# Check the utilization of the rows against the target
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set rows_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_area [expr {$rows_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {100.0 * $cell_area / $rows_area}]
set target [setting UTILIZATION_TARGET]
finding utilization [expr {abs($utilization - $target) <= 5.0}] \
  [format "%.1f%% of the rows, target %s%% within 5 points" $utilization $target]

# Keep every cell out of the halo around each macro
lassign [setting MACRO_PLACE_HALO] halo_x halo_y
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[$box xMin] - round($halo_x * $dbu) + 1}]
  set right [expr {[$box xMax] + round($halo_x * $dbu) - 1}]
  set bottom [expr {[$box yMin] - round($halo_y * $dbu) + 1}]
  set top [expr {[$box yMax] + round($halo_y * $dbu) - 1}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
      lappend intruders "[$inst getName] by [$macro getName]"
    }
  }
}
finding halo [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside a ${halo_x} x ${halo_y} um halo [lrange $intruders 0 2]"

# Keep facing macros apart by the configured space
set space [expr {round([setting MACRO_MIN_SPACE] * $dbu)}]
set close {}
foreach first [lrange $macros 0 end-1] {
  set rest [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end]
  set a [$first getBBox]
  foreach second $rest {
    set b [$second getBBox]
    set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
    set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
    if {hypot($dx, $dy) < $space} {
      lappend close "[$first getName] and [$second getName] [um [expr {max($dx, $dy)}]] um apart"
    }
  }
}
finding macro_space [expr {[llength $close] == 0}] \
  "[llength $close] macro pairs closer than [setting MACRO_MIN_SPACE] um [lrange $close 0 2]"

# Put each pin on the side that its first matching rule names
proc side_of {box die} {
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $side
      set nearest $distance
    }
  }
  return $best
}
set misplaced {}
set pin_layers {}
set pin_y {}
set pin_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern side} [setting PIN_SIDES] {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set side [side_of $box $die]
      dict set pin_layers [[$box getTechLayer] getName] 1
      dict set pin_y $name [expr {([$box yMin] + [$box yMax]) / 2}]
      dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {![dict exists $pin_y $name] || $side ne $expected} {
    lappend misplaced "$name ([expr {[dict exists $pin_y $name] ? $side : "unplaced"}], not $expected)"
  }
}
finding pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their side [lrange $misplaced 0 3]"

# Put the clock at the middle of the north edge
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_x [dict get $pin_x core_clk]
finding clock_pin [expr {abs($clock_x - $middle) <= 0.01 * [$die dx]}] \
  "core_clk at x [um $clock_x], die middle [um $middle]"

# Give each precoder output the height of its input
if {[dict exists $settings PAIRED_PINS]} {
  lassign [setting PAIRED_PINS] first second
  set unpaired 0
  dict for {name y} $pin_y {
    if {[regexp "^${first}\\\[(\\d+)\\\]$" $name -> bit]} {
      set partner "${second}\[$bit\]"
      if {![dict exists $pin_y $partner] || [dict get $pin_y $partner] != $y} {
        incr unpaired
      }
    }
  }
  finding paired_pins [expr {$unpaired == 0}] "$unpaired bits of $first without $second at their height"
}

# Check the macros' pin edges and their neighbours' spacing
set wrong {}
foreach macro $macros {
  set name [string map {\\ {}} [$macro getName]]
  set expected ""
  foreach {prefix face} [setting MACRO_FACES] {
    if {[string first $prefix $name] == 0} {
      set expected $face
      break
    }
  }
  set signal_y {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      lappend signal_y [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
  }
  set box [$macro getBBox]
  if {$expected eq "none"} {
    set face none
    set ok [expr {[$macro getOrient] eq "R0"}]
  } else {
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set face [expr {[lindex $signal_y 0] > $centre ? "north" : "south"}]
    set ok [expr {$face eq $expected}]
  }
  if {!$ok} {
    lappend wrong "$name ([$macro getOrient], pins $face, not $expected)"
  }
}
finding macro_orientation [expr {[llength $wrong] == 0}] "[llength $wrong] macros turned wrong [lrange $wrong 0 2]"

if {[dict exists $settings MAX_PARTITION_GAP]} {
  set partitions [lsort -integer -index 1 [lmap macro $macros {
    if {[[$macro getMaster] getName] ne "drx_line"} continue
    list $macro [[$macro getBBox] xMin]
  }]]
  set widest 0.0
  foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
    set gap [um [expr {[[[lindex $right 0] getBBox] xMin] - [[[lindex $left 0] getBBox] xMax]}]]
    set widest [expr {max($widest, $gap)}]
  }
  finding partition_gap [expr {[llength $partitions] == 4 && $widest <= [setting MAX_PARTITION_GAP]}] \
    "[llength $partitions] partitions, widest gap $widest um"
}

# Hold the flow's layers to the limits of the level
set limits [open $::env(LIMITS)]
set limits_text [read $limits]
close $limits
regexp {\ntop_layer\s*=\s*"(\w+)"} $limits_text -> top_layer
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits_text -> top_supply_layer
finding routing_layer [expr {[setting MAX_ROUTING_LAYER] eq $top_layer}] \
  "signals up to [setting MAX_ROUTING_LAYER], limit $top_layer"
finding supply_layer [expr {[setting SUPPLY_PIN_LAYER] eq $top_supply_layer}] \
  "supply pins on [setting SUPPLY_PIN_LAYER], limit $top_supply_layer"

# Keep pins and grid on their layers
set routing [list]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
}
set highest [lsearch $routing [setting MAX_ROUTING_LAYER]]
set high_pins [lmap layer [dict keys $pin_layers] {
  if {[lsearch $routing $layer] <= $highest} continue
  set layer
}]
finding pin_layers [expr {[llength $high_pins] == 0}] "signal pins on [dict keys $pin_layers], highest allowed [setting MAX_ROUTING_LAYER]"

# Read the signal routing from the DEF's own net section
set high_wires 0
set def_file [open $::env(DEF)]
set in_nets 0
while {[gets $def_file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets} {
    foreach {all layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER) (\w+)} $line] {
      if {[lsearch $routing $layer] > $highest} {
        incr high_wires
      }
    }
  }
}
close $def_file
finding signal_layers [expr {$high_wires == 0}] "$high_wires signal wire shapes above [setting MAX_ROUTING_LAYER]"

set grid_layers {}
set supply_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set grid_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_pins [[$box getTechLayer] getName] 1
      }
    }
  }
}
set stray [lmap layer [dict keys $grid_layers] {
  if {$layer in [setting GRID_LAYERS]} continue
  set layer
}]
finding grid_layers [expr {[llength $stray] == 0 && [dict size $grid_layers] > 0}] \
  "grid on [lsort [dict keys $grid_layers]], allowed [setting GRID_LAYERS]"
finding supply_pins [expr {[lsort [dict keys $supply_pins]] eq [setting SUPPLY_PIN_LAYER]}] \
  "supply pins on [dict keys $supply_pins], expected [setting SUPPLY_PIN_LAYER]"

# Tell the cells that pass a signal on: buffers, inverters and hold delays
proc passes_through {master} {
  foreach pattern {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Follow a net forward through such cells to the scan pins it reaches
proc scan_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {$depth < 64 && [passes_through $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}
proc reaches_port {net port depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  if {$depth >= 64} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isOutputSignal] && [passes_through $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Trace a pin back through buffers, inverters and clock gates to its port
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[passes_through $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return "[$driver getName]/out"
    }
  }
  return ""
}

# Walk each chain from its scan input to its scan output
set scan_flops {}
foreach inst $cells {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] [source_port [$inst findITerm CLK]]
  }
}
set chained {}
foreach {clock chains} [setting SCAN_CHAINS] {
  foreach chain [split $chains ,] {
    set port_in [$block findBTerm "[setting SCAN_IN]\[$chain\]"]
    set out_name "[setting SCAN_OUT]\[$chain\]"
    set net [$port_in getNet]
    set members {}
    set problem ""
    while {$net ne "NULL" && ![reaches_port $net $out_name 0]} {
      set next [scan_loads $net 0]
      if {[llength $next] != 1} {
        set problem "[llength $next] scan inputs after [llength $members] flops"
        break
      }
      set flop [lindex $next 0]
      if {[dict exists $chained [$flop getName]]} {
        set problem "a loop at [$flop getName]"
        break
      }
      dict set chained [$flop getName] $chain
      lappend members $flop
      set net [[$flop findITerm Q] getNet]
    }
    if {$problem eq "" && $net eq "NULL"} {
      set problem "an open after [llength $members] flops"
    }
    set clocks [lsort -unique [lmap flop $members {dict get $scan_flops [$flop getName]}]]
    finding "chain_$chain" [expr {$problem eq "" && [llength $members] > 0 && $clocks eq [list $clock]}] \
      "[llength $members] flops on [expr {$clocks eq {} ? "no clock" : $clocks}], expected $clock[expr {$problem ne "" ? ", $problem" : ""}]"

    # Refuse a chain that ends on a synchronizer's first stage
    if {[llength $members] > 0} {
      set last [lindex $members end]
      set by_name [string match [setting SCAN_SYNC_PATTERN] [$last getName]]
      set data [source_port [$last findITerm D]]
      set by_data [expr {[regexp {^(.*)/out$} $data -> driver] && [dict exists $scan_flops $driver]
                         && [dict get $scan_flops $driver] ne $clock}]
      finding "chain_${chain}_end" [expr {!$by_name && !$by_data}] "ends on [$last getName]"
    }
  }
}
set unchained [expr {[dict size $scan_flops] - [dict size $chained]}]
finding scan_coverage [expr {$unchained == 0}] "[dict size $chained] of [dict size $scan_flops] scan flops in chains"

if {$failures > 0} {
  puts "check_floorplan: $level FAILED, $failures findings"
  exit 1
}
puts "check_floorplan: $level passed"
