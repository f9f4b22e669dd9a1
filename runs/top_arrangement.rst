Arrangement and height of the top strip
=======================================

Release 1.0's strip is 809 um high, and every try at a lower one had
overflowed east and west. Two arrangements were therefore judged at global
route at that height first, then the one that routed was lowered a few rows
at a time. Each run below started from the synthesized netlist of 9cc1595
and the partition of run AL6, so only the floorplan differs. The settings are
in ``flow/drx_top/config.mk`` (``TOP_ARRANGEMENT``, ``TOP_NORTH_ROW``,
``TOP_SOUTH_ROW``, ``TOP_SOUTH_ALIGN``, ``TOP_PIN_CHANNEL``,
``TOP_TONE_SPACES``) and the scripts are ``flow/scripts/macros_top.tcl`` and
``flow/scripts/pins_top.tcl``. Crossings come from
``scripts/report_cuts.tcl`` on the guides of global route.

Candidates at the 1.0 height
----------------------------

Both candidates put the pass-through pins in the band's height on both
edges, with their register stages beside them.

TA0, facing rows
  The 1.0 rows: the FFT row faces south onto the band (bank pair, twiddle,
  rotation, bank pair, the north ports in the middle gap), and the tone
  memories face north from a row above a 100 um channel, with their gaps now
  found from each partition's pin cluster (799 to 953 um of its north edge)
  with 10 um on each side. Global route passes: 20 gcell edges short of free
  tracks, the tightest area 141% of what detailed routing can fill, at
  (1425.6, 1670.4) um below the FFT row's west gap. Slack at placement
  -0.018 ns.

TB0, stacked rows
  The tone memories under the FFT row, pins south into a band directly above
  the partitions, a 110 um pin channel between the rows, the tone row with a
  60 um west end, 120 um under the west bank pair, 382 um under the tables
  and north ports and 120 um and its east end under the east bank pair.
  Global route fails (GRT-0116): 52 edges short, 142% at (993.6, 1670.4) um
  in the pin channel beside the gap under the west bank pair. The router
  reports 1,503 nets that must leave the channel's part from 979.2 to 1749.6
  um over 1,151 tracks. Slack at placement -0.059 ns.

Crossings of each cut at the 1.0 height (nets, and tracks they take against
the cut's tracks after the flow's layer adjustments, with Metal1 to Metal4
closed over a macro):

=========  ==============  ==============  ==============
Cut        BT8 (1.0)       TA0 facing      TB0 stacked
=========  ==============  ==============  ==============
x 259      550 (25%)       587 (27%)       726 (34%)
x 763      981 (43%)       932 (41%)       1,138 (50%)
x 1,008    1,532 (62%)     1,533 (60%)     1,588 (75%)
x 1,260    1,570 (70%)     1,561 (69%)     1,599 (72%)
x 1,512    1,642 (64%)     1,690 (67%)     1,793 (77%)
x 1,757    1,610 (71%)     1,615 (72%)     1,740 (84%)
x 2,009    1,744 (64%)     1,742 (64%)     1,754 (66%)
x 2,261    1,467 (64%)     1,523 (67%)     1,515 (67%)
x 2,513    1,459 (64%)     1,441 (63%)     1,429 (62%)
x 2,758    1,687 (77%)     1,563 (73%)     1,439 (66%)
x 3,010    1,256 (49%)     1,310 (52%)     1,310 (51%)
x 3,262    1,045 (47%)     1,056 (47%)     1,190 (53%)
x 3,506    864 (38%)       864 (39%)       880 (37%)
x 3,758    781 (31%)       787 (31%)       829 (34%)
y 1,217    1,680 (64%)     1,654 (62%)     3,236 (41%)
y 1,418    3,605 (45%)     3,496 (45%)     1,897 (61%)
y 1,721    1,102 (106%)    1,238 (110%)    1,377 (123%)
y 1,822    746 (71%)       803 (72%)       937 (89%)
=========  ==============  ==============  ==============

The stacked candidate does not cut the demand: its band carries the
partition buses as before, and the FFT row's nets now take the pin channel
east and west to the gaps (x 1,008 to 1,757 rise by 55 to 350 tracks). The
facing candidate was kept.

The cut through the FFT row (y 1,721) is over its tracks in every run. Cells
in the 18.9 um channel above the FFT row and in its gaps join the band
through the three gaps only. The FFT row was therefore put against the
core's north edge in every lower run, which also takes 18.9 um off the
strip.

Lower strips
------------

Each row is 3.78 um. The strip is the core above the partitions.

