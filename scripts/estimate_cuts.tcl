# Estimate of the routing demand across the cuts of the top strip, for an
# arrangement that has not been laid out
#
# Reads a placed top database (the reference placement) and a candidate's
# floorplan (CANDIDATE, a Tcl file, see tests/cases/estimate_cuts), moves the
# partitions and memories to the candidate's places and orientations, and
# counts for each cut the nets whose bounding box spans it:
#  - a pin of a memory or partition moves with its macro,
#  - the placed logic follows its connections: each cell moves by the mean
#    move of its nets, with its reference place as an anchor (see below),
#    and in y keeps its share of the strip's height.
# The nets across a cut are then scaled by the ratio that the reference
# run's global-route census (CENSUS, the output of scripts/report_cuts.tcl)
# bears to the same count on the reference placement, cut by cut. The
# tracks a cut keeps are counted as scripts/report_cuts.tcl counts them.
#
# Environment: ODB (reference placement), CENSUS (its census), CANDIDATE,
# OUT, CUTS_X (um, cuts through the strip), CUTS_Y (um above the strip's foot);
# LIST_CUT (um, optional) lists the nets that newly span that vertical cut.

foreach var {ODB CENSUS CANDIDATE OUT CUTS_X CUTS_Y} {
  if {![info exists ::env($var)]} {
    error "estimate_cuts: $var is not set"
  }
}
foreach file [list $::env(ODB) $::env(CENSUS) $::env(CANDIDATE)] {
  if {![file readable $file]} {
    error "estimate_cuts: cannot read $file"
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set ref_top [expr {[$core yMax] / double($dbu)}]

# The candidate: core top, and the place of each macro as
#   place NAME X Y ORIENT   (lower-left corner of the placed box, um)
# Macros that it does not name keep their reference place, shifted with the
# core top when they stood against it.
set candidate_top $ref_top
set places [dict create]
proc core_top {value} {
  set ::candidate_top $value
}
proc place {name x y orient} {
  if {$orient ni {R0 MX MY R180}} {
    error "estimate_cuts: orientation $orient of $name is not handled"
  }
  dict set ::places $name [list $x $y $orient]
}
source $::env(CANDIDATE)
dict for {name value} $places {
  if {[$block findInst $name] eq "NULL"} {
    error "estimate_cuts: the candidate places $name, which the database lacks"
  }
}

# Reference strip
set strip_bottom 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "drx_line"} {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set ref_height [expr {$ref_top - $strip_bottom}]
set new_height [expr {$candidate_top - $strip_bottom}]

# Orientation codes of the database and what they do to a master's point
proc orient_code {orient} {
  return [dict get {R0 R0 MX MX MY MY R180 R180 N R0 FS MX FN MY S R180} $orient]
}
proc transform {px py w h orient} {
  switch -- $orient {
    R0 {return [list $px $py]}
    MX {return [list $px [expr {$h - $py}]]}
    MY {return [list [expr {$w - $px}] $py]}
    R180 {return [list [expr {$w - $px}] [expr {$h - $py}]]}
  }
}

# Reference and candidate place of every macro, and each macro's box
set macro_ref [dict create]
set macro_new [dict create]
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set x [expr {[$box xMin] / double($dbu)}]
  set y [expr {[$box yMin] / double($dbu)}]
  set w [expr {[$master getWidth] / double($dbu)}]
  set h [expr {[$master getHeight] / double($dbu)}]
  set orient [orient_code [$inst getOrient]]
  dict set macro_ref $name [list $x $y $orient $w $h]
  if {[dict exists $places $name]} {
    lassign [dict get $places $name] nx ny norient
  } else {
    set nx $x
    set ny $y
    set norient $orient
    if {$y + $h > $ref_top - 1.0} {
      set ny [expr {$y + $candidate_top - $ref_top}]
    }
  }
  dict set macro_new $name [list $nx $ny $norient $w $h]
  if {[$master getName] ne "drx_line"} {
    lappend boxes [list $nx $ny [expr {$nx + $w}] [expr {$ny + $h}]]
  }
}

# Place of an iterm on a macro: centre of its first pin shape
proc macro_pin {iterm which} {
  set inst [$iterm getInst]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  lassign [dict get [set ::$which] [$inst getName]] x y orient w h
  set px {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set px [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
      set py [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
      break
    }
    break
  }
  if {$px eq {}} {
    return {}
  }
  lassign [transform $px $py $w $h $orient] tx ty
  return [list [expr {$x + $tx}] [expr {$y + $ty}]]
}

# A cell's place in the candidate. Each macro pin moves with its macro. The
# placed logic follows its connections: a cell's move is the mean of its
# nets' moves, each net's move being the mean over its pins, with the cell's
# reference place counted as ANCHOR of a net that does not move, over
# ITERATIONS rounds. Nets of more than 16 pins (resets, selects, enables)
# carry no move. The defaults (0.1 and 60) gave the smallest error against
# the measured census of runs C1 and C2 among anchors of 1, 0.3, 0.1 and
# 0.03 (arrangement record); the placer still moved whole units that the
# estimate keeps, so it is a screen, and global route judges. In y, a cell that does not move keeps its share of
# the strip's height.
proc stretch {y} {
  if {$y <= $::strip_bottom} {
    return $y
  }
  return [expr {$::strip_bottom + ($y - $::strip_bottom) * $::new_height / $::ref_height}]
}
set iterations [expr {[info exists ::env(ITERATIONS)] ? $::env(ITERATIONS) : 60}]
set anchor [expr {[info exists ::env(ANCHOR)] ? $::env(ANCHOR) : 0.1}]
set cell_ref [dict create]
set cell_ids {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  dict set cell_ref $name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set move_x($name) 0.0
  set move_y($name) 0.0
  set degree($name) 0
  lappend cell_ids $name
}
# Nets that carry a move: their cells, and the summed move of their macro pins
set moving_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] > 16 || [llength $iterms] < 2} {
    continue
  }
  set cells {}
  set fixed_x 0.0
  set fixed_y 0.0
  set pins 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set from [macro_pin $iterm macro_ref]
      set to [macro_pin $iterm macro_new]
      if {$from ne {} && $to ne {}} {
        set fixed_x [expr {$fixed_x + [lindex $to 0] - [lindex $from 0]}]
        set fixed_y [expr {$fixed_y + [lindex $to 1] - [lindex $from 1]}]
      }
      incr pins
    } else {
      lappend cells [$inst getName]
    }
  }
  incr pins [llength [$net getBTerms]]
  if {[llength $cells] == 0} {
    continue
  }
  foreach cell $cells {
    incr degree($cell)
  }
  lappend moving_nets [list $cells $fixed_x $fixed_y [expr {$pins + [llength $cells]}]]
}
for {set round 0} {$round < $iterations} {incr round} {
  foreach cell $cell_ids {
    set sum_x($cell) 0.0
    set sum_y($cell) 0.0
  }
  foreach entry $moving_nets {
    lassign $entry cells fixed_x fixed_y size
    set mean_x $fixed_x
    set mean_y $fixed_y
    foreach cell $cells {
      set mean_x [expr {$mean_x + $move_x($cell)}]
      set mean_y [expr {$mean_y + $move_y($cell)}]
    }
    set mean_x [expr {$mean_x / $size}]
    set mean_y [expr {$mean_y / $size}]
    foreach cell $cells {
      set sum_x($cell) [expr {$sum_x($cell) + $mean_x}]
      set sum_y($cell) [expr {$sum_y($cell) + $mean_y}]
    }
  }
  foreach cell $cell_ids {
    set move_x($cell) [expr {$sum_x($cell) / ($degree($cell) + $anchor)}]
    set move_y($cell) [expr {$sum_y($cell) / ($degree($cell) + $anchor)}]
  }
}
set cell_new [dict create]
set core_bottom_um [expr {[$core yMin] / double($dbu)}]
foreach cell $cell_ids {
  lassign [dict get $cell_ref $cell] x y
  set nx [expr {min(max($x + $move_x($cell), $core_left), $core_right)}]
  set ny [expr {min(max([stretch $y] + $move_y($cell), $core_bottom_um), $candidate_top)}]
  dict set cell_new $cell [list $nx $ny]
}

