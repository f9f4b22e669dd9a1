Standard-cell area by unit
==========================

Read from ``build/drx_line/placed.def``, ``build/drx_top/placed.def``. Run: baseline, flow at 6553fd2 (L22/T22 settings). Commit: 6553fd2, tree dirty (4 tracked files changed: Makefile, tb/drx_top_tb.sv, tb/drx_top_tb_pkg.sv, tools/checks.mk).

The standard cells of ``drx_line`` and ``drx_top`` are summed at placement from the LEF size of
their masters. Registers are flip-flops, scan flip-flops, latches and clock gates. Synthesis names
every register and macro by its hierarchy, so these fall to their unit by name. Its other cells
carry no hierarchy, so each one is given the unit of its nearest loads, looking through the cells
that the flow added, and where it has no loads in any unit, that of its drivers. Logic at a unit
boundary can therefore be counted in the unit that it feeds. Buffers and logic that the flow added,
tie cells and fill cells are not spread into the units but have rows of their own. Macros are listed
apart and are not in the standard-cell totals. Utilization is the standard-cell area over the area
of the placement rows, which the floorplan cuts round each macro and its halo. The table below
counts the cells that the flow added, with the tie cells, as flow cells.

========  ===============  ===========  ================  ====================  ============  ===============
Level     Registers (um2)  Logic (um2)  Flow cells (um2)  Standard cells (um2)  Macros (um2)  Utilization (%)
========  ===============  ===========  ================  ====================  ============  ===============
drx_line          176,008      159,665            35,954               371,627       450,307             58.4
drx_top           467,030      453,887           114,902             1,035,819     5,802,073             56.0
========  ===============  ===========  ================  ====================  ============  ===============

This file is written by ``scripts/report_area.py`` through ``make area``. You can write it for
another build with ``AREA_LINE_DEF``, ``AREA_TOP_DEF`` and ``AREA_OUT``, and with ``AREA_SUMMARIES``
set empty where the build has no placement summaries.

drx_line
--------

``drx_line`` is read from ``build/drx_line/placed.def`` (sha256 c65d54751638). Its 24339 standard
cells take 371,627 um2, of which registers take 176,008 um2, logic 159,665 um2 and the cells that
the flow added 35,954 um2. Of the synthesized cells, 2770 are placed in a unit by their name, 16957
by their loads, 0 by their drivers and 0 fall to the level's own logic. Of the logic placed by its
loads or drivers, 397 um2 feeds more than one unit and is counted with the unit that takes most of
it.

=====================  ===============  ===========  ===========  =========  ==============  =====
Unit                   Registers (um2)  Logic (um2)  Total (um2)  Share (%)  Register cells  Cells
=====================  ===============  ===========  ===========  =========  ==============  =====
``u_farrow``                    43,067       80,104      123,171       33.1             678   9092
``u_teq``                       28,007       32,882       60,889       16.4             441   3916
``u_symbol_buffer``             36,090       11,206       47,296       12.7             567   1818
``u_regs``                      16,257        7,689       23,946        6.4             256   1077
``u_lane_write``                16,194        4,296       20,490        5.5             255    781
``u_loop``                       9,526        7,141       16,667        4.5             150    906
``u_rate``                       6,922        3,990       10,912        2.9             109    514
``u_window``                     5,844        4,805       10,649        2.9              92    597
``u_accumulator``                5,144        5,149       10,293        2.8              81    627
``u_lane_read``                  2,734          938        3,672        1.0              43    134
drx_line (own)                   3,429            0        3,429        0.9              54     54
``u_control``                    1,461          719        2,179        0.6              23    107
``u_tick``                       1,334          746        2,079        0.6              21    104
timing repair                                             20,769        5.6                   2884
electrical repair                                          4,864        1.3                    429
hold repair                                                2,141        0.6                    177
port buffers                                               2,076        0.6                    281
clock tree                                                     0        0.0                      0
tie cells                                                  6,104        1.6                    841
fill, tap and antenna                                          0        0.0                      0
**standard cells**             176,008      159,665      371,627      100.0            2770  24339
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
die                                          1,127,501
macros                                         450,307
placement rows (core less macros and halos)    636,274
standard cells                                 371,627
utilization of the rows                         58.4 %
===========================================  =========

drx_top
-------

``drx_top`` is read from ``build/drx_top/placed.def`` (sha256 69e8fbb45523). Its 70603 standard
cells take 1,035,819 um2, of which registers take 467,030 um2, logic 453,887 um2 and the cells that
the flow added 114,902 um2. Of the synthesized cells, 7353 are placed in a unit by their name, 48137
by their loads, 4 by their drivers and 0 fall to the level's own logic. Of the logic placed by its
loads or drivers, 2,364 um2 feeds more than one unit and is counted with the unit that takes most of
it.

