rtl/common/drx_reset_sync.sv
rtl/common/drx_sync2.sv
rtl/top/drx_reg_port.sv
rtl/top/drx_reg_decoder.sv
rtl/top/drx_strobe.sv
tests/units/drx_control_tb.sv
