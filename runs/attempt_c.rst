Die-area attempt C: registers that only carry a value
=====================================================

The top's own logic holds 7,350 registers after synthesis of commit 6553fd2.
As scan flip-flops of 63.5 um2 they take 466,725 um2, 45% of the
1,035,819 um2 of cells that placement measures in the strip. Every register
that can go without a change of function therefore counts towards the open
die-area goal of the top (8.02 mm2 against 7.0 mm2). This record accounts
for the registers unit by unit, states what each large group holds and for
how long, and removes those that only carry a value to a later stage where
the value can be read again or counted in time. Every transfer at the ports
of the top and of the partitions keeps its function and its cycle.

The figures come from the synthesized netlist, in which every register keeps
its RTL name under its instance path. A group is a register name without its
bit index, with generate indices merged (``u_fft.u_banks.g_bank[*]``).

Register account
----------------

Stages of the tone pipeline count cycles from the issue of a tone (``z_req``
is stage 0, as in the tone control's ``stage_valid``). The tone's FFT points
arrive at stage 4, the split tone X and the tap H are ready at stage 9, the
equalized point Y at 11, the decision point U at 13, the error at 14 and the
updated tap at 17.

By unit
~~~~~~~

======================================  ======  =====  ============  ============================================
Unit                                    Before  After  Before (um2)  Largest groups
======================================  ======  =====  ============  ============================================
``u_fft.u_butterfly``                   972     972    61,722        operands, products, coefficients, results
``u_tone.u_decoder_port``               796     796    50,546        16-entry decoder FIFO
``u_decoder``                           718     558    45,593        band and pilot tables, cfg buses
``u_tone.u_error_queue``                628     619    39,878        512 entry flags
``u_tone.u_lms``                        603     603    38,291        X and H delay lines, products
``u_tone.u_control``                    355     222    22,543        slot and flag pipeline
``u_tone.u_taps``                       345     345    21,908        read register, write word, H
``u_scheduler``                         315     282    20,003        symbol-buffer read data
``u_fft.u_load``                        307     289    19,495        radix-2 input and output words
``u_fft.u_banks``                       296     296    18,796        bank read registers
``u_passthrough``                       288     288    18,288        two stages of the precoder bus
``u_tone.u_split``                      224     224    14,224        even-part delay
``u_tone.u_window``                     195     114    12,383        read word, window command, fill
``u_tone.u_vector_port``                166     166    10,541        4-entry vectoring FIFO
``u_tone.u_bits``                       164     100    10,414        read register, write word
``u_tone.u_equalizer``                  160     160    10,160        products, Y
``u_reg_port``                          147     147    9,335         held and copied command, read data,
                                                                     synchronizers
``u_fft``                               109     83     6,922         bank write index, window access
``u_tone.u_rotation``                   91      91     5,779         multiplier operands
``u_fft.u_cordic``                      76      76     4,826         CORDIC state
``u_tone.u_gain``                       72      72     4,572         products, U
``u_fft.u_twiddle`` and ``u_rotation``  134     134    8,509         table read registers, request delay
``u_tone.u_pilot``                      59      59     3,747         pilot point for the CORDIC
``u_fft.u_address``                     53      26     3,366         stage step, index delay
``u_strobe``                            36      36     2,286         strobe count, symbol number
``u_tone.u_slicer``                     34      34     2,159         error
core reset                              7       7      445           synchronizer and copies to the partitions
All                                     7,350   6,799  466,725
======================================  ======  =====  ============  ============================================

Large groups
~~~~~~~~~~~~

Areas are those of scan flip-flops.

====================================================  =====  ======  ====================================  ========================================
Group                                                 Bits   um2     Holds, and for how long               Outcome
====================================================  =====  ======  ====================================  ========================================
``u_tone.u_decoder_port.entry``                       784    49,784  16 tones of 49 bits, from stage 13    Kept. The tones wait on ``dec_ready``,
                                                                     until the decoder takes them          up to the stall bound.
``u_tone.u_error_queue.flag``                         512    32,512  one flag an entry, from the error's   Kept. State of the queue, in flip-flops
                                                                     write until the reader sends it, up   by the specification (section Error
                                                                     to a symbol period                    queue).
``u_tone.u_lms.h_delay``                              224    14,224  H from stage 9 to stage 16 (7         Kept. The tap memory is busy during the
                                                                     cycles)                               slot, so H cannot be read again.
``u_tone.u_lms.x_delay``                              160    10,160  X from stage 9 to stage 14 (5         Kept. X is made with butterfly leg 1,
                                                                     cycles)                               busy during the slot.
``u_decoder.band_start``, ``band_stop``               352    22,352  BAND[L][b], configuration             Kept. Architectural.
``u_decoder.pilot_tone``, ``pilot_quadrant``          52     3,302   PILOT[L], configuration               Kept. Architectural.
``u_decoder.cfg_wdata``, ``cfg_addr``, ``cfg_we``     160    10,160  the command of a line access, one     Removed. The register port holds the
                                                                     copy a line, from acceptance to the   command until the access is answered.
                                                                     partition's pin register
``u_tone.u_control.stage_slot``                       162    10,287  the slot number, stages 0 to 17       Replaced by six counts (47 bits) at the
                                                                                                           stages that read it.
``u_tone.u_control.stage_last``                       18     1,143   the last-tone flag, stages 0 to 17    Removed. The valid pipeline and the
                                                                                                           pending candidate give it.
``u_tone.u_control.u_slots.first_*``, ``any_band``    56     3,556   each line's first tone, one cycle     Kept. Without it a BAND write in the
                                                                     behind BAND                           cycle before a slot starts would be seen
                                                                                                           a cycle earlier.
``u_tone.u_vector_port.entry``                        160    10,160  4 errors waiting on ``vec_ready``     Kept. The queue's entry may be rewritten
                                                                                                           before it leaves.
``u_passthrough`` stages                              288    18,288  ``pt_in`` for two cycles              Kept. Two stages by the specification.
``u_fft.u_banks`` read registers                      256    16,256  bank words, one cycle after the       Kept. Read data at the SRAM pins.
                                                                     macro
``u_tone.u_taps`` read registers                      128    8,128   a tap pair until the next read        Kept. Read data at the SRAM pins.
``u_tone.u_taps.mem_wdata``                           128    8,128   the pair written back or the window   Kept. The written pair changes every
                                                                     word                                  cycle.
``u_fft.u_butterfly`` pipeline                        1,312  83,312  butterfly legs through the            Kept. A new butterfly every cycle.
                                                                     multipliers
``u_fft.u_load.data_1``, ``ready_data``               256    16,256  a symbol-buffer word and its radix-2  Kept. Answers arrive every cycle.
                                                                     result
``u_scheduler.fft_sb_rdata``                          128    8,128   the selected partition's read data    Kept. The bus's one register stage each
                                                                                                           way.
``u_tone.u_split.even_delay``                         128    8,128   the even part from stage 5 to stage   Kept. The odd part is in the multiplier
                                                                     8                                     meanwhile.
``u_tone.u_bits.mem_wdata``                           64     4,064   the window's write word, one cycle    Removed. The window holds the word in
                                                                                                           that cycle.
``u_tone.u_window`` command and fill copies           82     5,207   the window access and the fill,       Removed. The decoder holds the command
                                                                     until answered                        that long.
``u_tone.u_window.word``, ``win_rdata``               96     6,096   the word read for a half write, the   Kept. ``win_rdata`` is also returned
                                                                     read data                             after a write.
``u_fft`` bank write index and its feeders            72     4,572   the index of a bank write, five or    Replaced by a count of bank writes (9
                                                                     six cycles                            bits).
``u_scheduler.line_sb_addr``, ``line_sb_slot``        44     2,794   a request's slot and address, one     Replaced by one copy (11 bits).
                                                                     copy a partition
``u_fft.window_*`` (access copy)                      47     2,985   the FFT window access until it is     Kept. ``drx_fft`` takes its window
                                                                     answered                              inputs with ``win_req``, and its unit
                                                                                                           bench checks this.
``u_fft`` window target and bank delays               8      508     the memory to answer from, two        Removed. The held access still names it.
                                                                     cycles
``u_tone.u_error_queue.read_addr``                    27     1,715   a read's entry, three cycles          First stage removed. The memory address
                                                                                                           holds it.
``u_reg_port.hold_*``, ``cmd_*``                      98     6,223   the access on each side of the        Kept. The core copies the held access
                                                                     crossing                              under the synchronized request.
``u_reg_port.reg_rdata``, ``u_decoder.rsp_rdata``     64     4,064   read data on each side of the         Kept. The reg side takes the held read
                                                                     crossing                              word under the synchronized acknowledge.
``u_fft`` service request delays                      70     4,445   the requested tone, two cycles, in    Kept. Each service has its own request
                                                                     three copies                          port.
``u_tone.u_pilot.cordic_y``                           32     2,032   the pilot's Y until the CORDIC takes  Kept. Y changes every cycle.
                                                                     it
====================================================  =====  ======  ====================================  ========================================

Changes
-------

Each change is one commit. The unit figures come from synthesizing the unit
alone with the project's synthesis script and a 6.5 ns clock, with its macros
where it has them.

==========================  =====  ======  ==============================================
Change                      Flops  um2     Unit synthesis, before and after (um2)
==========================  =====  ======  ==============================================
Tone control slot counts    133    8,446   ``drx_tone_control`` 31,126 to 26,173
Decoder cfg buses           160    10,160  ``drx_reg_decoder`` 60,037 to 50,131
FFT bank write index        63     4,000   ``drx_fft`` 1,071,162 to 1,067,249
Scheduler request register  33     2,096   ``drx_scheduler`` 26,385 to 24,423
Error queue read entry      9      572     ``drx_tone_error_queue`` 143,663 to 142,624
Bit-loading write data      63     4,000   ``drx_tone_bits`` 161,533 to 157,153,
                                           ``drx_tone_window`` 18,439 to 18,548
Tone window command         82     5,207   ``drx_tone_window`` 18,548 to 12,849
FFT window read select      8      508     ``drx_fft`` 1,067,249 to 1,066,565
All                         551    34,989
==========================  =====  ======  ==============================================

The tone control numbered tones with a nine-bit slot register at each of its
18 stages. Tones leave the pipeline in slot order from slot 0, so the slot of
the tone at a stage is the count of tones that have passed that stage since
the slot started. Counts are kept at stages 7, 10 (two bits), 13, 14 and 17,
and one count serves the tap read, which is made at stage 1 while rotating
and at stage 5 otherwise. A slot issues only on the phase equal to its
parity and the phase turns every cycle, so at the even stages 4 and 8 the
parity is the inverse of the phase. A tone is the slot's last when no tone
follows it in the pipeline and none waits to issue.

The register port holds its command from acceptance until the access has
been answered, and the decoder answers only after the partition, the window
or the fill has finished. The cfg buses and the tone window now read that
command, and only ``cfg_sel`` stays registered for each line. A partition
registers its cfg inputs at its pins and uses them only with its select, and
it takes ``sb_slot`` and ``sb_addr`` only with its own ``sb_rd``. The values
that an unselected partition now sees between its accesses are therefore
never used. The rule that ``drx_tone`` reads its window and fill inputs until
it answers is given in the unit boundaries (Top-level units, section Register
decoder and memory owners).

The bit-loading memory reads the window's write word in the cycle after the
request. A fill's last word is written after the window has returned to
idle, so the window picks the fill pattern or the single access by the last
job it started, not by its state.

Results
-------

Top synthesis after each change (``make synth-top THREADS=2``). The logic
column counts standard cells only.

==================  ======  =========  ===========  ===========
After               Cells   Registers  Logic (um2)  Worst slack
==================  ======  =========  ===========  ===========
6553fd2 (before)    59,170  7,350      843,077      -2.552 ns
tone control        59,264  7,217      839,867      -2.040 ns
register decoder    58,518  7,057      828,499      -2.077 ns
FFT write index     58,546  6,994      824,191      -2.061 ns
scheduler           58,427  6,961      820,407      -2.162 ns
error queue         58,529  6,952      821,784      -2.186 ns
bit loading         58,146  6,889      816,290      -2.055 ns
tone window         57,933  6,807      810,136      -1.997 ns
FFT window          57,966  6,799      811,648      -2.093 ns
==================  ======  =========  ===========  ===========

Synthesis times its netlist without wires against a clock 1.5 ns short, and
the SRAM read registers of the FFT banks stay its worst endpoints. The logic
area moves by a few thousand um2 between runs with the timing-driven
mapping, which is why the error queue and FFT window changes, which each
remove registers, show a larger netlist.

Placement in the outline of T22 (``make place-top THREADS=2``), each netlist
synthesized from its own commit:

==================  ======  ===============  ===========  ========  ==============================
Netlist             Cells   Cell area (um2)  Utilization  Setup     Over 115% after global route
==================  ======  ===============  ===========  ========  ==============================
6553fd2 (before)    70,603  1,035,819        56.0%        -0.353    1,910 tracks, up to 136%
tone control        69,437  1,017,828        55.0%        0.000     7,100 tracks, up to 200%
register decoder    68,153  1,000,965        54.1%        0.000     1,613 tracks, up to 137%
FFT write index     68,563  1,002,227        54.2%        0.000     1,859 tracks, up to 137%
scheduler           68,450  996,216          53.8%        -0.043    5,304 tracks, up to 137%
bit loading         68,189  987,875          53.4%        -0.051    under the router's warning
tone window         68,045  984,290          53.2%        0.000     2,371 tracks, up to 135%
FFT window (all)    68,024  982,140          53.1%        0.000     5,244 tracks, up to 145%
==================  ======  ===============  ===========  ========  ==============================

The last netlist places 53,679 um2 less cell area than the first. At the
60% utilization that the floorplan rule asks of the strip this is about
0.09 mm2 of die, under a tenth of the 1.02 mm2 over the goal. The crowding
after global route moves between 1,613 and 7,100 tracks over 115% from one
netlist to the next with no trend, and the placement of the tone control
change alone was the worst of them. The registers that remain in the units
of this work are state, configuration, SRAM read registers, the register
port's crossing, or pipeline stages whose value changes every cycle.

Checks
------

============================================  ==================================================
Check                                         Result
============================================  ==================================================
Lint (Verilator ``-Wall``)                    no warning from the RTL, before and after, with
                                              the kit's SRAM models
``make verilate BENCH=drx_top_tb THREADS=2``  BENCH PASS after every change, ``symbol_cycles``
                                              16,494
Top bench, twelve runs                        every run of the sign-off list passes after every
                                              change, each log the same as before but for run
                                              times
Unit benches                                  tone unit, FFT and control units pass, logs the
                                              same as before
``make check-equiv``                          final netlist equivalent to the RTL, 10 SRAMs and
                                              4 partitions compared at their pins (14 s)
``make check-x``                              final RTL and netlist, 0 unknown samples in 47,671
                                              core cycles
``make check-scan``                           final placement, 6,799 scan flops in 49 chains,
                                              every chain shifts as expected
Sign-off mutants (``--only mutants``)         27 of 30 caught in all modules and 17 of 20 in
                                              control logic, the same survivors (6, 9, 27, 102,
                                              105 and 108) as at 23b18c7 (1,319 s)
Sign-off coverage (``--only coverage``)       lines 99.39% (1,941 of 1,953), branches 97.71%
                                              (852 of 872), against 1,942 of 1,954 and 843 of
                                              863 before, and the same points unreached
============================================  ==================================================

Two checks were bound into the top bench while the changes were made, and
are not kept. One compared the counted slot numbers and last flags with the
old pipeline at every stage where a valid tone reads them (up to 8,192 tones
a run), the other compared the bit-loading memory's write data with the
registered copy it replaces at every write (1,040 writes in a run with
fills). Neither found a difference in the twelve runs. Each failed on a
deliberate fault, the first with the stage-4 parity taken from the phase
itself and the second with the window choosing the write data by its state
again::

  Assertion failed in drx_top_tb.dut.u_tone.u_control.u_control_check: slot4
  Assertion failed in drx_top_tb.dut.u_tone.u_bits.u_bits_check:
    bits write data 0000000000000000, registered copy fa04fa04fa04fa04

Open
----

- Sign-off as a whole and the layout past global route were not run.
- The cfg buses and the symbol-buffer request now fan out from one register
  to four partitions across the die. Placement timing meets them, and routed
  timing has not been checked.
- Three more groups could go only with a change of a unit's ports or of a
  cycle: the three delays of the requested tone in the FFT's services
  (70 bits, the services have separate request ports), the FFT window's copy
  of its access (47 bits, the FFT unit bench changes the inputs after
  ``win_req`` and checks that the access is kept), and the first tone of each
  line (56 bits, a BAND write in the cycle before a slot would be seen a
  cycle earlier).

Kept
----

Attempt C is not part of release 1.0. It was judged at synthesis and
placement on the RTL of 0f3af52 (the area record of attempt C gives its
table by unit): 551 registers and 53,679 um2 of placed cells fewer, with the
die unchanged, because the strip's height is bound by routing. Its changes
to the tone control and the tone window overlap those of attempt B, which
was kept. In the tone window both rework how a held fill and a held access
are read, and attempt B's exclusion of a fill and a rotation pass rests on
the registered copy that attempt C removes. Combining them needs that
window rewritten and the whole verification run again, which did not fit
before the release. The register account above stands for the next
revision.
