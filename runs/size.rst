Cell counts at first synthesis
==============================

These counts come from hierarchical synthesis of the RTL at commit 63aa1b9
(``TEQ_TAPS`` = 8) on the slow library, without timing constraints, so they
are mapped cells before placement, buffering and scan. Macros and their
wrappers' macro cells are not counted. The partition sweep over ``TEQ_TAPS``
came from the partition's own synthesis with an 8 ns clock.

Per level
---------

==========================  ========  =========  =========================
Level                       Cells     Registers  Plan
==========================  ========  =========  =========================
``drx_line`` (one copy)     22,507    2,689      about 22,000
``drx_top`` own logic       58,604    7,324      about 28,000
All (four partitions)       148,632   18,080     about 116,000
==========================  ========  =========  =========================

The partition is on its estimate. The top's own logic is about twice the
estimate, and the difference lies in its multipliers and pipelines: the
butterfly's three complex multipliers, the split, and the tone stage's own
multipliers for the equalizer, the gain and the LMS update are 22 real 16 x 16
multiplications, each about 1,000 cells, against a function that the plan fixes.
Neither function is cut nor cells added to meet the estimate.

``TEQ_TAPS``
------------

=========  ==============  ==========================
TEQ_TAPS   Partition       All (top's own 58,600)
=========  ==============  ==========================
8          20,295          139,800
32         28,464          172,500
40         31,484          184,500
=========  ==============  ==========================

About 340 cells a tap. Eight taps bring the total nearest the 116,000 planned
(20% over) with the partition 8% under its 22,000, and keep the partition small
enough for the four of them to fit the 7.0 mm2 die. Twelve taps would put the
partition on its estimate with the total 25% over. ``TEQ_TAPS`` is 8.

Per unit
--------

=============================  ========  =========
Unit                           Cells     Registers
=============================  ========  =========
Farrow interpolator            9,875     633
Time-domain equalizer          4,320     441
Symbol buffer                  2,298     567
Line registers                 1,226     256
Timing loop                    1,029     147
Lane write (lane domain)       856       255
Window                         750       87
Rate counter                   636       99
Timing accumulator             638       65
Lane read                      567       43
Tick and line control          218       42
FFT (``drx_fft``)              24,449    1,937
  butterfly with multipliers   17,291    968
  banks                        2,238     296
  load                         1,910     307
  CORDIC and table access      2,182     202
Tone unit (``drx_tone``)       28,360    3,882
  LMS update                   6,031     599
  equalizer                    4,711     160
  error queue                  4,431     628
  decoder port                 3,581     796
  control, slots, window       4,610     627
  gain, split, slicer          2,853     326
  taps and bit loading         2,188     509
  vector, pilot, rotation      1,253     316
Register decoder               3,420     718
Scheduler                      1,421     313
Register port                  415       147
Pass-through                   288       288
Strobe                         139       36
=============================  ========  =========
