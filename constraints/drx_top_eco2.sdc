# Top level, additions of release 1.4

# Bound the core reset into the acknowledge synchronizer, core to reg
# The core reset clears the reg side's acknowledge synchronizer as soon as it
# is asserted, so the assertion is bounded well below a reg period. Its
# release meets a low input in both stages, because the acknowledge level
# stays low until the core has performed an access after the reset, so
# removal is not timed.
set core_reset_register [get_cells {core_reset_q*}]
set acknowledge_resets [get_pins {u_reg_port.u_ack_sync.meta*/RESET_B u_reg_port.u_ack_sync.q*/RESET_B}]
set_max_delay 6.0 -ignore_clock_latency -from $core_reset_register -to $acknowledge_resets
set_false_path -hold -from $core_reset_register -to $acknowledge_resets
