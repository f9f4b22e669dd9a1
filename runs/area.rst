Standard-cell area by unit
==========================

Read from ``build/drx_line/placed.def``, ``build/drx_top_eco2/area.def``. Run: release 1.5: partition LG2 at placement, ECO top F3 routed without fill. Commit: c68df2c, tree clean.

The standard cells of ``drx_line`` and ``drx_top`` are summed from the DEFs read, from the LEF size
of their masters. Registers are flip-flops, scan flip-flops, latches and clock gates. Synthesis
names every register and macro by its hierarchy, so these fall to their unit by name. Its other
cells carry no hierarchy, so each one is given the unit of its nearest loads, looking through the
cells that the flow added, and where it has no loads in any unit, that of its drivers. Logic at a
unit boundary can therefore be counted in the unit that it feeds. Buffers and logic that the flow
added, tie cells and fill cells are not spread into the units but have rows of their own. Macros are
listed apart and are not in the standard-cell totals. Utilization is the standard-cell area over the
area of the placement rows, which the floorplan cuts round each macro and its halo. The table below
counts the cells that the flow added, with the tie cells, as flow cells.

========  ===============  ===========  ================  ====================  ============  ===============
Level     Registers (um2)  Logic (um2)  Flow cells (um2)  Standard cells (um2)  Macros (um2)  Utilization (%)
========  ===============  ===========  ================  ====================  ============  ===============
drx_line          175,999      159,943            33,202               369,143       450,307             60.8
drx_top           429,655      358,959           202,416               991,031     5,695,507             53.6
========  ===============  ===========  ================  ====================  ============  ===============

This file is written by ``scripts/report_area.py`` through ``make area``. You can write it for
another build with ``AREA_LINE_DEF``, ``AREA_TOP_DEF`` and ``AREA_OUT``, and with ``AREA_SUMMARIES``
set empty where the build has no placement summaries.

drx_line
--------

``drx_line`` is read from ``build/drx_line/placed.def`` (sha256 e186c5c7b6bf). Its 24041 standard
cells take 369,143 um2, of which registers take 175,999 um2, logic 159,943 um2 and the cells that
the flow added 33,202 um2. Of the synthesized cells, 2770 are placed in a unit by their name, 16972
by their loads, 0 by their drivers and 0 fall to the level's own logic. Of the logic placed by its
loads or drivers, 386 um2 feeds more than one unit and is counted with the unit that takes most of
it.

=====================  ===============  ===========  ===========  =========  ==============  =====
Unit                   Registers (um2)  Logic (um2)  Total (um2)  Share (%)  Register cells  Cells
=====================  ===============  ===========  ===========  =========  ==============  =====
``u_farrow``                    43,070       80,329      123,399       33.4             678   9106
``u_teq``                       28,005       32,962       60,967       16.5             441   3922
``u_symbol_buffer``             36,078       11,171       47,249       12.8             567   1811
``u_regs``                      16,257        7,704       23,961        6.5             256   1079
``u_lane_write``                16,194        4,298       20,492        5.6             255    781
``u_loop``                       9,526        7,112       16,638        4.5             150    903
``u_rate``                       6,922        4,010       10,932        3.0             109    516
``u_window``                     5,844        4,761       10,605        2.9              92    593
``u_accumulator``                5,146        5,176       10,322        2.8              81    629
``u_lane_read``                  2,734          954        3,689        1.0              43    137
drx_line (own)                   3,429            0        3,429        0.9              54     54
``u_control``                    1,461          713        2,174        0.6              23    106
``u_tick``                       1,334          751        2,085        0.6              21    105
timing repair                                             16,473        4.5                   2305
electrical repair                                          3,721        1.0                    325
hold repair                                                1,894        0.5                    155
port buffers                                               2,041        0.6                    281
clock tree                                                     0        0.0                      0
scan enable tree                                           3,012        0.8                    398
ECO buffers                                                    0        0.0                      0
tie cells                                                  6,060        1.6                    835
fill, tap and antenna                                          0        0.0                      0
**standard cells**             175,999      159,943      369,143      100.0            2770  24041
=====================  ===============  ===========  ===========  =========  ==============  =====

============================================  ===============================  ==========  ===============
Macro                                         Master                           Area (um2)  Unit
============================================  ===============================  ==========  ===============
``u_symbol_buffer.g_bank[0].u_sram.u_macro``  RM_IHPSG13_1P_512x64_c2_bm_bist     150,102  u_symbol_buffer
``u_symbol_buffer.g_bank[1].u_sram.u_macro``  RM_IHPSG13_1P_512x64_c2_bm_bist     150,102  u_symbol_buffer
``u_symbol_buffer.g_bank[2].u_sram.u_macro``  RM_IHPSG13_1P_512x64_c2_bm_bist     150,102  u_symbol_buffer
**macros**                                                                        450,307
============================================  ===============================  ==========  ===============

===========================================  =========
Area                                               um2
===========================================  =========
die                                          1,100,860
macros                                         450,307
placement rows (core less macros and halos)    606,931
standard cells                                 369,143
utilization of the rows                         60.8 %
===========================================  =========