=====  =====  ============  =========================  ===========  ======  ===========  ================================
Run    Rows   Die height    Rows of the strip          Utilization  Slack   Global       Router's tightest boundary
       less   (um)                                     (placement)  (ns)    route
=====  =====  ============  =========================  ===========  ======  ===========  ================================
TA9    5      1,914.02      1.0 order                  52.0%        -0.018  passes, 18   
                                                                            edges short
TA12   7      1,906.46      1.0 order                  53.1%        -0.051  passes, 29   
                                                                            edges short
TA13   9      1,898.90      1.0 order                  54.0%        -0.021  fails, 367   979 nets over 687 tracks round
                                                                                         the channel under the second tap
                                                                                         memory (x 1,037 to 1,786)
TA1    14     1,880.00      1.0 order                  56.7%        -0.018  fails, 111   1,598 over 1,393 at x 1,375
TA2    19     1,861.10      1.0 order                  59.3%        -0.031  fails, 298   2,180 over 1,842 in the band at
                                                                                         x 1,016 to 1,786
TA3    14     1,880.00      error queue in the middle  56.2%        -0.004  fails, 730   1,013 over 687 round the channel
                                                                                         at x 1,037 to 1,786
TA4    19     1,861.10      as TA3                     59.0%        -0.022  fails, 42    2,347 over 2,067 in the band
TA5    14     1,880.00      FFT row in two groups,     56.2%        -0.022  fails, 26    1,748 over 1,455 at x 1,786
                            one middle gap; as TA3
TA6    19     1,861.10      as TA5                     58.9%        -0.032  fails, 518   1,609 over 1,211 at x 1,786
TA7    14     1,880.00      error queue west, tap      56.7%        -0.007  fails, 1120  885 over 736 round the channel
                            memories in the middle                                       at x 3,053 to 3,823
TA8    9      1,898.90      as TA5                     53.9%        -0.019  fails, 32    1,723 over 1,518 at x 1,793
TA10   5      1,914.02      as TA5                     51.9%        -0.025  fails, 142   948 over 687 round the channel
                                                                                         at x 1,037 to 1,793
TA11   9      1,898.90      FFT row in two groups,     53.8%        -0.005  fails, 31    2,602 over 2,325 in the band at
                            error queue at the west                                      x 2,225 to 3,636
                            end of its slot
=====  =====  ============  =========================  ===========  ======  ===========  ================================

The macros of both rows are 6,349 um wide against a core of 4,075 um, so at
least 2,274 um of the width has a macro in both rows, where only Metal5
crosses them. The ends of the strip, where demand is lowest, give about
2,000 um of that, so some of it must fall where 1,400 to 1,800 nets cross.
Every failing run names a boundary at one of two places: the west third's
edge at x 1,375 to 1,793, where the second bank, the twiddle table and the
second tap memory stand, or the channel under the second tap memory, through
which the first partition's 268 bus nets run to the middle. Moving the tone
memories (TA3, TA7, TA11) or joining the FFT row into two groups (TA5, TA8,
TA10) moved the crowded boundary but did not remove it.

Release 1.1 netlist
-------------------

The runs above used release 1.0's netlist. With the 1.1 netlist (attempt C's
registers and the shared ties, 902,630 to 910,793 um2 of cells at placement
against 932,407 in TA12) the same strips were tried again:

=====  =====  ============  =========================  ===========  ======  ===========  ================================
Run    Rows   Die height    Rows of the strip          Utilization  Slack   Global       Router's tightest boundary
       less   (um)                                     (placement)  (ns)    route
=====  =====  ============  =========================  ===========  ======  ===========  ================================
TA14   7      1,906.46      1.0 order                  51.6%        0.000   fails, 4     1,701 nets over 1,476 tracks at
                                                                                         x 1,202
TA15   7      1,906.46      as TA14, channel 107.6 um  51.8%        0.000   fails, 16    1,790 over 1,477 at x 1,202
TA16   5      1,914.02      1.0 order                  50.5%        0.000   passes, 17   
=====  =====  ============  =========================  ===========  ======  ===========  ================================

TA12 passed with 29 edges short and TA14, with fewer cells, failed with 4:
at seven rows less the outcome turns on small changes of placement. The
kept strip is therefore five rows (18.9 um) lower than 1.0, which passed
with both netlists (TA9 and TA16): the die is 4,094.48 x 1,914.02 um
(7.837 mm2). Its cells fill about 51% of the rows at placement against the
60% target, which would need a strip about 75 um lower. Reaching it needs
less east-west demand across the middle third or more tracks there, which
no arrangement of the ten macros in two rows gave.
