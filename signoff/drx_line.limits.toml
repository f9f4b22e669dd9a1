# Line partition: limits from the statement of work
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 22,000 cells; this is the ceiling
cells = 44000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal4"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.0

# Functional clocks
[[timing.clock]]
name = ["core"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["lane"]
modes = ["func"]
period_ns = 56.6
uncertainty_ns = [0.05, 1.2]

# Scan shift, 25 MHz on every clock
[[timing.clock]]
name = ["core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["lane"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline at 62% utilization: 381,953 um2 of cells (L22) over 616,000 um2 of
# placeable area beside the three SRAMs and their halos, about 1,000.8 x 1,101 um
[[goal]]
figure = "die_area_um2"
max = 1102000