drx_top
-------

``drx_top`` is read from ``build/drx_top_eco2/area.def`` (sha256 b660c4c4dfbe). Its 66481 standard
cells take 991,031 um2, of which registers take 429,655 um2, logic 358,959 um2 and the cells that
the flow added 202,416 um2. Of the synthesized cells, 6751 are placed in a unit by their name, 37677
by their loads, 9 by their drivers and 0 fall to the level's own logic. Of the logic placed by its
loads or drivers, 2,713 um2 feeds more than one unit and is counted with the unit that takes most of
it.

==============================  ===============  ===========  ===========  =========  ==============  =====
Unit                            Registers (um2)  Logic (um2)  Total (um2)  Share (%)  Register cells  Cells
==============================  ===============  ===========  ===========  =========  ==============  =====
**u_tone (all)**                        219,453      126,636      346,090       34.9            3452  17224
``u_tone.u_decoder_port``                50,566       21,845       72,411        7.3             796   3205
``u_tone.u_error_queue``                 39,391       28,288       67,679        6.8             619   3773
``u_tone.u_lms``                         27,891        6,635       34,526        3.5             439   1095
``u_tone.u_taps``                        21,996       10,981       32,977        3.3             345   1590
``u_tone.u_control``                     14,042       14,566       28,608        2.9             221   1810
``u_tone.u_split``                       14,229        6,254       20,483        2.1             224    875
``u_tone.u_gain``                         4,572       15,800       20,372        2.1              72   1665
``u_tone.u_window``                      12,392        6,035       18,427        1.9             195    882
``u_tone.u_vector_port``                 10,573        4,523       15,096        1.5             166    660
``u_tone.u_bits``                        10,462        3,683       14,145        1.4             164    586
``u_tone.u_rotation``                     5,463        3,553        9,016        0.9              86    480
``u_tone.u_pilot``                        3,749        1,216        4,964        0.5              59    205
``u_tone.u_equalizer``                    2,036        1,858        3,894        0.4              32    214
``u_tone.u_slicer``                       2,032        1,390        3,422        0.3              32    181
``u_tone.u_gate_tone``                       31            9           40        0.0               1      2
``u_tone.u_gate_rotation``                   31            0           31        0.0               1      1
**u_fft (all)**                         124,176      197,706      321,882       32.5            1945  22138
**u_fft.u_butterfly (all)**              62,922      154,204      217,126       21.9             986  16506
u_fft.u_butterfly (own)                  38,010       41,183       79,193        8.0             595   4706
``u_fft.u_butterfly.u_cmul_3``            8,504       40,238       48,742        4.9             133   4202
``u_fft.u_butterfly.u_cmul_1``            8,192       37,473       45,665        4.6             129   3962
``u_fft.u_butterfly.u_cmul_2``            8,216       35,310       43,526        4.4             129   3636
``u_fft.u_banks``                        22,372       12,793       35,165        3.5             348   1765
``u_fft.u_load``                         18,387       14,851       33,238        3.4             289   1822
``u_fft.u_cordic``                        4,832        8,858       13,690        1.4              76    988
u_fft (own)                               5,411        1,593        7,004        0.7              85    273
``u_fft.u_rotation``                      4,271        2,555        6,826        0.7              67    367
``u_fft.u_twiddle``                       4,298        1,994        6,292        0.6              67    292
``u_fft.u_address``                       1,653          824        2,477        0.2              26    120
``u_fft.u_gate``                             31           34           65        0.0               1      5
``u_decoder``                            37,475       21,853       59,327        6.0             590   3047
``u_scheduler``                          18,168        9,409       27,577        2.8             286   1216
``u_passthrough``                        18,289            0       18,289        1.8             288    288
``u_reg_port``                            9,360        2,449       11,810        1.2             147    390
``u_strobe``                              2,288          806        3,094        0.3              36    122
drx_top (own)                               319          100          419        0.0               5     10
``u_core_reset``                            127            0          127        0.0               2      2
timing repair                                                     124,245       12.5                  14472
electrical repair                                                  12,699        1.3                   1342
hold repair                                                        21,065        2.1                   1850
port buffers                                                        5,333        0.5                    584
clock tree                                                         23,732        2.4                   1622
scan enable tree                                                        0        0.0                      0
ECO buffers                                                           234        0.0                     19
tie cells                                                          13,514        1.4                   1862
fill, tap and antenna                                               1,595        0.2                    293
**standard cells**                      429,655      358,959      991,031      100.0            6751  66481
==============================  ===============  ===========  ===========  =========  ==============  =====

