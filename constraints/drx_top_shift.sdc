# Top level, scan shift

# Define the clocks
create_clock -name core -period 40.0 [get_ports core_clk]
create_clock -name lane0 -period 40.0 [get_ports lane0_clk]
create_clock -name lane1 -period 40.0 [get_ports lane1_clk]
create_clock -name lane2 -period 40.0 [get_ports lane2_clk]
create_clock -name lane3 -period 40.0 [get_ports lane3_clk]
create_clock -name reg -period 40.0 [get_ports reg_clk]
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

# Hold the shift state
# The tester holds scan enable and test mode high and every reset released
# while the chains shift.
set_case_analysis 1 [get_ports {scan_en test_mode core_rst_n reg_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n}]

# Set drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk lane0_clk lane1_clk lane2_clk lane3_clk reg_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core]
set reg_edge [at_mean_arrival reg]

# Budget each lane's samples and chain
foreach lane {0 1 2 3} {
  set lane_edge [at_mean_arrival lane$lane]
  set lane_bit [expr {9 * $lane + 8}]
  set lane_inputs [get_ports "lane${lane}_data\[*\] scan_in\[$lane_bit\]"]
  set_input_delay {*}$lane_edge -min 0.0 $lane_inputs
  set_input_delay {*}$lane_edge -max 16.0 $lane_inputs
  set_output_delay {*}$lane_edge -min 0.0 [get_ports "scan_out\[$lane_bit\]"]
  set_output_delay {*}$lane_edge -max 16.0 [get_ports "scan_out\[$lane_bit\]"]
}

# Collect the chains on core
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 48} {incr bit} {
  if {$bit < 36 && $bit % 9 == 8} {
    continue
  }
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}

# Budget the core-side ports
set core_inputs [get_ports [list sym_strobe dec_ready vec_ready pt_in\[*\] {*}$core_scan_in]]
set core_outputs [get_ports [list dec_valid dec_data\[*\] vec_valid vec_data\[*\] pt_out\[*\] {*}$core_scan_out]]
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_input_delay {*}$core_edge -max 16.0 $core_inputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs
set_output_delay {*}$core_edge -max 16.0 $core_outputs

# Budget the reg-side ports
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[48]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[48]}]
set_input_delay {*}$reg_edge -min 0.0 $reg_inputs
set_input_delay {*}$reg_edge -max 16.0 $reg_inputs
set_output_delay {*}$reg_edge -min 0.0 $reg_outputs
set_output_delay {*}$reg_edge -max 16.0 $reg_outputs

# Bound the request level, reg to core
# The functional crossings keep their bounds in shift, where the clocks
# share one waveform but come from separate trees.
set request_first_stage [get_pins {u_reg_port.u_request_sync.meta*/D}]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks reg] -to $request_first_stage
set_false_path -hold -from [get_clocks reg] -to $request_first_stage

# Bound the held access, reg to core
# Held while the request is high and copied under the synchronized request.
set held_access [get_cells {u_reg_port.hold_*}]
set_max_delay 6.0 -ignore_clock_latency -from $held_access -to [get_clocks core]
set_false_path -hold -from $held_access -to [get_clocks core]

# Bound the acknowledge, busy and core-up levels, core to reg
# Levels into two-flop synchronizers, bounded well below a reg period.
set level_first_stages [get_pins {u_reg_port.u_ack_sync.meta*/D u_reg_port.u_busy_sync.meta*/D u_reg_port.u_core_up_sync.meta*/D}]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core] -to $level_first_stages
set_false_path -hold -from [get_clocks core] -to $level_first_stages

# Bound the read data, core to reg
# Held until the request falls and taken under the synchronized acknowledge.
set read_capture [get_pins {u_reg_port.reg_rdata*/D}]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core] -to $read_capture
set_false_path -hold -from [get_clocks core] -to $read_capture
