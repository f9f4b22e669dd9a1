# Read-data registers at the SRAM pins

# Hold each register that captures an SRAM output, with the gates before it,
# in the rows beside the SRAM pins, so the slow macro read keeps its margin

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(PIN_REGISTER_GAP) * $dbu)}]

# Find the register that a macro output loads, directly or behind up to two
# gates, and return it after the gates on the way
proc register_behind {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match sg13g2_sdf* [[$inst getMaster] getName]]
        && [[$iterm getMTerm] getName] eq "D"} {
      return [list $inst]
    }
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal] || [$master isBlock] || [string match sg13g2_sdf* [$master getName]]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set found [register_behind [$out getNet] [expr {$depth - 1}]]
        if {$found ne {}} {
          return [concat [list $inst] $found]
        }
      }
    }
  }
  return {}
}

# Give the row at a height, or nothing
proc row_at {block y} {
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return $row
    }
  }
  return ""
}

# Pack each SRAM's read registers into the rows beside its pins, in pin order
set placed 0
foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
    continue
  }
  set box [$macro getBBox]
  set registers {}
  set held {}
  set pins_y 0
  foreach iterm [$macro getITerms] {
    if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set cells [register_behind [$iterm getNet] 2]
    set pin [$iterm getBBox]
    set pins_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$cells ne {} && [lsearch -exact $held [lindex $cells end]] < 0} {
      lappend registers [list $cells [expr {([$pin xMin] + [$pin xMax]) / 2}]]
      lappend held {*}$cells
    }
  }
  if {$registers eq {}} {
    continue
  }

  # Step away from the pin edge a row at a time, on the site grid
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core [$block getCoreArea]
  set facing_north [expr {$pins_y > ([$box yMin] + [$box yMax]) / 2}]
  if {$facing_north} {
    set rows_up [expr {int(ceil(double([$box yMax] + $halo - [$core yMin]) / $row_height))}]
    set step $row_height
  } else {
    set rows_up [expr {int(floor(double([$box yMin] - $halo - $row_height - [$core yMin]) / $row_height))}]
    set step [expr {-$row_height}]
  }
  set y [expr {[$core yMin] + $rows_up * $row_height}]
  set x_next [$box xMin]
  foreach entry [lsort -integer -index 1 $registers] {
    lassign $entry cells pin_x
    set width 0
    foreach cell $cells {
      incr width [[$cell getMaster] getWidth]
    }
    set x [expr {max($x_next, $pin_x - $width / 2)}]
    set x [expr {[$core xMin] + int(ceil(double($x - [$core xMin]) / $site_width)) * $site_width}]
    if {$x + $width > [$box xMax]} {
      set y [expr {$y + $step}]
      set x [$box xMin]
    }
    set row [row_at $block $y]
    if {$row eq ""} {
      error "pin_registers: no row at [expr {$y / double($dbu)}] beside [$macro getName]"
    }
    foreach cell $cells {
      $cell setOrient [$row getOrient]
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
      incr x [[$cell getMaster] getWidth]
    }
    set x_next $x
    incr placed
  }
}
puts "pin_registers: $placed read registers held at their SRAM pins"
