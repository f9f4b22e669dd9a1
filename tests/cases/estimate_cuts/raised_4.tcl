# Runs H4C and H4CS: the 1.1 arrangement with 4 rows (3.78 um each) more
# in the channel under the tone row
core_top 1916.46
place {u_tone.u_taps.g_memory\[0\].u_sram.u_macro} 14.4 1228.50 MX
place {u_tone.u_taps.g_memory\[1\].u_sram.u_macro} 1009.44 1228.50 MX
place u_tone.u_bits.u_sram.u_macro 2030.4 1228.50 MX
place u_tone.u_error_queue.u_sram.u_macro 3235.2 1228.50 MX
