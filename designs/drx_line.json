{
  "top": "drx_line",
  "files": ["rtl/common/*.sv", "rtl/line/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "lane_clk", "period_ns": 56.6, "target_ns": 56.6}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "drx_line_tb",
    "files": ["model/drx_model_pkg.sv", "tb/drx_line_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": ["+run=lane_plus", "+run=lane_minus", "+run=registers", "+run=move",
                 "+run=lane_reset", "+run=idle", "+run=preset", "+run=loop",
                 "+run=reads", "+run=pilot", "+run=acquire", "+run=lane_down"]
  },
  "spec": "doc/plan.rst",
  "model": "model/drx_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/drx_line/config.mk", "sdc": ["constraints/drx_line.sdc"]},
  "goal": {"figure": "die_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": ["doc/plan.rst", "doc/interface.rst"]}
}
