Area plan for release 1.1
=========================

Release 1.0 (commit 9cc1595, runs AL6 and BT8) is routed and signed off but
for the top's die, 4,094.48 x 1,932.92 um (7.914 mm2) against 7.0 mm2. The
top's cells fill 53.1% of the strip's rows routed and the partition's 62.8%,
against 60% and 62%. Utilization is counted routed, with clock and repair
cells, over the core less macros with their halos, partitions and plain
channels. This plan sets the budget of both levels, the cells that each
change is to recover, the rows that the targets then need, and the
arrangements of the strip that were judged at global route.

Budget of release 1.0
---------------------

Figures of the release's area table (``make area`` on BT8 and AL6,
runs/area.rst) and of its utilization report.

==============================  ===========  ===========
Item                            Top (um2)    Line (um2)
==============================  ===========  ===========
Registers at placement          452,466      176,039
Logic at placement              363,364      159,150
Timing repair at placement      80,001       20,434
Tie cells                       19,254       6,089
Other flow cells                15,290       7,408
Standard cells at placement     930,375      369,120
Standard cells routed           1,000,774    386,240
Rows (placeable area)           1,885,000    615,000
Utilization routed              53.1%        62.8%
==============================  ===========  ===========

Routed cells are 7.6% above placed ones at the top and 4.6% in the
partition: the clock tree, the repair after the tree and the routed ECO.

Changes and what each is to recover
-----------------------------------

===========================================  ===================  ============================================
Change                                       Expected (um2)       Level and basis
===========================================  ===================  ============================================
Attempt C's five stand-alone changes         17,300 placed        top, unit synthesis of runs/attempt_c.rst
Tone-control slot counts, redone             8,400 placed         top, only if redone on the release RTL
Shared tie cells                             up to 14,000         top, 2,653 ties of 7.26 um2, about four
                                                                  pins a tie
Repair cells fixed at their cause            10,000 to 20,000     top, of 80,001 um2 (census by class)
Repair cells fixed at their cause            about 5,000          partition, of 20,434 um2
===========================================  ===================  ============================================

Rows that the targets need
--------------------------

At the top, 60% of the rows routed needs 1,668,000 um2 of rows with
release 1.0's cells, and about 1,590,000 um2 if the changes above recover
about 45,000 um2 routed. Every row of the strip's band and channels is
4,075 um long, so each um of strip height holds 4,075 um2 of rows there. The
1.0 strip is 809 um high; 60% routed then needs about 53 um less with
release 1.0's cells and about 72 um less after the recovery, a strip of about
737 um and a die of about 4,094.5 x 1,861 um (7.62 mm2).

The partition keeps its outline (1,000.8 x 1,099.98 um). 62% of its rows
routed is about 381,300 um2, so its routed cells must fall by about 4,900
um2, which must come from repair cells, because shared ties overflowed its
SRAM pin channel twice.

Arrangements of the strip
-------------------------

The strip carries these buses east and west, and its height is bound by
them, not by its cells:

=====================================  ==========  ===============================================
Bus                                    Nets        Path
=====================================  ==========  ===============================================
Partition buses (each of four)         268         from the pin cluster at 799 to 953 um of each
                                                   partition's north edge to the load unit,
                                                   scheduler and register decoder in the middle
                                                   (128 of them symbol-buffer read data)
FFT bank crossbar                      about 770   four bank ports in two pairs to the butterfly
                                                   and load unit
cfg buses                              41 a line   register decoder to all four partitions
Pass-through                           144         west edge to east edge, a register stage
                                                   beside each side's pins
Tone memories                          about 100   tap, bit-loading and error-queue ports to the
                                       each        tone stage
Core clock                             1           north pin in the middle to four partitions,
                                                   ten SRAMs and the strip's registers
=====================================  ==========  ===============================================

Two arrangements were judged, at the 1.0 strip height first:

Facing rows (candidate A)
  The FFT row faces south onto the band, in the order bank pair, twiddle
  table, rotation table, bank pair, with the north ports and the clock pin in
  the gap between the tables. The tone memories face north onto the band from
  a row above a 100 um channel. Their gaps are set from each partition's pin
  cluster, found by query, with a margin of 10 um on both sides, so that the
  partition buses rise straight into the band. The pass-through pins stand in
  the band's height on both edges.

Stacked rows (candidate B)
  The tone memories stand under the FFT row with their pins south, into a
  band that lies directly above the partitions, so no macro stands between a
  partition's pins and its logic. A pin channel of 110 um lies between the
  two rows (R3-2 gives 99 to 123 um from the FFT row's 770 nets). The tone
  row leaves 60 um at the west end for the register port, a 120 um gap under
  the west bank pair, a 382 um gap under the tables and the north ports, and
  a 120 um gap and the east end under the east bank pair.

The measured crossings, overflow and placed slack of each candidate and of
each lower strip are in runs/top_arrangement.rst.

Measured
--------

Figures of the 1.1 layouts (runs AL7 and BT9, ``make area`` and sign-off)
beside those of release 1.0:

==============================  ===========  ===========  ===========  ===========
Item                            Top 1.0      Top 1.1      Line 1.0     Line 1.1
==============================  ===========  ===========  ===========  ===========
Registers at placement (um2)    452,466      426,567      176,039      176,044
Logic at placement (um2)        363,364      366,309      159,150      159,791
Flow cells at placement (um2)   114,545      118,881      33,931       33,448
Standard cells at placement     930,375      911,758      369,120      369,283
Utilization at placement        50.2%        51.0%        60.5%        60.5%
Die height (um)                 1,932.92     1,914.02     1,099.98     1,099.98
==============================  ===========  ===========  ===========  ===========

The registers fell by 25,899 um2: attempt C's five stand-alone changes and
the tone control's slot counts (406 registers, runs/area_recovery_rtl.rst).
The tie cells that the hook shares are removed before global routing, so
the placement column still counts them (748 ties, 5,428 um2 in run TR6).
Timing repair at placement grew by about 3,000 um2 on the lower strip. The
partition's routed repair fell from 34,004 to 32,100 um2
(runs/line_repair.rst), which leaves its routed utilization at 62.5%. The
strip came down by 18.9 um, not by the 72 um that 60% would need, because
lower strips did not route (runs/top_arrangement.rst).
