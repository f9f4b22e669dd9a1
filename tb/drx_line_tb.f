-DFUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
rtl/common/drx_tables_pkg.sv
rtl/common/drx_clock_gate.sv
rtl/common/drx_reset_sync.sv
rtl/common/drx_sram_1p_512x32.sv
rtl/common/drx_sram_1p_512x64.sv
rtl/common/drx_sram_2p_512x32.sv
rtl/common/drx_sync2.sv
rtl/line/drx_farrow.sv
rtl/line/drx_lane_read.sv
rtl/line/drx_lane_write.sv
rtl/line/drx_line.sv
rtl/line/drx_line_control.sv
rtl/line/drx_line_regs.sv
rtl/line/drx_rate_counter.sv
rtl/line/drx_symbol_buffer.sv
rtl/line/drx_teq.sv
rtl/line/drx_tick.sv
rtl/line/drx_timing_accumulator.sv
rtl/line/drx_timing_loop.sv
rtl/line/drx_window.sv
model/drx_model_pkg.sv
tb/drx_line_tb.sv
