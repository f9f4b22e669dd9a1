# Routing demand across cuts of the top strip

# Reads a database with global-route guides and counts, for vertical cuts
# through the strip and horizontal cuts across it, the nets whose guides
# cross each cut and the tracks that they take, against the tracks that the
# cut offers after the flow's layer adjustments. A crossing is a pair of
# neighbouring gcells of one net on a layer of the cut's direction.

set odb $::env(ODB)
set out $::env(OUT)
set step $::env(CUT_STEP)
if {![file readable $odb]} {
  error "report_cuts: no database $odb"
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]

# Route a placed database first, congested or not, when asked to
if {[info exists ::env(ROUTE_FIRST)] && $::env(ROUTE_FIRST)} {
  set ::env(MIN_ROUTING_LAYER) Metal2
  set ::env(MAX_ROUTING_LAYER) Metal5
  source $::env(DRX_SCRIPTS)/fastroute.tcl
  global_route -allow_congestion -congestion_report_file $out.congestion
}

# Take the gcell size from the guides
set gcell 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set gcell [expr {[$box xMax] - [$box xMin]}]
    break
  }
  if {$gcell > 0} {
    break
  }
}
if {$gcell == 0} {
  error "report_cuts: $odb holds no global-route guides"
}

# Find the strip above the partitions and the macro boxes
set strip_bottom [$core yMin]
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq "drx_line"} {
    set strip_bottom [expr {max($strip_bottom, [$box yMax])}]
  } else {
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Layer directions and the share of tracks the router may use
set adjustment [dict create Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.15]
if {[info exists ::env(LAYER_ADJUSTMENTS)]} {
  set adjustment [dict create {*}$::env(LAYER_ADJUSTMENTS)]
}
set horizontal {}
set vertical {}
foreach name [dict keys $adjustment] {
  set layer [$tech findLayer $name]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lappend horizontal $name
  } else {
    lappend vertical $name
  }
}
set pitch [expr {round(0.42 * $dbu)}]
set x_pitch [expr {round(0.48 * $dbu)}]

# Cuts on gcell boundaries: vertical ones every CUT_STEP um, horizontal
# ones at the strip's foot and through it
set columns {}
for {set x [expr {[$core xMin] + round($step * $dbu)}]} {$x < [$core xMax]} {set x [expr {$x + round($step * $dbu)}]} {
  lappend columns [expr {int(round(double($x) / $gcell))}]
}
set rows {}
for {set y [expr {$strip_bottom + $gcell}]} {$y < [$core yMax]} {set y [expr {$y + round($::env(CUT_STEP_Y) * $dbu)}]} {
  lappend rows [expr {int(round(double($y) / $gcell))}]
}
set strip_row [expr {int(floor(double($strip_bottom) / $gcell))}]

# Mark each net's gcells on each layer, and count the pairs across each cut
puts "report_cuts: counting crossings in $odb"
set tracks_x [dict create]
set nets_x [dict create]
set tracks_y [dict create]
set nets_y [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set cells [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set name [[$guide getLayer] getName]
    for {set gx [expr {[$box xMin] / $gcell}]} {$gx < [$box xMax] / $gcell} {incr gx} {
      for {set gy [expr {[$box yMin] / $gcell}]} {$gy < [$box yMax] / $gcell} {incr gy} {
        dict set cells "$name,$gx,$gy" 1
      }
    }
  }
  foreach column $columns {
    set crossed 0
    foreach name $horizontal {
      foreach key [dict keys $cells "$name,[expr {$column - 1}],*"] {
        set gy [lindex [split $key ,] 2]
        if {$gy >= $strip_row && [dict exists $cells "$name,$column,$gy"]} {
          dict incr tracks_x $column
          set crossed 1
        }
      }
    }
    if {$crossed} {
      dict incr nets_x $column
    }
  }
  foreach row $rows {
    set crossed 0
    foreach name $vertical {
      foreach key [dict keys $cells "$name,*,[expr {$row - 1}]"] {
        set gx [lindex [split $key ,] 1]
        if {[dict exists $cells "$name,$gx,$row"]} {
          dict incr tracks_y $row
          set crossed 1
        }
      }
    }
    if {$crossed} {
      dict incr nets_y $row
    }
  }
}

# Tracks that a cut offers: a layer's tracks at its pitch, less its
# adjustment, and none of the lower layers over a macro
proc covered {boxes low high along cut axis} {
  set length 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$axis eq "x"} {
      if {$cut <= $x0 || $cut >= $x1} {
        continue
      }
      set length [expr {$length + max(0, min($high, $y1) - max($low, $y0))}]
    } else {
      if {$cut <= $y0 || $cut >= $y1} {
        continue
      }
      set length [expr {$length + max(0, min($high, $x1) - max($low, $x0))}]
    }
  }
  return $length
}
set report [open $out w]
puts $report [format "%-10s %10s %8s %8s %10s %7s" cut at_um nets tracks capacity usage]
foreach column $columns {
  set x [expr {$column * $gcell}]
  set height [expr {[$core yMax] - $strip_bottom}]
  set blocked [covered $macro_boxes $strip_bottom [$core yMax] 0 $x x]
  set capacity 0.0
  foreach name $horizontal {
    set open [expr {$name eq "Metal5" ? $height : $height - $blocked}]
    set capacity [expr {$capacity + $open / double($pitch) * (1.0 - [dict get $adjustment $name])}]
  }
  set tracks [expr {[dict exists $tracks_x $column] ? [dict get $tracks_x $column] : 0}]
  set nets [expr {[dict exists $nets_x $column] ? [dict get $nets_x $column] : 0}]
  puts $report [format "%-10s %10.1f %8d %8d %10.0f %6.0f%%" vertical [expr {$x / double($dbu)}] $nets $tracks $capacity \
    [expr {100.0 * $tracks / $capacity}]]
}
foreach row $rows {
  set y [expr {$row * $gcell}]
  set width [expr {[$core xMax] - [$core xMin]}]
  set blocked [covered $macro_boxes [$core xMin] [$core xMax] 0 $y y]
  set capacity 0.0
  foreach name $vertical {
    set open [expr {$name eq "Metal5" ? $width : $width - $blocked}]
    set capacity [expr {$capacity + $open / double($x_pitch) * (1.0 - [dict get $adjustment $name])}]
  }
  set tracks [expr {[dict exists $tracks_y $row] ? [dict get $tracks_y $row] : 0}]
  set nets [expr {[dict exists $nets_y $row] ? [dict get $nets_y $row] : 0}]
  puts $report [format "%-10s %10.1f %8d %8d %10.0f %6.0f%%" horizontal [expr {$y / double($dbu)}] $nets $tracks $capacity \
    [expr {100.0 * $tracks / $capacity}]]
}
close $report
puts "report_cuts: wrote $out"