============================================  ===============================  ==========  ====================
Macro                                         Master                           Area (um2)  Unit
============================================  ===============================  ==========  ====================
``u_fft.u_banks.g_bank[0].u_bank.u_macro``    RM_IHPSG13_2P_512x32_c2_bm_bist     150,650  u_fft.u_banks
``u_fft.u_banks.g_bank[1].u_bank.u_macro``    RM_IHPSG13_2P_512x32_c2_bm_bist     150,650  u_fft.u_banks
``u_fft.u_banks.g_bank[2].u_bank.u_macro``    RM_IHPSG13_2P_512x32_c2_bm_bist     150,650  u_fft.u_banks
``u_fft.u_banks.g_bank[3].u_bank.u_macro``    RM_IHPSG13_2P_512x32_c2_bm_bist     150,650  u_fft.u_banks
``u_fft.u_rotation.u_table.u_macro``          RM_IHPSG13_1P_512x32_c2_bm_bist      79,720  u_fft.u_rotation
``u_fft.u_twiddle.u_table.u_macro``           RM_IHPSG13_1P_512x32_c2_bm_bist      79,720  u_fft.u_twiddle
``u_line0``                                   drx_line                          1,100,860
``u_line1``                                   drx_line                          1,100,860
``u_line2``                                   drx_line                          1,100,860
``u_line3``                                   drx_line                          1,100,860
``u_tone.u_bits.u_sram.u_macro``              RM_IHPSG13_1P_512x64_c2_bm_bist     150,102  u_tone.u_bits
``u_tone.u_error_queue.u_sram.u_macro``       RM_IHPSG13_1P_512x32_c2_bm_bist      79,720  u_tone.u_error_queue
``u_tone.u_taps.g_memory[0].u_sram.u_macro``  RM_IHPSG13_1P_512x64_c2_bm_bist     150,102  u_tone.u_taps
``u_tone.u_taps.g_memory[1].u_sram.u_macro``  RM_IHPSG13_1P_512x64_c2_bm_bist     150,102  u_tone.u_taps
**macros**                                                                      5,695,507
============================================  ===============================  ==========  ====================

===========================================  =========
Area                                               um2
===========================================  =========
die                                          7,898,825
macros                                       5,695,507
placement rows (core less macros and halos)  1,849,701
standard cells                                 991,031
utilization of the rows                         53.6 %
===========================================  =========

Registers of drx_top
~~~~~~~~~~~~~~~~~~~~

Each group is a register of the RTL without its bit index, and each bit is one register cell. Copies
made by a generate loop are counted together under ``[*]``.

