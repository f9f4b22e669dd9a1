# Clock nets across the macros

# The tree builder clusters by distance, and the SRAM stack holds no sinks,
# so one cluster can take loads from both sides of it. Such a net must then
# be routed round the stack's east end: in run LG1 one of 1,300 um came to
# 0.41 pF and put 1.3 ns of skew into the fast corner. Each load that no
# L-shaped route can reach moves to the tree net on its own side whose
# driver switches closest in time, at the same depth of the tree.

# Share the tables with the procs below, since the flow sources hooks in a proc
global dbu walls core_left core_right core_bottom core_top tree depths
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout $::env(CLOCK_SIDE_FANOUT)
set window $::env(CLOCK_SIDE_WINDOW)
set longest $::env(CLOCK_SIDE_DETOUR)

# Collect the core's edges, and the macros' outlines 1 um in from their
# edges, so that pins on an edge stand outside
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
set walls {}
set inset $dbu
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend walls [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
                        [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
  }
}

proc place_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Measure the way round the macros that a straight segment runs through:
# out to the nearer end of their span and back, where the core leaves room
proc segment_detour {x0 y0 x1 y1} {
  set left [expr {min($x0, $x1)}]
  set right [expr {max($x0, $x1)}]
  set bottom [expr {min($y0, $y1)}]
  set top [expr {max($y0, $y1)}]
  set low ""
  set high ""
  foreach wall $::walls {
    lassign $wall wx0 wy0 wx1 wy1
    if {$right > $wx0 && $left < $wx1 && $top > $wy0 && $bottom < $wy1} {
      if {$x0 == $x1} {
        set low [expr {$low eq "" ? $wx0 : min($low, $wx0)}]
        set high [expr {$high eq "" ? $wx1 : max($high, $wx1)}]
      } else {
        set low [expr {$low eq "" ? $wy0 : min($low, $wy0)}]
        set high [expr {$high eq "" ? $wy1 : max($high, $wy1)}]
      }
    }
  }
  if {$low eq ""} {
    return 0
  }
  set along [expr {$x0 == $x1 ? $x0 : $y0}]
  set ways {}
  if {$low - ($x0 == $x1 ? $::core_left : $::core_bottom) > $::dbu * 10} {
    lappend ways [expr {2 * ($along - $low)}]
  }
  if {($x0 == $x1 ? $::core_right : $::core_top) - $high > $::dbu * 10} {
    lappend ways [expr {2 * ($high - $along)}]
  }
  if {[llength $ways] == 0} {
    return 1e12
  }
  return [tcl::mathfunc::min {*}$ways]
}

# Measure the shorter detour of the two L-shaped routes between two points
proc route_detour {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set first [expr {[segment_detour $x0 $y0 $x1 $y0] + [segment_detour $x1 $y0 $x1 $y1]}]
  set second [expr {[segment_detour $x0 $y0 $x0 $y1] + [segment_detour $x0 $y1 $x1 $y1]}]
  return [expr {min($first, $second) / double($::dbu)}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  return [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}

# List the tree's nets with their drivers, places and arrivals
set tree {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
  set arrival [get_property $pin arrival_max]
  if {$arrival eq "" || $arrival eq "INF"} {
    continue
  }
  dict set tree [$net getName] [list $net $inst [place_of $driver] $arrival [get_property $pin clocks]]
}

# Count the tree cells above each net's driver
proc depth_of {name} {
  upvar #0 tree tree depths depths
  if {[dict exists $depths $name]} {
    return [dict get $depths $name]
  }
  set depth 0
  set driver [lindex [dict get $tree $name] 1]
  foreach iterm [$driver getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $tree [$net getName]]} {
      set depth [expr {[depth_of [$net getName]] + 1}]
    }
  }
  dict set depths $name $depth
  return $depth
}
set depths {}
foreach name [dict keys $tree] {
  depth_of $name
}

# Mark the nets that drive tree cells, which take no registers' loads
set inner {}
dict for {name data} $tree {
  foreach load [loads_of [lindex $data 0]] {
    set output [output_of [$load getInst]]
    if {$output ne "" && [dict exists $tree [[$output getNet] getName]]} {
      dict set inner $name 1
      break
    }
  }
}
puts "clock_sides: [dict size $tree] driven clock nets, [llength $walls] macros"

# Gather the nets below a tree cell, which it must not move onto
proc nets_below {inst} {
  set found {}
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set pending [lassign $pending cell]
    set output [output_of $cell]
    if {$output eq ""} {
      continue
    }
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK" || [dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] 1
    foreach load [loads_of $net] {
      lappend pending [$load getInst]
    }
  }
  return $found
}

# Move each load that its driver reaches only by a long way round a macro,
# top of the tree first, to the nearest net of the same depth and kind that
# switches within the window
set moved 0
set stranded 0
set order [lsort -real -index 1 [lmap name [dict keys $tree] {list $name [lindex [dict get $tree $name] 3]}]]
foreach entry $order {
  set name [lindex $entry 0]
  lassign [dict get $tree $name] net driver place arrival clocks
  foreach load [loads_of $net] {
    set load_place [place_of $load]
    set detour [route_detour $place $load_place]
    if {$detour <= $longest} {
      continue
    }
    set inst [$load getInst]
    set below [nets_below $inst]
    set best ""
    set best_distance ""
    dict for {other data} $tree {
      lassign $data other_net other_driver other_place other_arrival other_clocks
      if {$other eq $name || $other_clocks ne $clocks || [dict exists $below $other]
          || [dict get $depths $other] != [dict get $depths $name]
          || [dict exists $inner $other] != [dict exists $inner $name]} {
        continue
      }
      if {abs($other_arrival - $arrival) > $window || [llength [loads_of $other_net]] >= $max_fanout} {
        continue
      }
      if {[route_detour $other_place $load_place] > $longest} {
        continue
      }
      set distance [expr {abs([lindex $other_place 0] - [lindex $load_place 0]) \
                          + abs([lindex $other_place 1] - [lindex $load_place 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts [format "clock_sides: %s stays on %s, %.0f um round a macro" [$inst getName] $name $detour]
      incr stranded
      continue
    }
    $load disconnect
    $load connect [lindex [dict get $tree $best] 0]
    puts [format "clock_sides: %s from %s to %s (%.0f um round a macro, %.0f ps apart)" [$inst getName] \
      $name $best $detour [expr {abs([lindex [dict get $tree $best] 3] - $arrival) * 1e3}]]
    incr moved
  }
}
puts "clock_sides: $moved loads moved, $stranded left"
