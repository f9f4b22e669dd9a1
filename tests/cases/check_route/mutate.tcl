# Bad routed layouts for the routed-layout check

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the first instance whose name matches a pattern, a macro or a cell
proc first_inst {block pattern macro} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isBlock] == $macro} {
      puts "mutate: [$inst getName]"
      return $inst
    }
  }
  error "mutate: no instance like $pattern"
}

# Move a macro by a distance in um, or to a new orientation
proc shift_macro {inst dx dy {orient ""}} {
  upvar #0 dbu dbu
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  if {$orient ne ""} {
    $inst setOrient $orient
  }
  $inst setLocation [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]
  $inst setPlacementStatus FIRM
}

switch $::env(MUTATION) {
  unrouted {
    # Strip the wiring of one net that a register drives
    set cell [first_inst $block {u_farrow.*DFF*} 0]
    set net [[$cell findITerm Q] getNet]
    puts "mutate: net [$net getName]"
    odb::dbWire_destroy [$net getWire]
  }
  pin_unreached {
    # Move one register 20 um east, away from its wires
    set cell [first_inst $block {u_farrow.*DFF*} 0]
    lassign [$cell getLocation] x y
    $cell setPlacementStatus PLACED
    $cell setLocation [expr {$x + 20 * $dbu}] $y
  }
  macro_overlap {
    # Push the middle SRAM 10 um up into the top one
    shift_macro [first_inst $block {*g_bank?\[1?\]*} 1] 0 10
  }
  macro_turned {
    # Turn the lowest SRAM by a quarter
    shift_macro [first_inst $block {*g_bank?\[2?\]*} 1] 0 0 R90
  }
  macro_off_grid {
    # Move the lowest SRAM east by half a site
    shift_macro [first_inst $block {*g_bank?\[2?\]*} 1] 0.24 0
  }
  macro_outside {
    # Move the lowest SRAM west over the core's edge
    shift_macro [first_inst $block {*g_bank?\[2?\]*} 1] -1.92 0
  }
  macro_unplaced {
    # Leave the lowest SRAM unplaced
    [first_inst $block {*g_bank?\[2?\]*} 1] setPlacementStatus UNPLACED
  }
  supply_open {
    # Disconnect one register's VDD
    set cell [first_inst $block {u_farrow.*} 0]
    [$cell findITerm VDD] disconnect
  }
  supply_swapped {
    # Tie one register's VDD to the ground net
    set cell [first_inst $block {u_farrow.*} 0]
    set pin [$cell findITerm VDD]
    $pin disconnect
    $pin connect [$block findNet VSS]
  }
  supply_bare {
    # Remove the ground grid, leaving its connections
    foreach swire [[$block findNet VSS] getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  default {
    error "mutate: unknown mutation $::env(MUTATION)"
  }
}
write_def $::env(OUT)
puts "mutate: $::env(MUTATION) written to $::env(OUT)"
