Lobito-DRX design specification
===============================

Lobito-DRX receives four VDSL2 upstream lines. The samples of each line arrive
from its AFE on the line's own forwarded clock. A line partition (``drx_line``)
resamples them onto the line's timing, equalizes them in time, cuts them into
4,096-sample symbols and buffers them. The top level (``drx_top``) transforms
each buffered symbol with one shared 2,048-point complex FFT, equalizes every
active tone, slices it, and sends tones to the trellis/RS decoder and decision
errors to the vectoring engine. The design is built in IHP SG13G2 for a
125 MHz core clock. The partition is hardened once and placed four times as
``u_line0`` to ``u_line3``.

This document is the specification. The ports and registers are in the
interface specification (Lobito-DRX interface specification). Every word
format and rounding rule that the reference model and the testbenches need is
given here once.

Conventions
-----------

All arithmetic is two's complement. The following operators are used in the
equations below.

========================  ==============================================================
Notation                  Meaning
========================  ==============================================================
``a >>> s``               arithmetic shift right (floor division by 2^s)
``sat_n(a)``              clamp to the signed n-bit range [-2^(n-1), 2^(n-1)-1]
``rs(a, s)``              ``sat16((a + 2^(s-1)) >>> s)`` for s > 0, ``sat16(a)`` for s = 0
``cmul(x, w)``            complex product with w in Q1.15: re = ``sat16((x.re*w.re - x.im*w.im + 2^14) >>> 15)``,
                          im = ``sat16((x.re*w.im + x.im*w.re + 2^14) >>> 15)``
``W(e)``                  twiddle exp(-j*2*pi*e/4096) read from the table (section Twiddle table)
========================  ==============================================================

Complex values are written {im, re}, imaginary part in the upper half of a word.

Clocks
------

=========  ===========  ================================================================
Clock      Frequency    Use
=========  ===========  ================================================================
core       125 MHz      everything except the items below
laneL      17.664 MHz   capture flops, elastic-buffer storage and write pointer of line L
reg        50 MHz       the register port's reg side
=========  ===========  ================================================================

The lane clocks are forwarded by the AFEs at +/-100 ppm, asynchronous to core
and to each other. The design tracks +/-250 ppm. One symbol of 4,416 samples
takes 31,250 core cycles, so one lane sample takes 7.0765 core cycles on
average.

In scan shift every clock runs at 25 MHz.

Line partition
--------------

Lane capture and elastic buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lane_data`` is captured on the rising edge of ``lane_clk`` and written one
lane cycle later into entry ``wptr[3:0]`` of a 16-entry buffer of 14-bit words
held in flip-flops. The write pointer is a 5-bit binary count, and its Gray
code is registered in the lane domain and passed to the core through a
two-flop synchronizer followed by two further delay stages (section Resets).

The core side keeps a 5-bit read pointer ``rptr``. The occupancy is
``wsync - rptr`` modulo 32, where ``wsync`` is the synchronized write pointer
converted back to binary. A buffer word is read by the core only when it was
written at least two lane cycles earlier, so the data needs no synchronizer.

============  ============================================================================
Condition     Action
============  ============================================================================
restart       ``rptr = wsync - 8`` (start-up fill), ``pfrac = 0``; the delay line refills
overflow      occupancy above 14 when a sample is pulled: sticky status bit ``OVF``
underflow     occupancy below 2 when a sample is pulled: sticky status bit ``UNF``
============  ============================================================================

Overflow and underflow only set status. The read pointer keeps moving, and the
line is recovered by a restart (a write to ``FREQ``, a preset, or the end of a
lane-down period).

Reference tick
~~~~~~~~~~~~~~

A phase counter adds 4,416 every core cycle and subtracts 31,250 when it
reaches 31,250 or more, which produces a tick. ``sym_strobe`` clears the counter
and produces tick 0 of the period. With strobes exactly 31,250 cycles apart,
every period has exactly 4,416 ticks. Each tick produces one interpolated
sample. Ticks are numbered continuously, and ``T(n)`` is the number of the tick
at strobe n.

Timing accumulator
~~~~~~~~~~~~~~~~~~

The position of the interpolator in the lane stream is an integer read index
and a 24-bit fraction ``pfrac``. At every tick the fraction advances by one
sample plus the frequency word F::

    sum   = pfrac + 2^24 + sext(F)          (27-bit signed)
    adv   = sum >>> 24                      (0, 1 or 2 lane samples)
    pfrac = sum - adv * 2^24
    mu    = pfrac[23:8]                     (16 bits, unsigned)

F is a signed 16-bit word in units of 2^-24 sample per sample (0.0596 ppm a
step). It is clamped to +/-4,300 (+/-256 ppm). The interpolator pulls ``adv``
samples from the elastic buffer into its delay line. An advance of 0 or 2 is a
sample slip: the interpolated stream stays continuous and no tone moves. Each
sample slip increments the line's ``SLIPS.sample`` count.

A restart clears ``pfrac``. The delay line is not cleared but refills through
the ordinary pulls, the first of which takes the sample at the new ``rptr``, so
the first eight interpolated samples after a restart are not usable.

