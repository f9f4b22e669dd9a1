-DFUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
tb/drx_top_cells.sv
rtl/common/drx_tables_pkg.sv
rtl/top/drx_fft_pkg.sv
rtl/top/drx_tone_pkg.sv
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
rtl/top/drx_fft.sv
rtl/top/drx_fft_address.sv
rtl/top/drx_fft_banks.sv
rtl/top/drx_fft_butterfly.sv
rtl/top/drx_fft_cmul.sv
rtl/top/drx_fft_cordic.sv
rtl/top/drx_fft_load.sv
rtl/top/drx_fft_twiddle.sv
rtl/top/drx_passthrough.sv
rtl/top/drx_passthrough_stage.sv
rtl/top/drx_reg_decoder.sv
rtl/top/drx_reg_port.sv
rtl/top/drx_scheduler.sv
rtl/top/drx_strobe.sv
rtl/top/drx_tone.sv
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
rtl/top/drx_top.sv
model/drx_model_pkg.sv
tb/drx_top_tb_pkg.sv
tb/drx_top_tb.sv
