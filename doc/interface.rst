Lobito-DRX interface specification
==================================

This is what you see at the ports and registers of ``drx_top`` and of the line
partition ``drx_line``. Arithmetic, schedule and states are defined in the
Lobito-DRX design specification, which this document refers to as the
specification.

Top-level ports
---------------

========================  ====  =====  =======  =========================================================
Port                      Dir   Width  Clock    Function
========================  ====  =====  =======  =========================================================
``core_clk``              in    1      core     core clock, 125 MHz
``core_rst_n``            in    1      async    core reset, active low
``laneL_clk``             in    1      laneL    forwarded AFE clock of line L (L = 0..3)
``laneL_rst_n``           in    1      async    reset of lane L's capture side, active low
``laneL_data``            in    14     laneL    AFE sample, valid 4 to 26 ns after the rising edge of ``laneL_clk``
``sym_strobe``            in    1      core     symbol strobe, one cycle high, every 31,250 cycles
``reg_clk``               in    1      reg      register port clock, 50 MHz
``reg_rst_n``             in    1      async    register port reset, active low
``reg_req``               in    1      reg      access request (four-phase)
``reg_we``                in    1      reg      1 for a write
``reg_addr``              in    16     reg      word address
``reg_wdata``             in    32     reg      write data
``reg_ack``               out   1      reg      access done
``reg_rdata``             out   32     reg      read data, valid while ``reg_ack`` is high
``pt_in``                 in    144    core     precoder bus in (west)
``pt_out``                out   144    core     precoder bus out (east), ``pt_in`` two cycles later
``dec_valid``             out   1      core     tone available
``dec_ready``             in    1      core     decoder accepts
``dec_data``              out   48     core     {line[1:0], first, slot[8:0], bits[3:0], z_i[15:0], z_q[15:0]}
``vec_valid``             out   1      core     error available
``vec_ready``             in    1      core     vectoring engine accepts
``vec_data``              out   40     core     {line[1:0], slot[8:0], symbol[0], e_i[13:0], e_q[13:0]}
``scan_en``               in    1      core     scan shift enable
``test_mode``             in    1      core     test mode: reset synchronizers bypassed
``scan_in``               in    49     each     chain inputs (chain map in the specification, section Test)
``scan_out``              out   49     each     chain outputs
========================  ====  =====  =======  =========================================================

A transfer on the decoder or vectoring port happens at a rising edge of
``core_clk`` with valid and ready both high. Valid, once high, stays high with
the same data until the transfer. ``first`` is set on slot 0 of each line and
symbol, and ``bits`` is the slot's bit loading. In ``vec_data``, ``symbol[0]``
is bit 0 of the symbol number and ``slot`` the slot j whose error it is.

Register port
~~~~~~~~~~~~~

An access is four-phase in the reg domain. You raise ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and hold them until
``reg_ack`` rises. ``reg_ack`` rises once the access is done and, for a read,
``reg_rdata`` is valid. You then lower ``reg_req``, and ``reg_ack`` falls
after it. Raise the next request only once ``reg_ack`` is low. An access takes
about ten reg cycles plus the time of the core access.

While the core is in reset an access waits: ``reg_ack`` rises only after the
core has left reset and performed it. An access in flight when the core is
reset is performed after the reset, or, if its request has already been seen
by the core, it may be performed twice, which is harmless except for fill
commands, whose fill then starts again. ``reg_ack`` never rises for an access
that a core reset has cut short.

After ``reg_rst_n`` is released, ``reg_ack`` is low and a request is taken
only once the core has finished any access that was running at the reset. That
access is completed in the core and its result discarded.

Line partition ports
--------------------

Lane pins are on the south edge and every other pin on the north edge. Every
north pin is in the core domain, except ``scan_in[8]`` and ``scan_out[8]``,
which carry the lane chain and are timed on ``lane_clk``.

