# Supply straps in the gaps between partitions

# The core grid's TopMetal1 straps stop at each partition, so the TopMetal2
# straps over the partitions join the strip's grid only where a strap of the
# same net happens to fall into a gap. Put one strap of each supply into
# every gap that lacks it, with its TopMetal2 vias.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set width [expr {round(3.28 * $dbu)}]
set keep [expr {round(2.0 * $dbu)}]
set step [expr {round(0.04 * $dbu)}]

# Find the via between a TopMetal1 and a TopMetal2 strap
set strap_via ""
foreach via [$block getVias] {
  if {[$via getBottomLayer] eq $top_metal1 && [$via getTopLayer] eq $top_metal2} {
    set box [$via getBBox]
    if {[$box getDX] == $width} {
      set strap_via $via
    }
  }
}
if {$strap_via eq ""} {
  error "pdn_gap_straps: no TopMetal1 to TopMetal2 via of the strap width"
}

# Find the gaps between neighbouring partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "drx_line"} {
    lappend partitions [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set gaps {}
for {set index 1} {$index < [llength $partitions]} {incr index} {
  lappend gaps [list [lindex $partitions [expr {$index - 1}] 1] [lindex $partitions $index 0]]
}

# Collect the supply shapes on both thick layers
set shapes {}
set rows {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[$box getTechLayer] eq $top_metal1} {
        lappend shapes [list $net_name [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      } elseif {[$box getTechLayer] eq $top_metal2} {
        lappend rows [list $net_name [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}

# Add the missing straps
set added 0
foreach gap $gaps {
  lassign $gap gap_left gap_right
  foreach net_name {VDD VSS} {
    set net_rows [lsearch -all -inline -index 0 $rows $net_name]
    set bottom [tcl::mathfunc::min {*}[lmap row $net_rows {lindex $row 3}]]
    set top [tcl::mathfunc::max {*}[lmap row $net_rows {lindex $row 4}]]

    # Skip a gap that already holds a full-height strap of this net
    set present 0
    foreach shape $shapes {
      lassign $shape name left right low high
      if {$name eq $net_name && $left >= $gap_left && $right <= $gap_right && $low <= $bottom + $keep} {
        set present 1
      }
    }
    if {$present} {
      continue
    }

    # Take the first place clear of every other strap in the gap
    set place ""
    for {set x [expr {$gap_left + $keep}]} {$x + $width + $keep <= $gap_right} {incr x $step} {
      set clear 1
      foreach shape $shapes {
        lassign $shape name left right
        if {$x < $right + $keep && $x + $width + $keep > $left} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set place $x
        break
      }
    }
    if {$place eq ""} {
      error "pdn_gap_straps: no room for a $net_name strap between [expr {$gap_left / double($dbu)}] and [expr {$gap_right / double($dbu)}] um"
    }

    # Draw the strap and its vias to every TopMetal2 strap of the net
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    odb::dbSBox_create $swire $top_metal1 $place $bottom [expr {$place + $width}] $top STRIPE
    set center [expr {$place + $width / 2}]
    foreach row $net_rows {
      lassign $row name left right low high
      if {$left <= $place && $right >= $place + $width} {
        odb::dbSBox_create $swire $strap_via $center [expr {($low + $high) / 2}] STRIPE
      }
    }
    lappend shapes [list $net_name $place [expr {$place + $width}] $bottom $top]
    incr added
    puts "pdn_gap_straps: $net_name strap at [expr {$place / double($dbu)}] um"
  }
}
puts "pdn_gap_straps: $added straps added"
