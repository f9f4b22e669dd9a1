# Pins of the top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set x_track 0.48
set y_track 0.42

source $::env(DRX_SCRIPTS)/pin_util.tcl

# Put each lane's pins straight below the partition's own
for {set line 0} {$line < 4} {incr line} {
  set partition [$block findInst u_line$line]
  foreach port [port_bits $block [list lane${line}_clk lane${line}_rst_n lane${line}_data]] {
    regsub "^lane${line}_" $port "lane_" pin
    set box [[$partition findITerm $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer Metal4 -location [list $x $die_bottom] -force_to_die_boundary
  }
}

# Stack the register port and the strobe on the west edge from the strip's foot,
# and the precoder bus above them in bit order
set pitch [expr {6 * $y_track}]
set y [expr {round($::env(TOP_WEST_PIN_Y) / $y_track) * $y_track}]
set register_port [port_bits $block {reg_clk reg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata sym_strobe}]
set y [place_row $register_port Metal3 $die_left $y $pitch y]
set precoder_y [expr {$y + 2 * $pitch}]
place_row [port_bits $block pt_in] Metal3 $die_left $precoder_y $pitch y

# Give each precoder output the height of its input on the east edge
place_row [port_bits $block pt_out] Metal3 $die_right $precoder_y $pitch y

# Put the clock at the middle of the north edge, the decoder west of it and
# the vectoring port, resets and test ports east of it
set clock_x [expr {round(($die_left + $die_right) / 2.0 / $x_track) * $x_track}]
place_pin -pin_name core_clk -layer Metal4 -location [list $clock_x $die_top] -force_to_die_boundary
set decoder [port_bits $block {dec_valid dec_ready dec_data}]
place_row $decoder Metal4 [expr {$clock_x - 4 * $x_track}] $die_top [expr {-2 * $x_track}] x
set east [port_bits $block {vec_valid vec_ready vec_data core_rst_n scan_en test_mode scan_in scan_out}]
place_row $east Metal4 [expr {$clock_x + 4 * $x_track}] $die_top [expr {2 * $x_track}] x