Farrow interpolator
~~~~~~~~~~~~~~~~~~~

The delay line holds eight samples ``x[i-3]`` to ``x[i+4]`` (14 bits), where
``x[i]`` is the latest sample at or before the interpolation point. Four
branches of eight taps each, ``C[p][k]`` in Q2.14, are fixed in the design
(package ``drx_tables_pkg``, made by ``model/gen_tables.py``). They were fitted
by least squares to a delay of mu samples for tones 0 to 1,216 and mu from 0
to 1. The interpolated sample at tick m is::

    v_p  = sat20((sum_k C[p][k] * x[i-3+k] + 2^11) >>> 12)     p = 0..3
    h3   = v3
    h2   = sat20(v2 + ((h3 * mu) >>> 16))
    h1   = sat20(v1 + ((h2 * mu) >>> 16))
    y    = sat16(v0 + ((h1 * mu) >>> 16))

so ``y`` carries two more fractional bits than ``x``. The error target is
-40 dB or better of the tone's amplitude for tones 0 to 1,216 at every mu; the
fitted table gives -41.7 dB at worst (reference model sweep, runs record
"Interpolation error"). A plain four-point Lagrange cubic gives -13.7 dB at
tone 1,205 and mu = 0.5.

The 32 products and three Horner products are shared over seven core cycles,
the smallest number of cycles between two ticks.

Time-domain equalizer
~~~~~~~~~~~~~~~~~~~~~

The equalizer has ``TEQ_TAPS`` real taps ``h[0..TEQ_TAPS-1]`` (16-bit, Q2.14)
in line registers. Its output for tick m is::

    t[m] = sat16((sum_i h[i] * y[m-i] + 2^13) >>> 14)

After reset ``h[0]`` is 16,384 and the other taps are 0, so the equalizer
passes samples unchanged. The multiply-accumulate units are shared over the
seven cycles of each tick, so throughput does not depend on ``TEQ_TAPS``.

Cyclic-extension removal
~~~~~~~~~~~~~~~~~~~~~~~~

The window of symbol n is the 4,416 ticks from ``T(n) + d + A(n)``, where d is
the window offset ``d_L`` (0 to 511, register ``WINDOW``) and ``A(n)`` is the
line's window adjustment (section Window slips). Of these, the 4,096 samples at
window offsets c to c + 4,095 are kept (c from 0 to 320). New values of d and c
apply from the next strobe. If such a change makes the kept samples of two
symbols overlap, the earlier symbol is cut short and never completes.

Symbol buffer
~~~~~~~~~~~~~

Kept sample j of symbol n (0 to 4,095) goes to bits ``16*(j mod 4)`` upward of
ring word ``(1024*n + j/4) mod 1536``. The ring of 1,536 64-bit words is held
in three RM_IHPSG13_1P_512x64_c2_bm_bist macros: ring word r is word
``r mod 512`` of SRAM ``r / 512``. Symbol n therefore starts at ring slot
``n mod 3`` (base 0, 1,024 or 512), and words w and w + 512 of a symbol always
lie in different SRAMs at the same address w.

A write that meets a read of the same SRAM takes the SRAM, and the read waits.
Reads are queued in order, so no write is ever lost and a read is delayed by at
most one cycle for each write. A symbol completes when its last kept sample is
written. Its slot, its number modulo 16 and its validity are then shown on
``sb_last``, ``sb_seq`` and ``sb_ok``.

A symbol is invalid when, at any tick from the start of its window to its last
kept sample, the line was down or idle, the read side was restarting, or the
line was not in the tracking state. Later ticks of the window do not count,
because ``sb_ok`` is shown when the symbol completes.

Window slips
~~~~~~~~~~~~

A window slip moves the window of one symbol by one sample in the interpolated
stream. There are two kinds, and only one of them rotates taps.

=================  ================================  =========================
Kind               Source                            Tap rotation
=================  ================================  =========================
loop slip          whole-sample part J of a loop     none
                   step
commanded move     write to ``MOVE``                 every tap of the line
=================  ================================  =========================

