Die-area attempt A
==================

Attempt A moves the line partition to the outline that 62% utilization gives
from run L22's cell area, stands the top on the shorter partitions, pairs the
FFT banks in the top's north row and tries the top's strip at 60%. The
partition and the top were both routed with no DRC violation. The partition
now meets its die-area goal (1.101 mm2 against 1.102 mm2). The top shrinks
from 8.02 to 7.91 mm2, all of it from the partitions' height, because the
strip could not be made shorter without global-route overflow in the
channel above the partitions. The 7.0 mm2 goal stays open.

The runs of this attempt are named AL1 (partition) and AT1 to AT7 (top). The
figures called "base" come from a build of commit 6553fd2, which gives L22's
and T22's layouts. Slack is the flow's own figure at the slow corner, and
hold is at the fast corner, unless a row says otherwise.

Partition outline
-----------------

L22 held 381,953 um2 of cells after the clock tree, so 62% asks for
616,050 um2 of placeable area. Beside the three SRAMs and their halos
(472,700 um2 of the core) the 996 um wide core then needs 289.2 rows. The
floorplan snaps the core's lower edge onto the 3.78 um row grid from the
die's origin::

  [WARNING IFP-0028] Core area lower left (2.400, 2.400) snapped to (2.400, 3.780).

With the core starting at 3.78 um, 290 rows need a die of 1,102.38 um, which
is 1,103,262 um2 and over the goal. The outline therefore has 289 rows
(615,327 um2 placeable) and a die of 1,000.8 x 1,099.98 um, one row longer
than the core at each end.

The seven rows came out of the logic below the SRAM stack (340.2 um down to
313.74 um). The north band and the pin channel kept 94.5 um and 110 um,
because in L22's routing 176 nets crossed the north band's east end on
Metal3 and 219 crossed the pin channel's, against about 191 and 222 Metal3
tracks after the router's adjustment.

===========================  =================  ==================
Figure                       Base (L22 layout)  AL1
===========================  =================  ==================
Die (um)                     1,000.8 x 1,126.6  1,000.8 x 1,099.98
Die area                     1.128 mm2          1.101 mm2
Rows                         296                289
Utilization, routed          59.5%              62.0%
Worst slack, placed          +0.027 ns          +0.175 ns
Crowded gcells, placed       1,090              409
Worst slack after the tree   +0.215 ns          +0.088 ns
Gcell edges short of tracks  0                  0
Router DRC                   0                  0
Setup, final views           +0.098 ns          +0.016 ns
Hold, final views            +0.019 ns          +0.024 ns
Timing view, minimum period  7.902 ns           7.984 ns
===========================  =================  ==================

The slack after the tree is a fresh estimate from placement wires on
``4_1_cts.odb``. The routed-layout check (``make check-route``) passes with
the project's constraints at +0.017 ns setup and +0.049 ns hold, and
``make check-floorplan`` passes on both levels.

The worst routed path is logic-bound, in the time-domain equalizer's
product sum (``u_teq.product_index[0]`` to ``u_teq.partial[0][34]``, 37
gates), with 0.118 ns of net clock skew against it. The timing view keeps
16 ps of the 8 ns period.

Note that the routed utilization is 61.9995% of the placeable area, under
the 62% limit of ``make report-utilization`` by 3 um2. L22's own cell area
would read 62.07% on this outline and fail that report.

The scan chains are ordered anew on the new placement, and chain 3 of the
partition now ends at ``u_symbol_buffer.pack[23]``, far from its pin. The
clock-to-``scan_out[3]`` arc of the timing view grew from 1.90 to 3.95 ns.
The partition's own budget for that output (3 ns outside) still holds, but
at the top the path to ``scan_out[30]`` missed by 0.49 ns after the tree::

  final |    1842 |    4061 |     1257 |      0 |    13 |    -0.1% |   -0.487 |       -3.7 |     30 | scan_out[30]

The repair after global routing mended it in AT3 to AT6 and left it at
-0.024 ns in AT2.

Channel above the partitions
----------------------------

The crossings were counted from the route guides of the base build's global
route, on T22's floorplan. A net crosses a cut when one of its Metal3 or
Metal5 guides spans the cut inside the channel (gcell rows 158 to 171, y
from 1,137.6 to 1,238.4 um, between the partitions' top edge and the south
macro row).

