Loop acquisition
================

This record follows one line of the reference model from a core reset with
F = 0, through the lane-rate count over 64 periods and the preset, to a locked
timing loop, at +200 and -200 ppm. It checks that the elastic buffer stays
within its limits after the preset restarts the read side, and that the loop
then removes the residual frequency and timing error.

Set-up
------

The transmitter, tones, pilot and receiver settings are those of the runs
record "Slicer error across slips" (tones 1,000 to 1,099, pilot 1,024, d = 200,
c = 160). ``LCTRL`` has both the loop and the preset set and ``ACQ.log2`` is 6.
The lane samples reach the core through the model's lane timing,
``wsync(m) = floor(m * (1 + ppm * 1e-6) - 3)``, which also gives the rate count
and the buffer occupancy at every pull. The taps are trained by zero forcing
on the first valid symbol after the preset. The program is
``model/experiments/acquisition.sv``.

Command::

    verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-lint \
      --top-module acquisition -Mdir build/model/obj_acq -o acquisition \
      rtl/common/drx_tables_pkg.sv model/drx_model_pkg.sv \
      model/experiments/dmt_link_pkg.sv model/experiments/acquisition.sv
    build/model/obj_acq/acquisition

The program takes 7 s.

Count and preset
----------------

The count runs from strobe 0 to strobe 64, and the preset restarts the read
side at strobe 64. While F was 0 the buffer drifted by about 56 samples and
both sticky flags were set, as the specification expects.

=========  ========  =======  ==========================  ===================
Lane       RATE      F        Error after the preset      Flags in the count
=========  ========  =======  ==========================  ===================
+200 ppm   282,680   3,324    -31.4 units (-1.87 ppm)     OVF, UNF
-200 ppm   282,568   -3,325   +30.4 units (+1.81 ppm)     UNF
=========  ========  =======  ==========================  ===================

Both errors lie within the 3.5 ppm step of the count at N = 6. The flags were
cleared after the preset, and the occupancy stayed at 7 or 8 samples in every
window from symbol 65 to 98. Neither flag was set again.

Lock
----

Symbol 64 is invalid (restarting). Symbol 65 is the first valid one and
trains the taps, and the pilot closes the loop from symbol 66 on. With the
default gains at +200 ppm::

      sym  F - Ftrue   tau/sample  MER dB  wrong
       65      -31.4     -0.0001   79.12      0
       66      -31.4      0.0055   37.32      0
       69      -28.4      0.0285   26.71      0
       72       -8.4      0.0231   28.62      0
       74        2.6      0.0117   34.06      0
       77       10.6     -0.0021   42.49      0
       81        4.6     -0.0082   36.56      0
       85       -5.4      0.0004   45.46      0
       90       -4.4      0.0057   40.08      0
       96        0.6     -0.0001   45.15      0

The timing error peaks at 0.029 sample four symbols after training, while the
integral path works off the 1.9 ppm left by the preset. No decision is wrong
at any point, since 26 dB is enough for the 64-QAM tones.

======================  ===========  =============  ==============  ===============
Run                     Locked from  Final F error  Final tau       Occupancy
======================  ===========  =============  ==============  ===============
+200 ppm, KP 64 KI 16   symbol 74    -0.4 units     -0.0001 sample  7 to 8
-200 ppm, KP 64 KI 16   symbol 80    -4.6 units     0.0048 sample   7 to 8
+200 ppm, KP 64 KI 4    symbol 93    -10.4 units    0.0100 sample   7 to 8
-200 ppm, KP 64 KI 4    symbol 80    -4.6 units     0.0060 sample   7 to 8
+200 ppm, KP 128 KI 16  symbol 71    -4.4 units     0.0018 sample   7 to 8
-200 ppm, KP 128 KI 16  symbol 71    -3.6 units     0.0031 sample   7 to 8
======================  ===========  =============  ==============  ===============

Locked means every later symbol has no wrong decision and a pilot phase within
200 units (0.012 sample at tone 1,024).

Verdict
-------

Pass. The buffer stays at the start-up fill of 8 within one sample after the
preset at both offsets, and the loop locks 9 to 15 symbols after training
with the default gains. KI 4 is slower and was not adopted. KP 128 locks in 6
symbols at both offsets and settles a stream step better (runs record "Slicer
error across slips"), so it is a candidate for the default should faster
tracking be wanted. The final F errors of -4 units at -200 ppm come from the
truncation of the integral term noted in that record.

Not covered here: lane jitter, noise, a channel with dispersion (the taps see
a flat channel), and the preset with N below 6.
