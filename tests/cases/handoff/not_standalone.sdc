# Line partition, not stand-alone

create_clock -name core -period 8.0 [get_ports core_clk]
source /opt/signoff/sdc.tcl
proc register_budget {} {
  return 3.5
}
set_input_delay -clock core -max $cfg_budget [get_ports {cfg_sel cfg_we}]
set_input_delay -clock core -reference_pin _5634a1b2c3d00000_p_Pin -max 3.5 [get_ports {cfg_addr[*]}]
set_output_delay -clock core -max [expr {8.0 * 0.4}] [get_ports {cfg_rdata[*]}]
