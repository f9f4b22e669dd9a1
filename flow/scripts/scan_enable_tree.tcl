# Scan enable tree by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set group_size $::env(SCAN_ENABLE_GROUP)
set slew_target $::env(SCAN_ENABLE_SLEW)

set port [$block findBTerm $::env(SCAN_ENABLE)]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "scan_enable_tree: no net on port $::env(SCAN_ENABLE)"
}
set port_net [$port getNet]

# Collect the tree that placement built, and the loads below it
set old_cells {}
set old_nets {}
set loads {}
set queue [list [list $port_net 0]]
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net parity
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
      lappend old_cells $inst
      set flip [expr {$kind eq "inv" ? 1 - $parity : $parity}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend old_nets [$out getNet]
          lappend queue [list [$out getNet] $flip]
        }
      }
    } else {
      if {$parity} {
        error "scan_enable_tree: [$inst getName] sees the inverted scan enable"
      }
      lappend loads $iterm
    }
  }
}
set old_area 0.0
foreach inst $old_cells {
  set master [$inst getMaster]
  set old_area [expr {$old_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "scan_enable_tree: %d loads, placement's tree of %d cells, %.0f um2" \
  [llength $loads] [llength $old_cells] $old_area]
if {[llength $loads] == 0} {
  error "scan_enable_tree: $::env(SCAN_ENABLE) drives no load"
}

# Take the old tree out
foreach iterm $loads {
  $iterm disconnect
}
foreach inst $old_cells {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  if {[$net getITerms] eq {} && [$net getBTerms] eq {}} {
    odb::dbNet_destroy $net
  }
}

# Find the buffers, smallest first
set buffers {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^sg13g2_buf_\d+$} [$master getName]]} {
      lappend buffers [list $master [expr {[$master getWidth] * [$master getHeight]}]]
    }
  }
}
set buffers [lmap entry [lsort -integer -index 1 $buffers] {lindex $entry 0}]
if {[llength $buffers] == 0} {
  error "scan_enable_tree: no buffer cells in the libraries"
}

# Split points into groups of at most size, cutting across the longer side
proc split_groups {points size} {
  set count [llength $points]
  if {$count <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set groups [expr {($count + $size - 1) / $size}]
  set cut [expr {($groups / 2) * $size}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_groups [lrange $sorted $cut end] $size]]
}

# Make a buffer at a point, its input floating, driving the given sinks
proc add_buffer {block master x y sinks name} {
  if {[$block findInst $name] ne "NULL" || [$block findNet "${name}_net"] ne "NULL"} {
    error "scan_enable_tree: $name is taken"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm X] connect $net
  foreach sink $sinks {
    $sink connect $net
  }
  return $inst
}

# Build the levels from the loads up, until one group is left
set nodes {}
foreach iterm $loads {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  lappend nodes [list $x $y $iterm]
}
set new_cells {}
set levels {}
set level 0
while {[llength $nodes] > $group_size} {
  set built {}
  foreach group [split_groups $nodes $group_size] {
    set x [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / double([llength $group]))}]
    set inst [add_buffer $block [lindex $buffers 0] $x $y [lmap node $group {lindex $node 2}] \
      "scan_enable_tree_${level}_[llength $new_cells]"]
    lappend new_cells $inst
    lappend built [list $x $y [$inst findITerm A]]
  }
  puts "scan_enable_tree: level $level, [llength $built] buffers for [llength $nodes] sinks"
  lappend levels [lmap node $built {[lindex $node 2] getInst}]
  set nodes $built
  incr level
}

# Drive the last group from a buffer beside the port
set box [$port getBBox]
set core [$block getCoreArea]
set pin_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
set pin_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
set root [add_buffer $block [lindex $buffers 0] $pin_x $pin_y [lmap node $nodes {lindex $node 2}] \
  "scan_enable_tree_${level}_[llength $new_cells]"]
lappend new_cells $root
lappend levels [list $root]
[$root findITerm A] connect $port_net
puts "scan_enable_tree: root beside the port drives [llength $nodes] sinks"

# Power the new cells
global_connect

# Size each level from the leaves up, until its slews meet the target
estimate_parasitics -placement
proc worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set level 0
foreach cells $levels {
  set pending $cells
  while {[llength $pending] > 0} {
    set grown {}
    foreach inst $pending {
      set net [[$inst findITerm X] getNet]
      if {[worst_slew $net] <= $slew_target} {
        continue
      }
      set size [lsearch -exact $buffers [$inst getMaster]]
      if {$size < [llength $buffers] - 1} {
        $inst swapMaster [lindex $buffers [expr {$size + 1}]]
        lappend grown $inst
      } else {
        puts [format "scan_enable_tree: %s at the largest buffer, slew %.3f ns" [$inst getName] [worst_slew $net]]
      }
    }
    if {[llength $grown] > 0} {
      estimate_parasitics -placement
    }
    set pending $grown
  }
  set worst 0.0
  foreach inst $cells {
    set worst [expr {max($worst, [worst_slew [[$inst findITerm X] getNet]])}]
  }
  puts [format "scan_enable_tree: level %d sized, worst slew %.3f ns" $level $worst]
  incr level
}

# Report the sizes and the area
set sizes {}
set new_area 0.0
foreach inst $new_cells {
  set master [$inst getMaster]
  dict incr sizes [$master getName]
  set new_area [expr {$new_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
dict for {name count} $sizes {
  puts "scan_enable_tree: $count $name"
}
puts [format "scan_enable_tree: %d cells, %.0f um2, %d levels" [llength $new_cells] $new_area [llength $levels]]

# Keep repair off the tree
# Repair would rebuild it at every stage after placement (557, 596, 513,
# 596 and 599 cells in LS1), so its cells and nets are held from here on,
# and the final views' limit checks must cover them.
$port_net setDoNotTouch 1
foreach inst $new_cells {
  [[$inst findITerm X] getNet] setDoNotTouch 1
  $inst setDoNotTouch 1
}
