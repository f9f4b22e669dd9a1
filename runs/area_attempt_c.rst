Standard-cell area by unit
==========================

Read from ``build/drx_line/placed.def``, ``build/drx_top/placed.def``. Run: attempt C, the register changes of the attempt C record on the RTL of 0f3af52, baseline flow and outline. Table written at commit 0bd1638 from that run's build.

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
drx_top           432,177      441,110           108,853               982,140     5,802,073             53.1
========  ===============  ===========  ================  ====================  ============  ===============

This file is written by ``scripts/report_area.py`` through ``make area``. You can write it for
another build with ``AREA_LINE_DEF``, ``AREA_TOP_DEF`` and ``AREA_OUT``, and with ``AREA_SUMMARIES``
set empty where the build has no placement summaries.

drx_line
--------

``drx_line`` is read from ``build/drx_line/placed.def`` (sha256 c65d54751638). Its
24339 standard cells take 371,627 um2, of which registers take 176,008 um2, logic 159,665 um2 and
the cells that the flow added 35,954 um2. Of the synthesized cells, 2770 are placed in a unit by
their name, 16957 by their loads, 0 by their drivers and 0 fall to the level's own logic. Of the
logic placed by its loads or drivers, 397 um2 feeds more than one unit and is counted with the unit
that takes most of it.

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

``drx_top`` is read from ``build/drx_top/placed.def`` (sha256 67272eafcf74). Its
68024 standard cells take 982,140 um2, of which registers take 432,177 um2, logic 441,110 um2 and
the cells that the flow added 108,853 um2. Of the synthesized cells, 6802 are placed in a unit by
their name, 46699 by their loads, 6 by their drivers and 0 fall to the level's own logic. Of the
logic placed by its loads or drivers, 1,025 um2 feeds more than one unit and is counted with the
unit that takes most of it.

=====================================  ===============  ===========  ===========  =========  ==============  =====
Unit                                   Registers (um2)  Logic (um2)  Total (um2)  Share (%)  Register cells  Cells
=====================================  ===============  ===========  ===========  =========  ==============  =====
**u_tone (all)**                               229,122      211,541      440,663       44.9            3607  26363
``u_tone.u_lms``                                38,316       50,087       88,403        9.0             603   5858
``u_tone.u_decoder_port``                       50,560       23,154       73,714        7.5             796   3418
``u_tone.u_error_queue``                        39,322       28,829       68,151        6.9             619   3848
``u_tone.u_equalizer``                          10,162       41,330       51,493        5.2             160   4365
``u_tone.u_taps``                               21,942        9,629       31,571        3.2             345   1441
``u_tone.u_control``                            14,103       14,693       28,796        2.9             222   1851
``u_tone.u_split``                              14,256        8,638       22,894        2.3             224   1126
``u_tone.u_gain``                                4,576       15,747       20,323        2.1              72   1745
``u_tone.u_vector_port``                        10,542        4,727       15,268        1.6             166    707
``u_tone.u_window``                              7,239        4,759       11,999        1.2             114    633
``u_tone.u_bits``                                6,356        3,560        9,916        1.0             100    484
``u_tone.u_rotation``                            5,779        3,857        9,636        1.0              91    502
``u_tone.u_pilot``                               3,747        1,149        4,895        0.5              59    197
``u_tone.u_slicer``                              2,161        1,363        3,524        0.4              34    183
``u_tone.u_gate_tone``                              31           13           44        0.0               1      3
``u_tone.u_gate_rotation``                          31            7           38        0.0               1      2
**u_fft (all)**                                119,273      196,795      316,068       32.2            1877  22310
**u_fft.u_butterfly (all)**                     61,797      152,798      214,595       21.8             972  16664
``u_fft.u_butterfly.g_mul[*].u_cmul``           24,395      114,496      138,891       14.1             384  12108
u_fft.u_butterfly (own)                         37,402       38,302       75,704        7.7             588   4556
``u_fft.u_load``                                18,356       14,800       33,156        3.4             289   1848
``u_fft.u_banks``                               18,817       12,614       31,431        3.2             296   1683
``u_fft.u_cordic``                               4,826        9,362       14,189        1.4              76   1054
``u_fft.u_rotation``                             4,258        2,932        7,190        0.7              67    399
u_fft (own)                                      5,274        1,568        6,842        0.7              83    268
``u_fft.u_twiddle``                              4,260        1,807        6,067        0.6              67    265
``u_fft.u_address``                              1,653          885        2,538        0.3              26    126
``u_fft.u_gate``                                    31           29           60        0.0               1      3
``u_decoder``                                   35,493       20,093       55,586        5.7             558   2815
``u_scheduler``                                 17,910        9,321       27,231        2.8             282   1209
``u_passthrough``                               18,291            0       18,291        1.9             288    288
``u_reg_port``                                   9,357        2,431       11,788        1.2             147    388
``u_strobe``                                     2,286          836        3,123        0.3              36    122
drx_top (own)                                      318           93          410        0.0               5     10
``u_core_reset``                                   127            0          127        0.0               2      2
timing repair                                                             75,016        7.6                  10195
electrical repair                                                          7,695        0.8                    899
hold repair                                                                2,489        0.3                    192
port buffers                                                               4,587        0.5                    604
clock tree                                                                     0        0.0                      0
tie cells                                                                 19,066        1.9                   2627
fill, tap and antenna                                                          0        0.0                      0
**standard cells**                             432,177      441,110      982,140      100.0            6802  68024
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
standard cells                                 982,140
utilization of the rows                         53.1 %
===========================================  =========

