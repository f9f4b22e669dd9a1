# Line partition, scan shift

# Define the clocks
create_clock -name core -period 40.0 [get_ports core_clk]
create_clock -name lane -period 40.0 [get_ports lane_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core]
set_clock_uncertainty -hold 0.05 [get_clocks core]
set_clock_uncertainty -setup 1.2 [get_clocks lane]
set_clock_uncertainty -hold 0.05 [get_clocks lane]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold the shift state
# The tester holds scan enable and test mode high and both resets released
# while the chains shift.
set_case_analysis 1 [get_ports {scan_en test_mode core_rst_n lane_rst_n}]

# Set drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk lane_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core]
set lane_edge [at_mean_arrival lane]

# Budget the lane-side ports
set lane_inputs [get_ports {lane_data[*] scan_in[8]}]
set_input_delay {*}$lane_edge -min 0.0 $lane_inputs
set_input_delay {*}$lane_edge -max 16.0 $lane_inputs
set_output_delay {*}$lane_edge -min 0.0 [get_ports {scan_out[8]}]
set_output_delay {*}$lane_edge -max 16.0 [get_ports {scan_out[8]}]

# Budget the core-side inputs
set core_inputs [get_ports {sym_strobe cfg_sel cfg_we cfg_addr[*] cfg_wdata[*] sb_rd sb_slot[*] sb_addr[*]
  pilot_valid pilot_phase[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_input_delay {*}$core_edge -max 16.0 $core_inputs

# Budget the core-side outputs
set core_outputs [get_ports {cfg_rdata[*] sb_wait sb_rvalid sb_rdata[*] sb_last[*] sb_seq[*] sb_ok
  slip_valid slip_dir slip_sym[*] line_down scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_edge -min 0.0 $core_outputs
set_output_delay {*}$core_edge -max 16.0 $core_outputs

# Bound the write pointer, lane to core
# The functional crossings keep their bounds in shift, where both clocks
# share one waveform but come from separate trees.
set gray_pointer [get_cells {u_lane_write.wptr_gray*}]
set gray_first_stage [get_pins {u_lane_read.g_gray_sync*.u_sync.meta*/D}]
set_max_delay 6.0 -ignore_clock_latency -from $gray_pointer -to $gray_first_stage
set_false_path -hold -from $gray_pointer -to $gray_first_stage

# Bound the lane-down level, lane to core
# Bounded like the pointer, so that the pointer stays behind the level.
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