# Bounding boxes of every signal net, at the reference and the candidate
proc net_box {net which} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set point [macro_pin $iterm [expr {$which eq "ref" ? "macro_ref" : "macro_new"}]]
    } else {
      set point [dict get [expr {$which eq "ref" ? $::cell_ref : $::cell_new}] [$inst getName]]
    }
    if {$point ne {}} {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set bx [expr {([$shape xMin] + [$shape xMax]) / 2.0 / [[$net getBlock] getDbUnitsPerMicron]}]
        set by [expr {([$shape yMin] + [$shape yMax]) / 2.0 / [[$net getBlock] getDbUnitsPerMicron]}]
        if {$which ne "ref" && $by > $::strip_bottom} {
          set by [stretch $by]
        }
        lappend xs $bx
        lappend ys $by
        break
      }
      break
    }
  }
  if {[llength $xs] < 2} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

set cuts_x $::env(CUTS_X)
set cuts_y $::env(CUTS_Y)
foreach which {ref new} {
  foreach cut $cuts_x {
    dict set count_x $which $cut 0
  }
  foreach cut $cuts_y {
    dict set count_y $which $cut 0
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  if {[info exists ::env(LIST_CUT)]} {
    set spans {}
    foreach which {ref new} {
      set box [net_box $net $which]
      lappend spans [expr {$box ne {} && [lindex $box 0] < $::env(LIST_CUT) && [lindex $box 2] > $::env(LIST_CUT)}]
    }
    if {$spans eq {0 1}} {
      puts "estimate_cuts: newly across [$net getName] [net_box $net ref] [net_box $net new]"
    }
  }
  foreach which {ref new} {
    set box [net_box $net $which]
    if {$box eq {}} {
      continue
    }
    lassign $box x0 y0 x1 y1
    if {$y1 < $strip_bottom} {
      continue
    }
    foreach cut $cuts_x {
      if {$x0 < $cut && $x1 > $cut} {
        dict set count_x $which $cut [expr {[dict get $count_x $which $cut] + 1}]
      }
    }
    foreach cut $cuts_y {
      set y [expr {$strip_bottom + ($which eq "ref" ? $cut * $ref_height / $ref_height : $cut)}]
      if {$which eq "ref"} {
        set y [expr {$strip_bottom + $cut}]
      } else {
        set y [expr {$strip_bottom + $cut * $new_height / $ref_height}]
      }
      if {$y0 < $y && $y1 > $y} {
        dict set count_y $which $cut [expr {[dict get $count_y $which $cut] + 1}]
      }
    }
  }
}

# The reference census: nets per cut, read from its table
set census_x [dict create]
set census_y [dict create]
set census [open $::env(CENSUS)]
while {[gets $census line] >= 0} {
  if {[regexp {^(vertical|horizontal)\s+([0-9.]+)\s+([0-9]+)\s} $line -> kind at nets]} {
    if {$kind eq "vertical"} {
      dict set census_x $at $nets
    } else {
      dict set census_y [expr {$at - $strip_bottom}] $nets
    }
  }
}
close $census
proc census_at {table cut} {
  dict for {at nets} $table {
    if {abs($at - $cut) < 3.0} {
      return $nets
    }
  }
  error "estimate_cuts: the census has no cut at $cut"
}

# Tracks that a cut keeps at the candidate's height, as the census counts them
set adjustment [dict create Metal3 0.3 Metal5 0.15 Metal2 0.65 Metal4 0.15]
proc covered {boxes low high cut axis} {
  set length 0.0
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

set report [open $::env(OUT) w]
puts $report "# Estimated nets across the cuts of the strip"
puts $report "# reference placement $::env(ODB), census $::env(CENSUS), candidate $::env(CANDIDATE)"
puts $report [format "# strip %.2f um high (reference %.2f um)" $new_height $ref_height]
puts $report [format "%-10s %8s %8s %8s %8s %8s %7s" cut at_um census bbox_ref bbox_new estimate tracks usage]
foreach cut $cuts_x {
  set measured [census_at $census_x $cut]
  set ref [dict get $count_x ref $cut]
  set new [dict get $count_x new $cut]
  set estimate [expr {$ref > 0 ? round(double($measured) * $new / $ref) : $new}]
  set blocked [covered $boxes $strip_bottom $candidate_top $cut x]
  set tracks 0.0
  foreach name {Metal3 Metal5} {
    set open [expr {$name eq "Metal5" ? $new_height : $new_height - $blocked}]
    set tracks [expr {$tracks + $open / 0.42 * (1.0 - [dict get $adjustment $name])}]
  }
  puts $report [format "%-10s %8.1f %8d %8d %8d %8d %7.0f %6.0f%%" vertical $cut $measured $ref $new $estimate $tracks \
    [expr {100.0 * $estimate / $tracks}]]
}
foreach cut $cuts_y {
  set measured [census_at $census_y $cut]
  set ref [dict get $count_y ref $cut]
  set new [dict get $count_y new $cut]
  set estimate [expr {$ref > 0 ? round(double($measured) * $new / $ref) : $new}]
  set y [expr {$strip_bottom + $cut * $new_height / $ref_height}]
  set blocked [covered $boxes $core_left $core_right $y y]
  set tracks 0.0
  foreach name {Metal2 Metal4} {
    set tracks [expr {$tracks + ($core_right - $core_left - $blocked) / 0.48 * (1.0 - [dict get $adjustment $name])}]
  }
  puts $report [format "%-10s %8.1f %8d %8d %8d %8d %7.0f %6.0f%%" horizontal [expr {$y}] $measured $ref $new $estimate $tracks \
    [expr {100.0 * $estimate / $tracks}]]
}
close $report
puts "estimate_cuts: wrote $::env(OUT)"