A loop slip corrects a timing error that the pilot has measured. The tones are
wrong before the slip and right after it, so rotating the taps would cancel the
correction, and the loop would slip again until the window ran out of
extension. A commanded move shifts a window that was correct, so every tone of
the line turns by exp(+j*2*pi*k/4096) for a move one sample later, and the top
multiplies every tap of the line (the pilot's included) by the inverse factor
before the first symbol that uses the new window.

Both kinds change ``A`` at strobe n and take effect from symbol n. ``A`` is a
signed 8-bit count, and ``d + A`` is held within 0 to 511. A slip or move that
would take ``A`` outside -128 to 127, or ``d + A`` outside 0 to 511, is not
made and sets sticky status ``WEDGE``. If a new
d alone puts ``d + A`` outside the range, the window starts at its nearer end.
The loop slip is tried before the commanded move. At most
one commanded move is made a symbol; a second write of ``MOVE`` before the
strobe replaces the first. The partition reports every commanded move to the
top on ``slip_valid``, with ``slip_dir`` (1 for later) and ``slip_sym`` (n
modulo 16). Loop slips are counted in ``SLIPS.window`` and not sent.

Timing loop
~~~~~~~~~~~

After the top equalizes symbol n of a line, it measures the phase of the
line's pilot tone (section Pilot phase) and sends it on ``pilot_valid`` and
``pilot_phase`` before strobe n + 2. A signal delayed by tau samples turns tone
k by -2*pi*k*tau/4096, so the error in units of 2^-24 sample is::

    e     = -phase * PILOT_GAIN               (PILOT_GAIN = round(2^20 / k_pilot))
    S     = (e * KP) >>> 8                    (timing step)
    F     = clamp(F + ((e * KI + 2^19) >>> 20), +/-4300)

``KP`` and ``KI`` are unsigned 8-bit loop gains. S is clamped to
[-3*2^23, 3*2^23 - 1] and split into ``J = (S + 2^23) >>> 24`` (-1, 0 or 1) and
a fraction ``f = S - J*2^24``. At strobe n + 2, J is added to ``A`` as a loop
slip, and at the first tick of symbol n + 2's window f is added to ``pfrac``
(the resulting advance may be a sample slip) and the new F takes effect. The
sum of that tick is therefore ``pfrac + 2^24 + sext(F) + f`` with the new F. So
a correction measured on symbol n applies from symbol n + 2.

The loop updates only when ``LCTRL.loop`` is set, the line is tracking, and the
pilot measurement comes from a valid symbol. The partition checks these at
strobe n + 2. It needs 37 core cycles to compute a step, so a pilot phase that
arrives fewer than 37 cycles before the strobe is dropped.

Lane-rate counter and preset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset the line is in the acquiring state with F = 0. A lane
restart keeps F and enters the state given in section Lane down. From the
first strobe in the acquiring state the partition counts the lane samples
(increments of ``wsync``) over 2^N strobe periods, N from ``ACQ.log2`` (3 to 6,
default 6). With the count ``R`` the preset is::

    F = clamp(((R - 4416 * 2^N) * round(2^24 / (4416 * 2^N) * 256)) >>> 8, +/-4300)

which resolves 3.5 ppm at N = 6. Over 64 periods at +200 ppm the buffer drifts
by about 56 samples, so the buffer has wrapped by the end of the count. The
preset therefore restarts the read side at the start-up fill at the same time
as F takes effect, and the line enters the tracking state one full symbol
later. Symbols are invalid until then, and the pilot loop only starts in the
tracking state. A software write of ``FREQ`` does the same at once, in any
state. ``RATE`` shows the last count. N is taken at the strobe that starts a
count, so a new ``ACQ.log2`` applies from the next count.

=============  ============================================  ======================
State          Left when                                     Symbols
=============  ============================================  ======================
down           lane up and ``lane_idle`` clear               invalid
acquiring      2^N periods counted (``LCTRL.preset`` set)     invalid
               or ``FREQ`` written
restarting     4,416 ticks after the restart                 invalid
tracking       lane down, idle, or ``FREQ`` written          valid
=============  ============================================  ======================

With ``LCTRL.preset`` clear, the line stays acquiring until software writes
``FREQ``.

Idle and unclocked lanes
~~~~~~~~~~~~~~~~~~~~~~~~

When ``wsync`` has not moved for 64 core cycles the lane is idle: the line
behaves as if it were down, and status ``IDLE`` is set. When samples arrive
again, the line restarts as after a lane reset.

Top level
---------

Register port
~~~~~~~~~~~~~

The reg side takes four-phase accesses (interface specification). It passes a
request level to the core through a two-flop synchronizer, with address, data
and direction held stable while the request is high. The core side performs the
access, then raises an acknowledge level that returns through a two-flop
synchronizer, with read data held. A core reset clears that synchronizer as
soon as it is asserted, so an acknowledge on its way is lost with the access,
the request stays high, and the core performs the access again after the reset.
The core also returns a busy level, set from the cycle in which it accepts a
request until the request has fallen and its acknowledge has been cleared.
After a reg reset the reg side raises no request until the synchronized busy
level reads low, so an access still running in the core (a fill, for example)
cannot acknowledge the next one.

Register decoder
~~~~~~~~~~~~~~~~

The decoder serves the global registers, forwards line registers to the
``cfg_`` bus of the addressed partition, opens memory windows onto every SRAM
of the top, and runs fill commands. Addresses and fields are in the interface
specification.

The register port holds an accepted command until the access has been
answered, so the decoder drives the window, fill and ``cfg_`` buses from that
held command. All four ``cfg_`` buses carry it, and only ``cfg_sel`` is
registered for each line, one cycle after acceptance.

The read-only high-water registers ``SYMBOL_CYCLES_MAX`` and
``STALL_CYCLES_MAX`` (release 1.3) hold the largest ``SYMBOL_CYCLES`` and
``STALL_CYCLES`` since core reset or the last write to their own address. In
every core cycle each one takes ``next = write ? V : max(MAX, V)``, where
``write`` is a write to its own address (whose data is ignored) and V is the
present value of its source register. A core reset clears both, and a reg
reset alone keeps them.

Strobe and scheduler
~~~~~~~~~~~~~~~~~~~~

The strobe unit counts core cycles from the last accepted strobe. The first
strobe after reset is always accepted. Later strobes are accepted within +/-16
cycles of 31,250. A strobe outside that window is ignored and counted, and one
missing at 31,250 + 16 is replaced by an internal strobe and counted. Every
accepted or replaced strobe is registered and sent to all four partitions as
``sym_strobe`` in the same cycle, and is symbol n+1 for the work below. The
first accepted strobe after reset is strobe 0 and starts symbol 0. Replaced
strobes count as accepted, so ``SYMBOL`` reads n + 1 once strobe n is taken.

At the deskew time D after strobe n + 1 (register ``DESKEW``, default 1,900),
the scheduler runs symbol n of lines 0 to 3, one slot each, in that order. A
line is loaded only if its line enable is set and its partition shows a new,
valid symbol. Otherwise its slot is skipped at once. A valid symbol is new
when the line's previous slot, loaded or skipped, saw no valid symbol or saw
another ``sb_seq``. The first valid symbol after a core reset is therefore
new, and a line that comes back after a multiple of 16 symbols is still loaded.
A new D applies at once, so write ``DESKEW`` between the last tone of a symbol
and the next strobe.

=================================  =======
Step of one slot                   Cycles
=================================  =======
load with the radix-2 stage        512
five radix-4 stages with gaps      2,620
tone stage                         532
slot                               3,664
=================================  =======

Four slots end 14,656 cycles after D, so the last tone of symbol n leaves about
16,560 cycles after strobe n + 1 (``FIGURE symbol_cycles``). The scheduler then
leaves the idle FFT to the rotation pass (section Slip rotation), and starts
the slots of the next symbol only when no move waits to be turned.

FFT
~~~

The 4,096 kept samples ``x[j]`` of a symbol become 2,048 complex points
``z[i] = {x[2i+1], x[2i]}``. The load reads words w and w + 512 of the symbol
(points 2w, 2w + 1, 2w + 1,024 and 2w + 1,025) and performs the radix-2
decimation-in-frequency stage on the way into the banks::

    for i in 0..1023:
        a[i]        = rs(z[i] + z[i+1024], s0)
        a[i+1024]   = cmul(rs(z[i] - z[i+1024], s0), W(2*i))

Five radix-4 decimation-in-frequency stages follow, t = 1 to 5, with length
L = 1024 / 4^(t-1) and Q = L/4, on both halves h = 0 and 1 and every block::

    for every base = 1024*h + b*L, and i in 0..Q-1:
        x_q = a[base + i + q*Q]                       q = 0..3
        y0 = x0 + x1 + x2 + x3
        y1 = x0 - j*x1 - x2 + j*x3
        y2 = x0 - x1 + x2 - x3
        y3 = x0 + j*x1 - x2 - j*x3
        a[base + i + q*Q] = q == 0 ? rs(y0, st) : cmul(rs(y_q, st), W(q*i*4096/L))

The scale shifts s0 to s5 come from ``FFT_SCALE`` (default 1, 2, 2, 2, 2, 2).
After stage 5, ``Z[k] = a[p]`` with p = {h, d1, d2, d3, d4, d5} (h in bit 10,
base-4 digits d1 in bits 9:8 down to d5 in bits 1:0) and
``k = h + 2*(d1 + 4*d2 + 16*d3 + 64*d4 + 256*d5)``.

The points are held in four RM_IHPSG13_2P_512x32_c2_bm_bist banks. Point p
lies in bank ``(d1 + d2 + d3 + d4 + d5 + 2*h) mod 4`` at address ``p / 4``,
so the four points of every butterfly, and the four points written by one load
cycle, lie in four different banks. One butterfly runs a cycle.

Butterflies that share a twiddle triple run back to back, both halves h = 0
and 1 in stage 1, and the triple is held in registers, so no stage reads more
than 1.5 table words a cycle from the two tables.

Twiddle table
~~~~~~~~~~~~~

Each of the two tables (RM_IHPSG13_1P_512x32_c2_bm_bist) holds the first
octant, word r = {sin, cos} of 2*pi*r/4096 in Q1.15, r from 0 to 511, written
after every core reset by the CORDIC::

    x = 79595, y = 0, z = r << 8                   (20-bit, angle in 2^-20 turn)
    for t in 0..15:
        if z >= 0: x, y, z = x - (y >>> t), y + (x >>> t), z - ANGLE[t]
        else:      x, y, z = x + (y >>> t), y - (x >>> t), z + ANGLE[t]
    cos = sat16((x + 2) >>> 2), sin = sat16((y + 2) >>> 2)

``ANGLE[t]`` is round(atan(2^-t) / (2*pi) * 2^20) (package
``drx_tables_pkg``). The 45 degree point (r = 512) is the constant
{23170, 23170}. ``W(e)`` for e from 0 to 4,095 takes octant o = e[11:9] and
r = e[8:0], reads word r for even o and word 512 - r for odd o, giving (c, s),
and forms (cos, sin) of the full angle as (c, s), (s, c), (-s, c), (-c, s),
(-c, -s), (-s, -c), (s, -c), (c, -s) for o = 0 to 7. Then
``W(e) = {-sin, cos}``.

The CORDIC that measures the pilot phase also writes the tables, one word
every 17 cycles, so both are complete 8,704 core cycles after reset, long
before a partition can show its first valid symbol. Until then the scheduler
starts no slot.

Tone stage
~~~~~~~~~~

A line's active tones are given by four bands ``BAND[L][b]`` = {stop, start},
taken in order b = 0 to 3 and tone by tone from start to stop. The first 512
active tones get slots j = 0 to 511; later ones are ignored, and a band with
start > stop, start = 0 or stop > 2,047 is empty. For each slot, one a cycle::

    Zk = Z[k],  Zm = conj(Z[(2048 - k) mod 2048])
    Fe = ((Zk + Zm + 1) >>> 1)              (each part saturated to 16 bits after the shift)
    Fo = ((Zk - Zm + 1) >>> 1)              (the same)
    T  = cmul(Fo, W(k))
    X  = {sat16(Fe.im - T.re), sat16(Fe.re + T.im)}
    Y  = {sat16((X.re*H.im + X.im*H.re + 2^12) >>> 13), sat16((X.re*H.re - X.im*H.im + 2^12) >>> 13)}
    U  = {sat16((Y.im*g + 2^9) >>> 10), sat16((Y.re*g + 2^9) >>> 10)}

H is the tone's tap (Q3.13, complex) and g its gain (12 bits unsigned, Q2.10)
from the bit-loading table. ``dec_data`` carries U as ``z_i`` (re) and ``z_q``
(im).

The three complex products of a tone are made on the butterfly's three
multipliers, which no transform uses while the tone stage runs: T on the
first, X*H on the second and the LMS product E*conj(X) on the third. The
first two take x as 32 bits ({im, re} of 16 bits each). Only the third takes
17 bits a part, because its x is the error E. Each forms the conjugate of w by
the signs of its adders, so conj(X) is exact also at X.im = -32,768. The
second and third return the full-width sum, which the tone stage rounds and
clamps as the equations state. Only the gain has multipliers of its own. A tone then passes these
points of the pipeline, counted in cycles after its request to the FFT
banks (``z_req``):

==============================================  ======
Point                                           Cycles
==============================================  ======
Zk and Zm from the FFT banks (registered)       4
T from the first multiplier, X formed           8
Y                                               11
U, entry into the decoder FIFO                  13
E, entry into the error queue                   14
updated tap                                     17
tap written to its memory                       18
==============================================  ======

A slot lasts 512 issue cycles and 20 pipeline cycles, 532 in all, plus its
stall cycles.

Slicer
~~~~~~

For b bits (0 to 15) the I axis has ``bi = (b+1)/2`` bits and the Q axis
``bq = b/2`` bits. An axis of n > 0 bits has levels at odd multiples of
``s = 2^(14-n)`` up to ``(2^n - 1)*s``, and its decision for u is::

    d = clamp(((u >>> (15-n)) << (15-n)) + s, -(2^n - 1)*s, (2^n - 1)*s)

An axis of 0 bits decides 0. The error is ``E = U - D`` per axis (17 bits).
``e_i`` and ``e_q`` are ``sat14(E >>> 1)``.

LMS update
~~~~~~~~~~

With LMS enabled for the line, a valid symbol, b > 0, and k not the pilot
tone, the tap is updated after use::

    P   = E * conj(X)                       (complex, 34 bits)
    H.re = sat16(H.re - ((P.re + 2^(m-1)) >>> m))
    H.im = sat16(H.im - ((P.im + 2^(m-1)) >>> m))

where m is ``LMS_SHIFT`` (12 to 31, default 24). The pilot tone's tap is never
adapted.

Pilot phase
~~~~~~~~~~~

The pilot tone ``k_pilot`` of a line and its quadrant q come from ``PILOT[L]``.
Its equalized point Y (before the gain) is measured by the CORDIC in vectoring
mode::

    if Y.re < 0: x, y, z = -Y.re << 2, -Y.im << 2, 2^19   else: Y.re << 2, Y.im << 2, 0
    for t in 0..15:
        if y >= 0: x, y, z = x + (y >>> t), y - (x >>> t), z + ANGLE[t]
        else:      x, y, z = x - (y >>> t), y + (x >>> t), z - ANGLE[t]
    angle = ((z + 8) >>> 4) mod 2^16                     (2^-16 turn)
    phase = (angle - 8192 - 16384*q) mod 2^16, as signed 16 bits

and sent to the partition after the line's tone slot. If the pilot tone has
several slots, the first one is measured, and if it has none, no phase is sent
for that symbol.

Slip rotation
~~~~~~~~~~~~~

A commanded move of line L that takes effect from symbol n is reported at
strobe n. Every tap of the line is then turned once, ``H = cmul(H, R)`` with
``R = W(k)`` for a move one sample later and ``conj(W(k))`` for one earlier,
where k is the slot's tone. Slots without a tone keep their taps.

The turn is made by a rotation pass between the slots of symbol n - 1 and
those of symbol n. The tone stage takes the move at the deskew time after
strobe n and starts the pass once the scheduler is idle after the last slot of
symbol n - 1, loaded or skipped. The pass reads a tap pair of the line every
two cycles, turns both taps on the butterfly's first two multipliers through
the rotation table, and writes the pair back. Lines with a move are turned in
order 0 to 3, except that a line whose tap fill is running comes after the
others. A line of 512 tones takes about 522 cycles and four lines about
2,100, well within the idle part of the period (section Sizes and margins).
While a move waits or a pass runs, the scheduler starts no symbol, so the
first slot of symbol n always finds the taps turned. The slots of a symbol
already started are not held. A line is turned whether or not its slot of
symbol n - 1 was loaded.

================================================  ==============================================================
Case                                              Outcome
================================================  ==============================================================
Moves reported at two successive strobes          Each move has its own pass, and the taps are turned twice.
A move reported while the line's last move still  This needs slots of symbol n - 1 still running at the next
waits to be turned                                deskew time, a stall sum of more than about 14,000 cycles. An
                                                  opposite move cancels the waiting one, and one in the same
                                                  direction is lost.
Core reset during a pass                          The pass and every waiting move are dropped, and the line
                                                  being turned keeps its taps partly turned. The reset also
                                                  clears each partition's window adjustment, so you must reload
                                                  the taps after a core reset.
Lane reset of a line during a pass                The pass goes on, because the partition has already made the
                                                  move.
Tap fill or window access during a pass           As the interface specification gives under "Where requests
                                                  meet". A fill and the pass of the same line never mix, so
                                                  every tap of the line ends either turned or as filled.
================================================  ==============================================================

Decoder port and stall bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tones leave through a 16-entry FIFO with ``dec_valid`` and ``dec_ready``. When
the FIFO is full the tone stage stalls. The stall cycles of one symbol are
summed, and while the sum is below ``STALL_BOUND`` (default 1,600) the tone
stage waits. Once it reaches the bound, the tone stage no longer waits: a tone
that finds the FIFO full is dropped, counted in ``DEC_DROPS`` and flagged in
``STATUS.drop``. The tone stage issues even slots on even cycles and odd slots
on odd cycles, so it waits in pairs of cycles: ``STALL_CYCLES`` is even, and an
odd bound lets the sum reach ``STALL_BOUND`` + 1. The bound follows from the
symbol-buffer deadline: all stalls
before the last load must stay within ``14,514 - D - 3*3,664``, which is 1,622
cycles at D = 1,900, d = c = 0.

A tone takes its FIFO entry when it enters the tone pipeline, so the FIFO
counts as full when its queued and incoming tones make 16. The pipeline itself
never stops. A tone takes its entry one cycle before its request to the FFT
banks and shows on ``dec_valid`` 14 cycles after that request, so at most 15
entries are taken while ``dec_ready`` is held high. The 16th entry keeps the
tone stage from ever stalling in that case, and ``STALL_CYCLES`` then reads 0.

Error queue
~~~~~~~~~~~

Each line reports the error of slots j with ``j mod 4 = n mod 4`` (128 a line
and 512 a symbol). The error is written to entry ``{L, j/4}`` of a 512-entry
queue (RM_IHPSG13_1P_512x32_c2_bm_bist) as {n[3:0], e_i, e_q}. A flag per
entry in flip-flops is set by each write of the tone stage, and a window write
leaves it as it is. The flag is cleared when the reader takes the entry for
sending. A write to an entry whose flag is still set overwrites it and
counts in ``ERRQ_OVERWRITES``. The reader scans the flags in address order and sends each
flagged entry on ``vec_valid``/``vec_data``; the writer has priority on the
SRAM. A window access goes before the reader, which then waits a cycle.

Pass-through
~~~~~~~~~~~~

``pt_out`` is ``pt_in`` delayed by exactly two core-clock register stages,
which have no reset, so a core reset does not disturb the precoder bus.

Sizes and margins
-----------------

The main sizes follow from the symbol rate and the core clock.

=====================================  =================================================  ===========
Item                                   Derivation                                         Value
=====================================  =================================================  ===========
Core cycles per lane sample            31,250 / 4,416                                     7.0765
Cycles available per tick              the smallest gap between ticks                     7
Farrow multiplies per tick             4 x 8 branch taps + 3 Horner steps                 35 (5 a cycle)
Equalizer multiplies per tick          ``TEQ_TAPS``, up to 7 on each multiplier           8 (2 a cycle)
Frequency resolution                   2^-24 sample per sample                            0.06 ppm
Frequency range                        4,300 x 2^-24                                      +/-256 ppm
Preset resolution at N = 6             1 / (64 x 4,416)                                   3.5 ppm
Elastic-buffer margin                  16 entries, fill 8, flags below 2 and above 14      +/-6 samples
Synchronizer delay of the pointer      two synchronizer and two delay stages              4 cycles, 0.57 sample
Ring                                   1.5 symbols of 1,024 words                          1,536 words
Load                                   1,024 word pairs / two words a cycle               512 cycles
Radix-4 stages                         5 x 512 butterflies + 5 x 12 pipeline cycles        2,620 cycles
Tone stage                             512 tones + 20 pipeline cycles                     532 cycles
Twiddle reads, stage 1                 one triple for two butterflies                     1.5 a cycle
Slot                                   512 + 2,620 + 532                                  3,664 cycles
Last tone after strobe n + 1           D + 4 x 3,664 = 1,900 + 14,656                     16,556 cycles
Overwrite of word 0 of symbol n        7.0765 x (d + c + 2,051) after strobe n + 1        14,514 cycles at d = c = 0
Stall bound                            14,514 - 1,900 - 3 x 3,664                         1,622 cycles
Decoder FIFO                           15 cycles from issue to ``dec_valid``, plus one    16 entries
Idle part of a period                  31,250 - 14,656 - 1,622                            14,972 cycles
Rotation pass of four lines            4 x (256 pairs x 2 + 10)                           2,088 cycles
=====================================  =================================================  ===========

The last tone leaves 16,556 cycles after strobe n + 1, so 14,694 cycles of the
31,250-cycle period are left, and symbol n leaves well within two symbol
periods of strobe n. The deadline is always about 16,780 cycles after the
symbol is complete, because both move with d + c. The default ``STALL_BOUND``
of 1,600 keeps 22 cycles in hand for the delays that partition writes add to
the last load, at most one cycle for each of the 18 words written during it.

Lines up to 256 samples apart need D of at least 256 x 7.0765 = 1,812 cycles
plus the partition's latency from the last kept sample to its word in the ring
(interpolator, equalizer and packing, under 60 cycles), so the default D of
1,900 leaves about 28 cycles. A larger d needs a larger D, and the stall bound
shrinks by the same amount.

Resets
------

Every reset is active low, asserted asynchronously and released through a
two-flop synchronizer in its own domain. No port accepts a transfer while the
logic behind it is in reset.

=============  =========  ==================================================================
Reset          Minimum    Outcome
=============  =========  ==================================================================
core_rst_n     32 core    Whole core side of both levels; tables rewritten; partitions
               cycles     acquiring; lane write sides held; register accesses wait
laneL_rst_n    4 laneL    Line L's capture, buffer and write pointer; line L goes down;
               cycles     other lines and the core run on
reg_rst_n      4 reg      Reg side of the register port; an access in the core completes
               cycles     and is discarded; no new request until the core is idle
=============  =========  ==================================================================

The top synchronizes ``core_rst_n`` once and sends the registered result to
the partitions, so both levels leave reset in the same cycle.

Lane down
~~~~~~~~~

A lane reset sets a lane-domain flag that stays set until four lane cycles
after the reset is released. The flag reaches the core through a two-flop
synchronizer on both edges, and the core uses only the synchronized level.
The Gray write pointer passes through two further core stages, so the level is
seen before any pointer value written under reset. While the level is set, the
core holds the read pointer, ignores the pointer synchronizer, freezes the
loop, freezes the line's LMS updates in the top, and marks the line's symbols
invalid. When it clears, the read side restarts (``rptr = wsync - 8``), status
``RESTART`` is set and the line enters the acquiring state with F unchanged,
or restarting if F was written or preset before.

The same scheme carries the core reset into each lane domain: a core flag,
held for 32 core cycles after the core leaves reset, is synchronized by two
lane flops and holds the write pointer at 0. The lane flag is also set while
the write pointer is held, so after a core reset the core sees the line down
until four lane cycles after the hold ends.

Reg reset
~~~~~~~~~

The reg side raises no request until the synchronized busy level from the
core reads low. The minimum length of four reg cycles covers the request and
acknowledge synchronizers.

Test
----

Every flip-flop is a scan flip-flop. Chains do not mix clocks, and no chain
ends on a synchronizer's first stage. Reset synchronizers are bypassed when
``test_mode`` is high. Clock gates are sg13g2_slgcp_1 cells behind a wrapper,
enabled by ``scan_en`` in shift, and gate the butterfly, the tone stage and the
slip rotation, which are idle for about half of each period.

================  =======================================================
Level             Chains
================  =======================================================
drx_line          ``scan_in[7:0]`` core, ``scan_in[8]`` lane
drx_top           ``scan_in[9L+8:9L]`` line L's chains (as in the partition),
                  ``scan_in[47:36]`` top core, ``scan_in[48]`` reg
================  =======================================================

Floorplan
---------

The first outline follows the plan: a die of about 3,710 x 1,880 um, the four
partitions of about 900 x 1,240 um in a row along the south edge at most 30 um
apart, and a top strip of about 620 um along the north edge. The outline is
replaced at RTL freeze by the one that the measured cell areas give at 62% in
the partition and 60% in the strip. Until then each placement trial is sized
the same way from the latest cell areas, even where the die grows past the
7.0 mm2 limit, so that trials stay comparable. The limit is judged at sign-off
and is met by reducing the logic, not by filling the strip beyond 60%.

In the partition the three symbol-buffer SRAMs (784.5 x 191.3 um, pins on one
long edge) are stacked flush against the west side of the north part. The top
one faces north to a 94.5 um band of symbol-buffer control, the middle one
faces south into a 110 um pin channel, and the lowest one faces south to the
logic below the stack. The top two stand one row (3.78 um) apart, because
the kit's Metal2 runs to 0.025 um inside their facing edges and would break
its 0.21 um spacing rule (M2.b) if they met. No macros at either level stand
closer than 1.92 um. A strip of 205 um east of the stack carries the wiring
between north and south. Every north pin but ``core_clk`` sits over the strip,
in the order read bus, register bus, then loop, strobe, reset and test pins, so
that the read data of the lower two SRAMs leaves the stack once and the
register and loop wires run straight down. ``core_clk`` stays at the middle of
the north edge. The lane domain sits at the south edge beside its pins.

The router opens no Metal2 to Metal4 track over the SRAMs, so every wire into
the stack's area passes through the strip or the channel's east mouth. With the
lower two SRAMs facing one shared channel, as first planned, that mouth had to
carry about 400 nets on about 210 tracks, and the global route failed. The
partition is 1,000.8 x 1,099.98 um, which at the cell area after the clock tree
gives about 62% utilization. The stack holds no registers, so a clock tree net
whose loads lie on both sides of it would have to run round its east end:
such loads move to a tree net of the same depth on their own side.

The top's ten macros (6,345 um wide in all) take two rows. The north row holds
the four FFT banks and the two twiddle tables with pins facing south, against
the core's north edge, so that no cell stands above it. The north ports and
``core_clk`` enter through the gap between the two tables. The south row holds
the two tap memories, the bit-load memory and the error queue with pins facing
north, above a 115.12 um channel. Its gaps are set from each partition's north pin
cluster, with 10 um on each side, so that the partition buses rise straight
into the band. The logic lies in the band between the rows and in the channel,
and the register port at the west end. The pass-through pins stand within the
band's height on both edges, each output at the height of its input, with
both register stages beside their pins.

The strip is bound by east-west routing, not by its cells. With the macros of
both rows wider than the core, about 2,300 um of the width has a macro in both
rows, where only Metal5 crosses, and 1,400 to 1,800 nets cross the middle
third. A kept strip must end global route with no gcell edge short of free
tracks, over the partition of release 1.1 and over the partition with its
scan enable tree by location (revision 4). The 1.1 strip (die 1,914.02 um
high) failed that bar, and so did partitions 2 and 3 mirrored and the FFT
banks moved inward at its height. The die is 4,094.48 x 1,929.14 um (7.899
mm2), four rows more than 1.1 in the channel under the south row, the
lowest strip that met the bar over both partitions. A stacked arrangement
and thirteen lower or rearranged strips of releases 1.0 and 1.1 failed
global route, each at the edge of the west third or in the channel under
the second tap memory. The strip's cells fill about 49% of its rows at
placement, against the 60% target.

Power
-----

The partition has Metal1 rails, Metal5 and TopMetal1 straps, Metal5 straps
over the SRAMs' Metal4 supply pins, and supply pins on TopMetal1. The top has a
Metal5, TopMetal1 and TopMetal2 grid, joined to the partitions from TopMetal2.
Static IR drop is at most 1.5% in the partition and 1.5% at the top, 3% in
all.

Revisions
---------

=======  ==========================================================================================
Release  Changes
=======  ==========================================================================================
1.0      First release of the partition and the top, each routed to GDS for a 125 MHz core clock,
         with the top die open against 7.0 mm2.
1.1      Cells recovered, the top strip 18.9 um lower, the Gray pointer launch registers beside
         their synchronizers, and the partitions' registers centred in the strip's clock window.
1.2      The top strip four rows higher for routing margin, and the partition's scan enable tree
         built by location. No RTL change.
1.3      The read-only high-water registers ``SYMBOL_CYCLES_MAX`` (0x000D) and ``STALL_CYCLES_MAX``
         (0x000E) in the register decoder, made as an engineering change order (ECO) on the routed
         1.2 top. The partition, the strip, the clock trees and the pins of 1.2 are unchanged.
1.4      Two repairs of the top, made as an ECO on the routed 1.3 top. A core reset clears the
         register port's acknowledge synchronizer at once, so an access that the reset cuts short
         is performed after it. The scheduler takes the first valid symbol after a core reset as
         new, so symbol 0 is transformed. The minimum core reset is 32 core cycles.
1.5      The partition laid out again with one row between its two upper SRAMs, which abutted and
         broke the kit's Metal2 spacing, and the top rebuilt over it with the ECOs of 1.3 and 1.4.
         No RTL change.
=======  ==========================================================================================
