# Top level, functional mode

# Define the clocks
create_clock -name core -period 8.0 [get_ports core_clk]
create_clock -name lane0 -period 56.6 [get_ports lane0_clk]
create_clock -name lane1 -period 56.6 [get_ports lane1_clk]
create_clock -name lane2 -period 56.6 [get_ports lane2_clk]
create_clock -name lane3 -period 56.6 [get_ports lane3_clk]
create_clock -name reg -period 20.0 [get_ports reg_clk]
set lanes {lane0 lane1 lane2 lane3}
set_clock_uncertainty -setup 0.25 [get_clocks core]
set_clock_uncertainty -hold 0.05 [get_clocks core]
set_clock_uncertainty -setup 1.2 [get_clocks $lanes]
set_clock_uncertainty -hold 0.05 [get_clocks $lanes]
set_clock_uncertainty -setup 0.5 [get_clocks reg]
set_clock_uncertainty -hold 0.05 [get_clocks reg]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold the test controls
# Sign-off holds scan and test mode off in this mode. The flow leaves them
# free, so that placement and repair also see the shift paths.
if {[info exists ::HOLD_TEST_CONTROLS]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Set drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk lane0_clk lane1_clk lane2_clk lane3_clk reg_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core]
set reg_edge [at_mean_arrival reg]

# Time the AFE samples at each laneL_clk pin
foreach lane {0 1 2 3} {
  set_input_delay -clock lane$lane -min 4.0 [get_ports "lane${lane}_data\[*\]"]
  set_input_delay -clock lane$lane -max 26.0 [get_ports "lane${lane}_data\[*\]"]
}

