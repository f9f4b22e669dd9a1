# Pins of the line partition

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set track 0.48

source $::env(DRX_SCRIPTS)/pin_util.tcl

# Find the east edge of the SRAM stack, which the macro step puts against
# the west edge of the core
set stack_width 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set stack_width [expr {max($stack_width, [[$inst getMaster] getWidth] / double($dbu))}]
  }
}
set stack_east [expr {[[$block getCoreArea] xMin] / double($dbu) + $stack_width}]

# Put the clock at the middle of the north edge
set clock_x [expr {round($middle / $track) * $track}]
place_pin -pin_name core_clk -layer Metal4 -location [list $clock_x $die_top] -force_to_die_boundary

# Put the read bus, the register bus and the other north pins over the strip
# Every symbol-buffer read register lies at its SRAM's pins, and the read
# words of the two lower SRAMs leave their channel eastwards. With the pins
# over the strip the read data crosses the band above the stack once, and
# the register and loop wires run straight down the strip.
set strip_x [expr {ceil(($stack_east + 12.0) / $track) * $track}]
set read_bus [port_bits $block {sb_rd sb_slot sb_addr sb_wait sb_rvalid sb_last sb_seq sb_ok sb_rdata}]
set east [place_row $read_bus Metal4 $strip_x $die_top $track x]
set register_bus [port_bits $block {cfg_sel cfg_we cfg_addr cfg_wdata cfg_rdata}]
set east [place_row $register_bus Metal4 [expr {$east + 4 * $track}] $die_top $track x]
set others [port_bits $block {core_rst_n sym_strobe pilot_valid pilot_phase slip_valid slip_dir slip_sym line_down scan_en test_mode scan_in scan_out}]
set east [place_row $others Metal4 [expr {$east + 4 * $track}] $die_top [expr {2 * $track}] x]
if {$east > [[$block getCoreArea] xMax] / double($dbu)} {
  error "pins_line: north pins run past the core to $east um"
}

# Put the lane pins on the south edge near the west end
set lane [port_bits $block {lane_clk lane_rst_n lane_data}]
place_row $lane Metal4 $::env(LINE_LANE_PIN_X) $die_bottom [expr {2 * $track}] x
