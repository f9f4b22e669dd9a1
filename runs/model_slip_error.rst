Slicer error across slips
=========================

This record checks that the slicer error does not step at a sample slip or at
a commanded move with the taps turned, and that a loop-driven correction of a
stream step leaves the taps alone and is not followed by further slips. The
reference model's line and tone stages run one line at +200 and -200 ppm with
trained taps and the loop closed.

Set-up
------

The transmitter in ``model/experiments/dmt_link_pkg.sv`` sends random 4-QAM,
16-QAM and 64-QAM points on tones 1,000 to 1,099 with a 4-QAM pilot at tone
1,024 (``PILOT_GAIN`` 1,024, quadrant 0), a cyclic extension of 320 samples
and symbols of 4,416 samples. Each symbol is the inverse DFT of its points,
evaluated in floating point at the lane sampling instants, which resamples it
exactly at the lane's offset. The lane rms is about 1,500 of 8,191. The
receiver uses d = 200 and c = 160, so the kept samples start 160 samples into
the extension, ``FFT_SCALE`` 0x6A9, gain 3.0 on every tone and ``LMS_SHIFT``
24. ``FREQ`` is written with the matching word (3,355 or -3,355) before the
first strobe. The taps are trained by zero forcing on the first valid
symbol (symbol 1), and the pilot is fed back from symbol 2 on.

The scenarios are run by ``model/experiments/slip_error.sv``:

=============  ===============================================================
Scenario       Events
=============  ===============================================================
plus, minus    +200 or -200 ppm, defaults KP 64 and KI 16, ``MOVE`` later
               written before strobe 8 with the taps turned, one-sample stream
               step in the unkept end of symbol 16's window
still          the same lane without move or step, as a reference
broken         +200 ppm, the kept samples shifted by one at each sample slip,
               as an interpolator that drops or repeats a sample would do
unrotated      +200 ppm, the move made without turning the taps
ki4, ki8       the plus step with KI 4 or 8
loopslip       the plus step with KP 128, so the loop makes window slips
rotated        as loopslip, but the taps are also turned at every loop slip
=============  ===============================================================

Command::

    verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-lint \
      --top-module slip_error -Mdir build/model/obj_slip -o slip_error \
      rtl/common/drx_tables_pkg.sv model/drx_model_pkg.sv \
      model/experiments/dmt_link_pkg.sv model/experiments/slip_error.sv
    build/model/obj_slip/slip_error

The program takes 5 s.

Sample slips and the commanded move
-----------------------------------

At 200 ppm a sample slip comes every 5,000 ticks, so 12 of the 13 symbols from
3 to 15 have one in their kept samples. No decision is wrong in any of them.

========================================  ==========  ==========
Symbols 3 to 15                           +200 ppm    -200 ppm
========================================  ==========  ==========
mean MER, symbols with a sample slip      48.09 dB    46.99 dB
MER of the symbol without                 46.64 dB    43.72 dB
wrong decisions                           0           0
mean MER, slips broken (contrast)         9.10 dB     not run
========================================  ==========  ==========

The MER falls slowly from 52 dB at symbol 2 to about 46 dB at symbol 15 in
every run, with or without events. It follows the pilot phase, which settles
at -40 to -80 units because the integral path truncates ``(e * KI) >>> 20``
toward minus infinity. F ends 2 to 4 units below the lane's value and the
proportional path holds the matching phase offset.

The commanded move was compared symbol by symbol with the still run:

======  ====================  ====================  ======
Symbol  +200 ppm, move/still  -200 ppm, move/still  Wrong
======  ====================  ====================  ======
7       48.64 / 48.64 dB      49.81 / 49.81 dB      0
8       47.00 / 47.23 dB      46.99 / 47.12 dB      0
9       46.46 / 46.47 dB      45.27 / 45.24 dB      0
10      46.64 / 46.65 dB      43.72 / 43.73 dB      0
======  ====================  ====================  ======

The first symbol with the moved window loses 0.1 to 0.2 dB, the rounding of
one ``cmul`` on every tap. Without the rotation the same move gives 24.7 dB and
99 of 99 decisions wrong.

Stream step and loop slips
--------------------------

A one-sample step delays the stream after symbol 16. The pilot phase reads
-16,429 (one sample) on symbols 17 and 18, and the corrections start with
symbol 19::

      sym  slips  A     F   phase   MER dB  wrong
       17      1  1  3353  -16429    24.11     99
       19      1  1  3609  -11854    10.78     99
       21      1  1  4050      73    20.96      0
       24      1  1  4055    9628     7.63     96
       38      1  1  3276   -3351    11.90     41

With the default gains the whole correction goes through f and ``pfrac``. No
loop slip is made, A stays at 1 from the move, and no tap is turned after the
move. The timing error rings, though: it overshoots by 0.61 sample and is still
0.2 sample at symbol 38, so decisions on the upper tones stay wrong for more
than 20 symbols.

=============  ==========  =================  ==========  =====================
Gains          Loop slips  Symbols with       Overshoot   Error-free from
                           wrong decisions
=============  ==========  =================  ==========  =====================
KP 64, KI 16   0           20 of 22           0.61        not within 22 symbols
KP 64, KI 8    0           18                 0.41        symbol 36
KP 64, KI 4    0           21                 0.23        not within 22 symbols
KP 128, KI 16  2           8                  0.66        symbol 25
=============  ==========  =================  ==========  =====================

With KP 128 the step gives S of half a sample, so J = 1 on symbols 19 and 20.
A goes to 2 and stays there to symbol 38, and the taps are left alone. When
the taps are also turned at each loop slip (rotated), the correction is
undone every time: the loop slips on every symbol from 19 on, A reaches 21 by
symbol 38, F runs into its clamp at 4,300 and every decision stays wrong. The
window would run into ``WEDGE`` after 311 symbols. This confirms the rule that
loop slips do not turn taps.

The buffer occupancy stayed within 5 to 8 in every run, and neither OVF nor
UNF was set after the ``FREQ`` write.

Verdict
-------

Pass. The slicer error does not step at sample slips or at a commanded move
with the taps turned, and after a loop correction the loop does not slip
again and no tap is turned. Two observations, neither changed in the
specification:

- The default loop takes more than 20 symbols to absorb a one-sample step.
  KP 128 settles in 8 symbols and also acquires faster (runs record "Loop
  acquisition"). A step of a whole sample is not part of normal operation, so
  the defaults were kept.
- Rounding the integral term, ``(e * KI + 2^19) >>> 20``, would remove the
  bias of F and the slow loss of MER from 52 to 46 dB. 46 dB is far above
  what 64-QAM needs.

The decision checks are exact. The MER limits (1 dB against the still run) are
judgement and were chosen well inside the 15 to 40 dB that the contrasts lose.