===========  ====  ==========================================
Cut (x, um)  Nets  Above
===========  ====  ==========================================
200 to 800   52    ``u_line0``, under ``u_taps[0]``
1,001        350   east end of ``u_line0``
1,800        394   south-row gap over the pins of ``u_line1``
2,059        422   west end of ``u_line2``, under ``u_bits``
2,599        252   ``u_line2``, under ``u_bits``
3,398        317   ``u_line3``, under ``u_error_queue``
4,003        98    east end
===========  ====  ==========================================

At the worst cut 26 to 34 nets crossed each 7.2 um gcell row, evenly over
all 14 rows. Metal3 and Metal5 give 34 tracks a row, and the router plans
with 22 or 23 after its adjustments (the capacity in its congestion report).
The 422 crossings therefore need about 90 um of channel with every track
taken, and about 135 um at the router's planning capacity. The channel's
100 um lie between the two, and the base build's tightest place was there::

  [INFO GRT-9011] Tightest area (2044.8, 1195.2) (2073.6, 1224.0) um: 135% of what detailed routing can fill; 6.5% of the die is above 100%.

Most of these nets are no buses passing through. Of the 450 nets with a
Metal3 or Metal5 guide across x = 2,059 um in the channel, 322 never leave
it (their guides stay below y = 1,240 um), so they join cells placed in the
channel to each other or to the partitions' pins. Only 128 rise into the
logic band. Between x = 750 and 3,750 um the channel's rows are 43 to 63%
full of cells, and only its two ends, with 52 and 98 crossings, hold almost
none (0 to 3%, in the placed AT3). ``TOP_SOUTH_CHANNEL`` therefore stays at
100 um.

North row pairs
---------------

The four FFT banks now stand in two pairs, each pair 2.35 um apart (the
setting is at least 1.92 um, snapped to the site grid). The macros cannot
touch, because 393 Metal3 wires and the NWell of each 2P SRAM reach its side
edge. The rotation and twiddle tables stay single, so that a 165 um gap
stays at the middle of the north edge for the clock and the 194 north pins
(x from 1,998 to 2,185 um). The pairs give about 5,100 um2 more placeable
area. At the same strip the placed slack went from -0.389 to -0.099 ns
(AT2 against AT3) and the crowded gcells from 12,404 to 11,008, in one run
each.

Strip height
------------

The base strip holds T22's 1,089,040 um2 of cells at 57.9% of its
1,880,894 um2 of placeable area. 60% asks for 1,815,060 um2, which is about
four rows less. Eight layouts were placed and routed globally, counting
the base. Utilization in the table is that of T22's cell area on each
outline.

====  ========  =======================  ===========  =============  =======  =============  =============
Run   Die (um)  Change                   Utilization  Placed WNS,    Crowded  Edges short,   Over adjusted
                                                      TNS (ns)       gcells   main route     capacity
====  ========  =======================  ===========  =============  =======  =============  =============
base  1,959.38  T22's floorplan          57.9%        -0.353, -3.52  11,813   0 (9 later)    21,483
AT1   1,917.80  pairs, four rows less    59.7%        -0.287, -3.04  16,669   1,340 (fails)  39,277
                in the logic band
AT2   1,932.92  strip as base, no pairs  57.9%        -0.389, -1.61  12,404   0 (0 later)    20,626
AT3   1,932.92  strip as base, pairs     57.7%        -0.099, -0.53  11,008   0 (4 later)    22,617
AT4   1,925.36  pairs, two rows less     58.7%        -0.088, -0.40  12,511   14 (16 later)  23,564
                in the logic band
AT5   1,917.80  pairs, north channel     59.7%        -0.184, -1.66  11,326   6 (15 later)   20,189
                3.78 um
AT6   1,925.36  pairs, north channel     58.7%        -0.365, -1.68  10,874   6 (17 later)   17,166
                11.34 um
AT7   1,917.80  as AT1, channel held     59.7%        -0.282, -3.71  19,269   1,343 (fails)  73,758
                to 35% density
====  ========  =======================  ===========  =============  =======  =============  =============

