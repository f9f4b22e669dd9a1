{
  "top": "drx_top",
  "files": ["build/drx_top_eco2/src/rtl/common/*.sv", "build/drx_top_eco2/src/rtl/line/*.sv", "build/drx_top_eco2/src/rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "lane0_clk", "period_ns": 56.6, "target_ns": 56.6},
    {"port": "lane1_clk", "period_ns": 56.6, "target_ns": 56.6},
    {"port": "lane2_clk", "period_ns": 56.6, "target_ns": 56.6},
    {"port": "lane3_clk", "period_ns": 56.6, "target_ns": 56.6},
    {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane0_rst_n", "active": "low", "sync": false},
    {"port": "lane1_rst_n", "active": "low", "sync": false},
    {"port": "lane2_rst_n", "active": "low", "sync": false},
    {"port": "lane3_rst_n", "active": "low", "sync": false},
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "drx_top_tb",
    "files": ["model/drx_model_pkg.sv", "build/drx_top_eco2/src/tb/drx_top_tb_pkg.sv", "build/drx_top_eco2/src/tb/drx_top_tb.sv"],
    "inc": ["build/drx_top_eco2/src/tb"],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": ["+run=workload", "+run=registers", "+run=dec_stall", "+run=vec_stall", "+run=strobe",
                 "+run=reset_core", "+run=reset_lane", "+run=reset_reg", "+run=reset_all",
                 "+run=random_start", "+run=ppm", "+run=idle"]
  },
  "spec": "doc/plan.rst",
  "model": "model/drx_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
             "RM_IHPSG13_1P_512x64_c2_bm_bist", "drx_line"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/drx_top/config.mk", "sdc": ["constraints/drx_top.sdc"]},
  "goal": {"figure": "die_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": ["doc/plan.rst", "doc/interface.rst", "doc/top_units.rst"]}
}