===========================================  ==============================  ====  ==========
Register                                     Unit                            Bits  Area (um2)
===========================================  ==============================  ====  ==========
``u_tone.u_decoder_port.entry``              ``u_tone.u_decoder_port``        784      49,796
``u_tone.u_error_queue.flag``                ``u_tone.u_error_queue``         512      32,549
``u_tone.u_lms.h_delay``                     ``u_tone.u_lms``                 224      14,234
``u_decoder.band_start``                     ``u_decoder``                    176      11,180
``u_decoder.band_stop``                      ``u_decoder``                    176      11,179
``u_tone.u_vector_port.entry``               ``u_tone.u_vector_port``         160      10,188
``u_passthrough.u_east.q``                   ``u_passthrough``                144       9,145
``u_passthrough.u_west.q``                   ``u_passthrough``                144       9,145
``u_fft.u_banks.g_bank[*].u_bank.b_rdata``   ``u_fft.u_banks``                128       8,259
``u_fft.u_banks.g_bank[*].u_bank.a_rdata``   ``u_fft.u_banks``                128       8,252
``u_tone.u_taps.g_memory[*].u_sram.rdata``   ``u_tone.u_taps``                128       8,203
``u_fft.u_butterfly.result``                 u_fft.u_butterfly (own)          128       8,156
``u_fft.u_load.data_1``                      ``u_fft.u_load``                 128       8,150
``u_fft.u_load.ready_data``                  ``u_fft.u_load``                 128       8,141
``u_tone.u_taps.mem_wdata``                  ``u_tone.u_taps``                128       8,136
``u_tone.u_split.even_delay``                ``u_tone.u_split``               128       8,132
``u_tone.u_lms.x_delay``                     ``u_tone.u_lms``                 128       8,130
``u_scheduler.fft_sb_rdata``                 ``u_scheduler``                  128       8,129
``u_fft.u_butterfly.operand``                u_fft.u_butterfly (own)           96       6,162
``u_fft.u_butterfly.coef``                   u_fft.u_butterfly (own)           96       6,151
``u_tone.u_bits.u_sram.rdata``               ``u_tone.u_bits``                 64       4,095
``u_fft.u_butterfly.passed``                 u_fft.u_butterfly (own)           64       4,064
``u_tone.u_bits.mem_wdata``                  ``u_tone.u_bits``                 64       4,064
``u_tone.u_window.word``                     ``u_tone.u_window``               64       4,064
``u_decoder.pilot_tone``                     ``u_decoder``                     44       2,794
``u_tone.u_control.u_slots.first_tone``      ``u_tone.u_control``              44       2,794
``u_fft.u_butterfly.operand_wide``           u_fft.u_butterfly (own)           34       2,170
``u_fft.u_butterfly.u_cmul_3.product_rr``    ``u_fft.u_butterfly.u_cmul_3``    33       2,116
``u_fft.u_butterfly.u_cmul_3.product_ir``    ``u_fft.u_butterfly.u_cmul_3``    33       2,112
``u_fft.u_butterfly.u_cmul_3.product_ri``    ``u_fft.u_butterfly.u_cmul_3``    33       2,108
``u_fft.u_butterfly.u_cmul_3.product_ii``    ``u_fft.u_butterfly.u_cmul_3``    33       2,105
``u_fft.u_twiddle.u_table.rdata``            ``u_fft.u_twiddle``               32       2,076
``u_tone.u_error_queue.u_sram.rdata``        ``u_tone.u_error_queue``          32       2,058
``u_fft.u_rotation.u_table.rdata``           ``u_fft.u_rotation``              32       2,045
``u_reg_port.cmd_wdata``                     ``u_reg_port``                    32       2,043
``u_fft.u_butterfly.u_cmul_2.product_ri``    ``u_fft.u_butterfly.u_cmul_2``    32       2,043
``u_fft.u_butterfly.u_cmul_2.product_ir``    ``u_fft.u_butterfly.u_cmul_2``    32       2,041
``u_reg_port.reg_rdata``                     ``u_reg_port``                    32       2,041
``u_fft.u_banks.z_k_data``                   ``u_fft.u_banks``                 32       2,039
``u_fft.u_butterfly.u_cmul_2.product_rr``    ``u_fft.u_butterfly.u_cmul_2``    32       2,036
``u_tone.u_equalizer.y``                     ``u_tone.u_equalizer``            32       2,036
``u_tone.u_error_queue.mem_wdata``           ``u_tone.u_error_queue``          32       2,036
``u_fft.u_butterfly.third``                  u_fft.u_butterfly (own)           32       2,034
``u_tone.u_taps.h``                          ``u_tone.u_taps``                 32       2,034
``u_decoder.rsp_rdata``                      ``u_decoder``                     32       2,034
``u_fft.window_wdata``                       u_fft (own)                       32       2,034
``u_tone.u_window.win_rdata``                ``u_tone.u_window``               32       2,034
``u_fft.u_banks.z_m_data``                   ``u_fft.u_banks``                 32       2,032
``u_fft.u_butterfly.u_cmul_1.product_ii``    ``u_fft.u_butterfly.u_cmul_1``    32       2,032
``u_fft.u_butterfly.u_cmul_1.product_ir``    ``u_fft.u_butterfly.u_cmul_1``    32       2,032
``u_fft.u_butterfly.u_cmul_1.product_ri``    ``u_fft.u_butterfly.u_cmul_1``    32       2,032
``u_fft.u_butterfly.u_cmul_1.product_rr``    ``u_fft.u_butterfly.u_cmul_1``    32       2,032
``u_fft.u_butterfly.u_cmul_2.product_ii``    ``u_fft.u_butterfly.u_cmul_2``    32       2,032
``u_reg_port.hold_wdata``                    ``u_reg_port``                    32       2,032
``u_tone.u_gain.u``                          ``u_tone.u_gain``                 32       2,032
``u_tone.u_lms.h_next``                      ``u_tone.u_lms``                  32       2,032
``u_tone.u_pilot.cordic_y``                  ``u_tone.u_pilot``                32       2,032
``u_tone.u_rotation.leg_even_w``             ``u_tone.u_rotation``             32       2,032
``u_tone.u_slicer.error``                    ``u_tone.u_slicer``               32       2,032
``u_tone.u_split.mul0_w``                    ``u_tone.u_split``                32       2,032
``u_tone.u_split.mul0_x``                    ``u_tone.u_split``                32       2,032
``u_tone.u_split.x``                         ``u_tone.u_split``                32       2,032
``u_tone.u_taps.even_tap``                   ``u_tone.u_taps``                 32       2,032
``u_tone.u_window.access_wdata``             ``u_tone.u_window``               32       2,032
``u_tone.u_window.fill_word``                ``u_tone.u_window``               32       2,032
``u_tone.u_lms.shifted_im``                  ``u_tone.u_lms``                  23       1,461
``u_tone.u_lms.shifted_re``                  ``u_tone.u_lms``                  23       1,461
``u_fft.u_cordic.x``                         ``u_fft.u_cordic``                20       1,272
``u_fft.u_cordic.y``                         ``u_fft.u_cordic``                20       1,272
``u_fft.u_cordic.z``                         ``u_fft.u_cordic``                20       1,270
``u_tone.u_gain.scaled_im``                  ``u_tone.u_gain``                 20       1,270
``u_tone.u_gain.scaled_re``                  ``u_tone.u_gain``                 20       1,270
``u_fft.u_butterfly.even_sum_re``            u_fft.u_butterfly (own)           18       1,159
``u_fft.u_butterfly.even_diff_im``           u_fft.u_butterfly (own)           18       1,150
``u_fft.u_butterfly.even_sum_im``            u_fft.u_butterfly (own)           18       1,150
``u_tone.u_error_queue.read_addr``           ``u_tone.u_error_queue``          18       1,149
``u_fft.u_butterfly.even_diff_re``           u_fft.u_butterfly (own)           18       1,149
``u_tone.u_control.stage_valid``             ``u_tone.u_control``              18       1,145
``u_tone.u_taps.mem_addr``                   ``u_tone.u_taps``                 18       1,143
``u_fft.u_butterfly.odd_diff_re``            u_fft.u_butterfly (own)           17       1,090
``u_fft.u_butterfly.odd_sum_im``             u_fft.u_butterfly (own)           17       1,087
``u_fft.u_butterfly.odd_sum_re``             u_fft.u_butterfly (own)           17       1,087
``u_fft.u_butterfly.odd_diff_im``            u_fft.u_butterfly (own)           17       1,081
``u_reg_port.cmd_addr``                      ``u_reg_port``                    16       1,020
``u_decoder.dec_drops``                      ``u_decoder``                     16       1,016
``u_decoder.deskew``                         ``u_decoder``                     16       1,016
``u_decoder.errq_overwrites``                ``u_decoder``                     16       1,016
``u_decoder.stall_bound``                    ``u_decoder``                     16       1,016
``u_decoder.stall_cycles_max``               ``u_decoder``                     16       1,016
``u_decoder.strobe_faults``                  ``u_decoder``                     16       1,016
``u_decoder.symbol_cycles_max``              ``u_decoder``                     16       1,016
``u_reg_port.hold_addr``                     ``u_reg_port``                    16       1,016
``u_scheduler.pass_cycles``                  ``u_scheduler``                   16       1,016
``u_scheduler.sb_seq_seen``                  ``u_scheduler``                   16       1,016
``u_scheduler.sequence_done``                ``u_scheduler``                   16       1,016
``u_scheduler.stall_cycles_last``            ``u_scheduler``                   16       1,016
``u_scheduler.symbol_cycles``                ``u_scheduler``                   16       1,016
``u_scheduler.tone_cycles``                  ``u_scheduler``                   16       1,016
``u_strobe.symbol``                          ``u_strobe``                      16       1,016
``u_tone.u_control.stall_cycles``            ``u_tone.u_control``              16       1,016
``u_tone.u_pilot.pilot_phase``               ``u_tone.u_pilot``                16       1,016
``u_strobe.strobe_count``                    ``u_strobe``                      15         953
``u_tone.u_window.access_addr``              ``u_tone.u_window``               14         891
``u_fft.window_addr``                        u_fft (own)                       14         889
``u_tone.u_control.stage_drop``              ``u_tone.u_control``              14         889
``u_tone.u_control.stage_pilot``             ``u_tone.u_control``              14         889
``u_tone.u_bits.gain``                       ``u_tone.u_bits``                 12         771
``u_decoder.fft_scale``                      ``u_decoder``                     12         762
``u_fft.scale``                              u_fft (own)                       12         762
``u_fft.u_rotation.service_angle_1``         ``u_fft.u_rotation``              12         762
``u_fft.u_rotation.service_angle_2``         ``u_fft.u_rotation``              12         762
``u_fft.u_twiddle.service_angle_1``          ``u_fft.u_twiddle``               12         762
``u_fft.u_twiddle.service_angle_2``          ``u_fft.u_twiddle``               12         762
``u_fft.u_banks.tone_1``                     ``u_fft.u_banks``                 11         702
``u_tone.u_control.u_slots.tone_q``          ``u_tone.u_control``              11         699
``u_tone.u_control.z_k``                     ``u_tone.u_control``              11         699
``u_fft.u_address.step``                     ``u_fft.u_address``               10         635
``u_tone.u_control.cycle_count``             ``u_tone.u_control``              10         635
``u_tone.u_error_queue.scan``                ``u_tone.u_error_queue``           9         582
``u_fft.write_count``                        u_fft (own)                        9         579
``u_tone.u_bits.mem_addr``                   ``u_tone.u_bits``                  9         575
``u_tone.u_control.count14``                 ``u_tone.u_control``               9         573
``u_tone.u_control.count17``                 ``u_tone.u_control``               9         573
``u_fft.u_cordic.table_addr``                ``u_fft.u_cordic``                 9         572
``u_fft.u_load.request_word``                ``u_fft.u_load``                   9         572
``u_fft.u_load.response_word``               ``u_fft.u_load``                   9         572
``u_fft.u_load.sb_addr``                     ``u_fft.u_load``                   9         572
``u_scheduler.request_addr``                 ``u_scheduler``                    9         572
``u_tone.u_control.count13``                 ``u_tone.u_control``               9         572
``u_tone.u_control.count5``                  ``u_tone.u_control``               9         572
``u_tone.u_control.count7``                  ``u_tone.u_control``               9         572
``u_tone.u_control.u_slots.slot_q``          ``u_tone.u_control``               9         572
``u_tone.u_error_queue.mem_addr``            ``u_tone.u_error_queue``           9         572
``u_decoder.pilot_quadrant``                 ``u_decoder``                      8         508
``u_scheduler.sb_last_seen``                 ``u_scheduler``                    8         508
``u_tone.u_bits.bits_delay``                 ``u_tone.u_bits``                  8         508
``u_tone.u_control.u_slots.first_band``      ``u_tone.u_control``               8         508
``u_tone.u_rotation.flight``                 ``u_tone.u_rotation``              8         508
``u_tone.u_rotation.lone``                   ``u_tone.u_rotation``              8         508
``u_tone.u_rotation.read_word``              ``u_tone.u_rotation``              8         508
``u_tone.u_rotation.write_word``             ``u_tone.u_rotation``              8         508
``u_tone.u_window.fill_count``               ``u_tone.u_window``                8         508
``u_tone.u_decoder_port.count``              ``u_tone.u_decoder_port``          5         325
``u_decoder.lms_shift``                      ``u_decoder``                      5         318
``u_tone.u_decoder_port.reserved``           ``u_tone.u_decoder_port``          5         318
``u_tone.u_lms.fine_shift``                  ``u_tone.u_lms``                   5         318
``u_tone.u_bits.bits``                       ``u_tone.u_bits``                  4         258
``line_reset_q``                             drx_top (own)                      4         256
``u_fft.u_banks.g_bank[*].u_bank.a_read_q``  ``u_fft.u_banks``                  4         256
``u_fft.u_banks.g_bank[*].u_bank.b_read_q``  ``u_fft.u_banks``                  4         256
``u_fft.u_cordic.iteration``                 ``u_fft.u_cordic``                 4         256
``u_scheduler.line_sb_rd``                   ``u_scheduler``                    4         256
``u_tone.u_pilot.pilot_valid``               ``u_tone.u_pilot``                 4         256
``u_decoder.cfg_sel``                        ``u_decoder``                      4         254
``u_decoder.line_enable``                    ``u_decoder``                      4         254
``u_decoder.lms_enable``                     ``u_decoder``                      4         254
``u_decoder.status``                         ``u_decoder``                      4         254
``u_scheduler.line_down_seen``               ``u_scheduler``                    4         254
``u_scheduler.pending``                      ``u_scheduler``                    4         254
``u_scheduler.sb_ok_seen``                   ``u_scheduler``                    4         254
``u_scheduler.sequence_valid``               ``u_scheduler``                    4         254
``u_scheduler.tone_symbol``                  ``u_scheduler``                    4         254
``u_tone.u_control.symbol``                  ``u_tone.u_control``               4         254
``u_tone.u_control.u_slots.any_band``        ``u_tone.u_control``               4         254
``u_tone.u_rotation.due``                    ``u_tone.u_rotation``              4         254
``u_tone.u_rotation.due_dir``                ``u_tone.u_rotation``              4         254
``u_tone.u_rotation.reported``               ``u_tone.u_rotation``              4         254
``u_tone.u_rotation.reported_dir``           ``u_tone.u_rotation``              4         254
``u_fft.u_rotation.octant_2``                ``u_fft.u_rotation``               3         194
``u_tone.u_vector_port.count``               ``u_tone.u_vector_port``           3         194
``u_tone.u_error_queue.read_pending``        ``u_tone.u_error_queue``           3         192
``u_tone.u_lms.update_delay``                ``u_tone.u_lms``                   3         192
``u_tone.u_window.state``                    ``u_tone.u_window``                3         192
``u_fft.tag_load``                           u_fft (own)                        3         191
``u_fft.tag_valid``                          u_fft (own)                        3         191
``u_fft.u_address.group_delay``              ``u_fft.u_address``                3         191
``u_fft.u_address.read_delay``               ``u_fft.u_address``                3         191
``u_fft.u_address.stage``                    ``u_fft.u_address``                3         191
``u_fft.u_butterfly.conj``                   u_fft.u_butterfly (own)            3         191
``u_fft.u_rotation.octant_1``                ``u_fft.u_rotation``               3         191
``u_fft.u_twiddle.octant_1``                 ``u_fft.u_twiddle``                3         191
``u_fft.u_twiddle.octant_2``                 ``u_fft.u_twiddle``                3         191
``u_scheduler.tones_open``                   ``u_scheduler``                    3         191
``u_tone.u_vector_port.reserved``            ``u_tone.u_vector_port``           3         191
``u_fft.shift``                              u_fft (own)                        2         131
``u_fft.u_banks.m_bank_2``                   ``u_fft.u_banks``                  2         131
``u_tone.u_taps.g_memory[*].u_sram.read_q``  ``u_tone.u_taps``                  2         131
``u_fft.u_address.leg_bank``                 ``u_fft.u_address``                2         129
``u_fft.u_butterfly.full``                   u_fft.u_butterfly (own)            2         129
``u_scheduler.tone_line``                    ``u_scheduler``                    2         129
``u_tone.u_control.line``                    ``u_tone.u_control``               2         129
``u_decoder.line_wait``                      ``u_decoder``                      2         127
``u_decoder.state``                          ``u_decoder``                      2         127
``u_fft.mul0_pending``                       u_fft (own)                        2         127
``u_fft.mul1_pending``                       u_fft (own)                        2         127
``u_fft.mul2_pending``                       u_fft (own)                        2         127
``u_fft.u_address.bank_1``                   ``u_fft.u_address``                2         127
``u_fft.u_banks.k_bank_1``                   ``u_fft.u_banks``                  2         127
``u_fft.u_banks.k_bank_2``                   ``u_fft.u_banks``                  2         127
``u_fft.u_banks.m_bank_1``                   ``u_fft.u_banks``                  2         127
``u_fft.u_load.sb_slot``                     ``u_fft.u_load``                   2         127
``u_fft.u_rotation.service_pending``         ``u_fft.u_rotation``               2         127
``u_fft.u_twiddle.service_pending``          ``u_fft.u_twiddle``                2         127
``u_scheduler.fft_slot``                     ``u_scheduler``                    2         127
``u_scheduler.request_slot``                 ``u_scheduler``                    2         127
``u_scheduler.state``                        ``u_scheduler``                    2         127
``u_tone.u_control.count10``                 ``u_tone.u_control``               2         127
``u_tone.u_control.u_slots.band_q``          ``u_tone.u_control``               2         127
``u_tone.u_pilot.pilot_line``                ``u_tone.u_pilot``                 2         127
``u_tone.u_rotation.turn_line``              ``u_tone.u_rotation``              2         127
``u_tone.u_taps.mem_en``                     ``u_tone.u_taps``                  2         127
``u_tone.u_taps.mem_we``                     ``u_tone.u_taps``                  2         127
``u_tone.u_window.fill_to_line``             ``u_tone.u_window``                2         127
``u_tone.u_window.read_wait``                ``u_tone.u_window``                2         127
``u_reg_port.core_up``                       ``u_reg_port``                     1          65
``u_scheduler.fft_sb_rvalid``                ``u_scheduler``                    1          65
``u_strobe.strobe_seen``                     ``u_strobe``                       1          65
``u_tone.u_rotation.turning``                ``u_tone.u_rotation``              1          65
``u_tone.u_window.fill_to_bits``             ``u_tone.u_window``                1          65
``u_tone.u_window.win_ack``                  ``u_tone.u_window``                1          65
``core_reset_q``                             drx_top (own)                      1          64
``u_core_reset.held``                        ``u_core_reset``                   1          64
``u_core_reset.meta``                        ``u_core_reset``                   1          64
``u_decoder.fft_win_req``                    ``u_decoder``                      1          64
``u_decoder.fill_busy``                      ``u_decoder``                      1          64
``u_decoder.fill_req``                       ``u_decoder``                      1          64
``u_decoder.rsp_done``                       ``u_decoder``                      1          64
``u_decoder.tone_win_req``                   ``u_decoder``                      1          64
``u_fft.u_address.busy``                     ``u_fft.u_address``                1          64
``u_fft.u_address.counting``                 ``u_fft.u_address``                1          64
``u_fft.u_address.done``                     ``u_fft.u_address``                1          64
``u_fft.u_banks.z_pending``                  ``u_fft.u_banks``                  1          64
``u_fft.u_butterfly.u_cmul_1.conj_q``        ``u_fft.u_butterfly.u_cmul_1``     1          64
``u_fft.u_butterfly.u_cmul_2.conj_q``        ``u_fft.u_butterfly.u_cmul_2``     1          64
``u_fft.u_butterfly.u_cmul_3.conj_q``        ``u_fft.u_butterfly.u_cmul_3``     1          64
``u_fft.u_cordic.finished``                  ``u_fft.u_cordic``                 1          64
``u_fft.u_cordic.generating``                ``u_fft.u_cordic``                 1          64
``u_fft.u_cordic.running``                   ``u_fft.u_cordic``                 1          64
``u_fft.u_load.ready``                       ``u_fft.u_load``                   1          64
``u_fft.u_load.requesting``                  ``u_fft.u_load``                   1          64
``u_fft.u_load.sb_rd``                       ``u_fft.u_load``                   1          64
``u_fft.u_load.valid_1``                     ``u_fft.u_load``                   1          64
``u_fft.u_rotation.corner_1``                ``u_fft.u_rotation``               1          64
``u_fft.u_rotation.corner_2``                ``u_fft.u_rotation``               1          64
``u_fft.u_rotation.u_table.read_q``          ``u_fft.u_rotation``               1          64
``u_fft.u_twiddle.corner_1``                 ``u_fft.u_twiddle``                1          64
``u_fft.u_twiddle.corner_2``                 ``u_fft.u_twiddle``                1          64
``u_fft.u_twiddle.u_table.read_q``           ``u_fft.u_twiddle``                1          64
``u_fft.win_ack``                            u_fft (own)                        1          64
``u_fft.window_done``                        u_fft (own)                        1          64
``u_fft.window_pending``                     u_fft (own)                        1          64
``u_fft.window_we``                          u_fft (own)                        1          64
``u_reg_port.ack_level``                     ``u_reg_port``                     1          64
``u_reg_port.busy_level``                    ``u_reg_port``                     1          64
``u_reg_port.cmd_valid``                     ``u_reg_port``                     1          64
``u_reg_port.cmd_we``                        ``u_reg_port``                     1          64
``u_reg_port.hold_we``                       ``u_reg_port``                     1          64
``u_reg_port.reg_ack``                       ``u_reg_port``                     1          64
``u_reg_port.request_level``                 ``u_reg_port``                     1          64
``u_reg_port.request_pin``                   ``u_reg_port``                     1          64
``u_reg_port.u_ack_sync.meta``               ``u_reg_port``                     1          64
``u_reg_port.u_ack_sync.q``                  ``u_reg_port``                     1          64
``u_reg_port.u_busy_sync.meta``              ``u_reg_port``                     1          64
``u_reg_port.u_busy_sync.q``                 ``u_reg_port``                     1          64
``u_reg_port.u_core_up_sync.meta``           ``u_reg_port``                     1          64
``u_reg_port.u_core_up_sync.q``              ``u_reg_port``                     1          64
``u_reg_port.u_reg_reset.held``              ``u_reg_port``                     1          64
``u_reg_port.u_reg_reset.meta``              ``u_reg_port``                     1          64
``u_reg_port.u_request_sync.meta``           ``u_reg_port``                     1          64
``u_reg_port.u_request_sync.q``              ``u_reg_port``                     1          64
``u_scheduler.deskew_hit``                   ``u_scheduler``                    1          64
``u_scheduler.fft_sb_wait``                  ``u_scheduler``                    1          64
``u_scheduler.fft_start``                    ``u_scheduler``                    1          64
``u_scheduler.loaded_any``                   ``u_scheduler``                    1          64
``u_scheduler.pass_open``                    ``u_scheduler``                    1          64
``u_scheduler.pass_request``                 ``u_scheduler``                    1          64
``u_scheduler.symbol_start``                 ``u_scheduler``                    1          64
``u_scheduler.tone_lms``                     ``u_scheduler``                    1          64
``u_scheduler.tone_start``                   ``u_scheduler``                    1          64
``u_strobe.started``                         ``u_strobe``                       1          64
``u_strobe.strobe_ignored``                  ``u_strobe``                       1          64
``u_strobe.strobe_replaced``                 ``u_strobe``                       1          64
``u_strobe.sym_strobe``                      ``u_strobe``                       1          64
``u_tone.u_bits.mem_en``                     ``u_tone.u_bits``                  1          64
``u_tone.u_bits.mem_we``                     ``u_tone.u_bits``                  1          64
``u_tone.u_bits.u_sram.read_q``              ``u_tone.u_bits``                  1          64
``u_tone.u_control.drop_inc``                ``u_tone.u_control``               1          64
``u_tone.u_control.last_missing``            ``u_tone.u_control``               1          64
``u_tone.u_control.lms``                     ``u_tone.u_control``               1          64
``u_tone.u_control.phase``                   ``u_tone.u_control``               1          64
``u_tone.u_control.running``                 ``u_tone.u_control``               1          64
``u_tone.u_control.tone_done``               ``u_tone.u_control``               1          64
``u_tone.u_control.u_slots.active_q``        ``u_tone.u_control``               1          64
``u_tone.u_decoder_port.last_tone``          ``u_tone.u_decoder_port``          1          64
``u_tone.u_decoder_port.last_waiting``       ``u_tone.u_decoder_port``          1          64
``u_tone.u_error_queue.mem_en``              ``u_tone.u_error_queue``           1          64
``u_tone.u_error_queue.mem_we``              ``u_tone.u_error_queue``           1          64
``u_tone.u_error_queue.overwrite_inc``       ``u_tone.u_error_queue``           1          64
``u_tone.u_error_queue.u_sram.read_q``       ``u_tone.u_error_queue``           1          64
``u_tone.u_lms.updated``                     ``u_tone.u_lms``                   1          64
``u_tone.u_pilot.cordic_req``                ``u_tone.u_pilot``                 1          64
``u_tone.u_pilot.ready``                     ``u_tone.u_pilot``                 1          64
``u_tone.u_pilot.seen``                      ``u_tone.u_pilot``                 1          64
``u_tone.u_pilot.slot_over``                 ``u_tone.u_pilot``                 1          64
``u_tone.u_pilot.waiting``                   ``u_tone.u_pilot``                 1          64
``u_tone.u_rotation.begun``                  ``u_tone.u_rotation``              1          64
``u_tone.u_rotation.later``                  ``u_tone.u_rotation``              1          64
``u_tone.u_rotation.turn_start``             ``u_tone.u_rotation``              1          64
``u_tone.u_taps.even_dirty``                 ``u_tone.u_taps``                  1          64
``u_tone.u_window.access_pending``           ``u_tone.u_window``                1          64
``u_tone.u_window.access_we``                ``u_tone.u_window``                1          64
``u_tone.u_window.fill_done``                ``u_tone.u_window``                1          64
``u_tone.u_window.fill_pending``             ``u_tone.u_window``                1          64
``u_fft.u_gate.u_cell``                      ``u_fft.u_gate``                   1          31
``u_tone.u_gate_rotation.u_cell``            ``u_tone.u_gate_rotation``         1          31
``u_tone.u_gate_tone.u_cell``                ``u_tone.u_gate_tone``             1          31
===========================================  ==============================  ====  ==========
