# Port registers at their pins

# A west or east port whose only load or driver is a register, directly or
# behind one buffer, gets that register in the row beside its pin. Left
# free, the placer drew the west pass-through stage to the east end, and the
# strip-long wire from each west pin broke the slew limit and the input
# budget. The registers stay fixed through global placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(PORT_REGISTERS)] && $::env(PORT_REGISTERS)} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set next_x [dict create]

  # Give the row at a height, or nothing
  proc port_row_at {block y} {
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $y} {
        return $row
      }
    }
    return ""
  }

  # Return the one register on a port's net, after one buffer at most. The
  # scan chain's next flop on an output register is no load of the port.
  proc port_register {net direction} {
    set others {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "SCD"} {
        lappend others $iterm
      }
    }
    if {[llength $others] != 1} {
      return {}
    }
    set iterm [lindex $others 0]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdf* $master]} {
      if {($direction eq "INPUT" && $pin eq "D") || ($direction eq "OUTPUT" && $pin eq "Q")} {
        return [list $inst]
      }
      return {}
    }
    if {![string match sg13g2_buf_* $master]} {
      return {}
    }
    foreach other [$inst getITerms] {
      set inward [expr {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
      if {$inward && [$other getNet] ne "NULL"} {
        set found [port_register [$other getNet] $direction]
        if {$found ne {}} {
          return [concat [list $inst] $found]
        }
      }
    }
    return {}
  }

  set held_ports 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set direction [$bterm getIoType]
    if {$net eq "NULL" || $direction ni {INPUT OUTPUT} || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set cells [port_register $net $direction]
    if {$cells eq {} || [[lindex $cells end] getPlacementStatus] eq "FIRM"} {
      continue
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width 0
    foreach cell $cells {
      incr width [[$cell getMaster] getWidth]
    }

    # Keep to the west and east edges, stacking inward along the pin's row
    set west [expr {[$box xMin] <= [$die xMin]}]
    if {!$west && [$box xMax] < [$die xMax]} {
      continue
    }
    set y [expr {[$core yMin] + int(floor(double($pin_y - [$core yMin]) / $row_height)) * $row_height}]
    set key [list $y $west]
    if {![dict exists $next_x $key]} {
      dict set next_x $key [expr {$west ? [$core xMin] : [$core xMax]}]
    }
    set x [dict get $next_x $key]
    if {!$west} {
      set x [expr {$x - $width}]
    }
    dict set next_x $key [expr {$west ? $x + $width : $x}]
    set row [port_row_at $block $y]
    if {$row eq ""} {
      puts "port_registers: no row at [expr {$y / double($dbu)}] for port [$bterm getName], left free"
      continue
    }
    foreach cell $cells {
      $cell setOrient [$row getOrient]
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
      incr x [[$cell getMaster] getWidth]
    }
    incr held_ports
  }
  puts "port_registers: $held_ports port registers held at their pins"
}
