# Bad input: a macro that the top does not hold
place u_fft.u_banks.g_bank_9.u_macro 9.6 1678.32 R0