=====================================  ===============  ===========  ===========  =========  ==============  =====
Unit                                   Registers (um2)  Logic (um2)  Total (um2)  Share (%)  Register cells  Cells
=====================================  ===============  ===========  ===========  =========  ==============  =====
**u_tone (all)**                               247,312      215,801      463,113       44.7            3894  27185
``u_tone.u_lms``                                38,298       50,419       88,717        8.6             603   5921
``u_tone.u_decoder_port``                       50,551       23,021       73,572        7.1             796   3402
``u_tone.u_error_queue``                        39,882       28,778       68,661        6.6             628   3854
``u_tone.u_equalizer``                          10,164       41,804       51,968        5.0             160   4421
``u_tone.u_control``                            22,555       13,485       36,039        3.5             355   1839
``u_tone.u_taps``                               21,940       11,683       33,623        3.2             345   1648
``u_tone.u_split``                              14,250        8,577       22,827        2.2             224   1110
``u_tone.u_gain``                                4,572       15,901       20,474        2.0              72   1770
``u_tone.u_window``                             12,383        5,699       18,082        1.7             195    859
``u_tone.u_bits``                               10,427        4,883       15,310        1.5             164    713
``u_tone.u_vector_port``                        10,542        4,570       15,112        1.5             166    672
``u_tone.u_rotation``                            5,779        4,266       10,045        1.0              91    566
``u_tone.u_pilot``                               3,747        1,306        5,053        0.5              59    224
``u_tone.u_slicer``                              2,159        1,390        3,549        0.3              34    181
``u_tone.u_gate_tone``                              31           13           44        0.0               1      3
``u_tone.u_gate_rotation``                          31            7           38        0.0               1      2
**u_fft (all)**                                123,742      201,981      325,723       31.4            1948  22863
**u_fft.u_butterfly (all)**                     61,786      153,910      215,696       20.8             972  16796
``u_fft.u_butterfly.g_mul[*].u_cmul``           24,389      115,066      139,455       13.5             384  12174
u_fft.u_butterfly (own)                         37,397       38,844       76,241        7.4             588   4622
``u_fft.u_load``                                19,498       15,466       34,963        3.4             307   1946
``u_fft.u_banks``                               18,801       14,903       33,704        3.3             296   1852
``u_fft.u_cordic``                               4,826        9,513       14,339        1.4              76   1079
u_fft (own)                                      6,926        1,580        8,506        0.8             109    300
``u_fft.u_rotation``                             4,255        3,663        7,918        0.8              67    441
``u_fft.u_twiddle``                              4,255        1,927        6,182        0.6              67    279
``u_fft.u_address``                              3,366          989        4,355        0.4              53    167
``u_fft.u_gate``                                    31           29           60        0.0               1      3
``u_decoder``                                   45,607       22,851       68,457        6.6             718   3322
``u_scheduler``                                 20,009        9,932       29,941        2.9             315   1318
``u_passthrough``                               18,289           11       18,300        1.8             288    290
``u_reg_port``                                   9,339        2,404       11,743        1.1             147    384
``u_strobe``                                     2,288          815        3,103        0.3              36    120
drx_top (own)                                      318           93          410        0.0               5     10
``u_core_reset``                                   127            0          127        0.0               2      2
timing repair                                                             78,155        7.5                  10421
electrical repair                                                          9,409        0.9                   1155
hold repair                                                                3,440        0.3                    260
port buffers                                                               4,512        0.4                    602
clock tree                                                                     0        0.0                      0
tie cells                                                                 19,385        1.9                   2671
fill, tap and antenna                                                          0        0.0                      0
**standard cells**                             467,030      453,887    1,035,819      100.0            7353  70603
=====================================  ===============  ===========  ===========  =========  ==============  =====

============================================  ===============================  ==========  ====================
Macro                                         Master                           Area (um2)  Unit
============================================  ===============================  ==========  ====================
``u_fft.u_banks.g_bank[0].u_bank.u_macro``    RM_IHPSG13_2P_512x32_c2_bm_bist     150,650  u_fft.u_banks
``u_fft.u_banks.g_bank[1].u_bank.u_macro``    RM_IHPSG13_2P_512x32_c2_bm_bist     150,650  u_fft.u_banks
``u_fft.u_banks.g_bank[2].u_bank.u_macro``    RM_IHPSG13_2P_512x32_c2_bm_bist     150,650  u_fft.u_banks
``u_fft.u_banks.g_bank[3].u_bank.u_macro``    RM_IHPSG13_2P_512x32_c2_bm_bist     150,650  u_fft.u_banks
``u_fft.u_rotation.u_table.u_macro``          RM_IHPSG13_1P_512x32_c2_bm_bist      79,720  u_fft.u_rotation
``u_fft.u_twiddle.u_table.u_macro``           RM_IHPSG13_1P_512x32_c2_bm_bist      79,720  u_fft.u_twiddle
``u_line0``                                   drx_line                          1,127,501
``u_line1``                                   drx_line                          1,127,501
``u_line2``                                   drx_line                          1,127,501
``u_line3``                                   drx_line                          1,127,501
``u_tone.u_bits.u_sram.u_macro``              RM_IHPSG13_1P_512x64_c2_bm_bist     150,102  u_tone.u_bits
``u_tone.u_error_queue.u_sram.u_macro``       RM_IHPSG13_1P_512x32_c2_bm_bist      79,720  u_tone.u_error_queue
``u_tone.u_taps.g_memory[0].u_sram.u_macro``  RM_IHPSG13_1P_512x64_c2_bm_bist     150,102  u_tone.u_taps
``u_tone.u_taps.g_memory[1].u_sram.u_macro``  RM_IHPSG13_1P_512x64_c2_bm_bist     150,102  u_tone.u_taps
**macros**                                                                      5,802,073
============================================  ===============================  ==========  ====================

