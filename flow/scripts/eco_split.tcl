# Split long routed wires at their middle
#
# A net routed round a macro can be many times longer than its pins lie
# apart. The repair buffers such nets along a straight estimate that crosses
# the macro, and the placement then puts its buffers at the nearest free
# rows, so that the routed wire still runs its whole way round (partition
# run L3: load_slew8082/X to load_slew7429/A, 93 um apart in x and 261 um in
# y, routed over 3.8 mm round the symbol-buffer stack, slew 3.39 ns). This
# step takes each net that still breaks its slew or capacitance limit after
# the repair, follows its routed wire from the driver to its loads, and puts
# a buffer where the wire is half way to its farthest load, outside every
# macro.

# Undirected graph of a routed wire: node "x y", edges with their length
proc split_wire_graph {net} {
  set segments {}
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      dict set points $point 1
      if {[llength $previous] && $previous ne $point} {
        lappend segments [list $previous $point]
      }
      set previous $point
    }
  }
  # Cut each segment where another one ends on it
  set graph [dict create]
  foreach segment $segments {
    lassign $segment a b
    lassign $a ax ay
    lassign $b bx by
    set cuts [list $a $b]
    dict for {point _} $points {
      lassign $point px py
      if {$ax == $bx && $px == $ax && $py > min($ay, $by) && $py < max($ay, $by)} {
        lappend cuts $point
      } elseif {$ay == $by && $py == $ay && $px > min($ax, $bx) && $px < max($ax, $bx)} {
        lappend cuts $point
      }
    }
    if {$ax == $bx} {
      set cuts [lsort -integer -index 1 $cuts]
    } else {
      set cuts [lsort -integer -index 0 $cuts]
    }
    for {set i 1} {$i < [llength $cuts]} {incr i} {
      set p [lindex $cuts [expr {$i - 1}]]
      set q [lindex $cuts $i]
      set length [expr {abs([lindex $p 0] - [lindex $q 0]) + abs([lindex $p 1] - [lindex $q 1])}]
      dict lappend graph $p [list $q $length]
      dict lappend graph $q [list $p $length]
    }
  }
  return $graph
}

proc split_nearest {graph x y} {
  set best {}
  set distance 1e18
  dict for {node _} $graph {
    set d [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $node
    }
  }
  return $best
}

# Shortest distances and predecessors from a node
proc split_paths {graph start} {
  set distance [dict create $start 0]
  set previous [dict create]
  set open [list [list 0 $start]]
  set done [dict create]
  while {[llength $open]} {
    set open [lsort -real -index 0 $open]
    lassign [lindex $open 0] d node
    set open [lrange $open 1 end]
    if {[dict exists $done $node]} {
      continue
    }
    dict set done $node 1
    foreach edge [dict get $graph $node] {
      lassign $edge next length
      set candidate [expr {$d + $length}]
      if {![dict exists $distance $next] || $candidate < [dict get $distance $next]} {
        dict set distance $next $candidate
        dict set previous $next $node
        lappend open [list $candidate $next]
      }
    }
  }
  return [list $distance $previous]
}

proc split_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_in_macro {x y macros} {
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Points along a path from its end back to its start, every step dbu
proc split_walk {path step} {
  set points {}
  set along 0.0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] px py
    lassign [lindex $path $i] qx qy
    set length [expr {abs($qx - $px) + abs($qy - $py)}]
    for {set s 0} {$s < $length} {incr s $step} {
      set f [expr {double($s) / $length}]
      lappend points [list [expr {$along + $s}] [expr {round($px + ($qx - $px) * $f)}] [expr {round($py + ($qy - $py) * $f)}]]
    }
    set along [expr {$along + $length}]
  }
  return $points
}

