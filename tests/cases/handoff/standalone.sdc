# Line partition, stand-alone

create_clock -name core -period 8.0 [get_ports core_clk]
set_propagated_clock [all_clocks]
set_input_delay -clock core -reference_pin [get_pins {u_teq.out[5]$_DFFE_PN0P_/CLK}] -max 3.5 [get_ports {cfg_sel cfg_we}]
set_output_delay -clock core -max 3.5 [list [get_ports {cfg_rdata[0]}] [get_ports {cfg_rdata[1]}]]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core] -to [get_pins {u_lane_write.u_hold_sync.meta*/D}]
set_false_path -hold -from [get_clocks core] -to [get_pins {u_lane_write.u_hold_sync.meta*/D}]
