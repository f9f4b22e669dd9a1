Standard-cell area by unit
==========================

Read from ``build/drx_line/placed.def``, ``build/drx_top_eco2/area.def``. Run: release 1.4: partition AL13 at placement, ECO top F2 routed without fill. Commit: fbf85da, tree clean.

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
drx_line          176,022      159,713            33,864               369,599       450,307             60.6
drx_top           429,479      369,809           180,186               979,475     5,695,507             53.0
========  ===============  ===========  ================  ====================  ============  ===============

This file is written by ``scripts/report_area.py`` through ``make area``. You can write it for
another build with ``AREA_LINE_DEF``, ``AREA_TOP_DEF`` and ``AREA_OUT``, and with ``AREA_SUMMARIES``
set empty where the build has no placement summaries.

drx_line
--------

``drx_line`` is read from ``build/drx_line/placed.def`` (sha256 eda906435ab2). Its 24103 standard
cells take 369,599 um2, of which registers take 176,022 um2, logic 159,713 um2 and the cells that
the flow added 33,864 um2. Of the synthesized cells, 2770 are placed in a unit by their name, 16952
by their loads, 0 by their drivers and 0 fall to the level's own logic. Of the logic placed by its
loads or drivers, 392 um2 feeds more than one unit and is counted with the unit that takes most of
it.

=====================  ===============  ===========  ===========  =========  ==============  =====
Unit                   Registers (um2)  Logic (um2)  Total (um2)  Share (%)  Register cells  Cells
=====================  ===============  ===========  ===========  =========  ==============  =====
``u_farrow``                    43,070       80,147      123,218       33.3             678   9089
``u_teq``                       28,007       32,935       60,942       16.5             441   3920
``u_symbol_buffer``             36,096       11,160       47,256       12.8             567   1813
``u_regs``                      16,257        7,704       23,961        6.5             256   1080
``u_lane_write``                16,194        4,306       20,499        5.5             255    782
``u_loop``                       9,529        7,134       16,663        4.5             150    905
``u_rate``                       6,922        4,013       10,935        3.0             109    516
``u_window``                     5,844        4,745       10,589        2.9              92    590
``u_accumulator``                5,144        5,158       10,302        2.8              81    627
``u_lane_read``                  2,734          936        3,671        1.0              43    134
drx_line (own)                   3,431            0        3,431        0.9              54     54
``u_control``                    1,461          717        2,177        0.6              23    106
``u_tick``                       1,334          757        2,090        0.6              21    106
timing repair                                             16,502        4.5                   2312
electrical repair                                          4,213        1.1                    396
hold repair                                                2,067        0.6                    163
port buffers                                               2,041        0.6                    281
clock tree                                                     0        0.0                      0
scan enable tree                                           3,010        0.8                    398
ECO buffers                                                    0        0.0                      0
tie cells                                                  6,031        1.6                    831
fill, tap and antenna                                          0        0.0                      0
**standard cells**             176,022      159,713      369,599      100.0            2770  24103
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
placement rows (core less macros and halos)    609,920
standard cells                                 369,599
utilization of the rows                         60.6 %
===========================================  =========

drx_top
-------

``drx_top`` is read from ``build/drx_top_eco2/area.def`` (sha256 357d3b33a20b). Its 65453 standard
cells take 979,475 um2, of which registers take 429,479 um2, logic 369,809 um2 and the cells that
the flow added 180,186 um2. Of the synthesized cells, 6751 are placed in a unit by their name, 38785
by their loads, 5 by their drivers and 0 fall to the level's own logic. Of the logic placed by its
loads or drivers, 2,660 um2 feeds more than one unit and is counted with the unit that takes most of
it.

