# Bad floorplans for the floorplan check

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

switch $::env(MUTATION) {
  pin_side {
    # Move a lane pin to the north edge
    set die [$block getDieArea]
    place_pin -pin_name lane_clk -layer Metal4 -location [list 20.16 [expr {[$die yMax] / double($dbu)}]] -force_to_die_boundary
  }
  clock_pin {
    # Move the clock off the middle of the north edge
    set die [$block getDieArea]
    place_pin -pin_name core_clk -layer Metal4 -location [list 100.32 [expr {[$die yMax] / double($dbu)}]] -force_to_die_boundary
  }
  pin_layer {
    # Put a north pin on Metal5
    place_pin -pin_name sym_strobe -layer Metal5 -location {0 600} -force_to_die_boundary
  }
  macro_turned {
    # Turn the top SRAM so its pins face the stack
    set sram [first_inst $block {*g_bank?\[0?\]*} 1]
    set box [$sram getBBox]
    $sram setPlacementStatus PLACED
    $sram setOrient R0
    $sram setLocation [$box xMin] [$box yMin]
  }
  halo {
    # Drop a cell into the gap beside an SRAM
    set sram [first_inst $block {*g_bank?\[2?\]*} 1]
    set box [$sram getBBox]
    set cell [first_inst $block {u_farrow.*} 0]
    $cell setLocation [expr {[$box xMax] + 960}] [expr {[$box yMin] + 3780}]
  }
  chain_end {
    # End the lane chain on the lane side's first synchronizer stage
    set first_stage [first_inst $block {u_lane_write.*meta*} 0]
    set port [$block findBTerm {scan_out[8]}]
    $port disconnect
    $port connect [[$first_stage findITerm Q] getNet]
  }
  chain_clocks {
    # Cross the scan inputs of a core chain and the lane chain
    set core_in [$block findBTerm {scan_in[0]}]
    set lane_in [$block findBTerm {scan_in[8]}]
    set core_net [$core_in getNet]
    set lane_net [$lane_in getNet]
    $core_in disconnect
    $lane_in disconnect
    $core_in connect $lane_net
    $lane_in connect $core_net
  }
  precoder_height {
    # Lift one precoder output off its input's height
    place_pin -pin_name {pt_out[5]} -layer Metal3 -location {3710 1900.08} -force_to_die_boundary
  }
  macro_abut {
    # Stack the middle SRAM edge to edge under the upper one
    set upper [first_inst $block {*g_bank?\[0?\]*} 1]
    set middle [first_inst $block {*g_bank?\[1?\]*} 1]
    set box [$middle getBBox]
    $middle setPlacementStatus PLACED
    $middle setLocation [$box xMin] [expr {[[$upper getBBox] yMin] - [$box getDY]}]
  }
  partition_gap {
    # Push the east partition 40 um further east
    set partition [$block findInst u_line3]
    set box [$partition getBBox]
    $partition setPlacementStatus PLACED
    $partition setLocation [expr {[$box xMin] + 40 * $dbu}] [$box yMin]
  }
  default {
    error "mutate: unknown mutation $::env(MUTATION)"
  }
}
write_def $::env(OUT)
puts "mutate: $::env(MUTATION) written to $::env(OUT)"
