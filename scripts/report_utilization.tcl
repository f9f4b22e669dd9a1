# Utilization and plain channels of one level

set report_name report_utilization
set level $::env(LEVEL)
set out $::env(OUT)
set channel_limit $::env(MAX_CHANNEL)
file mkdir $out

proc say {text} {
  puts "$::report_name: $text"
}

proc refuse {text} {
  say "ERROR $text"
  exit 2
}

# Read the target and halo from the flow's settings
foreach path [list $::env(DEF) $::env(CONFIG) {*}$::env(LEFS)] {
  if {![file readable $path] || [file size $path] == 0} {
    refuse "missing input $path"
  }
}
set settings {}
set config [open $::env(CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*:?=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
foreach name {UTILIZATION_TARGET MACRO_PLACE_HALO CORE_AREA OUTLINE_SOURCE} {
  if {![dict exists $settings $name]} {
    refuse "$::env(CONFIG) sets no $name"
  }
}
set target [dict get $settings UTILIZATION_TARGET]
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y

# Read the open items, whose rows utilization_LEVEL turn a miss open
set open_items {}
if {[info exists ::env(PENDING)]} {
  if {![file readable $::env(PENDING)]} {
    refuse "cannot read $::env(PENDING)"
  }
  set listing [open $::env(PENDING)]
  foreach line [split [read $listing] \n] {
    if {[regexp {^(utilization_\S+)\s+(\S.*)$} $line -> key reason]} {
      dict set open_items $key $reason
    }
  }
  close $listing
}

# Load the layout
foreach lef $::env(LEFS) {
  if {[catch {read_lef $lef} message]} {
    refuse "cannot read $lef: $message"
  }
}
if {[catch {read_def $::env(DEF)} message]} {
  refuse "cannot read $::env(DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  refuse "$::env(DEF) holds no $level"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Take the core from the floorplan, since a DEF holds only its rows
set core_box [lmap value [dict get $settings CORE_AREA] { expr {round($value * $dbu)} }]
lassign $core_box cx0 cy0 cx1 cy1
set die [$block getDieArea]
if {$cx0 < [$die xMin] || $cy0 < [$die yMin] || $cx1 > [$die xMax] || $cy1 > [$die yMax]} {
  refuse "the core of $::env(CONFIG) lies outside the die of $::env(DEF)"
}
say [format "%s from %s, core %.2f x %.2f um" $level $::env(DEF) [expr {($cx1 - $cx0) / $dbu}] [expr {($cy1 - $cy0) / $dbu}]]
say "outline set from [dict get $settings OUTLINE_SOURCE]"

# Sum the standard cells, leaving out fill and taps
set cell_area 0.0
set cells 0
set left_out 0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend blocks [list [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    continue
  }
  if {[$master isFiller] || [string match *WELLTAP* [$master getType]] || [string match ENDCAP* [$master getType]]} {
    incr left_out
    continue
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    refuse "[$inst getName] is not placed"
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}
say "$cells cells of [format %.0f $cell_area] um2, $left_out fill and tap cells left out, [llength $blocks] hard blocks"

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Find the gaps between facing blocks and between a block and the core edge
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc clear_gap {gap ends} {
  foreach entry $::blocks {
    lassign $entry name box
    if {$name ni $ends && [overlaps $gap $box]} {
      return 0
    }
  }
  return 1
}
set gaps {}
foreach first $blocks {
  lassign $first first_name first_box
  lassign $first_box ax0 ay0 ax1 ay1
  foreach second $blocks {
    lassign $second second_name second_box
    lassign $second_box bx0 by0 bx1 by1
    if {$ax1 < $bx0 && max($ay0, $by0) < min($ay1, $by1)} {
      lappend gaps [list "$first_name | $second_name" [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]]
    }
    if {$ay1 < $by0 && max($ax0, $bx0) < min($ax1, $bx1)} {
      lappend gaps [list "$first_name / $second_name" [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]]
    }
  }
  if {$ax0 > $cx0} {
    lappend gaps [list "west edge | $first_name" [list $cx0 $ay0 $ax0 $ay1]]
  }
  if {$ax1 < $cx1} {
    lappend gaps [list "$first_name | east edge" [list $ax1 $ay0 $cx1 $ay1]]
  }
  if {$ay0 > $cy0} {
    lappend gaps [list "south edge / $first_name" [list $ax0 $cy0 $ax1 $ay0]]
  }
  if {$ay1 < $cy1} {
    lappend gaps [list "$first_name / north edge" [list $ax0 $ay1 $ax1 $cy1]]
  }
}

# Keep the plain channels, the clear gaps that no row crosses
set channels {}
set widest 0.0
foreach gap $gaps {
  lassign $gap name box
  set ends [split [string map [list " | " \n " / " \n] $name] \n]
  if {![clear_gap $box $ends]} continue
  set placeable 0
  foreach row $rows {
    if {[overlaps $box $row]} {
      set placeable 1
      break
    }
  }
  if {$placeable} continue
  lassign $box x0 y0 x1 y1
  set width [expr {([string first " | " $name] >= 0 ? $x1 - $x0 : $y1 - $y0) / $dbu}]
  lappend channels [list $name $box $width]
  set widest [expr {max($widest, $width)}]
}

# Measure the union of blocked areas inside the core
proc union_area {boxes clip} {
  lassign $clip cx0 cy0 cx1 cy1
  set clipped {}
  set xs [list $cx0 $cx1]
  set ys [list $cy0 $cy1]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $cx0)}]
    set y0 [expr {max($y0, $cy0)}]
    set x1 [expr {min($x1, $cx1)}]
    set y1 [expr {min($y1, $cy1)}]
    if {$x0 >= $x1 || $y0 >= $y1} continue
    lappend clipped [list $x0 $y0 $x1 $y1]
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
      foreach box $clipped {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
          set area [expr {$area + double($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}
set halo_dx [expr {round($halo_x * $dbu)}]
set halo_dy [expr {round($halo_y * $dbu)}]
set blocked {}
foreach entry $blocks {
  lassign [lindex $entry 1] x0 y0 x1 y1
  lappend blocked [list [expr {$x0 - $halo_dx}] [expr {$y0 - $halo_dy}] [expr {$x1 + $halo_dx}] [expr {$y1 + $halo_dy}]]
}
foreach channel $channels {
  lappend blocked [lindex $channel 1]
}
set core_area [expr {double($cx1 - $cx0) * ($cy1 - $cy0) / $dbu / $dbu}]
set placeable [expr {$core_area - [union_area $blocked $core_box] / $dbu / $dbu}]
if {$placeable <= 0} {
  refuse "no placeable area is left in the core"
}
set rows_area 0.0
foreach row $rows {
  lassign $row x0 y0 x1 y1
  set rows_area [expr {$rows_area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
}
set utilization [expr {100.0 * $cell_area / $placeable}]

# Print and write the table
set failures 0
set table [open $out/utilization_$level.txt w]
set lines [list [format "%-10s %12s %14s %12s %11s %7s  %s" level "cells (um2)" "placeable (um2)" "rows (um2)" utilization target verdict]]
set key utilization_$level
if {abs($utilization - $target) <= 5.0} {
  set verdict pass
} elseif {[dict exists $open_items $key]} {
  set verdict open
  say [format "open: utilization %.1f%%, target %s%% within 5 points, listed as %s (%s)" \
    $utilization $target $key [dict get $open_items $key]]
} else {
  set verdict FAIL
  incr failures
  say [format "FAIL utilization %.1f%%, target %s%% within 5 points, and the pending list has no %s" \
    $utilization $target $key]
}
lappend lines [format "%-10s %12.0f %14.0f %12.0f %10.1f%% %6s%%  %s" \
  $level $cell_area $placeable $rows_area $utilization $target $verdict]
lappend lines "" [format "%-64s %10s  %s" "plain channel" "width (um)" verdict]
foreach channel [lsort -real -decreasing -index 2 $channels] {
  lassign $channel name box width
  set verdict [expr {$width > $channel_limit ? "FAIL" : "pass"}]
  if {$verdict eq "FAIL"} {
    incr failures
    say [format "FAIL channel %s is %.2f um wide, over %s um" $name $width $channel_limit]
  }
  lappend lines [format "%-64s %10.2f  %s" $name $width $verdict]
}
if {![llength $channels]} {
  lappend lines "(none)"
}
foreach line $lines {
  puts $line
  puts $table $line
}
close $table
if {$failures > 0} {
  say "$level misses $failures limits"
  exit 1
}
say [format "%s at %.1f%% of %s%%, widest plain channel %.2f um of %s" $level $utilization $target $widest $channel_limit]
