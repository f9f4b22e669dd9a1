# Router repair calls of the ECO

# Weigh area lightly: an ECO adds few cells
proc eco_repair_settings {area_per_period} {
  set_opt_config -area_per_period $area_per_period
}

# Repair setup without moving cells, placing the die again or changing the
# clock tree, which the router's repair otherwise does on its own
proc eco_repair_setup {margin} {
  repair_timing -setup -setup_margin $margin -skip_buffer_removal -skip_cell_moves \
    -skip_placing_again -skip_last_gasp -verbose
}

proc eco_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -skip_cell_moves -skip_placing_again -verbose
}
