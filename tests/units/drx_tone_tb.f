-DFUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
tb/drx_top_cells.sv
rtl/common/drx_tables_pkg.sv
rtl/top/drx_tone_pkg.sv
rtl/common/drx_clock_gate.sv
rtl/common/drx_sram_1p_512x32.sv
rtl/common/drx_sram_1p_512x64.sv
rtl/top/drx_tone_bits.sv
rtl/top/drx_tone_control.sv
rtl/top/drx_tone_decoder_port.sv
rtl/top/drx_tone_equalizer.sv
rtl/top/drx_tone_error_queue.sv
rtl/top/drx_tone_gain.sv
rtl/top/drx_tone_lms.sv
rtl/top/drx_tone_pilot.sv
rtl/top/drx_tone_rotation.sv
rtl/top/drx_tone_slicer.sv
rtl/top/drx_tone_slots.sv
rtl/top/drx_tone_split.sv
rtl/top/drx_tone_taps.sv
rtl/top/drx_tone_vector_port.sv
rtl/top/drx_tone_window.sv
rtl/top/drx_tone.sv
model/drx_model_pkg.sv
tests/units/drx_tone_tb.sv
