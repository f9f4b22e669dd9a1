# Partitions and macro rows of the top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set row_height 3.78
set site_width 0.48

# Snap a coordinate down to a grid from an origin
proc snap {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# Take the macros in name order, so a prefix picks them one at a time
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
proc take {prefix} {
  upvar 1 macros macros
  foreach inst $macros {
    if {[string first $prefix [$inst getName]] == 0} {
      set macros [lsearch -all -inline -not -exact $macros $inst]
      return $inst
    }
  }
  error "macros_top: no macro left under $prefix"
}
proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
proc put {inst x y orient} {
  puts "macros_top: [$inst getName] at ($x, $y) $orient"
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Line up the partitions along the south edge. TOP_LINE_ORIENTS gives each
# partition's orientation, R0 or MY (mirrored about its vertical axis, which
# takes its north pin cluster to the other side).
set line_x {}
set line_orients [expr {[info exists ::env(TOP_LINE_ORIENTS)] ? $::env(TOP_LINE_ORIENTS) : {R0 R0 R0 R0}}]
for {set index 0} {$index < 4} {incr index} {
  set x [expr {$::env(TOP_LINE_X) + $index * $::env(TOP_LINE_PITCH)}]
  set orient [lindex $line_orients $index]
  if {$orient ni {R0 MY}} {
    error "macros_top: partition $index cannot stand in $orient"
  }
  put [take u_line$index] $x $::env(TOP_LINE_Y) $orient
  lappend line_x $x
}
lassign [size_of [$block findInst u_line0]] line_width line_height
set strip_bottom [expr {$::env(TOP_LINE_Y) + $line_height}]

# Spread the north row over the core's width, pins facing south
# Prefixes joined by + stand side by side as one group, TOP_PAIR_GAP apart
# and on the site grid, so that the group shares its halo.
set groups {}
set north_width 0.0
set north_height 0.0
foreach entry $::env(TOP_NORTH_ROW) {
  set members {}
  set offsets {}
  set width 0.0
  foreach prefix [split $entry +] {
    if {[llength $members] > 0} {
      set width [expr {ceil(($width + $::env(TOP_PAIR_GAP)) / $site_width - 1e-6) * $site_width}]
    }
    set inst [take $prefix]
    lappend members $inst
    lappend offsets $width
    lassign [size_of $inst] macro_width macro_height
    set width [expr {$width + $macro_width}]
    set north_height [expr {max($north_height, $macro_height)}]
  }
  lappend groups [list $members $offsets $width]
  set north_width [expr {$north_width + $width}]
}
set space [expr {($core_right - $core_left - $north_width) / ([llength $groups] - 1)}]
set x $core_left
set north_top [expr {$core_top - $::env(TOP_NORTH_CHANNEL)}]
set north_bottom [snap [expr {$north_top - $north_height}] $core_bottom $row_height]
foreach group $groups {
  lassign $group members offsets width
  set start [snap $x 0 $site_width]
  foreach inst $members offset $offsets {
    put $inst [format %.3f [expr {$start + $offset}]] $north_bottom R0
  }
  set x [expr {$x + $width + $space}]
}

# Find the partition's north pin cluster, its clock pin left out, as
# offsets from the partition's origin
proc pin_cluster {master} {
  set dbu [[$master getLib] getDbUnitsPerMicron]
  set height [$master getHeight]
  set low {}
  set high {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "core_clk"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMax] < $height} {
          continue
        }
        set low [expr {$low eq {} ? [$box xMin] : min($low, [$box xMin])}]
        set high [expr {$high eq {} ? [$box xMax] : max($high, [$box xMax])}]
      }
    }
  }
  if {$low eq {}} {
    error "macros_top: no north pins on [$master getName]"
  }
  return [list [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}
lassign [pin_cluster [[$block findInst u_line0] getMaster]] cluster_low cluster_high
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Facing rows: the tone memories face the band from below, pins north,
# and leave each partition's pin cluster open with a margin on both sides
if {$::env(TOP_ARRANGEMENT) eq "facing"} {
  set south_y [snap [expr {$strip_bottom + $::env(TOP_SOUTH_CHANNEL) + $row_height - 1e-6}] $core_bottom $row_height]
  set margin $::env(TOP_GAP_MARGIN)
  set slots {}
  set from $core_left
  foreach x $line_x orient $line_orients {
    if {$orient eq "MY"} {
      set low [expr {$line_width - $cluster_high}]
      set high [expr {$line_width - $cluster_low}]
    } else {
      set low $cluster_low
      set high $cluster_high
    }
    lappend slots [list $from [expr {$x + $low - $margin}]]
    set from [expr {$x + $high + $margin}]
  }
  lappend slots [list $from $core_right]
  set aligns [expr {[info exists ::env(TOP_SOUTH_ALIGN)] ? $::env(TOP_SOUTH_ALIGN) : {}}]
  foreach prefix $::env(TOP_SOUTH_ROW) align $aligns {
    set inst [take $prefix]
    set width [lindex [size_of $inst] 0]
    while {[llength $slots] > 0} {
      set slots [lassign $slots slot]
      lassign $slot from to
      if {$to - $from >= $width} {
        break
      }
      puts "macros_top: slot $from to $to left open"
      set from {}
    }
    if {$from eq {}} {
      error "macros_top: no slot left for [$inst getName]"
    }
    switch -- $align {
      west {set x [expr {$from + $halo_x}]}
      east {set x [expr {$to - $halo_x - $width}]}
      default {set x [expr {($from + $to - $width) / 2.0}]}
    }
    put $inst [snap $x 0 $site_width] $south_y MX
  }

# Stacked rows: the tone memories stand under the FFT row, pins south into
# the band above the partitions, with a pin channel between the two rows.
# TOP_TONE_SPACES gives the space west of each memory, so that the gaps
# fall under the bank pairs and under the north ports.
} elseif {$::env(TOP_ARRANGEMENT) eq "stacked"} {
  set tone_top [expr {$north_bottom - 2 * $halo_y - $::env(TOP_PIN_CHANNEL)}]
  set x $core_left
  foreach prefix $::env(TOP_SOUTH_ROW) space $::env(TOP_TONE_SPACES) {
    set inst [take $prefix]
    lassign [size_of $inst] width height
    set x [snap [expr {$x + $space}] 0 $site_width]
    if {$x + $width > $core_right} {
      error "macros_top: [$inst getName] runs past the core at [expr {$x + $width}]"
    }
    puts "macros_top: gap of $space um west of [$inst getName]"
    put $inst [format %.3f $x] [snap [expr {$tone_top - $height}] $core_bottom $row_height] R0
    set x [expr {$x + $width}]
  }
} else {
  error "macros_top: unknown arrangement $::env(TOP_ARRANGEMENT)"
}
if {[llength $macros] > 0} {
  error "macros_top: macros without a place: [lmap inst $macros {$inst getName}]"
}