==============================  ===============  ===========  ===========  =========  ==============  =====
Unit                            Registers (um2)  Logic (um2)  Total (um2)  Share (%)  Register cells  Cells
==============================  ===============  ===========  ===========  =========  ==============  =====
**u_tone (all)**                        219,421      127,382      346,803       35.4            3452  17274
``u_tone.u_decoder_port``                50,555       22,533       73,088        7.5             796   3275
``u_tone.u_error_queue``                 39,313       28,746       68,058        6.9             619   3811
``u_tone.u_lms``                         27,924        6,396       34,319        3.5             439   1084
``u_tone.u_taps``                        21,994       11,316       33,311        3.4             345   1620
``u_tone.u_control``                     14,054       14,334       28,388        2.9             221   1757
``u_tone.u_split``                       14,238        6,583       20,820        2.1             224    900
``u_tone.u_gain``                         4,578       15,691       20,269        2.1              72   1661
``u_tone.u_window``                      12,391        5,968       18,358        1.9             195    885
``u_tone.u_vector_port``                 10,589        4,652       15,241        1.6             166    675
``u_tone.u_bits``                        10,446        4,128       14,573        1.5             164    629
``u_tone.u_rotation``                     5,465        2,805        8,270        0.8              86    402
``u_tone.u_pilot``                        3,747        1,239        4,986        0.5              59    206
``u_tone.u_equalizer``                    2,036        1,653        3,689        0.4              32    195
``u_tone.u_slicer``                       2,032        1,332        3,364        0.3              32    171
``u_tone.u_gate_tone``                       31            7           38        0.0               1      2
``u_tone.u_gate_rotation``                   31            0           31        0.0               1      1
**u_fft (all)**                         124,002      206,936      330,937       33.8            1945  23094
**u_fft.u_butterfly (all)**              62,907      161,173      224,080       22.9             986  17305
u_fft.u_butterfly (own)                  37,988       42,842       80,830        8.3             595   4842
``u_fft.u_butterfly.u_cmul_3``            8,520       41,655       50,175        5.1             133   4365
``u_fft.u_butterfly.u_cmul_2``            8,205       38,456       46,661        4.8             129   4072
``u_fft.u_butterfly.u_cmul_1``            8,194       38,220       46,414        4.7             129   4026
``u_fft.u_banks``                        22,243       14,718       36,961        3.8             348   1889
``u_fft.u_load``                         18,358       14,780       33,138        3.4             289   1818
``u_fft.u_cordic``                        4,832        8,932       13,764        1.4              76    990
u_fft (own)                               5,418        1,629        7,047        0.7              85    274
``u_fft.u_rotation``                      4,287        2,742        7,029        0.7              67    384
``u_fft.u_twiddle``                       4,271        2,054        6,325        0.6              67    301
``u_fft.u_address``                       1,655          869        2,524        0.3              26    128
``u_fft.u_gate``                             31           38           69        0.0               1      5
``u_decoder``                            37,482       22,520       60,002        6.1             590   3124
``u_scheduler``                          18,178        9,497       27,675        2.8             286   1233
``u_passthrough``                        18,291            0       18,291        1.9             288    288
``u_reg_port``                            9,375        2,546       11,921        1.2             147    394
``u_strobe``                              2,286          833        3,119        0.3              36    122
drx_top (own)                               318           96          414        0.0               5     10
``u_core_reset``                            127            0          127        0.0               2      2
timing repair                                                      90,593        9.2                  11431
electrical repair                                                  12,151        1.2                   1298
hold repair                                                        30,796        3.1                   2672
port buffers                                                        4,728        0.5                    591
clock tree                                                         25,701        2.6                   1752
scan enable tree                                                        0        0.0                      0
ECO buffers                                                         1,635        0.2                    112
tie cells                                                          13,564        1.4                   1869
fill, tap and antenna                                               1,018        0.1                    187
**standard cells**                      429,479      369,809      979,475      100.0            6751  65453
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
standard cells                                 979,475
utilization of the rows                         53.0 %
===========================================  =========

Registers of drx_top
~~~~~~~~~~~~~~~~~~~~

