# Line partition sign-off
include = "signoff/drx_line.limits.toml"
design = "designs/drx_line.json"

[files]
synth = "build/drx_line/synth.v"
def = "build/drx_line/final.def"
gds = "build/drx_line/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Functional mode holds scan_en and test_mode at 0 by case analysis
[[mode]]
name = "func"
sdc = ["constraints/drx_line.sdc"]
vars = { HOLD_TEST_CONTROLS = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/drx_line_shift.sdc"]

# Port budgets of the partition, derived in the constraints guide
[[timing.port]]
name = ["lane_data*"]
modes = ["func"]
input_ns = [3.0, 27.0]
against = "pin"

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_write.wptr_gray*"]
reason = "Gray write pointer, one bit changing a lane cycle, into two-flop synchronizers on core"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_write.lane_down*"]
reason = "lane-down level into a two-flop synchronizer on core"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_read.core_hold*"]
reason = "core-hold level into a two-flop synchronizer on lane"

[[crossing]]
scheme = "qualified"
from = ["u_lane_write.storage*"]
reason = "buffer words, read two lane cycles after their write under the synchronized pointer"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
modes = ["func"]
reason = "lane reset, asserted asynchronously and released through the lane's reset synchronizer"

[[crossing]]
scheme = "static"
from = ["lane_rst_n", "core_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets released while the chains shift"

# Scan flops and chains are added after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement, and scan_en is 0 in functional operation"

[power]
mode = "func"

[decks]
extra_rules = false
