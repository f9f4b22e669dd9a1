# Partitions 2 and 3 mirrored about their vertical axis (MY), so that their
# north pin clusters stand at 47.8 to 201.8 um of their width, toward the
# middle; the tone memories re-centred in the south row's new slots
place u_line2 2057.28 11.34 MY
place u_line3 3078.24 11.34 MY
place {u_tone.u_taps.g_memory\[0\].u_sram.u_macro} 14.4 1213.38 MX
place {u_tone.u_taps.g_memory\[1\].u_sram.u_macro} 1009.44 1213.38 MX
place u_tone.u_bits.u_sram.u_macro 2300.16 1213.38 MX
place u_tone.u_error_queue.u_sram.u_macro 3478.56 1213.38 MX