# Budget the decoder port
set_input_delay {*}$core_edge -min 0.0 [get_ports dec_ready]
set_input_delay {*}$core_edge -max 3.6 [get_ports dec_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$core_edge -max 3.6 [get_ports {dec_valid dec_data[*]}]

# Budget the vectoring port
set_input_delay {*}$core_edge -min 0.0 [get_ports vec_ready]
set_input_delay {*}$core_edge -max 4.4 [get_ports vec_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports {vec_valid vec_data[*]}]
set_output_delay {*}$core_edge -max 4.4 [get_ports {vec_valid vec_data[*]}]

# Budget the strobe
set_input_delay {*}$core_edge -min 0.0 [get_ports sym_strobe]
set_input_delay {*}$core_edge -max 3.2 [get_ports sym_strobe]

# Budget the precoder bus
set_input_delay {*}$core_edge -min 0.0 [get_ports {pt_in[*]}]
set_input_delay {*}$core_edge -max 3.6 [get_ports {pt_in[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {pt_out[*]}]
set_output_delay {*}$core_edge -max 3.6 [get_ports {pt_out[*]}]

# Budget the register port on reg
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_edge -min 0.0 $reg_inputs
set_input_delay {*}$reg_edge -max 8.0 $reg_inputs
set_output_delay {*}$reg_edge -min 0.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_edge -max 8.0 [get_ports {reg_ack reg_rdata[*]}]

# Budget the test controls
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max 4.0 [get_ports {scan_en test_mode}]

# Budget the scan chains, each on its own clock
foreach lane {0 1 2 3} {
  set first [expr {9 * $lane}]
  set core_bits {}
  foreach bit {0 1 2 3 4 5 6 7} {
    lappend core_bits [expr {$first + $bit}]
  }
  set lane_edge [at_mean_arrival lane$lane]
  set lane_bit [expr {$first + 8}]
  set_input_delay {*}$core_edge -min 0.0 [get_ports [lmap bit $core_bits {string cat scan_in\[$bit\]}]]
  set_input_delay {*}$core_edge -max 4.0 [get_ports [lmap bit $core_bits {string cat scan_in\[$bit\]}]]
  set_output_delay {*}$core_edge -min 0.0 [get_ports [lmap bit $core_bits {string cat scan_out\[$bit\]}]]
  set_output_delay {*}$core_edge -max 4.0 [get_ports [lmap bit $core_bits {string cat scan_out\[$bit\]}]]
  set_input_delay {*}$lane_edge -min 0.0 [get_ports "scan_in\[$lane_bit\]"]
  set_input_delay {*}$lane_edge -max 4.0 [get_ports "scan_in\[$lane_bit\]"]
  set_output_delay {*}$lane_edge -min 0.0 [get_ports "scan_out\[$lane_bit\]"]
  set_output_delay {*}$lane_edge -max 4.0 [get_ports "scan_out\[$lane_bit\]"]
}
set top_scan_in {}
set top_scan_out {}
for {set bit 36} {$bit < 48} {incr bit} {
  lappend top_scan_in "scan_in\[$bit\]"
  lappend top_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core_edge -min 0.0 [get_ports $top_scan_in]
set_input_delay {*}$core_edge -max 4.0 [get_ports $top_scan_in]
set_output_delay {*}$core_edge -min 0.0 [get_ports $top_scan_out]
set_output_delay {*}$core_edge -max 4.0 [get_ports $top_scan_out]
set_input_delay {*}$reg_edge -min 0.0 [get_ports {scan_in[48]}]
set_input_delay {*}$reg_edge -max 4.0 [get_ports {scan_in[48]}]
set_output_delay {*}$reg_edge -min 0.0 [get_ports {scan_out[48]}]
set_output_delay {*}$reg_edge -max 4.0 [get_ports {scan_out[48]}]

# Bound the free test controls into the lane and reg domains
# Outside sign-off, scan_en and test_mode are free and timed on core. They
# change only between test phases, so their paths into the partitions' lane
# pins and the reg flops get the core budget (4 ns outside, 8 ns inside)
# instead of a clock relationship.
if {![info exists ::HOLD_TEST_CONTROLS]} {
  set other_clocks [get_clocks {lane0 lane1 lane2 lane3 reg}]
  set_max_delay 12.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to $other_clocks
  set_false_path -hold -from [get_ports {scan_en test_mode}] -to $other_clocks

  # Bound test_mode into the core flops and the partitions' reset pins
  # test_mode only selects the reset bypass and is static in both modes, and
  # sign-off holds it by case analysis in each, so no sign-off run times these
  # paths. In the flow they would otherwise take a core cycle through the
  # partitions' reset trees and draw repair onto a path that never toggles.
  set_max_delay 12.0 -ignore_clock_latency -from [get_ports test_mode] -to [get_clocks core]
  set_false_path -hold -from [get_ports test_mode] -to [get_clocks core]

  # Bound scan_en into the core flops and the partitions' scan-enable pins
  # scan_en changes only between shift and capture, and sign-off times it in
  # shift at 40 ns. In the flow the partitions' scan-enable pins carry their
  # own tree's 2.8 ns of setup, so a core cycle from the port cannot be met,
  # and repair stalled on these paths with the rest of the design untouched.
  # Hold stays timed, for the shift paths.
  set_max_delay 12.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks core]
}

# Bound the resets
# Each reset is asserted asynchronously and released through a synchronizer
# of its own domain, inside the partitions for the lane resets, so only a
# bound applies up to the synchronizer flops. With the test controls free,
# the resets also reach every flop through the test-mode bypass, which gets
# the longer test-control bound.
set reset_ports [get_ports {core_rst_n reg_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n}]
set reset_bound [expr {[info exists ::HOLD_TEST_CONTROLS] ? 6.0 : 12.0}]
set_max_delay $reset_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Bound the request level, reg to core
# A level into a two-flop synchronizer, bounded below a core period.
set request_first_stage [get_pins {u_reg_port.u_request_sync.meta*/D}]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks reg] -to $request_first_stage
set_false_path -hold -from [get_clocks reg] -to $request_first_stage

# Bound the held access, reg to core
# Address, data and direction are held while the request is high and are
# copied two core cycles after it arrives. Settling within one core cycle of
# the request keeps the copy clean.
set held_access [get_cells {u_reg_port.hold_*}]
set_max_delay 6.0 -ignore_clock_latency -from $held_access -to [get_clocks core]
set_false_path -hold -from $held_access -to [get_clocks core]

# Bound the acknowledge, busy and core-up levels, core to reg
# Levels into two-flop synchronizers, bounded well below a reg period.
set level_first_stages [get_pins {u_reg_port.u_ack_sync.meta*/D u_reg_port.u_busy_sync.meta*/D u_reg_port.u_core_up_sync.meta*/D}]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core] -to $level_first_stages
set_false_path -hold -from [get_clocks core] -to $level_first_stages

# Bound the read data, core to reg
# The read word is held from before the acknowledge rises until the request
# falls, and the reg side takes it once the acknowledge is synchronized.
set read_capture [get_pins {u_reg_port.reg_rdata*/D}]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core] -to $read_capture
set_false_path -hold -from [get_clocks core] -to $read_capture
