# Run S1: the tone row reordered, the error queue at the west end and both
# tap memories in the two middle slots, nearer the butterfly's multipliers
place u_tone.u_error_queue.u_sram.u_macro 198.72 1213.38 MX
place {u_tone.u_taps.g_memory\[0\].u_sram.u_macro} 1009.44 1213.38 MX
place {u_tone.u_taps.g_memory\[1\].u_sram.u_macro} 2030.4 1213.38 MX
place u_tone.u_bits.u_sram.u_macro 3051.36 1213.38 MX
