# Pins of the line partition

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set track 0.48

source $::env(DRX_SCRIPTS)/pin_util.tcl

# Put the clock at the middle of the north edge, the read bus west of it
# and the register bus east of it, on every track
set clock_x [expr {round($middle / $track) * $track}]
place_pin -pin_name core_clk -layer Metal4 -location [list $clock_x $die_top] -force_to_die_boundary
set read_bus [port_bits $block {sb_rd sb_slot sb_addr sb_wait sb_rvalid sb_last sb_seq sb_ok sb_rdata}]
place_row $read_bus Metal4 [expr {$clock_x - 2 * $track}] $die_top [expr {-$track}] x
set register_bus [port_bits $block {cfg_sel cfg_we cfg_addr cfg_wdata cfg_rdata}]
set east [place_row $register_bus Metal4 [expr {$clock_x + 2 * $track}] $die_top $track x]

# Spread the other north pins east of the register bus
set others [port_bits $block {core_rst_n sym_strobe pilot_valid pilot_phase slip_valid slip_dir slip_sym line_down scan_en test_mode scan_in scan_out}]
place_row $others Metal4 [expr {$east + 4 * $track}] $die_top [expr {2 * $track}] x

# Put the lane pins on the south edge near the west end
set lane [port_bits $block {lane_clk lane_rst_n lane_data}]
place_row $lane Metal4 $::env(LINE_LANE_PIN_X) $die_bottom [expr {2 * $track}] x
