-DFUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
tb/drx_top_cells.sv
rtl/common/drx_tables_pkg.sv
rtl/top/drx_fft_pkg.sv
rtl/common/drx_clock_gate.sv
rtl/common/drx_sram_1p_512x32.sv
rtl/common/drx_sram_2p_512x32.sv
rtl/top/drx_fft.sv
rtl/top/drx_fft_address.sv
rtl/top/drx_fft_banks.sv
rtl/top/drx_fft_butterfly.sv
rtl/top/drx_fft_cmul.sv
rtl/top/drx_fft_cordic.sv
rtl/top/drx_fft_load.sv
rtl/top/drx_fft_twiddle.sv
model/drx_model_pkg.sv
tests/units/drx_fft_tb.sv
