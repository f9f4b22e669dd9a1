Lobito-DRX verification
=======================

The design is checked against a bit-exact reference model written in
SystemVerilog. Every testbench compares the words it sees at the ports with
the model's words, so a check states an exact value, never a tolerance. The
model follows the Lobito-DRX design specification and the Lobito-DRX
interface specification and knows nothing of the RTL.

Reference model
---------------

The model is the package ``drx_model_pkg`` (``model/drx_model_pkg.sv``). It
imports ``drx_tables_pkg`` and needs neither DPI nor file access, so you can
compile it into any testbench for Verilator, Icarus or the team's simulator::

    rtl/common/drx_tables_pkg.sv model/drx_model_pkg.sv your_tb.sv

Complex words use ``cpx_t``, a packed {im, re} pair of signed 16-bit parts, so
a ``cpx_t`` can be compared directly with a 32-bit bus word. Slicer errors use
``err_t``, the same with 17-bit parts.

Functions
~~~~~~~~~

============================================  ============================================================
Function                                      Result
============================================  ============================================================
``cmul(x, w)``                                the specification's complex product, w in Q1.15
``table_word(r)``                             {sin, cos} of octant word r (0 to 511), 512 gives the
                                              45 degree constant
``twiddle(e)``                                W(e) as {im, re}, e from 0 to 4,095
``vector_angle(y)``                           vectoring CORDIC angle of y in 2^-16 turn
``pilot_phase(y, q)``                         the angle less 8,192 + 16,384 q, signed
``fft(x, scale, z)``                          Z[k] in natural order from 4,096 kept samples and
                                              ``FFT_SCALE``
``split(zk, zm, k)``                          X of tone k from Z[k] and Z[(2048 - k) mod 2048]; pass zm
                                              as read, the function conjugates it
``equalize(x, h)``, ``apply_gain(y, g)``      Y with a Q3.13 tap, U with a Q2.10 gain
``slice(u, bits, d, e)``                      decision D and error E
``error_code(e)``                             ``sat14(E >>> 1)``, the 14-bit error of one axis
``lms_update(h, e, x, m)``                    the adapted tap for ``LMS_SHIFT`` m
``dec_word``, ``errq_word``, ``vec_word``     the decoder, error-queue and vectoring words
``slot_tones(band, tone)``                    tone of every slot from four ``BAND`` words, returns the
                                              number of active slots (unused slots hold -1)
``farrow(x, mu)``                             interpolated sample from x[i-3] to x[i+4] (index 0 to 7)
``teq(y, h, taps)``                           equalizer output, y[0] being the newest sample
``preset_freq(rate, n)``                      the preset F for a count R over 2^n periods
``loop_step(phase, kp, ki, gain, f, j, s)``   the loop's new F, whole step J and fraction f
============================================  ============================================================

Line model
~~~~~~~~~~

``drx_line_model`` follows one partition tick by tick, driven by lane sample
index rather than by clocks. You load the lane samples into its queue
``lane`` (index 0 is the first sample written after the lane reset), set the
register fields (``window_d``, ``window_c``, ``kp``, ``ki``, ``pilot_gain``,
``loop_enable``, ``preset_enable``, ``acq_log2``, ``teq_h`` and ``teq_taps``)
and call ``tick(strobe)`` once for every reference tick, with ``strobe`` set
on tick 0 of a period. ``run(last, first_strobe)`` does the same up to tick
``last`` with strobes every 4,416 ticks.

Once the index of the first lane sample after a restart is known, the
interpolator's read index follows from the ticks alone. ``restart(index)``
and ``write_freq(f, index)`` take that index. Without one, the model takes
the start-up fill from its own lane timing, ``wsync(m) = floor(m * lane_rate
+ lane_offset)``, which you set for experiments that run the buffer and the
rate counter. The lane timing also drives the model's overflow and underflow
flags and the occupancy range it records.

Each symbol is kept as a ``drx_symbol`` in ``symbols[n]`` with its window
start, its 4,096 kept samples, ``word(w)`` for symbol-buffer word w, its
validity and the tick at which it completed. ``ring_word(r, word, tick)``
gives ring word r as last written. ``write_move(later)``, ``write_pilot(phase)``
and ``set_down(level, index)`` stand for a ``MOVE`` write, a pilot from the
top and a lane-down period. ``slips_word()`` and ``lstatus_word()`` give the
``SLIPS`` and ``LSTATUS`` fields that the model covers, and ``freq``,
``adjust`` and ``rate_reg`` the ``FREQ``, ``ADJUST`` and ``RATE`` values.

Tone model
~~~~~~~~~~

``drx_tone_model`` holds one line's bands, pilot, bit loading
({gain[11:0], bits[3:0]} a slot, as written by ``FILL_BITS``), taps and
``LMS_SHIFT``. ``run(z, n, lms)`` performs the tone slot of symbol n from the
symbol's Z and leaves X, Y, U, D, E and the two 14-bit errors of every slot,
the pilot phase (``pilot_valid`` is clear when the pilot tone holds no slot)
and the adapted taps. ``rotate(later)`` turns the taps for a commanded move.
``reports_error(j, n)`` tells whether slot j's error enters the error queue
for symbol n.

Model checks
~~~~~~~~~~~~

``model/drx_model_check.sv`` compares the table, every twiddle, the vectoring
angle, the FFT with the split, the interpolator, the slicer and the preset
with floating-point values. You run it with the line
``+inject=NAME`` (table, twiddle, angle, fft, farrow, slicer or preset) to see
the matching check fail.

==========  ==========================================================
Check       Limit
==========  ==========================================================
table       3 LSB of 32,768 cos and sin
twiddle     3 LSB on each part, all 4,096 angles
angle       24 units of 2^-16 turn at amplitude 20,000
FFT         6 LSB on X of five tones and on every empty tone
Farrow      160 LSB of the 16-bit output at tone 1,000, amplitude 4,000
slicer      nearest level, ties to either neighbour
preset      2 units of F at +200 ppm for N = 3 to 6
==========  ==========================================================
