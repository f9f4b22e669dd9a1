Interpolation error
===================

The Farrow table in ``drx_tables_pkg`` was swept against its target of
-40 dB or better of the tone's amplitude for tones 0 to 1,216 at every mu. The
program is ``model/experiments/farrow_error.sv``. It evaluates the fitted
branches in floating point on a grid of mu from 0 to 1 in steps of 1/64 and
every tone from 0 to 1,216, then runs the bit-exact ``farrow`` function of the
reference model on a full-scale tone (8,000 of 8,191) at 16 phases, for every
16th tone and mu in steps of 1/64. The error is the complex difference from a
pure delay of mu samples, relative to the tone's amplitude.

Command::

    verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-lint \
      --top-module farrow_error -Mdir build/model/obj_farrow -o farrow_error \
      rtl/common/drx_tables_pkg.sv model/drx_model_pkg.sv model/experiments/farrow_error.sv
    build/model/obj_farrow/farrow_error

The program takes 0.3 s.

Results
-------

==============  ===========================
mu              Worst error over the band
==============  ===========================
0 to 7/64       -44.9 dB
8/64 to 15/64   -49.6 dB
16/64 to 23/64  -44.8 dB
24/64 to 31/64  -41.8 dB
32/64 to 39/64  -41.7 dB
40/64 to 47/64  -44.1 dB
48/64 to 55/64  -49.6 dB
56/64 to 63/64  -47.7 dB
1               -44.9 dB
==============  ===========================

The worst point of the table is -41.74 dB at tone 1,216 and mu = 0.5, the
band edge halfway between samples. The bit-exact datapath gives the same
-41.74 dB at the same point, so the 16-bit output and the Horner products add
nothing visible.

====================================  ==========
Interpolator at tone 1,205, mu = 0.5  Error
====================================  ==========
fitted eight-tap table                -43.3 dB
four-point Lagrange cubic             -13.7 dB
====================================  ==========

The Lagrange cubic is zero-phase at mu = 0.5, and its error there is a
magnitude of 0.794 in place of 1. The specification had given -17 dB for it.
The figure is corrected to -13.7 dB in the section Farrow interpolator. The
conclusion does not change.

Verdict
-------

The table meets the -40 dB target with 1.7 dB to spare at every mu and every
tone up to 1,216. The datapath was checked on every 16th tone only, so a
narrow peak between those tones would be missed in the bit-exact figure. The
floating-point sweep covers every tone.