# Put a buffer half way along a net's routed wire, outside every macro, and
# give the loads beyond it to the buffer; return 1 if it did
proc split_net {block name net cell macros {min_length 0}} {
  set dbu [$block getDbUnitsPerMicron]
  if {[$net getWire] eq "NULL"} {
    puts "eco_split: $name has no routed wire"
    return 0
  }
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    puts "eco_split: $name has no driver or no load"
    return 0
  }
  set graph [split_wire_graph $net]
  set start [split_nearest $graph {*}[split_center $driver]]
  lassign [split_paths $graph $start] distance previous
  # The farthest load along the wire
  set far {}
  set far_distance -1
  set load_distance [dict create]
  foreach load $loads {
    set node [split_nearest $graph {*}[split_center $load]]
    set d [expr {[dict exists $distance $node] ? [dict get $distance $node] : -1}]
    dict set load_distance $load $d
    if {$d > $far_distance} {
      set far_distance $d
      set far $node
    }
  }
  if {$far_distance <= 0} {
    puts "eco_split: $name, no wire from its driver to its loads"
    return 0
  }
  if {$far_distance < $min_length * $dbu} {
    return 0
  }
  set path [list $far]
  while {[lindex $path 0] ne $start} {
    set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
  }
  # The point nearest the middle that lies outside every macro
  set half [expr {$far_distance / 2.0}]
  set best {}
  set best_offset 1e18
  foreach point [split_walk $path [expr {2 * $dbu}]] {
    lassign $point along x y
    if {![split_in_macro $x $y $macros] && abs($along - $half) < $best_offset} {
      set best_offset [expr {abs($along - $half)}]
      set best [list $along $x $y]
    }
  }
  if {![llength $best]} {
    puts "eco_split: $name, no point of its wire outside the macros"
    return 0
  }
  lassign $best along x y
  set moved {}
  foreach load $loads {
    if {[dict get $load_distance $load] >= $along} {
      lappend moved "[[$load getInst] getName]/[[$load getMTerm] getName]"
    }
  }
  if {![llength $moved]} {
    return 0
  }
  insert_buffer -buffer_cell $cell -load_pins $moved -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_split_$::eco_split_serial -net_name eco_split_net_$::eco_split_serial
  incr ::eco_split_serial
  puts [format "eco_split: %s, wire %.0f um to its farthest load, buffer at %.0f um (%.1f, %.1f), %d of %d loads" \
    $name [expr {$far_distance / double($dbu)}] [expr {$along / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [llength $moved] [llength $loads]]
  return 1
}

# Boxes of the macros, which no split buffer may stand in
proc split_macro_boxes {block} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $macros
}

set ::eco_split_serial 0
proc eco_split_long_wires {block cell} {
  set dbu [$block getDbUnitsPerMicron]
  with_output_to_variable listing { report_check_types -max_slew -max_capacitance -violators }
  set nets [dict create]
  foreach line [split $listing \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        continue
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict set nets [$net getName] $net
    }
  }
  set macros [split_macro_boxes $block]
  set count 0
  dict for {name net} $nets {
    incr count [split_net $block $name $net $cell $macros]
  }
  puts "eco_split: $count buffers on [dict size $nets] nets over their limits"
  return $count
}

# Split the routed wires of slow stages on failing setup paths
#
# A stage whose wire detailed routing made long can be slower than any size
# of its driver can mend, and the setup repair then only resizes round it
# (run TA17: an xor2 on 0.15 pF of a 330 um wire took 1.6 ns, and three
# rounds left setup at -0.235 ns). Each driver on the worst failing paths
# whose own stage takes more than the given delay, on a routed wire longer
# than the given length, gets a buffer half way along that wire.
proc eco_split_slow_stages {block cell delay length} {
  with_output_to_variable listing {
    report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0 -fields {fanout cap slew} -digits 3
  }
  set nets [dict create]
  foreach line [split $listing \n] {
    if {[regexp {^\s*\d+\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+\s+[\^v]\s+(\S+)\s+\(} $line -> stage name]
        && $stage > $delay} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        continue
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  set macros [split_macro_boxes $block]
  set count 0
  dict for {name net} $nets {
    incr count [split_net $block $name $net $cell $macros $length]
  }
  puts "eco_split: $count buffers on [dict size $nets] slow stages of failing paths"
  return $count
}
