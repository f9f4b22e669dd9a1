# Antenna repair with a margin

# Repair again against 90% of each ratio. The SRAMs' address pins carry
# antenna values that sign-off reads more strictly than the router, and one
# net into a partition SRAM passed the router at a ratio of 206 against 200.
repair_antennas -iterations 3 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