====================  ====  =====  ================================================================
Port                  Dir   Width  Function
====================  ====  =====  ================================================================
``lane_clk``          in    1      lane clock
``lane_rst_n``        in    1      lane reset, active low, asynchronous
``lane_data``         in    14     AFE sample
``core_clk``          in    1      core clock
``core_rst_n``        in    1      core reset from the top, already synchronized to ``core_clk``
``sym_strobe``        in    1      registered strobe from the top, one cycle high
``cfg_sel``           in    1      register access, one cycle high
``cfg_we``            in    1      1 for a write
``cfg_addr``          in    7      line register address
``cfg_wdata``         in    32     write data
``cfg_rdata``         out   32     read data, valid two cycles after ``cfg_sel``
``sb_rd``             in    1      symbol-buffer read request
``sb_slot``           in    2      ring slot of the symbol (0, 1, 2)
``sb_addr``           in    9      word w; words w and w + 512 of the symbol are read
``sb_wait``           out   1      1: present no further request
``sb_rvalid``         out   1      read data valid
``sb_rdata``          out   128    {word w + 512, word w}
``sb_last``           out   2      ring slot of the last completed symbol, 0 after a core reset
``sb_seq``            out   4      its number modulo 16, 0 after a core reset
``sb_ok``             out   1      it is valid, 0 after a core reset
``pilot_valid``       in    1      pilot phase of symbol n, one cycle high
``pilot_phase``       in    16     signed, units of 2^-16 turn
``slip_valid``        out   1      commanded move taken, one cycle high two cycles after the strobe
``slip_dir``          out   1      1: window one sample later
``slip_sym``          out   4      first symbol with the new window, modulo 16
``line_down``         out   1      line down or idle (freezes the line's LMS in the top)
``scan_en``           in    1      scan shift enable
``test_mode``         in    1      test mode
``scan_in``           in    9      chain inputs, ``[7:0]`` core, ``[8]`` lane
``scan_out``          out   9      chain outputs
====================  ====  =====  ================================================================

A symbol-buffer request is taken in each cycle in which ``sb_rd`` is high.
Requests are answered in order with ``sb_rvalid`` high, at least three cycles
later. The partition queues up to eight requests. ``sb_wait`` is high when
two or more requests are waiting, and the top presents at most four further
requests after the cycle in which it sees ``sb_wait`` rise, then none until it
falls. A partition write delays the waiting request by one cycle.

Line registers are reached through the ``cfg_`` bus. A read returns the
register's value in ``cfg_rdata`` two cycles after ``cfg_sel``. A write takes
effect two cycles after ``cfg_sel``, because the partition registers the
``cfg_`` inputs at its pins. The top performs one access at a time, so
``cfg_sel`` is high at most once in three cycles.

``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` are valid only in the cycle in
which ``cfg_sel`` is high, and ``sb_slot`` and ``sb_addr`` only in a cycle in
which ``sb_rd`` is high. The top drives the same values to all four
partitions, so a partition must not use these inputs at any other time.

Register map
------------

Addresses are word addresses on ``reg_addr``. Unlisted addresses read 0 and
ignore writes. Fields not listed read 0, and write-only registers read 0. W1C
bits are cleared by writing 1.
Counters saturate at their maximum and are cleared by any write.

Global registers
~~~~~~~~~~~~~~~~

=========  ===============  ====  ======================================================  ==========
Address    Name             Type  Fields                                                  Reset
=========  ===============  ====  ======================================================  ==========
0x0000     ID               RO    0x4C445258                                              0x4C445258
0x0001     CTRL             RW    [3:0] line enable, [11:8] LMS enable by line            0x0000000F
0x0002     DESKEW           RW    [15:0] D, cycles after the strobe                       1900
0x0003     STALL_BOUND      RW    [15:0] stall cycles allowed in a symbol                 1600
0x0004     FFT_SCALE        RW    [11:0] two bits a stage, s0 in [1:0] to s5 in [11:10]   0xAA9
0x0005     LMS_SHIFT        RW    [4:0] m, values below 12 read as 12                     24
0x0006     STATUS           W1C   [0] strobe fault, [1] strobe missing, [2] drop,         0
                                  [3] error overwrite; RO: [8] fill busy, [9] tables
                                  ready
0x0007     STROBE_FAULTS    RC    [15:0] ignored or replaced strobes                      0
0x0008     DEC_DROPS        RC    [15:0] tones dropped past the stall bound               0
0x0009     ERRQ_OVERWRITES  RC    [15:0] error entries overwritten unread                 0
0x000A     SYMBOL           RO    [15:0] symbol number (accepted strobes since reset)     0
0x000B     SYMBOL_CYCLES    RO    [15:0] cycles from strobe n+1 to the last tone of n     0
0x000C     STALL_CYCLES     RO    [15:0] stall cycles of the last symbol                  0
0x000D     SYMBOL_CYCLES    RO    [15:0] largest SYMBOL_CYCLES since core reset or the    0
           _MAX                   last write to 0x000D (new in release 1.3)
0x000E     STALL_CYCLES     RO    [15:0] largest STALL_CYCLES since core reset or the     0
           _MAX                   last write to 0x000E (new in release 1.3)
0x0010+L   FILL_TAPS[L]     WO    {im[15:0], re[15:0]}: set all 512 taps of line L        n/a
0x0014+L   FILL_BITS[L]     WO    [15:0] {gain[11:0], bits[3:0]}: set all 512 slots       n/a
0x0020+    BAND[L][b]       RW    [10:0] start, [26:16] stop; address 0x20 + 4L + b       0
0x0030+L   PILOT[L]         RW    [10:0] pilot tone, [17:16] quadrant                     0
0x0100+    LINE[L]          RW    line registers of line L at 0x0100 + 0x80*L + offset    below
=========  ===============  ====  ======================================================  ==========

RC counters are cleared by a write. A fill writes one memory word a core cycle
while the memory is free, 256 words for taps and 128 for bit loading. While it
runs ``STATUS.fill busy`` is set. The acknowledge of the fill's write comes
when the fill is complete.
``STALL_CYCLES`` takes the stall sum of symbol n at the deskew time of symbol
n + 1, when the sum restarts, and holds it until the next deskew time.
``SYMBOL_CYCLES`` is updated once all tones of a symbol have left, and keeps
its value over a symbol in which no line is loaded. A loaded line without
active tones counts as loaded, its last tone being the end of its transform.

The high-water registers ``SYMBOL_CYCLES_MAX`` and ``STALL_CYCLES_MAX`` are new
in release 1.3. Before it, both addresses read 0 and ignore writes. Each one
compares its source register's present value V with its own value MAX in every
core cycle and takes

* V in a cycle in which its own address is written (the written data is
  ignored),
* max(MAX, V) in every other cycle.

A write therefore restarts the mark from the last symbol's value, and a symbol
with a larger value that ends after the write raises it again one cycle after
its source register is updated. A core reset clears both registers. A reg reset
alone leaves them, and a write to one of the two addresses leaves the other.

Line registers
~~~~~~~~~~~~~~

======  ========  ====  =======================================================  ===========
Offset  Name      Type  Fields                                                   Reset
======  ========  ====  =======================================================  ===========
0x00    LCTRL     RW    [0] loop, [1] preset                                     0x00000002
0x01    WINDOW    RW    [8:0] d, [24:16] c (values above 320 read as 320)        0
0x02    MOVE      WO    [0] direction, 1 = one sample later                      n/a
0x03    FREQ      RW    [15:0] F, signed; a write restarts the read side          0
                        (values beyond +/-4,300 read as +/-4,300)
0x04    LOOP      RW    [7:0] KP, [15:8] KI, [31:16] PILOT_GAIN                  0x04001040
0x05    RATE      RO    [23:0] lane samples in the last count                    0
0x06    LSTATUS   W1C   [0] OVF, [1] UNF, [2] down seen, [3] RESTART,            0
                        [4] IDLE, [5] preset done, [6] WEDGE;
                        RO: [9:8] state (0 down, 1 acquiring, 2 restarting,
                        3 tracking), [10] down now
0x07    SLIPS     RC    [15:0] sample slips, [23:16] loop slips, [31:24] moves   0
0x08    ADJUST    RO    [7:0] A, signed                                          0
0x09    PHASE     RO    [15:0] last pilot phase received, also one too late      0
                        for the loop
0x0A    ACQ       RW    [2:0] N, log2 of the periods counted (3 to 6)            6
0x40+i  TEQ[i]    RW    [15:0] tap h[i], i < TEQ_TAPS; others read 0             h[0] 16384
                        (``TEQ_TAPS`` is 8 in the delivered partition)
======  ========  ====  =======================================================  ===========

LOOP resets to KP = 64, KI = 16 and PILOT_GAIN = 1,024 (tone 1,024). ACQ values
below 3 read as 3 and values above 6 as 6. A core reset clears ``LSTATUS``, and
the restart at the end of the hold then sets ``RESTART``.

Memory windows
~~~~~~~~~~~~~~

Each SRAM of the top can be read and written word by word. A 64-bit word is
seen as two 32-bit registers, low half at the even address.

===============  =================  ====================================================
Address          Memory             Word
===============  =================  ====================================================
0x1000 - 0x11FF  twiddle table      {sin, cos}
0x1200 - 0x13FF  rotation table     {sin, cos}
0x2000 - 0x27FF  FFT bank (a >> 9)  address a[8:0] of bank a[10:9], {im, re}
0x3000 - 0x33FF  taps, lines 0, 2   word a[9:1], {im, re} of slot 2j (low) and 2j+1 (high)
0x3400 - 0x37FF  taps, lines 1, 3   as above
0x3800 - 0x3BFF  bit loading        word a[9:1] = {L, j[8:2]}, slot j at bits 16*(j mod 4)
0x3C00 - 0x3DFF  error queue        entry {L, j/4}: {symbol[3:0], e_i[13:0], e_q[13:0]}
===============  =================  ====================================================

The transform and the tone stage read both tables, so write a table word to
both alike. Tap word {L', j[8:1]} holds line 2L' (first memory) or 2L' + 1
(second) for L' = 0 or 1.

Where requests meet
-------------------

===================================================  ============================================================
Case                                                 Outcome
===================================================  ============================================================
Window access and the engine on one SRAM             The engine has priority. A window access waits for a cycle in
                                                     which the engine does not use the SRAM; its acknowledge is
                                                     later. Taps and bit loading are free between tone slots,
                                                     except for the tap memory that a rotation pass is turning.
                                                     While the engine runs, a window access waits up to about one
                                                     tone stage with its stall cycles for the tables, taps and
                                                     bit loading, a few cycles for the error queue, and up to a
                                                     load and transform (3,132 cycles) for an FFT bank.
Window access and a rotation pass on one tap memory  The pass stops after the tap pairs it has read, and the
                                                     access waits only until they are written back (about 10
                                                     cycles). A tap written this way is turned if the pass has
                                                     not reached it yet.
Software write of a tap and the LMS update           Whichever writes last wins; the order within a tone slot is
of the same tap                                      free. Write taps only with LMS disabled for the line.
Fill command and the engine                          A fill waits for the memory as a window access does, one
                                                     word a cycle; an engine access in the middle delays it.
Fill command and a window access                     The window access waits until the fill is done.
Tap fill of line L and line L's rotation pass        Whichever starts first finishes first. A fill that arrives
                                                     during the pass waits until the pass of line L ends, so every
                                                     tap takes the fill's value. A pass that falls due during the
                                                     fill waits until the fill ends and then turns the filled taps.
Tap fill of another line on the memory being turned  The pass stops between pairs until the fill is done.
Status clear and a hardware set in one cycle         The bit stays set.
Counter clear and an increment in one cycle          The counter reads 1.
High-water write and its source's update in one      The register takes the source's old value in that cycle
cycle (new in release 1.3)                           and the new one a cycle later if it is larger.
Write to ``SYMBOL_CYCLES_MAX`` or                    Only the written register restarts.
``STALL_CYCLES_MAX`` (new in release 1.3)
High-water registers at a reg reset alone            They keep their values. Only a core reset clears them.
(new in release 1.3)
Error-queue write to an unread entry                 The new entry replaces it, ``ERRQ_OVERWRITES`` counts.
Error-queue write and read in one cycle              The write goes first, the read follows a cycle later.
``MOVE`` written twice before a strobe               The second write wins; one move is made.
``FREQ`` written while the loop is tracking          F takes the written value and the read side restarts.
Line register access during lane reset               Performed normally; the core side is not in reset.
Any access during core reset                         Waits until the core has left reset (see Register port).
Access during reg reset                              Not possible: the reg side is in reset and raises no request.
===================================================  ============================================================