Registers of drx_top
~~~~~~~~~~~~~~~~~~~~

Each group is a register of the RTL without its bit index, and each bit is one register cell. Copies
made by a generate loop are counted together under ``[*]``.

================================================  =====================================  ====  ==========
Register                                          Unit                                   Bits  Area (um2)
================================================  =====================================  ====  ==========
``u_tone.u_decoder_port.entry``                   ``u_tone.u_decoder_port``               784      49,798
``u_tone.u_error_queue.flag``                     ``u_tone.u_error_queue``                512      32,514
``u_tone.u_lms.h_delay``                          ``u_tone.u_lms``                        224      14,225
``u_decoder.band_start``                          ``u_decoder``                           176      11,179
``u_decoder.band_stop``                           ``u_decoder``                           176      11,177
``u_tone.u_lms.x_delay``                          ``u_tone.u_lms``                        160      10,177
``u_tone.u_vector_port.entry``                    ``u_tone.u_vector_port``                160      10,161
``u_passthrough.u_west.q``                        ``u_passthrough``                       144       9,146
``u_passthrough.u_east.q``                        ``u_passthrough``                       144       9,145
``u_fft.u_butterfly.operand``                     u_fft.u_butterfly (own)                 128       8,163
``u_tone.u_taps.mem_wdata``                       ``u_tone.u_taps``                       128       8,148
``u_fft.u_butterfly.result``                      u_fft.u_butterfly (own)                 128       8,147
``u_fft.u_banks.g_bank[*].u_bank.a_rdata``        ``u_fft.u_banks``                       128       8,143
``u_fft.u_banks.g_bank[*].u_bank.b_rdata``        ``u_fft.u_banks``                       128       8,134
``u_fft.u_load.data_1``                           ``u_fft.u_load``                        128       8,132
``u_tone.u_taps.g_memory[*].u_sram.rdata``        ``u_tone.u_taps``                       128       8,132
``u_fft.u_load.ready_data``                       ``u_fft.u_load``                        128       8,129
``u_scheduler.fft_sb_rdata``                      ``u_scheduler``                         128       8,129
``u_tone.u_split.even_delay``                     ``u_tone.u_split``                      128       8,129
``u_fft.u_butterfly.coef``                        u_fft.u_butterfly (own)                  96       6,102
``u_fft.u_butterfly.g_mul[*].u_cmul.product_ii``  ``u_fft.u_butterfly.g_mul[*].u_cmul``    96       6,102
``u_fft.u_butterfly.g_mul[*].u_cmul.product_ir``  ``u_fft.u_butterfly.g_mul[*].u_cmul``    96       6,100
``u_fft.u_butterfly.g_mul[*].u_cmul.product_ri``  ``u_fft.u_butterfly.g_mul[*].u_cmul``    96       6,096
``u_fft.u_butterfly.g_mul[*].u_cmul.product_rr``  ``u_fft.u_butterfly.g_mul[*].u_cmul``    96       6,096
``u_tone.u_bits.u_sram.rdata``                    ``u_tone.u_bits``                        64       4,068
``u_fft.u_butterfly.passed``                      u_fft.u_butterfly (own)                  64       4,064
``u_tone.u_window.word``                          ``u_tone.u_window``                      64       4,064
``u_decoder.pilot_tone``                          ``u_decoder``                            44       2,794
``u_tone.u_control.u_slots.first_tone``           ``u_tone.u_control``                     44       2,794
``u_tone.u_slicer.error``                         ``u_tone.u_slicer``                      34       2,161
``u_tone.u_lms.ii``                               ``u_tone.u_lms``                         33       2,101
``u_tone.u_lms.ri``                               ``u_tone.u_lms``                         33       2,097
``u_tone.u_lms.ir``                               ``u_tone.u_lms``                         33       2,096
``u_tone.u_lms.rr``                               ``u_tone.u_lms``                         33       2,096
``u_decoder.rsp_rdata``                           ``u_decoder``                            32       2,088
``u_tone.u_split.x``                              ``u_tone.u_split``                       32       2,063
``u_reg_port.reg_rdata``                          ``u_reg_port``                           32       2,043
``u_tone.u_error_queue.u_sram.rdata``             ``u_tone.u_error_queue``                 32       2,041
``u_fft.u_twiddle.u_table.rdata``                 ``u_fft.u_twiddle``                      32       2,038
``u_fft.window_wdata``                            u_fft (own)                              32       2,034
``u_tone.u_equalizer.rr``                         ``u_tone.u_equalizer``                   32       2,034
``u_fft.u_rotation.u_table.rdata``                ``u_fft.u_rotation``                     32       2,034
``u_fft.u_butterfly.third``                       u_fft.u_butterfly (own)                  32       2,032
``u_reg_port.cmd_wdata``                          ``u_reg_port``                           32       2,032
``u_reg_port.hold_wdata``                         ``u_reg_port``                           32       2,032
``u_tone.u_equalizer.ii``                         ``u_tone.u_equalizer``                   32       2,032
``u_tone.u_equalizer.ir``                         ``u_tone.u_equalizer``                   32       2,032
``u_tone.u_equalizer.ri``                         ``u_tone.u_equalizer``                   32       2,032
``u_tone.u_equalizer.y``                          ``u_tone.u_equalizer``                   32       2,032
``u_tone.u_error_queue.mem_wdata``                ``u_tone.u_error_queue``                 32       2,032
``u_tone.u_gain.u``                               ``u_tone.u_gain``                        32       2,032
``u_tone.u_lms.h_next``                           ``u_tone.u_lms``                         32       2,032
``u_tone.u_pilot.cordic_y``                       ``u_tone.u_pilot``                       32       2,032
``u_tone.u_rotation.mul1_w``                      ``u_tone.u_rotation``                    32       2,032
``u_tone.u_rotation.mul1_x``                      ``u_tone.u_rotation``                    32       2,032
``u_tone.u_split.mul0_w``                         ``u_tone.u_split``                       32       2,032
``u_tone.u_split.mul0_x``                         ``u_tone.u_split``                       32       2,032
``u_tone.u_taps.even_tap``                        ``u_tone.u_taps``                        32       2,032
``u_tone.u_taps.h``                               ``u_tone.u_taps``                        32       2,032
``u_tone.u_window.win_rdata``                     ``u_tone.u_window``                      32       2,032
``u_tone.u_lms.shifted_im``                       ``u_tone.u_lms``                         23       1,461
``u_tone.u_lms.shifted_re``                       ``u_tone.u_lms``                         23       1,461
``u_tone.u_gain.scaled_im``                       ``u_tone.u_gain``                        20       1,274
``u_fft.u_cordic.x``                              ``u_fft.u_cordic``                       20       1,270
``u_fft.u_cordic.y``                              ``u_fft.u_cordic``                       20       1,270
``u_fft.u_cordic.z``                              ``u_fft.u_cordic``                       20       1,270
``u_tone.u_gain.scaled_re``                       ``u_tone.u_gain``                        20       1,270
``u_tone.u_taps.mem_addr``                        ``u_tone.u_taps``                        18       1,152
``u_fft.u_butterfly.even_diff_re``                u_fft.u_butterfly (own)                  18       1,147
``u_fft.u_butterfly.even_diff_im``                u_fft.u_butterfly (own)                  18       1,143
``u_fft.u_butterfly.even_sum_im``                 u_fft.u_butterfly (own)                  18       1,143
``u_fft.u_butterfly.even_sum_re``                 u_fft.u_butterfly (own)                  18       1,143
``u_tone.u_control.stage_valid``                  ``u_tone.u_control``                     18       1,143
``u_tone.u_error_queue.read_addr``                ``u_tone.u_error_queue``                 18       1,143
``u_fft.u_butterfly.odd_diff_im``                 u_fft.u_butterfly (own)                  17       1,080
``u_fft.u_butterfly.odd_diff_re``                 u_fft.u_butterfly (own)                  17       1,080
``u_fft.u_butterfly.odd_sum_im``                  u_fft.u_butterfly (own)                  17       1,080
``u_fft.u_butterfly.odd_sum_re``                  u_fft.u_butterfly (own)                  17       1,080
``u_reg_port.cmd_addr``                           ``u_reg_port``                           16       1,022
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
``u_fft.u_rotation.service_angle_1``              ``u_fft.u_rotation``                     12         764
``u_tone.u_bits.gain``                            ``u_tone.u_bits``                        12         764
``u_decoder.fft_scale``                           ``u_decoder``                            12         762
``u_fft.scale``                                   u_fft (own)                              12         762
``u_fft.u_rotation.service_angle_2``              ``u_fft.u_rotation``                     12         762
``u_fft.u_twiddle.service_angle_1``               ``u_fft.u_twiddle``                      12         762
``u_fft.u_twiddle.service_angle_2``               ``u_fft.u_twiddle``                      12         762
``u_fft.u_banks.tone_1``                          ``u_fft.u_banks``                        11         699
``u_fft.u_banks.tone_2``                          ``u_fft.u_banks``                        11         699
``u_tone.u_control.u_slots.tone_q``               ``u_tone.u_control``                     11         699
``u_tone.u_control.z_k``                          ``u_tone.u_control``                     11         699
``u_fft.u_address.step``                          ``u_fft.u_address``                      10         635
``u_tone.u_control.cycle_count``                  ``u_tone.u_control``                     10         635
``u_tone.u_error_queue.scan``                     ``u_tone.u_error_queue``                  9         575
``u_fft.write_index``                             u_fft (own)                               9         573
``u_scheduler.request_addr``                      ``u_scheduler``                           9         573
``u_fft.u_cordic.table_addr``                     ``u_fft.u_cordic``                        9         572
``u_fft.u_load.request_word``                     ``u_fft.u_load``                          9         572
``u_fft.u_load.response_word``                    ``u_fft.u_load``                          9         572
``u_fft.u_load.sb_addr``                          ``u_fft.u_load``                          9         572
``u_tone.u_bits.mem_addr``                        ``u_tone.u_bits``                         9         572
``u_tone.u_control.bits_slot``                    ``u_tone.u_control``                      9         572
``u_tone.u_control.port_slot``                    ``u_tone.u_control``                      9         572
``u_tone.u_control.queue_slot``                   ``u_tone.u_control``                      9         572
``u_tone.u_control.read_slot``                    ``u_tone.u_control``                      9         572
``u_tone.u_control.u_slots.slot_q``               ``u_tone.u_control``                      9         572
``u_tone.u_control.write_slot``                   ``u_tone.u_control``                      9         572
``u_tone.u_error_queue.mem_addr``                 ``u_tone.u_error_queue``                  9         572
``u_decoder.pilot_quadrant``                      ``u_decoder``                             8         508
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
``u_fft.u_address.read_delay``                    ``u_fft.u_address``                       3         192
``u_fft.tag_load``                                u_fft (own)                               3         191
``u_fft.tag_valid``                               u_fft (own)                               3         191
``u_fft.u_address.group_delay``                   ``u_fft.u_address``                       3         191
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
``u_tone.u_control.line``                         ``u_tone.u_control``                      2         129
``u_decoder.line_wait``                           ``u_decoder``                             2         127
``u_decoder.state``                               ``u_decoder``                             2         127
``u_fft.mul0_pending``                            u_fft (own)                               2         127
``u_fft.mul1_pending``                            u_fft (own)                               2         127
``u_fft.shift``                                   u_fft (own)                               2         127
``u_fft.u_address.bank_1``                        ``u_fft.u_address``                       2         127
``u_fft.u_address.leg_bank``                      ``u_fft.u_address``                       2         127
``u_fft.u_banks.k_bank_1``                        ``u_fft.u_banks``                         2         127
``u_fft.u_banks.k_bank_2``                        ``u_fft.u_banks``                         2         127
``u_fft.u_banks.m_bank_1``                        ``u_fft.u_banks``                         2         127
``u_fft.u_banks.m_bank_2``                        ``u_fft.u_banks``                         2         127
``u_fft.u_banks.z_pending``                       ``u_fft.u_banks``                         2         127
``u_fft.u_load.sb_slot``                          ``u_fft.u_load``                          2         127
``u_fft.u_rotation.service_pending``              ``u_fft.u_rotation``                      2         127
``u_fft.u_twiddle.service_pending``               ``u_fft.u_twiddle``                       2         127
``u_scheduler.fft_slot``                          ``u_scheduler``                           2         127
``u_scheduler.request_slot``                      ``u_scheduler``                           2         127
``u_scheduler.state``                             ``u_scheduler``                           2         127
``u_scheduler.tone_line``                         ``u_scheduler``                           2         127
``u_tone.u_control.loading_slot``                 ``u_tone.u_control``                      2         127
``u_tone.u_control.u_slots.band_q``               ``u_tone.u_control``                      2         127
``u_tone.u_pilot.pilot_line``                     ``u_tone.u_pilot``                        2         127
``u_tone.u_taps.g_memory[*].u_sram.read_q``       ``u_tone.u_taps``                         2         127
``u_tone.u_taps.mem_en``                          ``u_tone.u_taps``                         2         127
``u_tone.u_taps.mem_we``                          ``u_tone.u_taps``                         2         127
``u_tone.u_window.read_wait``                     ``u_tone.u_window``                       2         127
``u_reg_port.cmd_valid``                          ``u_reg_port``                            1          65
``u_reg_port.core_up``                            ``u_reg_port``                            1          65
``u_reg_port.reg_ack``                            ``u_reg_port``                            1          65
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
``u_fft.u_load.ready``                            ``u_fft.u_load``                          1          64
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
``u_reg_port.cmd_we``                             ``u_reg_port``                            1          64
``u_reg_port.hold_we``                            ``u_reg_port``                            1          64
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
``u_scheduler.tone_start``                        ``u_scheduler``                           1          64
``u_strobe.started``                              ``u_strobe``                              1          64
``u_strobe.strobe_ignored``                       ``u_strobe``                              1          64
``u_strobe.strobe_replaced``                      ``u_strobe``                              1          64
``u_strobe.strobe_seen``                          ``u_strobe``                              1          64
``u_strobe.sym_strobe``                           ``u_strobe``                              1          64
``u_tone.u_bits.mem_en``                          ``u_tone.u_bits``                         1          64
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
``u_tone.u_window.fill_done``                     ``u_tone.u_window``                       1          64
``u_tone.u_window.fill_pending``                  ``u_tone.u_window``                       1          64
``u_tone.u_window.filling``                       ``u_tone.u_window``                       1          64
``u_tone.u_window.win_ack``                       ``u_tone.u_window``                       1          64
``u_fft.u_gate.u_cell``                           ``u_fft.u_gate``                          1          31
``u_tone.u_gate_rotation.u_cell``                 ``u_tone.u_gate_rotation``                1          31
``u_tone.u_gate_tone.u_cell``                     ``u_tone.u_gate_tone``                    1          31
================================================  =====================================  ====  ==========
