# Pin placement helpers

# List the bits of each port, lowest bit first
proc port_bits {block names} {
  set bits {}
  foreach name $names {
    set found {}
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend found [list $port -1]
      } elseif {[regexp {^(.*)\[(\d+)\]$} $port -> base index] && $base eq $name} {
        lappend found [list $port $index]
      }
    }
    if {$found eq {}} {
      error "pins: no port $name"
    }
    foreach entry [lsort -integer -index 1 $found] {
      lappend bits [lindex $entry 0]
    }
  }
  return $bits
}

# Place ports from a point at a pitch, along x or y, and return the next point
proc place_row {bits layer x y pitch axis} {
  foreach bit $bits {
    place_pin -pin_name $bit -layer $layer -location [list $x $y] -force_to_die_boundary
    if {$axis eq "x"} {
      set x [expr {$x + $pitch}]
    } else {
      set y [expr {$y + $pitch}]
    }
  }
  return [expr {$axis eq "x" ? $x : $y}]
}
