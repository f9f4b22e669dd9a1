# Crossing registers beside their synchronizers

# Each first synchronizer stage that CROSSING_FIRST_STAGES names gets its
# launch register beside it. The pairs of one pattern are stacked a row
# apart where the first placement put those stages, and all of them stay
# fixed through global placement. Left free, the launch registers of the
# Gray write pointer sat anywhere along their wires to the stages, because
# the crossing's bound gives the timing-driven placer no pull, and the
# pointer's bits arrived up to 0.6 ns apart.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give the register that drives a pin, through buffers and inverters only
proc crossing_launch {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      return $inst
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]
set taken {}
set patterns [expr {[info exists ::env(CROSSING_FIRST_STAGES)] ? $::env(CROSSING_FIRST_STAGES) : {}}]
foreach pattern $patterns {

  # Pair each first stage with its launch register
  set pairs {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name]} {
      continue
    }
    set launch [crossing_launch [$inst findITerm D]]
    if {$launch eq "NULL"} {
      error "crossing_registers: no launch register drives $name"
    }
    lappend pairs [list $launch $inst]
  }
  if {$pairs eq {}} {
    error "crossing_registers: no first stage matches $pattern"
  }

  # Find the middle of the stages as the first placement left them
  set xs {}
  set ys {}
  foreach pair $pairs {
    lassign [[lindex $pair 1] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set middle_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set middle_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  # Stack the pairs on the rows round that point, launch west of its stage
  set first_row [expr {int(round(double($middle_y - [$core yMin]) / $row_height)) - [llength $pairs] / 2}]
  set index 0
  foreach pair [lsort -command {apply {{a b} {string compare [[lindex $a 1] getName] [[lindex $b 1] getName]}}} $pairs] {
    lassign $pair launch stage
    set y [expr {[$core yMin] + ($first_row + $index) * $row_height}]
    set row ""
    foreach candidate $rows {
      set box [$candidate getBBox]
      if {[$box yMin] == $y && [$box xMin] <= $middle_x && [$box xMax] >= $middle_x} {
        set row $candidate
      }
    }
    if {$row eq ""} {
      error "crossing_registers: no row at [expr {$y / double($dbu)}] um for [$stage getName]"
    }
    set width [expr {[[$launch getMaster] getWidth] + [[$stage getMaster] getWidth]}]
    set x [expr {$middle_x - $width / 2}]
    set x [expr {[$core xMin] + int(round(double($x - [$core xMin]) / $site_width)) * $site_width}]

    # Step past a pair that an earlier pattern put on this row
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        lassign $span start end
        if {$x < $end && $x + $width > $start} {
          set x $end
        }
      }
    }
    dict lappend taken $y [list $x [expr {$x + $width}]]
    foreach cell [list $launch $stage] {
      $cell setOrient [$row getOrient]
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
      incr x [[$cell getMaster] getWidth]
    }
    incr index
  }
  puts "crossing_registers: [llength $pairs] launch registers held beside their first stages at\
    ([format %.1f [expr {$middle_x / double($dbu)}]], [format %.1f [expr {$middle_y / double($dbu)}]]) um"
}
