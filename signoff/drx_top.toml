# Top-level sign-off
include = "signoff/drx_top.limits.toml"
design = "design.json"

[files]
synth = "build/drx_top/synth.v"
def = "build/drx_top/final.def"
gds = "build/drx_top/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The line partition, hardened once and placed four times. Its views are
# found under line_views, which an early run may point elsewhere (-D).
[vars]
line_views = "build/drx_line/abstract"

[[macro]]
name = "drx_line"
lef = "$line_views/drx_line.lef"
gds = "build/drx_line/final.gds"
lib = { slow = "$line_views/drx_line_slow.lib", typical = "$line_views/drx_line_typ.lib", fast = "$line_views/drx_line_fast.lib" }

# Functional mode holds scan_en and test_mode at 0 by case analysis
[[mode]]
name = "func"
sdc = ["constraints/drx_top.sdc"]
vars = { HOLD_TEST_CONTROLS = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/drx_top_shift.sdc"]

# Clock-domain crossings of the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level*"]
reason = "request level into a two-flop synchronizer on core"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack_level*", "u_reg_port.busy_level*"]
reason = "acknowledge and busy levels into two-flop synchronizers on reg"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_up*"]
reason = "core-up level, set once the core leaves reset, into a two-flop synchronizer on reg"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_*"]
reason = "address, data and direction held while the request is high, copied under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_decoder.rsp_rdata*"]
reason = "read word held until the request falls, taken under the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n"]
to = ["u_line*.lane_rst_n"]
modes = ["func"]
reason = "each lane reset goes straight to its partition's pin, and the partition's own sign-off checks its lane reset synchronizer"

[[crossing]]
scheme = "static"
from = ["core_rst_n", "reg_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds every reset released while the chains shift"

# Scan flops and chains are added after placement. The clock gates' test
# enable is scan_en, so holding it also keeps every gate under its enable.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement, and scan_en, also the clock gates' test enable, is 0 in functional operation"

[power]
mode = "func"

[decks]
extra_rules = false
