# SRAM clock step of the tree hook, with bad settings

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set ::env(HOLD_SLACK_MARGIN) 0.1
set ::env(SETUP_SLACK_MARGIN) 0.15
set ::env(USEFUL_SKEW_LEVELS) 6
set ::env(USEFUL_SKEW_FANOUT) 8
set ::env(USEFUL_SKEW_HOLD_CELLS) {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set sram_pattern u_symbol_buffer.g_bank*.u_sram.u_macro
set block [ord::get_db_block]

# Name each SRAM's clock net, to see whether the hook moved it
proc clock_nets {pattern} {
  set nets {}
  foreach macro [get_cells $pattern] {
    set inst [$::block findInst [get_full_name $macro]]
    lappend nets [[[$inst findITerm A_CLK] getNet] getName]
  }
  return $nets
}

set expected 0
set unexpected 0
proc verdict {name ok detail} {
  if {$ok} {
    incr ::expected
    puts "case $name: as expected, $detail"
  } else {
    incr ::unexpected
    puts "case $name: NOT as expected, $detail"
  }
}

# Run the hook on a pattern that matches no SRAM
puts "case no_match: running"
set ::env(USEFUL_SKEW_HOLD_MACROS) u_symbol_buffer.g_bank*.u_nothing
set ::env(USEFUL_SKEW_WINDOW) 0.3
set ::env(USEFUL_SKEW_GUARD) 0.05
set failed [catch {source $::env(DRX_SCRIPTS)/useful_skew.tcl} message]
verdict no_match [expr {$failed && [string match "*no macro matches*" $message]}] $message

# Run it on a cell without a clock pin
puts "case no_clock: running"
set ::env(USEFUL_SKEW_HOLD_MACROS) [get_full_name [lindex [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $sram_pattern/A_DIN*]] -filter "direction == output"]] 0]]
set failed [catch {source $::env(DRX_SCRIPTS)/useful_skew.tcl} message]
verdict no_clock [expr {$failed && [string match "*clock pins, not one*" $message]}] $message

# Give a window that ends at the earliest register, so that no SRAM may move
puts "case closed_window: running"
set ::env(USEFUL_SKEW_HOLD_MACROS) $sram_pattern
set ::env(USEFUL_SKEW_WINDOW) 0
set ::env(USEFUL_SKEW_GUARD) 0
set before [clock_nets $sram_pattern]
set failed [catch {source $::env(DRX_SCRIPTS)/useful_skew.tcl} message]
set after [clock_nets $sram_pattern]
verdict closed_window [expr {!$failed && $before eq $after}] "clock nets before {$before}, after {$after}"

puts "useful-skew cases: $expected as expected, $unexpected not"