===========================================  =========
Area                                               um2
===========================================  =========
die                                          8,022,642
macros                                       5,802,073
placement rows (core less macros and halos)  1,850,349
standard cells                               1,035,819
utilization of the rows                         56.0 %
===========================================  =========

Registers of drx_top
~~~~~~~~~~~~~~~~~~~~

Each group is a register of the RTL without its bit index, and each bit is one register cell. Copies
made by a generate loop are counted together under ``[*]``.

================================================  =====================================  ====  ==========
Register                                          Unit                                   Bits  Area (um2)
================================================  =====================================  ====  ==========
``u_tone.u_decoder_port.entry``                   ``u_tone.u_decoder_port``               784      49,789
``u_tone.u_error_queue.flag``                     ``u_tone.u_error_queue``                512      32,514
``u_tone.u_lms.h_delay``                          ``u_tone.u_lms``                        224      14,225
``u_decoder.band_stop``                           ``u_decoder``                           176      11,179
``u_decoder.band_start``                          ``u_decoder``                           176      11,177
``u_tone.u_control.stage_slot``                   ``u_tone.u_control``                    162      10,295
``u_tone.u_lms.x_delay``                          ``u_tone.u_lms``                        160      10,161
``u_tone.u_vector_port.entry``                    ``u_tone.u_vector_port``                160      10,161
``u_passthrough.u_east.q``                        ``u_passthrough``                       144       9,145
``u_passthrough.u_west.q``                        ``u_passthrough``                       144       9,145
``u_fft.u_butterfly.operand``                     u_fft.u_butterfly (own)                 128       8,170
``u_tone.u_taps.mem_wdata``                       ``u_tone.u_taps``                       128       8,158
``u_fft.u_butterfly.result``                      u_fft.u_butterfly (own)                 128       8,139
``u_decoder.cfg_wdata``                           ``u_decoder``                           128       8,138
``u_fft.u_banks.g_bank[*].u_bank.a_rdata``        ``u_fft.u_banks``                       128       8,129
``u_fft.u_banks.g_bank[*].u_bank.b_rdata``        ``u_fft.u_banks``                       128       8,129
``u_fft.u_load.data_1``                           ``u_fft.u_load``                        128       8,129
``u_fft.u_load.ready_data``                       ``u_fft.u_load``                        128       8,129
``u_scheduler.fft_sb_rdata``                      ``u_scheduler``                         128       8,129
``u_tone.u_split.even_delay``                     ``u_tone.u_split``                      128       8,129
``u_tone.u_taps.g_memory[*].u_sram.rdata``        ``u_tone.u_taps``                       128       8,129
``u_fft.u_butterfly.coef``                        u_fft.u_butterfly (own)                  96       6,098
``u_fft.u_butterfly.g_mul[*].u_cmul.product_ii``  ``u_fft.u_butterfly.g_mul[*].u_cmul``    96       6,098
``u_fft.u_butterfly.g_mul[*].u_cmul.product_ir``  ``u_fft.u_butterfly.g_mul[*].u_cmul``    96       6,098
``u_fft.u_butterfly.g_mul[*].u_cmul.product_ri``  ``u_fft.u_butterfly.g_mul[*].u_cmul``    96       6,096
``u_fft.u_butterfly.g_mul[*].u_cmul.product_rr``  ``u_fft.u_butterfly.g_mul[*].u_cmul``    96       6,096
``u_tone.u_bits.mem_wdata``                       ``u_tone.u_bits``                        64       4,070
``u_fft.u_butterfly.passed``                      u_fft.u_butterfly (own)                  64       4,066
``u_tone.u_bits.u_sram.rdata``                    ``u_tone.u_bits``                        64       4,064
``u_tone.u_window.word``                          ``u_tone.u_window``                      64       4,064
``u_decoder.pilot_tone``                          ``u_decoder``                            44       2,794
``u_tone.u_control.u_slots.first_tone``           ``u_tone.u_control``                     44       2,794
``u_scheduler.line_sb_addr``                      ``u_scheduler``                          36       2,286
``u_tone.u_slicer.error``                         ``u_tone.u_slicer``                      34       2,159
``u_tone.u_lms.ii``                               ``u_tone.u_lms``                         33       2,097
``u_tone.u_lms.ir``                               ``u_tone.u_lms``                         33       2,096
``u_tone.u_lms.ri``                               ``u_tone.u_lms``                         33       2,096
``u_tone.u_lms.rr``                               ``u_tone.u_lms``                         33       2,096
``u_tone.u_split.x``                              ``u_tone.u_split``                       32       2,058
``u_tone.u_lms.h_next``                           ``u_tone.u_lms``                         32       2,036
``u_reg_port.reg_rdata``                          ``u_reg_port``                           32       2,034
``u_tone.u_equalizer.rr``                         ``u_tone.u_equalizer``                   32       2,034
``u_tone.u_taps.even_tap``                        ``u_tone.u_taps``                        32       2,034
``u_tone.u_equalizer.ri``                         ``u_tone.u_equalizer``                   32       2,034
``u_decoder.rsp_rdata``                           ``u_decoder``                            32       2,032
``u_fft.u_butterfly.third``                       u_fft.u_butterfly (own)                  32       2,032
``u_fft.u_rotation.u_table.rdata``                ``u_fft.u_rotation``                     32       2,032
``u_fft.u_twiddle.u_table.rdata``                 ``u_fft.u_twiddle``                      32       2,032
``u_fft.window_wdata``                            u_fft (own)                              32       2,032
``u_reg_port.cmd_wdata``                          ``u_reg_port``                           32       2,032
``u_reg_port.hold_wdata``                         ``u_reg_port``                           32       2,032
``u_tone.u_equalizer.ii``                         ``u_tone.u_equalizer``                   32       2,032
``u_tone.u_equalizer.ir``                         ``u_tone.u_equalizer``                   32       2,032
``u_tone.u_equalizer.y``                          ``u_tone.u_equalizer``                   32       2,032
``u_tone.u_error_queue.mem_wdata``                ``u_tone.u_error_queue``                 32       2,032
``u_tone.u_error_queue.u_sram.rdata``             ``u_tone.u_error_queue``                 32       2,032
``u_tone.u_gain.u``                               ``u_tone.u_gain``                        32       2,032
``u_tone.u_pilot.cordic_y``                       ``u_tone.u_pilot``                       32       2,032
``u_tone.u_rotation.mul1_w``                      ``u_tone.u_rotation``                    32       2,032
``u_tone.u_rotation.mul1_x``                      ``u_tone.u_rotation``                    32       2,032
``u_tone.u_split.mul0_w``                         ``u_tone.u_split``                       32       2,032
``u_tone.u_split.mul0_x``                         ``u_tone.u_split``                       32       2,032
``u_tone.u_taps.h``                               ``u_tone.u_taps``                        32       2,032
``u_tone.u_window.access_wdata``                  ``u_tone.u_window``                      32       2,032
``u_tone.u_window.fill_word``                     ``u_tone.u_window``                      32       2,032
``u_tone.u_window.win_rdata``                     ``u_tone.u_window``                      32       2,032
``u_decoder.cfg_addr``                            ``u_decoder``                            28       1,778
``u_fft.tag_index``                               u_fft (own)                              27       1,716
``u_tone.u_error_queue.read_addr``                ``u_tone.u_error_queue``                 27       1,715
``u_tone.u_lms.shifted_im``                       ``u_tone.u_lms``                         23       1,461
``u_tone.u_lms.shifted_re``                       ``u_tone.u_lms``                         23       1,461
``u_fft.u_cordic.x``                              ``u_fft.u_cordic``                       20       1,270
``u_fft.u_cordic.y``                              ``u_fft.u_cordic``                       20       1,270
``u_fft.u_cordic.z``                              ``u_fft.u_cordic``                       20       1,270
``u_tone.u_gain.scaled_im``                       ``u_tone.u_gain``                        20       1,270
``u_tone.u_gain.scaled_re``                       ``u_tone.u_gain``                        20       1,270
``u_fft.u_butterfly.even_diff_im``                u_fft.u_butterfly (own)                  18       1,143
``u_fft.u_butterfly.even_diff_re``                u_fft.u_butterfly (own)                  18       1,143
``u_fft.u_butterfly.even_sum_im``                 u_fft.u_butterfly (own)                  18       1,143
``u_fft.u_butterfly.even_sum_re``                 u_fft.u_butterfly (own)                  18       1,143
``u_tone.u_control.stage_last``                   ``u_tone.u_control``                     18       1,143
``u_tone.u_control.stage_valid``                  ``u_tone.u_control``                     18       1,143
``u_tone.u_taps.mem_addr``                        ``u_tone.u_taps``                        18       1,143
``u_fft.u_butterfly.odd_diff_im``                 u_fft.u_butterfly (own)                  17       1,080
``u_fft.u_butterfly.odd_diff_re``                 u_fft.u_butterfly (own)                  17       1,080
``u_fft.u_butterfly.odd_sum_im``                  u_fft.u_butterfly (own)                  17       1,080
``u_fft.u_butterfly.odd_sum_re``                  u_fft.u_butterfly (own)                  17       1,080
``u_reg_port.cmd_addr``                           ``u_reg_port``                           16       1,018
``u_decoder.dec_drops``                           ``u_decoder``                            16       1,016
``u_decoder.deskew``                              ``u_decoder``                            16       1,016
``u_decoder.errq_overwrites``                     ``u_decoder``                            16       1,016
``u_decoder.stall_bound``                         ``u_decoder``                            16       1,016
``u_decoder.strobe_faults``                       ``u_decoder``                            16       1,016
``u_reg_port.hold_addr``                          ``u_reg_port``                           16       1,016
``u_scheduler.pass_cycles``                       ``u_scheduler``                          16       1,016
``u_scheduler.sb_seq_seen``                       ``u_scheduler``                          16       1,016
``u_scheduler.sequence_done``                     ``u_scheduler``                          16       1,016
``u_scheduler.stall_cycles_last``                 ``u_scheduler``                          16       1,016
``u_scheduler.symbol_cycles``                     ``u_scheduler``                          16       1,016
``u_scheduler.tone_cycles``                       ``u_scheduler``                          16       1,016
``u_strobe.symbol``                               ``u_strobe``                             16       1,016
``u_tone.u_control.stall_cycles``                 ``u_tone.u_control``                     16       1,016
``u_tone.u_pilot.pilot_phase``                    ``u_tone.u_pilot``                       16       1,016
``u_strobe.strobe_count``                         ``u_strobe``                             15         953
``u_fft.window_addr``                             u_fft (own)                              14         889
``u_tone.u_control.stage_drop``                   ``u_tone.u_control``                     14         889
``u_tone.u_control.stage_pilot``                  ``u_tone.u_control``                     14         889
``u_tone.u_window.access_addr``                   ``u_tone.u_window``                      14         889
``u_tone.u_bits.gain``                            ``u_tone.u_bits``                        12         766
``u_fft.scale``                                   u_fft (own)                              12         764
``u_decoder.fft_scale``                           ``u_decoder``                            12         762
``u_fft.u_rotation.service_angle_1``              ``u_fft.u_rotation``                     12         762
``u_fft.u_rotation.service_angle_2``              ``u_fft.u_rotation``                     12         762
``u_fft.u_twiddle.service_angle_1``               ``u_fft.u_twiddle``                      12         762
``u_fft.u_twiddle.service_angle_2``               ``u_fft.u_twiddle``                      12         762
``u_fft.u_banks.tone_1``                          ``u_fft.u_banks``                        11         699
``u_fft.u_banks.tone_2``                          ``u_fft.u_banks``                        11         699
``u_tone.u_control.u_slots.tone_q``               ``u_tone.u_control``                     11         699
``u_tone.u_control.z_k``                          ``u_tone.u_control``                     11         699
``u_fft.u_address.step``                          ``u_fft.u_address``                      10         635
``u_tone.u_control.cycle_count``                  ``u_tone.u_control``                     10         635
``u_tone.u_bits.mem_addr``                        ``u_tone.u_bits``                         9         573
``u_tone.u_error_queue.scan``                     ``u_tone.u_error_queue``                  9         573
``u_fft.u_address.index_1``                       ``u_fft.u_address``                       9         572
``u_fft.u_address.index_2``                       ``u_fft.u_address``                       9         572
``u_fft.u_address.operand_index``                 ``u_fft.u_address``                       9         572
``u_fft.u_cordic.table_addr``                     ``u_fft.u_cordic``                        9         572
``u_fft.u_load.ready_word``                       ``u_fft.u_load``                          9         572
``u_fft.u_load.request_word``                     ``u_fft.u_load``                          9         572
``u_fft.u_load.response_word``                    ``u_fft.u_load``                          9         572
``u_fft.u_load.sb_addr``                          ``u_fft.u_load``                          9         572
``u_fft.u_load.word_1``                           ``u_fft.u_load``                          9         572
``u_tone.u_control.u_slots.slot_q``               ``u_tone.u_control``                      9         572
``u_tone.u_error_queue.mem_addr``                 ``u_tone.u_error_queue``                  9         572
``u_decoder.pilot_quadrant``                      ``u_decoder``                             8         508
``u_scheduler.line_sb_slot``                      ``u_scheduler``                           8         508
``u_scheduler.sb_last_seen``                      ``u_scheduler``                           8         508
``u_tone.u_bits.bits_delay``                      ``u_tone.u_bits``                         8         508
``u_tone.u_control.u_slots.first_band``           ``u_tone.u_control``                      8         508
``u_tone.u_window.fill_count``                    ``u_tone.u_window``                       8         508
``u_decoder.lms_shift``                           ``u_decoder``                             5         318
``u_tone.u_decoder_port.count``                   ``u_tone.u_decoder_port``                 5         318
``u_tone.u_decoder_port.reserved``                ``u_tone.u_decoder_port``                 5         318
``u_tone.u_lms.fine_shift``                       ``u_tone.u_lms``                          5         318
``u_tone.u_control.symbol``                       ``u_tone.u_control``                      4         258
``line_reset_q``                                  drx_top (own)                             4         254
``u_decoder.cfg_sel``                             ``u_decoder``                             4         254
``u_decoder.cfg_we``                              ``u_decoder``                             4         254
``u_decoder.line_enable``                         ``u_decoder``                             4         254
``u_decoder.lms_enable``                          ``u_decoder``                             4         254
``u_decoder.status``                              ``u_decoder``                             4         254
``u_fft.u_banks.g_bank[*].u_bank.a_read_q``       ``u_fft.u_banks``                         4         254
``u_fft.u_banks.g_bank[*].u_bank.b_read_q``       ``u_fft.u_banks``                         4         254
``u_fft.u_cordic.iteration``                      ``u_fft.u_cordic``                        4         254
``u_scheduler.line_down_seen``                    ``u_scheduler``                           4         254
``u_scheduler.line_sb_rd``                        ``u_scheduler``                           4         254
``u_scheduler.pending``                           ``u_scheduler``                           4         254
``u_scheduler.sb_ok_seen``                        ``u_scheduler``                           4         254
``u_scheduler.tone_symbol``                       ``u_scheduler``                           4         254
``u_tone.u_bits.bits``                            ``u_tone.u_bits``                         4         254
``u_tone.u_control.u_slots.any_band``             ``u_tone.u_control``                      4         254
``u_tone.u_pilot.pilot_valid``                    ``u_tone.u_pilot``                        4         254
``u_tone.u_rotation.due``                         ``u_tone.u_rotation``                     4         254
``u_tone.u_rotation.due_dir``                     ``u_tone.u_rotation``                     4         254
``u_tone.u_rotation.old``                         ``u_tone.u_rotation``                     4         254
``u_tone.u_rotation.old_dir``                     ``u_tone.u_rotation``                     4         254
``u_tone.u_rotation.reported``                    ``u_tone.u_rotation``                     4         254
``u_tone.u_rotation.reported_dir``                ``u_tone.u_rotation``                     4         254
``u_fft.tag_load``                                u_fft (own)                               3         191
``u_fft.tag_valid``                               u_fft (own)                               3         191
``u_fft.u_address.group_delay``                   ``u_fft.u_address``                       3         191
``u_fft.u_address.read_delay``                    ``u_fft.u_address``                       3         191
``u_fft.u_address.stage``                         ``u_fft.u_address``                       3         191
``u_fft.u_rotation.octant_1``                     ``u_fft.u_rotation``                      3         191
``u_fft.u_rotation.octant_2``                     ``u_fft.u_rotation``                      3         191
``u_fft.u_twiddle.octant_1``                      ``u_fft.u_twiddle``                       3         191
``u_fft.u_twiddle.octant_2``                      ``u_fft.u_twiddle``                       3         191
``u_scheduler.tones_open``                        ``u_scheduler``                           3         191
``u_tone.u_error_queue.read_pending``             ``u_tone.u_error_queue``                  3         191
``u_tone.u_lms.update_delay``                     ``u_tone.u_lms``                          3         191
``u_tone.u_vector_port.count``                    ``u_tone.u_vector_port``                  3         191
``u_tone.u_vector_port.reserved``                 ``u_tone.u_vector_port``                  3         191
``u_tone.u_window.state``                         ``u_tone.u_window``                       3         191
``u_scheduler.state``                             ``u_scheduler``                           2         131
``u_fft.u_banks.k_bank_2``                        ``u_fft.u_banks``                         2         129
``u_fft.u_banks.m_bank_2``                        ``u_fft.u_banks``                         2         129
``u_decoder.line_wait``                           ``u_decoder``                             2         127
``u_decoder.state``                               ``u_decoder``                             2         127
``u_fft.bank_1``                                  u_fft (own)                               2         127
``u_fft.bank_2``                                  u_fft (own)                               2         127
``u_fft.mul0_pending``                            u_fft (own)                               2         127
``u_fft.mul1_pending``                            u_fft (own)                               2         127
``u_fft.shift``                                   u_fft (own)                               2         127
``u_fft.target_1``                                u_fft (own)                               2         127
``u_fft.target_2``                                u_fft (own)                               2         127
``u_fft.u_address.bank_1``                        ``u_fft.u_address``                       2         127
``u_fft.u_address.leg_bank``                      ``u_fft.u_address``                       2         127
``u_fft.u_banks.k_bank_1``                        ``u_fft.u_banks``                         2         127
``u_fft.u_banks.m_bank_1``                        ``u_fft.u_banks``                         2         127
``u_fft.u_banks.z_pending``                       ``u_fft.u_banks``                         2         127
``u_fft.u_load.sb_slot``                          ``u_fft.u_load``                          2         127
``u_fft.u_rotation.service_pending``              ``u_fft.u_rotation``                      2         127
``u_fft.u_twiddle.service_pending``               ``u_fft.u_twiddle``                       2         127
``u_scheduler.fft_slot``                          ``u_scheduler``                           2         127
``u_scheduler.tone_line``                         ``u_scheduler``                           2         127
``u_tone.u_control.line``                         ``u_tone.u_control``                      2         127
``u_tone.u_control.u_slots.band_q``               ``u_tone.u_control``                      2         127
``u_tone.u_pilot.pilot_line``                     ``u_tone.u_pilot``                        2         127
``u_tone.u_taps.g_memory[*].u_sram.read_q``       ``u_tone.u_taps``                         2         127
``u_tone.u_taps.mem_en``                          ``u_tone.u_taps``                         2         127
``u_tone.u_taps.mem_we``                          ``u_tone.u_taps``                         2         127
``u_tone.u_window.fill_to_line``                  ``u_tone.u_window``                       2         127
``u_tone.u_window.read_wait``                     ``u_tone.u_window``                       2         127
``u_fft.u_load.ready``                            ``u_fft.u_load``                          1          65
``u_scheduler.tone_start``                        ``u_scheduler``                           1          65
``u_strobe.sym_strobe``                           ``u_strobe``                              1          65
``u_tone.u_bits.mem_en``                          ``u_tone.u_bits``                         1          65
``core_reset_q``                                  drx_top (own)                             1          64
``u_core_reset.held``                             ``u_core_reset``                          1          64
``u_core_reset.meta``                             ``u_core_reset``                          1          64
``u_decoder.fft_win_req``                         ``u_decoder``                             1          64
``u_decoder.fill_busy``                           ``u_decoder``                             1          64
``u_decoder.fill_req``                            ``u_decoder``                             1          64
``u_decoder.rsp_done``                            ``u_decoder``                             1          64
``u_decoder.tone_win_req``                        ``u_decoder``                             1          64
``u_fft.u_address.busy``                          ``u_fft.u_address``                       1          64
``u_fft.u_address.counting``                      ``u_fft.u_address``                       1          64
``u_fft.u_address.done``                          ``u_fft.u_address``                       1          64
``u_fft.u_cordic.finished``                       ``u_fft.u_cordic``                        1          64
``u_fft.u_cordic.generating``                     ``u_fft.u_cordic``                        1          64
``u_fft.u_cordic.running``                        ``u_fft.u_cordic``                        1          64
``u_fft.u_load.requesting``                       ``u_fft.u_load``                          1          64
``u_fft.u_load.sb_rd``                            ``u_fft.u_load``                          1          64
``u_fft.u_load.valid_1``                          ``u_fft.u_load``                          1          64
``u_fft.u_rotation.corner_1``                     ``u_fft.u_rotation``                      1          64
``u_fft.u_rotation.corner_2``                     ``u_fft.u_rotation``                      1          64
``u_fft.u_rotation.u_table.read_q``               ``u_fft.u_rotation``                      1          64
``u_fft.u_twiddle.corner_1``                      ``u_fft.u_twiddle``                       1          64
``u_fft.u_twiddle.corner_2``                      ``u_fft.u_twiddle``                       1          64
``u_fft.u_twiddle.u_table.read_q``                ``u_fft.u_twiddle``                       1          64
``u_fft.win_ack``                                 u_fft (own)                               1          64
``u_fft.window_done``                             u_fft (own)                               1          64
``u_fft.window_pending``                          u_fft (own)                               1          64
``u_fft.window_we``                               u_fft (own)                               1          64
``u_reg_port.ack_level``                          ``u_reg_port``                            1          64
``u_reg_port.busy_level``                         ``u_reg_port``                            1          64
``u_reg_port.cmd_valid``                          ``u_reg_port``                            1          64
``u_reg_port.cmd_we``                             ``u_reg_port``                            1          64
``u_reg_port.core_up``                            ``u_reg_port``                            1          64
``u_reg_port.hold_we``                            ``u_reg_port``                            1          64
``u_reg_port.reg_ack``                            ``u_reg_port``                            1          64
``u_reg_port.request_level``                      ``u_reg_port``                            1          64
``u_reg_port.request_pin``                        ``u_reg_port``                            1          64
``u_reg_port.u_ack_sync.meta``                    ``u_reg_port``                            1          64
``u_reg_port.u_ack_sync.q``                       ``u_reg_port``                            1          64
``u_reg_port.u_busy_sync.meta``                   ``u_reg_port``                            1          64
``u_reg_port.u_busy_sync.q``                      ``u_reg_port``                            1          64
``u_reg_port.u_core_up_sync.meta``                ``u_reg_port``                            1          64
``u_reg_port.u_core_up_sync.q``                   ``u_reg_port``                            1          64
``u_reg_port.u_reg_reset.held``                   ``u_reg_port``                            1          64
``u_reg_port.u_reg_reset.meta``                   ``u_reg_port``                            1          64
``u_reg_port.u_request_sync.meta``                ``u_reg_port``                            1          64
``u_reg_port.u_request_sync.q``                   ``u_reg_port``                            1          64
``u_scheduler.deskew_hit``                        ``u_scheduler``                           1          64
``u_scheduler.fft_sb_rvalid``                     ``u_scheduler``                           1          64
``u_scheduler.fft_sb_wait``                       ``u_scheduler``                           1          64
``u_scheduler.fft_start``                         ``u_scheduler``                           1          64
``u_scheduler.loaded_any``                        ``u_scheduler``                           1          64
``u_scheduler.pass_open``                         ``u_scheduler``                           1          64
``u_scheduler.pass_request``                      ``u_scheduler``                           1          64
``u_scheduler.symbol_start``                      ``u_scheduler``                           1          64
``u_scheduler.tone_lms``                          ``u_scheduler``                           1          64
``u_strobe.started``                              ``u_strobe``                              1          64
``u_strobe.strobe_ignored``                       ``u_strobe``                              1          64
``u_strobe.strobe_replaced``                      ``u_strobe``                              1          64
``u_strobe.strobe_seen``                          ``u_strobe``                              1          64
``u_tone.u_bits.mem_we``                          ``u_tone.u_bits``                         1          64
``u_tone.u_bits.u_sram.read_q``                   ``u_tone.u_bits``                         1          64
``u_tone.u_control.drop_inc``                     ``u_tone.u_control``                      1          64
``u_tone.u_control.last_missing``                 ``u_tone.u_control``                      1          64
``u_tone.u_control.lms``                          ``u_tone.u_control``                      1          64
``u_tone.u_control.phase``                        ``u_tone.u_control``                      1          64
``u_tone.u_control.rot_req``                      ``u_tone.u_control``                      1          64
``u_tone.u_control.running``                      ``u_tone.u_control``                      1          64
``u_tone.u_control.tone_done``                    ``u_tone.u_control``                      1          64
``u_tone.u_control.u_slots.active_q``             ``u_tone.u_control``                      1          64
``u_tone.u_decoder_port.last_tone``               ``u_tone.u_decoder_port``                 1          64
``u_tone.u_decoder_port.last_waiting``            ``u_tone.u_decoder_port``                 1          64
``u_tone.u_error_queue.mem_en``                   ``u_tone.u_error_queue``                  1          64
``u_tone.u_error_queue.mem_we``                   ``u_tone.u_error_queue``                  1          64
``u_tone.u_error_queue.overwrite_inc``            ``u_tone.u_error_queue``                  1          64
``u_tone.u_error_queue.u_sram.read_q``            ``u_tone.u_error_queue``                  1          64
``u_tone.u_lms.updated``                          ``u_tone.u_lms``                          1          64
``u_tone.u_pilot.cordic_req``                     ``u_tone.u_pilot``                        1          64
``u_tone.u_pilot.ready``                          ``u_tone.u_pilot``                        1          64
``u_tone.u_pilot.seen``                           ``u_tone.u_pilot``                        1          64
``u_tone.u_pilot.slot_over``                      ``u_tone.u_pilot``                        1          64
``u_tone.u_pilot.waiting``                        ``u_tone.u_pilot``                        1          64
``u_tone.u_rotation.later``                       ``u_tone.u_rotation``                     1          64
``u_tone.u_rotation.mul1_req``                    ``u_tone.u_rotation``                     1          64
``u_tone.u_rotation.rotate``                      ``u_tone.u_rotation``                     1          64
``u_tone.u_taps.even_dirty``                      ``u_tone.u_taps``                         1          64
``u_tone.u_window.access_pending``                ``u_tone.u_window``                       1          64
``u_tone.u_window.access_we``                     ``u_tone.u_window``                       1          64
``u_tone.u_window.fill_done``                     ``u_tone.u_window``                       1          64
``u_tone.u_window.fill_pending``                  ``u_tone.u_window``                       1          64
``u_tone.u_window.fill_to_bits``                  ``u_tone.u_window``                       1          64
``u_tone.u_window.win_ack``                       ``u_tone.u_window``                       1          64
``u_fft.u_gate.u_cell``                           ``u_fft.u_gate``                          1          31
``u_tone.u_gate_rotation.u_cell``                 ``u_tone.u_gate_rotation``                1          31
``u_tone.u_gate_tone.u_cell``                     ``u_tone.u_gate_tone``                    1          31
================================================  =====================================  ====  ==========
