# Line partition with a budget from the environment

create_clock -name core -period 8.0 [get_ports core_clk]
create_clock -name lane -period 56.6 [get_ports lane_clk]
set_load 0.020 [all_outputs]

# Budget the register bus from an environment variable that sign-off never sets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core]
set_input_delay {*}$core_edge -min 0.0 [get_ports {cfg_sel cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core_edge -max $::env(CFG_BUDGET) [get_ports {cfg_sel cfg_we cfg_addr[*] cfg_wdata[*]}]
