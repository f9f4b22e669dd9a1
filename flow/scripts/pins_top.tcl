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

# Find the band: the tallest height of the strip that no macro row covers
set strip_bottom 0.0
set covered {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match drx_line [[$inst getMaster] getName]]} {
    set strip_bottom [expr {max($strip_bottom, [$box yMax] / double($dbu))}]
  } else {
    lappend covered [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set band_low 0.0
set band_high 0.0
set from $strip_bottom
foreach span [concat [lsort -real -index 0 $covered] [list [list $die_top $die_top]]] {
  lassign $span low high
  if {$low - $from > $band_high - $band_low} {
    set band_low $from
    set band_high $low
  }
  set from [expr {max($from, $high)}]
}
puts "pins_top: band from $band_low to $band_high um"

# Stack the register port and the strobe on the west edge
set pitch [expr {6 * $y_track}]
set y [expr {round($::env(TOP_WEST_PIN_Y) / $y_track) * $y_track}]
set register_port [port_bits $block {reg_clk reg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata sym_strobe}]
set register_top [place_row $register_port Metal3 $die_left $y $pitch y]

# Centre the precoder bus in the band on both edges, in bit order, each
# output at the height of its input, so that both register stages of a bit
# stand in the band beside their pins
set precoder_in [port_bits $block pt_in]
set precoder_out [port_bits $block pt_out]
set tracks [expr {int(floor(($band_high - $band_low - 2 * $::env(TOP_BAND_PIN_MARGIN)) / [llength $precoder_in] / $y_track))}]
set tracks [expr {min($tracks, 6)}]
if {$tracks < 2} {
  error "pins_top: the band is too low for the precoder bus"
}
set pitch [expr {$tracks * $y_track}]
set span [expr {([llength $precoder_in] - 1) * $pitch}]
set precoder_y [expr {round(($band_low + $band_high - $span) / 2.0 / $y_track) * $y_track}]
if {$precoder_y < $register_top && $precoder_y + $span > $y} {
  error "pins_top: the precoder bus overlaps the register port"
}
place_row $precoder_in Metal3 $die_left $precoder_y $pitch y
place_row $precoder_out Metal3 $die_right $precoder_y $pitch y
puts "pins_top: precoder bus from $precoder_y um at a pitch of $pitch um"

# Put the clock at the middle of the north edge, the decoder west of it and
# the vectoring port, resets and test ports east of it
set clock_x [expr {round(($die_left + $die_right) / 2.0 / $x_track) * $x_track}]
place_pin -pin_name core_clk -layer Metal4 -location [list $clock_x $die_top] -force_to_die_boundary
set decoder [port_bits $block {dec_valid dec_ready dec_data}]
place_row $decoder Metal4 [expr {$clock_x - 4 * $x_track}] $die_top [expr {-2 * $x_track}] x
set east [port_bits $block {vec_valid vec_ready vec_data core_rst_n scan_en test_mode scan_in scan_out}]
place_row $east Metal4 [expr {$clock_x + 4 * $x_track}] $die_top [expr {2 * $x_track}] x
