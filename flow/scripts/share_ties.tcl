# Shared tie cells

# Only ties that drive a single pin are merged. Repair at placement already
# shares the registers' reset ties, and splitting those again could take a
# tie past its fanout limit. The SRAMs' BIST control and delay pins keep a
# tie of their own, so that no glitch coupled into a longer tie net can
# switch a macro into BIST or change its timing.
set share_radius $::env(TIE_SHARE_RADIUS)
set share_fanout $::env(TIE_SHARE_FANOUT)
set tie_block [ord::get_db_block]
set tie_dbu [expr {double([$tie_block getDbUnitsPerMicron])}]
set own_tie_pins {*_BIST_EN *_BIST_MEN *_BIST_WEN *_BIST_REN *_BIST_CLK *_DLY}

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc tied_pins {block} {
  set values {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_tie(hi|lo)$} $master -> level]} {
      continue
    }
    set net [tie_output $inst]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict set values "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $level
      }
    }
  }
  return $values
}

# Record every tied pin's value
set values_before [tied_pins $tie_block]
set ties_before 0
set area_before 0.0
set singles {}
foreach inst [$tie_block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_tie(hi|lo)$} [$master getName] -> level]} {
    continue
  }
  incr ties_before
  set area_before [expr {$area_before + [$master getWidth] * [$master getHeight] / $tie_dbu / $tie_dbu}]
  set net [tie_output $inst]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set pin [[$load getMTerm] getName]
  set own 0
  foreach pattern $own_tie_pins {
    set own [expr {$own || [string match $pattern $pin]}]
  }
  if {$own} {
    continue
  }
  set owner [$load getInst]
  set group [expr {[[$owner getMaster] isBlock] ? [$owner getName] : "cells"}]
  lassign [$load getAvgXY] ok x y
  if {!$ok} {
    lassign [$owner getLocation] x y
  }
  dict lappend singles "$level $group" [list [expr {$x / $tie_dbu}] [expr {$y / $tie_dbu}] $inst $load]
}
puts "share_ties: $ties_before ties ([format %.0f $area_before] um2) on [dict size $values_before] pins"

# Group the single-pin ties of one value and one macro along the edge
set removed 0
set groups 0
dict for {key members} $singles {
  set members [lsort -real -index 0 [lsort -real -index 1 $members]]
  set taken [lrepeat [llength $members] 0]
  for {set seed 0} {$seed < [llength $members]} {incr seed} {
    if {[lindex $taken $seed]} {
      continue
    }
    lassign [lindex $members $seed] seed_x seed_y
    set cluster [list $seed]
    lset taken $seed 1
    for {set next [expr {$seed + 1}]} {$next < [llength $members] && [llength $cluster] < $share_fanout} {incr next} {
      lassign [lindex $members $next] x y
      if {$x - $seed_x > $share_radius} {
        break
      }
      if {![lindex $taken $next] && abs($x - $seed_x) + abs($y - $seed_y) <= $share_radius} {
        lappend cluster $next
        lset taken $next 1
      }
    }
    if {[llength $cluster] < 2} {
      continue
    }
    incr groups

    # Keep the tie nearest the middle of its pins
    set middle_x 0.0
    set middle_y 0.0
    foreach index $cluster {
      lassign [lindex $members $index] x y
      set middle_x [expr {$middle_x + $x / [llength $cluster]}]
      set middle_y [expr {$middle_y + $y / [llength $cluster]}]
    }
    set keeper ""
    set best Inf
    foreach index $cluster {
      set inst [lindex $members $index 2]
      lassign [$inst getLocation] x y
      set distance [expr {abs($x / $tie_dbu - $middle_x) + abs($y / $tie_dbu - $middle_y)}]
      if {$distance < $best} {
        set best $distance
        set keeper $inst
      }
    }
    set keep_net [tie_output $keeper]

    # Move the other pins onto the kept tie and remove their own
    foreach index $cluster {
      lassign [lindex $members $index] x y inst load
      if {$inst eq $keeper} {
        continue
      }
      set old_net [tie_output $inst]
      $load disconnect
      $load connect $keep_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old_net
      incr removed
    }

    # Hold the shared tie, since repair would give each macro pin its own again
    $keeper setDoNotTouch 1
    $keep_net setDoNotTouch 1
  }
}

# Check that every tied pin keeps its value
set values_after [tied_pins $tie_block]
set changed 0
dict for {pin level} $values_before {
  if {![dict exists $values_after $pin] || [dict get $values_after $pin] ne $level} {
    puts "share_ties: $pin lost its tie to $level"
    incr changed
  }
}
if {$changed || [dict size $values_after] != [dict size $values_before]} {
  error "share_ties: $changed of [dict size $values_before] tied pins changed"
}
set ties_after 0
set area_after 0.0
foreach inst [$tie_block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_tie(hi|lo)$} [$master getName]]} {
    incr ties_after
    set area_after [expr {$area_after + [$master getWidth] * [$master getHeight] / $tie_dbu / $tie_dbu}]
  }
}
puts "share_ties: $groups groups within $share_radius um, at most $share_fanout pins a tie"
puts "share_ties: $ties_after ties ([format %.0f $area_after] um2) on [dict size $values_after] pins, $removed removed"
