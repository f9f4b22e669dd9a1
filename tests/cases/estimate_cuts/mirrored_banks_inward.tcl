# As mirrored.tcl, and the FFT banks moved inward: twiddle table at the west
# end, a bank pair on each side of the middle gap, rotation table at the
# east end
source [file join [file dirname [info script]] mirrored.tcl]
place u_fft.u_twiddle.u_table.u_macro 9.6 1678.32 R0
place {u_fft.u_banks.g_bank\[0\].u_bank.u_macro} 591.36 1678.32 R0
place {u_fft.u_banks.g_bank\[1\].u_bank.u_macro} 1278.72 1678.32 R0
place {u_fft.u_banks.g_bank\[2\].u_bank.u_macro} 2129.76 1678.32 R0
place {u_fft.u_banks.g_bank\[3\].u_bank.u_macro} 2817.12 1678.32 R0
place u_fft.u_rotation.u_table.u_macro 3668.16 1678.32 R0