"Later" is the count after the repair's incremental routes. AT1, at 60%,
failed global routing in the channel above ``u_line2``::

  [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill, up to 205% near (2390.4, 1209.6) um. With 10352 tracks over 115% and 1340 gcell edges short of free tracks (0.8 tracks a crowded gcell), it is unlikely to close
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its overflow nearly doubled against AT3, most of it in that channel (x from
2,250 to 3,000 um) and in the logic band at x from 1,000 to 1,250 um and
from 2,500 to 2,750 um. Taking the rows from the north channel instead
(AT5, AT6) kept the band's height, but the channel above the partitions
still ran short of tracks near x = 2,016 to 2,045 um, beside the gap
between ``u_line1`` and ``u_line2``. Only AT2 and AT3 routed globally with
no gcell edge short of tracks, and AT3, with the pairs, was kept and
routed. The top's die is thus set by routing in that channel, not by its
utilization.

AT7 repeated AT1 with a placement blockage of 35% density over the channel,
to keep its tracks for the buses. The placer then left the channel empty,
and the logic band and the gaps of the south row overflowed instead (up to
175% near (748.8, 1670.4) um, 1,343 gcell edges short, GRT-0116). The
channel's cells are needed where they are, and the blockage was not kept.

Routed top
----------

==================================  ===================  ===================
Figure                              Base (T22 layout)    AT3
==================================  ===================  ===================
Die (um)                            4,094.48 x 1,959.38  4,094.48 x 1,932.92
Die area                            8.023 mm2            7.914 mm2
Strip                               808.76 um            808.92 um
Cells, routed                       1,089,823 um2        1,080,767 um2
Utilization, routed                 57.9%                57.3%
Worst slack, placed                 -0.353 ns            -0.099 ns
Slack after repair at global route  -0.128 ns            +0.045 ns
Router DRC                          0                    0
ECO rounds, slack before each       -0.733, -0.007 ns    -1.063, -0.005 ns
Setup, final views                  -0.234 ns            -0.262 ns
Total negative slack, final         -4.525 ns            -4.323 ns
Hold, final views                   +0.078 ns            -0.024 ns
Routed-layout check, setup          -0.23 ns, pending    -0.184 ns
Routed-layout check, hold           not run here         +0.067 ns
==================================  ===================  ===================

A rebuild of both levels from the committed settings, from the
partition's placement on, gave the same figures to the last digit.

The base column's ECO and final-view figures are those of the base build,
whose setup matches T22's -0.234 ns. The routed-layout check times with
the project's constraints, and AT3's setup stays within the pending figure
of -0.23 ns, so the check passes. The worst placed paths end in the
butterfly's multiplier (``u_fft.u_butterfly.g_mul[2]``) and the LMS update
(``u_tone.u_lms.rr[32]``), as in T5.

The flow's final views miss hold by 24 and 18 ps on two scan inputs that
run straight into the first flop of a chain. They are timed so only in the
flow's constraints, where ``scan_en`` is free::

  scan_in[38] -> u_decoder.band_start[7]/SCD   -0.024 ns
  scan_in[43] -> u_fft.u_banks.tone_2[6]/SCD   -0.018 ns

The ECO's hold margin of 0.1 ns was met in its own session (+0.137 ns
before its second round), which read these paths better, as it read T22's
pt_in paths.

Outlines at 60% and 62%
-----------------------

==============  ===================  ===================  =========
Level           Cell area            Outline (um)         Die area
==============  ===================  ===================  =========
Partition, 62%  381,953 um2 (L22)    1,000.8 x 1,099.98   1.101 mm2
Top, 60%        1,089,040 um2 (T22)  4,094.48 x 1,917.80  7.852 mm2
Top, 60%        1,080,767 um2 (AT3)  4,094.48 x 1,914.02  7.837 mm2
==============  ===================  ===================  =========

The top's 60% outlines overflow in global routing (AT1, AT5). Even these
outlines miss 7.0 mm2 by 0.84 mm2.

Not checked
-----------

Neither level went through sign-off (``signoff run``), so DRC, LVS,
antennas, IR drop and sign-off's timing of both layouts are unchecked. This
includes the 2.35 um gap between paired SRAMs, which only the kit's DRC
deck can clear. The flat timing, clock and Gray-bus reports (``make
reports``) were not run. The pictures in doc/images are those of T22.
