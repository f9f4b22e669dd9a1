# Line partition, functional mode

# Define the clocks
create_clock -name core -period 8.0 [get_ports core_clk]
create_clock -name lane -period 56.6 [get_ports lane_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core]
set_clock_uncertainty -hold 0.05 [get_clocks core]
set_clock_uncertainty -setup 1.2 [get_clocks lane]
set_clock_uncertainty -hold 0.05 [get_clocks lane]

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
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk lane_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core]
set lane_edge [at_mean_arrival lane]

# Time the AFE samples at the lane_clk pin
set_input_delay -clock lane -min 3.0 [get_ports {lane_data[*]}]
set_input_delay -clock lane -max 27.0 [get_ports {lane_data[*]}]

# Budget the register bus, which may cross the whole die
set_input_delay {*}$core_edge -min 0.0 [get_ports {cfg_sel cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core_edge -max 3.5 [get_ports {cfg_sel cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$core_edge -max 3.5 [get_ports {cfg_rdata[*]}]

# Budget the other north inputs
set north_inputs [get_ports {core_rst_n sym_strobe sb_rd sb_slot[*] sb_addr[*] pilot_valid pilot_phase[*]
  scan_en test_mode}]
set_input_delay {*}$core_edge -min 0.0 $north_inputs
set_input_delay {*}$core_edge -max 3.0 $north_inputs

# Budget the other north outputs
set north_outputs [get_ports {sb_wait sb_rvalid sb_rdata[*] sb_last[*] sb_seq[*] sb_ok
  slip_valid slip_dir slip_sym[*] line_down}]
set_output_delay {*}$core_edge -min 0.0 $north_outputs
set_output_delay {*}$core_edge -max 3.0 $north_outputs

# Budget the scan chains, eight on core and one on lane
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_input_delay {*}$core_edge -max 3.0 $core_scan_in
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_output_delay {*}$core_edge -max 3.0 $core_scan_out
set_input_delay {*}$lane_edge -min 0.0 [get_ports {scan_in[8]}]
set_input_delay {*}$lane_edge -max 3.0 [get_ports {scan_in[8]}]
set_output_delay {*}$lane_edge -min 0.0 [get_ports {scan_out[8]}]
set_output_delay {*}$lane_edge -max 3.0 [get_ports {scan_out[8]}]

# Bound the free test controls into the lane domain
# Outside sign-off, scan_en and test_mode are free and timed on core. They
# change only between test phases, so their paths into lane flops get the
# core budget (3 ns outside, 8 ns inside) instead of a core-to-lane
# relationship.
if {![info exists ::HOLD_TEST_CONTROLS]} {
  set_max_delay 11.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks lane]
  set_false_path -hold -from [get_ports {scan_en test_mode}] -to [get_clocks lane]
}

# Bound the lane reset
# The reset is asserted asynchronously and released through the lane's
# reset synchronizer, so only a bound applies up to its flops. With the test
# controls free, the reset also reaches every lane flop through the test-mode
# bypass, which gets the longer test-control bound.
set reset_bound [expr {[info exists ::HOLD_TEST_CONTROLS] ? 6.0 : 11.0}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]

# Bound the write pointer, lane to core
# Each Gray bit is bounded below a core period, so that one pointer step
# reaches the first synchronizer stage within one core cycle. Hold is waived
# because the synchronizer takes any arrival.
set gray_pointer [get_cells {u_lane_write.wptr_gray*}]
set gray_first_stage [get_pins {u_lane_read.g_gray_sync*.u_sync.meta*/D}]
set_max_delay 6.0 -ignore_clock_latency -from $gray_pointer -to $gray_first_stage
set_false_path -hold -from $gray_pointer -to $gray_first_stage

# Bound the lane-down level, lane to core
# Bounded like the pointer, so the two extra pointer stages keep the level
# ahead of any pointer value written under reset.
set down_first_stage [get_pins {u_lane_read.u_down_sync.meta*/D}]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks lane] -to $down_first_stage
set_false_path -hold -from [get_clocks lane] -to $down_first_stage

# Bound the core-hold level, core to lane
# A static level for many lane cycles, bounded to keep the wire short.
set hold_first_stage [get_pins {u_lane_write.u_hold_sync.meta*/D}]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core] -to $hold_first_stage
set_false_path -hold -from [get_clocks core] -to $hold_first_stage

# Bound the buffer words, lane to core
# The core reads a word only two lane cycles after its write, under the
# synchronized pointer, so the read mux needs a bound and no hold check.
set buffer_words [get_cells {u_lane_write.storage*}]
set_max_delay 6.0 -ignore_clock_latency -from $buffer_words -to [get_clocks core]
set_false_path -hold -from $buffer_words -to [get_clocks core]