Each group is a register of the RTL without its bit index, and each bit is one register cell. Copies
made by a generate loop are counted together under ``[*]``.

===========================================  ==============================  ====  ==========
Register                                     Unit                            Bits  Area (um2)
===========================================  ==============================  ====  ==========
``u_tone.u_decoder_port.entry``              ``u_tone.u_decoder_port``        784      49,787
``u_tone.u_error_queue.flag``                ``u_tone.u_error_queue``         512      32,514
``u_tone.u_lms.h_delay``                     ``u_tone.u_lms``                 224      14,236
``u_decoder.band_stop``                      ``u_decoder``                    176      11,179
``u_decoder.band_start``                     ``u_decoder``                    176      11,177
``u_tone.u_vector_port.entry``               ``u_tone.u_vector_port``         160      10,204
``u_passthrough.u_west.q``                   ``u_passthrough``                144       9,146
``u_passthrough.u_east.q``                   ``u_passthrough``                144       9,145
``u_fft.u_banks.g_bank[*].u_bank.b_rdata``   ``u_fft.u_banks``                128       8,196
``u_fft.u_banks.g_bank[*].u_bank.a_rdata``   ``u_fft.u_banks``                128       8,188
``u_tone.u_taps.g_memory[*].u_sram.rdata``   ``u_tone.u_taps``                128       8,181
``u_fft.u_butterfly.result``                 u_fft.u_butterfly (own)          128       8,159
``u_tone.u_taps.mem_wdata``                  ``u_tone.u_taps``                128       8,154
``u_tone.u_split.even_delay``                ``u_tone.u_split``               128       8,138
``u_tone.u_lms.x_delay``                     ``u_tone.u_lms``                 128       8,136
``u_fft.u_load.data_1``                      ``u_fft.u_load``                 128       8,134
``u_fft.u_load.ready_data``                  ``u_fft.u_load``                 128       8,129
``u_scheduler.fft_sb_rdata``                 ``u_scheduler``                  128       8,129
``u_fft.u_butterfly.coef``                   u_fft.u_butterfly (own)           96       6,154
``u_fft.u_butterfly.operand``                u_fft.u_butterfly (own)           96       6,151
``u_tone.u_bits.u_sram.rdata``               ``u_tone.u_bits``                 64       4,075
``u_tone.u_bits.mem_wdata``                  ``u_tone.u_bits``                 64       4,066
``u_fft.u_butterfly.passed``                 u_fft.u_butterfly (own)           64       4,064
``u_tone.u_window.word``                     ``u_tone.u_window``               64       4,064
``u_decoder.pilot_tone``                     ``u_decoder``                     44       2,794
``u_tone.u_control.u_slots.first_tone``      ``u_tone.u_control``              44       2,794
``u_fft.u_butterfly.operand_wide``           u_fft.u_butterfly (own)           34       2,174
``u_fft.u_butterfly.u_cmul_3.product_ii``    ``u_fft.u_butterfly.u_cmul_3``    33       2,125
``u_fft.u_butterfly.u_cmul_3.product_rr``    ``u_fft.u_butterfly.u_cmul_3``    33       2,125
``u_fft.u_butterfly.u_cmul_3.product_ri``    ``u_fft.u_butterfly.u_cmul_3``    33       2,108
``u_fft.u_butterfly.u_cmul_3.product_ir``    ``u_fft.u_butterfly.u_cmul_3``    33       2,097
``u_fft.u_rotation.u_table.rdata``           ``u_fft.u_rotation``              32       2,059
``u_tone.u_lms.h_next``                      ``u_tone.u_lms``                  32       2,054
``u_fft.u_twiddle.u_table.rdata``            ``u_fft.u_twiddle``               32       2,045
``u_reg_port.reg_rdata``                     ``u_reg_port``                    32       2,045
``u_reg_port.cmd_wdata``                     ``u_reg_port``                    32       2,041
``u_fft.u_butterfly.u_cmul_2.product_ri``    ``u_fft.u_butterfly.u_cmul_2``    32       2,039
``u_decoder.rsp_rdata``                      ``u_decoder``                     32       2,038
``u_tone.u_gain.u``                          ``u_tone.u_gain``                 32       2,038
``u_fft.window_wdata``                       u_fft (own)                       32       2,038
``u_tone.u_equalizer.y``                     ``u_tone.u_equalizer``            32       2,036
``u_tone.u_split.mul0_w``                    ``u_tone.u_split``                32       2,036
``u_fft.u_banks.z_k_data``                   ``u_fft.u_banks``                 32       2,034
``u_fft.u_butterfly.u_cmul_2.product_ii``    ``u_fft.u_butterfly.u_cmul_2``    32       2,034
``u_fft.u_butterfly.u_cmul_2.product_rr``    ``u_fft.u_butterfly.u_cmul_2``    32       2,034
``u_tone.u_window.win_rdata``                ``u_tone.u_window``               32       2,034
``u_fft.u_banks.z_m_data``                   ``u_fft.u_banks``                 32       2,032
``u_fft.u_butterfly.third``                  u_fft.u_butterfly (own)           32       2,032
``u_fft.u_butterfly.u_cmul_1.product_ii``    ``u_fft.u_butterfly.u_cmul_1``    32       2,032
``u_fft.u_butterfly.u_cmul_1.product_ir``    ``u_fft.u_butterfly.u_cmul_1``    32       2,032
``u_fft.u_butterfly.u_cmul_1.product_ri``    ``u_fft.u_butterfly.u_cmul_1``    32       2,032
``u_fft.u_butterfly.u_cmul_1.product_rr``    ``u_fft.u_butterfly.u_cmul_1``    32       2,032
``u_fft.u_butterfly.u_cmul_2.product_ir``    ``u_fft.u_butterfly.u_cmul_2``    32       2,032
``u_reg_port.hold_wdata``                    ``u_reg_port``                    32       2,032
``u_tone.u_error_queue.mem_wdata``           ``u_tone.u_error_queue``          32       2,032
``u_tone.u_error_queue.u_sram.rdata``        ``u_tone.u_error_queue``          32       2,032
``u_tone.u_pilot.cordic_y``                  ``u_tone.u_pilot``                32       2,032
``u_tone.u_rotation.leg_even_w``             ``u_tone.u_rotation``             32       2,032
``u_tone.u_slicer.error``                    ``u_tone.u_slicer``               32       2,032
``u_tone.u_split.mul0_x``                    ``u_tone.u_split``                32       2,032
``u_tone.u_split.x``                         ``u_tone.u_split``                32       2,032
``u_tone.u_taps.even_tap``                   ``u_tone.u_taps``                 32       2,032
``u_tone.u_taps.h``                          ``u_tone.u_taps``                 32       2,032
``u_tone.u_window.access_wdata``             ``u_tone.u_window``               32       2,032
``u_tone.u_window.fill_word``                ``u_tone.u_window``               32       2,032
``u_tone.u_lms.shifted_re``                  ``u_tone.u_lms``                  23       1,464
``u_tone.u_lms.shifted_im``                  ``u_tone.u_lms``                  23       1,461
``u_fft.u_cordic.x``                         ``u_fft.u_cordic``                20       1,270
``u_fft.u_cordic.y``                         ``u_fft.u_cordic``                20       1,270
``u_fft.u_cordic.z``                         ``u_fft.u_cordic``                20       1,270
``u_tone.u_gain.scaled_im``                  ``u_tone.u_gain``                 20       1,270
``u_tone.u_gain.scaled_re``                  ``u_tone.u_gain``                 20       1,270
``u_fft.u_butterfly.even_sum_re``            u_fft.u_butterfly (own)           18       1,150
``u_tone.u_taps.mem_addr``                   ``u_tone.u_taps``                 18       1,150
``u_fft.u_butterfly.even_sum_im``            u_fft.u_butterfly (own)           18       1,149
``u_fft.u_butterfly.even_diff_im``           u_fft.u_butterfly (own)           18       1,147
``u_fft.u_butterfly.even_diff_re``           u_fft.u_butterfly (own)           18       1,145
``u_tone.u_control.stage_valid``             ``u_tone.u_control``              18       1,143
``u_tone.u_error_queue.read_addr``           ``u_tone.u_error_queue``          18       1,143
``u_fft.u_butterfly.odd_sum_im``             u_fft.u_butterfly (own)           17       1,089
``u_fft.u_butterfly.odd_diff_im``            u_fft.u_butterfly (own)           17       1,087
``u_fft.u_butterfly.odd_sum_re``             u_fft.u_butterfly (own)           17       1,087
``u_fft.u_butterfly.odd_diff_re``            u_fft.u_butterfly (own)           17       1,083
``u_reg_port.cmd_addr``                      ``u_reg_port``                    16       1,031
``u_tone.u_control.stall_cycles``            ``u_tone.u_control``              16       1,029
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
``u_tone.u_pilot.pilot_phase``               ``u_tone.u_pilot``                16       1,016
``u_strobe.strobe_count``                    ``u_strobe``                      15         953
``u_fft.window_addr``                        u_fft (own)                       14         891
``u_tone.u_window.access_addr``              ``u_tone.u_window``               14         891
``u_tone.u_control.stage_drop``              ``u_tone.u_control``              14         889
``u_tone.u_control.stage_pilot``             ``u_tone.u_control``              14         889
``u_fft.scale``                              u_fft (own)                       12         771
``u_tone.u_bits.gain``                       ``u_tone.u_bits``                 12         771
``u_decoder.fft_scale``                      ``u_decoder``                     12         766
``u_fft.u_rotation.service_angle_1``         ``u_fft.u_rotation``              12         762
``u_fft.u_rotation.service_angle_2``         ``u_fft.u_rotation``              12         762
``u_fft.u_twiddle.service_angle_1``          ``u_fft.u_twiddle``               12         762
``u_fft.u_twiddle.service_angle_2``          ``u_fft.u_twiddle``               12         762
``u_fft.u_banks.tone_1``                     ``u_fft.u_banks``                 11         709
``u_tone.u_control.u_slots.tone_q``          ``u_tone.u_control``              11         699
``u_tone.u_control.z_k``                     ``u_tone.u_control``              11         699
``u_fft.u_address.step``                     ``u_fft.u_address``               10         635
``u_tone.u_control.cycle_count``             ``u_tone.u_control``              10         635
``u_scheduler.request_addr``                 ``u_scheduler``                    9         579
``u_tone.u_bits.mem_addr``                   ``u_tone.u_bits``                  9         579
``u_fft.write_count``                        u_fft (own)                        9         573
``u_tone.u_error_queue.scan``                ``u_tone.u_error_queue``           9         573
``u_fft.u_cordic.table_addr``                ``u_fft.u_cordic``                 9         572
``u_fft.u_load.request_word``                ``u_fft.u_load``                   9         572
``u_fft.u_load.response_word``               ``u_fft.u_load``                   9         572
``u_fft.u_load.sb_addr``                     ``u_fft.u_load``                   9         572
``u_tone.u_control.count13``                 ``u_tone.u_control``               9         572
``u_tone.u_control.count14``                 ``u_tone.u_control``               9         572
``u_tone.u_control.count17``                 ``u_tone.u_control``               9         572
``u_tone.u_control.count5``                  ``u_tone.u_control``               9         572
``u_tone.u_control.count7``                  ``u_tone.u_control``               9         572
``u_tone.u_control.u_slots.slot_q``          ``u_tone.u_control``               9         572
``u_tone.u_error_queue.mem_addr``            ``u_tone.u_error_queue``           9         572
``u_tone.u_rotation.lone``                   ``u_tone.u_rotation``              8         510
``u_decoder.pilot_quadrant``                 ``u_decoder``                      8         508
``u_scheduler.sb_last_seen``                 ``u_scheduler``                    8         508
``u_tone.u_bits.bits_delay``                 ``u_tone.u_bits``                  8         508
``u_tone.u_control.u_slots.first_band``      ``u_tone.u_control``               8         508
``u_tone.u_rotation.flight``                 ``u_tone.u_rotation``              8         508
``u_tone.u_rotation.read_word``              ``u_tone.u_rotation``              8         508
``u_tone.u_rotation.write_word``             ``u_tone.u_rotation``              8         508
``u_tone.u_window.fill_count``               ``u_tone.u_window``                8         508
``u_tone.u_decoder_port.count``              ``u_tone.u_decoder_port``          5         323
``u_tone.u_lms.fine_shift``                  ``u_tone.u_lms``                   5         319
``u_decoder.lms_shift``                      ``u_decoder``                      5         318
``u_tone.u_decoder_port.reserved``           ``u_tone.u_decoder_port``          5         318
``u_fft.u_cordic.iteration``                 ``u_fft.u_cordic``                 4         258
``u_scheduler.line_sb_rd``                   ``u_scheduler``                    4         256
``u_tone.u_control.symbol``                  ``u_tone.u_control``               4         256
``line_reset_q``                             drx_top (own)                      4         254
``u_decoder.cfg_sel``                        ``u_decoder``                      4         254
``u_decoder.line_enable``                    ``u_decoder``                      4         254
``u_decoder.lms_enable``                     ``u_decoder``                      4         254
``u_decoder.status``                         ``u_decoder``                      4         254
``u_fft.u_banks.g_bank[*].u_bank.a_read_q``  ``u_fft.u_banks``                  4         254
``u_fft.u_banks.g_bank[*].u_bank.b_read_q``  ``u_fft.u_banks``                  4         254
``u_scheduler.line_down_seen``               ``u_scheduler``                    4         254
``u_scheduler.pending``                      ``u_scheduler``                    4         254
``u_scheduler.sb_ok_seen``                   ``u_scheduler``                    4         254
``u_scheduler.sequence_valid``               ``u_scheduler``                    4         254
``u_scheduler.tone_symbol``                  ``u_scheduler``                    4         254
``u_tone.u_bits.bits``                       ``u_tone.u_bits``                  4         254
``u_tone.u_control.u_slots.any_band``        ``u_tone.u_control``               4         254
``u_tone.u_pilot.pilot_valid``               ``u_tone.u_pilot``                 4         254
``u_tone.u_rotation.due``                    ``u_tone.u_rotation``              4         254
``u_tone.u_rotation.due_dir``                ``u_tone.u_rotation``              4         254
``u_tone.u_rotation.reported``               ``u_tone.u_rotation``              4         254
``u_tone.u_rotation.reported_dir``           ``u_tone.u_rotation``              4         254
``u_fft.u_rotation.octant_2``                ``u_fft.u_rotation``               3         194
``u_fft.u_twiddle.octant_2``                 ``u_fft.u_twiddle``                3         194
``u_tone.u_vector_port.count``               ``u_tone.u_vector_port``           3         194
``u_tone.u_error_queue.read_pending``        ``u_tone.u_error_queue``           3         192
``u_tone.u_window.state``                    ``u_tone.u_window``                3         192
``u_fft.tag_load``                           u_fft (own)                        3         191
``u_fft.tag_valid``                          u_fft (own)                        3         191
``u_fft.u_address.group_delay``              ``u_fft.u_address``                3         191
``u_fft.u_address.read_delay``               ``u_fft.u_address``                3         191
``u_fft.u_address.stage``                    ``u_fft.u_address``                3         191
``u_fft.u_butterfly.conj``                   u_fft.u_butterfly (own)            3         191
``u_fft.u_rotation.octant_1``                ``u_fft.u_rotation``               3         191
``u_fft.u_twiddle.octant_1``                 ``u_fft.u_twiddle``                3         191
``u_scheduler.tones_open``                   ``u_scheduler``                    3         191
``u_tone.u_lms.update_delay``                ``u_tone.u_lms``                   3         191
``u_tone.u_vector_port.reserved``            ``u_tone.u_vector_port``           3         191
``u_fft.u_address.leg_bank``                 ``u_fft.u_address``                2         131
``u_fft.u_banks.m_bank_2``                   ``u_fft.u_banks``                  2         131
``u_scheduler.tone_line``                    ``u_scheduler``                    2         131
``u_decoder.state``                          ``u_decoder``                      2         129
``u_fft.shift``                              u_fft (own)                        2         129
``u_scheduler.request_slot``                 ``u_scheduler``                    2         129
``u_tone.u_control.line``                    ``u_tone.u_control``               2         129
``u_tone.u_control.u_slots.band_q``          ``u_tone.u_control``               2         129
``u_decoder.line_wait``                      ``u_decoder``                      2         127
``u_fft.mul0_pending``                       u_fft (own)                        2         127
``u_fft.mul1_pending``                       u_fft (own)                        2         127
``u_fft.mul2_pending``                       u_fft (own)                        2         127
``u_fft.u_address.bank_1``                   ``u_fft.u_address``                2         127
``u_fft.u_banks.k_bank_1``                   ``u_fft.u_banks``                  2         127
``u_fft.u_banks.k_bank_2``                   ``u_fft.u_banks``                  2         127
``u_fft.u_banks.m_bank_1``                   ``u_fft.u_banks``                  2         127
``u_fft.u_butterfly.full``                   u_fft.u_butterfly (own)            2         127
``u_fft.u_load.sb_slot``                     ``u_fft.u_load``                   2         127
``u_fft.u_rotation.service_pending``         ``u_fft.u_rotation``               2         127
``u_fft.u_twiddle.service_pending``          ``u_fft.u_twiddle``                2         127
``u_scheduler.fft_slot``                     ``u_scheduler``                    2         127
``u_scheduler.state``                        ``u_scheduler``                    2         127
``u_tone.u_control.count10``                 ``u_tone.u_control``               2         127
``u_tone.u_pilot.pilot_line``                ``u_tone.u_pilot``                 2         127
``u_tone.u_rotation.turn_line``              ``u_tone.u_rotation``              2         127
``u_tone.u_taps.g_memory[*].u_sram.read_q``  ``u_tone.u_taps``                  2         127
``u_tone.u_taps.mem_en``                     ``u_tone.u_taps``                  2         127
``u_tone.u_taps.mem_we``                     ``u_tone.u_taps``                  2         127
``u_tone.u_window.fill_to_line``             ``u_tone.u_window``                2         127
``u_tone.u_window.read_wait``                ``u_tone.u_window``                2         127
``u_decoder.fft_win_req``                    ``u_decoder``                      1          65
``u_fft.u_butterfly.u_cmul_1.conj_q``        ``u_fft.u_butterfly.u_cmul_1``     1          65
``u_fft.u_butterfly.u_cmul_2.conj_q``        ``u_fft.u_butterfly.u_cmul_2``     1          65
``u_fft.u_butterfly.u_cmul_3.conj_q``        ``u_fft.u_butterfly.u_cmul_3``     1          65
``u_fft.u_cordic.generating``                ``u_fft.u_cordic``                 1          65
``u_fft.u_rotation.corner_2``                ``u_fft.u_rotation``               1          65
``u_reg_port.cmd_we``                        ``u_reg_port``                     1          65
``u_reg_port.reg_ack``                       ``u_reg_port``                     1          65
``u_scheduler.tone_start``                   ``u_scheduler``                    1          65
``u_tone.u_bits.mem_we``                     ``u_tone.u_bits``                  1          65
``u_tone.u_control.phase``                   ``u_tone.u_control``               1          65
``u_tone.u_rotation.turning``                ``u_tone.u_rotation``              1          65
``u_tone.u_window.win_ack``                  ``u_tone.u_window``                1          65
``core_reset_q``                             drx_top (own)                      1          64
``u_core_reset.held``                        ``u_core_reset``                   1          64
``u_core_reset.meta``                        ``u_core_reset``                   1          64
``u_decoder.fill_busy``                      ``u_decoder``                      1          64
``u_decoder.fill_req``                       ``u_decoder``                      1          64
``u_decoder.rsp_done``                       ``u_decoder``                      1          64
``u_decoder.tone_win_req``                   ``u_decoder``                      1          64
``u_fft.u_address.busy``                     ``u_fft.u_address``                1          64
``u_fft.u_address.counting``                 ``u_fft.u_address``                1          64
``u_fft.u_address.done``                     ``u_fft.u_address``                1          64
``u_fft.u_banks.z_pending``                  ``u_fft.u_banks``                  1          64
``u_fft.u_cordic.finished``                  ``u_fft.u_cordic``                 1          64
``u_fft.u_cordic.running``                   ``u_fft.u_cordic``                 1          64
``u_fft.u_load.ready``                       ``u_fft.u_load``                   1          64
``u_fft.u_load.requesting``                  ``u_fft.u_load``                   1          64
``u_fft.u_load.sb_rd``                       ``u_fft.u_load``                   1          64
``u_fft.u_load.valid_1``                     ``u_fft.u_load``                   1          64
``u_fft.u_rotation.corner_1``                ``u_fft.u_rotation``               1          64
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
``u_reg_port.core_up``                       ``u_reg_port``                     1          64
``u_reg_port.hold_we``                       ``u_reg_port``                     1          64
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
``u_scheduler.fft_sb_rvalid``                ``u_scheduler``                    1          64
``u_scheduler.fft_sb_wait``                  ``u_scheduler``                    1          64
``u_scheduler.fft_start``                    ``u_scheduler``                    1          64
``u_scheduler.loaded_any``                   ``u_scheduler``                    1          64
``u_scheduler.pass_open``                    ``u_scheduler``                    1          64
``u_scheduler.pass_request``                 ``u_scheduler``                    1          64
``u_scheduler.symbol_start``                 ``u_scheduler``                    1          64
``u_scheduler.tone_lms``                     ``u_scheduler``                    1          64
``u_strobe.started``                         ``u_strobe``                       1          64
``u_strobe.strobe_ignored``                  ``u_strobe``                       1          64
``u_strobe.strobe_replaced``                 ``u_strobe``                       1          64
``u_strobe.strobe_seen``                     ``u_strobe``                       1          64
``u_strobe.sym_strobe``                      ``u_strobe``                       1          64
``u_tone.u_bits.mem_en``                     ``u_tone.u_bits``                  1          64
``u_tone.u_bits.u_sram.read_q``              ``u_tone.u_bits``                  1          64
``u_tone.u_control.drop_inc``                ``u_tone.u_control``               1          64
``u_tone.u_control.last_missing``            ``u_tone.u_control``               1          64
``u_tone.u_control.lms``                     ``u_tone.u_control``               1          64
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
``u_tone.u_window.fill_to_bits``             ``u_tone.u_window``                1          64
``u_fft.u_gate.u_cell``                      ``u_fft.u_gate``                   1          31
``u_tone.u_gate_rotation.u_cell``            ``u_tone.u_gate_rotation``         1          31
``u_tone.u_gate_tone.u_cell``                ``u_tone.u_gate_tone``             1          31
===========================================  ==============================  ====  ==========
