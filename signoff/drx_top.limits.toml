# Top level: limits from the statement of work
kind = "block"
kit = "ihp-sg13g2"

# Planned size of the top's own logic is about 28,000 cells; this is the ceiling
cells = 56000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.0

# Functional clocks
[[timing.clock]]
name = ["core"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["lane0", "lane1", "lane2", "lane3"]
modes = ["func"]
period_ns = 56.6
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["reg"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.5]

# Scan shift, 25 MHz on every clock
[[timing.clock]]
name = ["core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["lane0", "lane1", "lane2", "lane3"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["reg"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# AFE samples, valid 4 to 26 ns after the forwarded clock's rising edge at the pins
[[timing.port]]
name = ["lane0_data*", "lane1_data*", "lane2_data*", "lane3_data*"]
modes = ["func"]
input_ns = [4.0, 26.0]
against = "pin"

# Decoder interface
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# Vectoring engine interface
[[timing.port]]
name = ["vec_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

# Symbol strobe
[[timing.port]]
name = ["sym_strobe"]
modes = ["func"]
input_ns = [0.0, 3.2]

# Precoder bus, west to east
[[timing.port]]
name = ["pt_in*", "pt_out*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# Register port on its own clock
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Other synchronous ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port in scan shift, 40% of the shift period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Clock drivers
[[timing.port]]
name = ["*_clk"]
driver = "sg13g2_buf_8"

# Drivers and loads of every other port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# The die may use at most 7 mm2
[[goal]]
figure = "die_area_um2"
max = 7000000

# All four lines of a symbol finish within the symbol period after the strobe that ends it
[[goal]]
figure = "bench_symbol_cycles"
max = 31250
