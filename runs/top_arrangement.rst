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

Routing margin (revision 4)
---------------------------

Release 1.1's strip routed without margin: its global route passed with
no gcell edge short of free tracks on the first route, but the incremental
routes after repair left 8 and then 12 edges short (run G0 below, the 1.1
flow), and the top over the partition with the scan enable tree by location
(LS3) failed (V5). This section estimates the demand across each cut for
each candidate, runs the candidates at global route over both partitions,
and keeps the lowest strip that ends global route with no edge short over
both.

Bar and flow
~~~~~~~~~~~~

A strip is kept only if its global route ends with no gcell edge short of
free tracks, over the partition of release 1.1 (AL9, 62.5%) and over LS3
(61.7%), with placed slack nearly met. The stage now ends with a whole
global route of the repaired netlist (``flow/scripts/global_route_final.tcl``),
since the incremental routes after repair left edges short where the first
route left none; the counts below are the first route, each incremental
route after repair, and that final route. Every run starts from the
synthesized netlist of its partition's view (1.1: 49,147 cells; LS3:
48,877) and the flow of commit e6cfa8c with the run's settings.

Where the demand comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/report_cut_classes.tcl`` sorts the nets across each cut by their
source, following repair's buffers back to their driver, on the global
route of the 1.1 build (BT12; clock nets left out). Classes: the FFT's
crossbar, butterfly, load and bank logic; the tap memories' logic; the rest
of the tone stage; the FFT's tables and CORDIC; the register port and
decoder (cfg); the pass-through; the scheduler; partition pins and the
cells they feed first; other.

=======  =====  ========  =====  =====  ======  =====  =======  =====  =========  =====
Cut x    Nets   FFT       Taps   Tone   Tables  cfg    Pass-    Sched  Partition  Other
(um)            crossbar                               through         buses
=======  =====  ========  =====  =====  ======  =====  =======  =====  =========  =====
1,008    1,360  556       168    109    13      139    149      0      185        41
1,260    1,601  668       247    74     75      237    144      0      72         84
1,512    1,683  574       290    208    72      239    145      1      66         88
1,757    1,617  543       237    229    100     242    144      1      62         59
2,009    1,674  639       85     207    99      145    144      41     194        120
2,261    1,497  419       71     313    75      141    144      45     177        112
2,513    1,397  310       1      452    76      119    147      46     162        84
2,758    1,449  294       0      372    36      252    144      92     183        76
3,010    1,266  274       0      458    52      147    144      35     72         84
=======  =====  ========  =====  =====  ======  =====  =======  =====  =========  =====

The FFT's crossbar and butterfly are the largest share at every binding
cut (294 to 668 nets): the butterfly's three complex multipliers were
placed at x 389, 865 and 1,328 (medians), toward the west bank pair, so
the crossbar and the multipliers' own buses cross the west third. The
register port's command registers stand at x 916 (write data) and 1,821
(address), and repair's buffer trees carry their fan-out to the four
partitions, the decoder and the windows in several branches (237 to 252
nets at the binding cuts). The partitions' buses carry 62 to 194: the
gated read data of partition 3 does not appear west of x 2,758, so the
read multiplexer's per-bit gating already stands beside the partitions'
pins, and a gated OR chain in the RTL would not shorten these wires. It
was therefore not made.

Demand estimate
~~~~~~~~~~~~~~~

``scripts/estimate_cuts.tcl`` (``make estimate-cuts``) estimates the nets
across each cut for a candidate before it is laid out. It reads the placed
1.1 top (BT12) and its census, moves the partitions and memories to the
candidate's places, moves each memory's and partition's pins with them,
lets the placed logic follow its connections (each cell moves by the mean
move of its nets, anchored to its reference place), counts the nets whose
bounding box spans each cut, and scales that count cut by cut by the ratio
of the census to the same count on the reference. The tracks are counted
as the census counts them, at the candidate's height with its macros
across the cut. The candidates are in ``tests/cases/estimate_cuts``, and
``make test-estimate-cuts`` checks that the reference gives its own census
and that bad inputs stop it.

Against the measured census of the same arrangement (estimate, measured;
TA0 from release 1.0's record, R14 the floorplan of TA14 run again on the
1.1 netlist and flow):

=======  ============  ============
Cut x    TA0           R14 (TA14)
=======  ============  ============
259      579, 587      579, 632
763      948, 932      948, 921
1,008    1,386, 1,533  1,386, 1,371
1,260    1,623, 1,561  1,623, 1,627
1,512    1,717, 1,690  1,717, 1,699
1,757    1,642, 1,615  1,642, 1,609
2,009    1,714, 1,742  1,714, 1,757
2,261    1,518, 1,523  1,518, 1,518
2,513    1,416, 1,441  1,416, 1,413
2,758    1,474, 1,563  1,474, 1,514
3,010    1,292, 1,310  1,292, 1,351
3,262    996, 1,056    996, 1,019
3,506    849, 864      849, 841
3,758    784, 787      784, 825
=======  ============  ============

Both are within 10% at every cut (TA0's x 1,008 at -9.6%). These keep the
arrangement, so they test the scaling and the tracks, not the moves. For
moved macros the estimate was set against runs C1 and C2: of anchors 1,
0.3, 0.1 and 0.03, 0.1 gave the smallest error at the binding cuts (mean
6.7% for C1 and 11.8% for C2), but C1 stays 26% high at x 1,260 and C2 23
to 29% high at x 1,260 to 1,757, because the placer moved the butterfly as
a whole (to the east half in C1), which the estimate does not. The
estimate is therefore a screen for candidates, and global route judges
them. C1 and C2 ran while the estimate was being written, so they were not
screened by it, and the raised strips below ran before their estimates
(``raised_3``, ``raised_4``, ``raised_5``), which were added beside their
census afterwards.

Candidates
~~~~~~~~~~

Estimated and measured nets at the binding cuts (estimate / measured /
tracks; the estimates with the anchor of 0.1):

=====  =====================  =====================  =====================  =====================  =====================  =====================
Run    x 1,260                x 1,512                x 1,757                x 2,261                x 2,513                x 2,758
=====  =====================  =====================  =====================  =====================  =====================  =====================
G0     1,623 / 1,623 / 2,230  1,717 / 1,712 / 2,597  1,642 / 1,642 / 2,278  1,518 / 1,515 / 2,278  1,416 / 1,415 / 2,278  1,474 / 1,483 / 2,230
G0S    1,623 / 1,751 / 2,230  1,717 / 1,667 / 2,597  1,642 / 1,707 / 2,278  1,518 / 1,518 / 2,278  1,416 / 1,409 / 2,278  1,474 / 1,342 / 2,230
C1     1,625 / 1,288 / 2,230  1,717 / 1,548 / 2,597  1,686 / 1,812 / 2,278  1,803 / 1,778 / 2,597  1,681 / 1,722 / 2,278  1,629 / 1,494 / 2,230
C2     1,749 / 1,419 / 2,230  1,986 / 1,541 / 2,230  1,786 / 1,567 / 2,230  1,609 / 1,550 / 2,230  1,572 / 1,545 / 2,230  1,692 / 1,527 / 2,230
C1+C2  1,748 / - / 2,230      1,984 / - / 2,230      1,827 / - / 2,230      1,895 / - / 2,549      1,830 / - / 2,230      1,847 / - / 2,230
S1     1,797 / - / 2,230      1,816 / - / 2,597      1,928 / - / 2,278      1,856 / - / 2,278      1,753 / - / 2,278      1,928 / - / 2,230
S2     1,864 / - / 2,230      1,911 / - / 2,597      2,144 / - / 2,278      1,904 / - / 2,278      1,456 / - / 2,278      1,465 / - / 2,230
H3C    1,623 / 1,518 / 2,272  1,717 / 1,609 / 2,639  1,642 / 1,639 / 2,320  1,518 / 1,594 / 2,320  1,416 / 1,441 / 2,320  1,474 / 1,413 / 2,272
H3CS   1,623 / 1,529 / 2,272  1,717 / 1,659 / 2,639  1,642 / 1,658 / 2,320  1,518 / 1,523 / 2,320  1,416 / 1,486 / 2,320  1,474 / 1,449 / 2,272
H4C    1,623 / 1,511 / 2,286  1,717 / 1,716 / 2,652  1,642 / 1,624 / 2,334  1,518 / 1,505 / 2,334  1,416 / 1,422 / 2,334  1,474 / 1,431 / 2,286
H4CS   1,623 / 1,595 / 2,286  1,717 / 1,798 / 2,652  1,642 / 1,656 / 2,334  1,518 / 1,496 / 2,334  1,416 / 1,479 / 2,334  1,474 / 1,466 / 2,286
H5C    1,623 / 1,545 / 2,300  1,717 / 1,717 / 2,666  1,642 / 1,598 / 2,348  1,518 / 1,554 / 2,348  1,416 / 1,437 / 2,348  1,474 / 1,326 / 2,300
H5CS   1,623 / 1,601 / 2,300  1,717 / 1,688 / 2,666  1,642 / 1,551 / 2,348  1,518 / 1,481 / 2,348  1,416 / 1,444 / 2,348  1,474 / 1,311 / 2,300
=====  =====================  =====================  =====================  =====================  =====================  =====================

G0, G0S
  The 1.1 strip (790.0 um, die 1,914.02 um high), over the 1.1 partition
  and over LS3. G0: first route 0 short, incremental routes after repair 8
  and 12, final whole route 4; placed slack -0.046 ns. G0S fails the first
  route (GRT-0116): 36 edges short, tightest 152% at (1,051.2, 1,209.6) um
  in the channel above the partitions 0 and 1 meet; placed slack +0.017 ns.
C1, partitions 2 and 3 mirrored (MY)
  Their pin clusters stand at x 2,105 to 2,259 and 3,126 to 3,280, the
  tone row's slots following. The west cuts fell by 170 to 335 nets, since
  the butterfly moved to the east half, and the middle and east cuts rose
  by up to 306. First route 16 edges short, incremental 41 and 24, tightest
  141% at (1,756.8, 1,209.6) um, in the channel between partition 1's
  cluster and the second tap memory; placed slack +0.040 ns. The pin
  tables and integration notes were not changed, since it was not kept.
C2, FFT banks moved inward
  Twiddle table, bank pair, middle gap, bank pair, rotation table. The
  west cuts fell by 75 to 204 nets and the east ones rose by up to 130;
  global route failed (GRT-0116) with 2 edges short, tightest 145% at
  (1,972.8, 1,656.0) um in the middle gap, where the crossbar meets the
  butterfly, and 9.9% of the die over 100% against 7.5% in G0. Placed
  slack +0.060 ns.
C1+C2, S1, S2
  Both moves together, and the tone row reordered with the tap memories in
  the two middle slots (the error queue, S1, or the bit-loading memory,
  S2, at the west end). Their estimates rise above G0's at every binding
  cut, by up to 502 nets, so they were not run.
R14
  TA14's strip (seven rows lower than 1.1) on the 1.1 netlist and flow:
  first route 0, incremental 6 and 8. Not a candidate; it is the estimate's
  second reference.

No candidate that moved macros met the bar at the 1.1 height, so the strip
was raised one row (3.78 um) at a time, with the rows added to the channel
under the tone row (``TOP_SOUTH_CHANNEL``), where the failing runs'
tightest areas lay. Rows added above the tone row (H5S, five rows) left 2
edges short after repair; the same rows in the channel (H5CS) left none.

=====  =====  ============  =========  ===========  ======  =====================  ==================
Run    Rows   Die height    Partition  Utilization  Slack   Gcell edges short      Result
       more   (um)                     (placement)  (ns)    (first, after repair,
                                                            final)
=====  =====  ============  =========  ===========  ======  =====================  ==================
H1CS   1      1,917.80      LS3        50.1%        +0.038  2; 11, 6; 8            fails the bar
H2CS   2      1,921.58      LS3        50.3%        -0.199  0; 10, 15; 7           fails the bar
H3CS   3      1,925.36      LS3        49.2%        +0.049  0; 0, 0; 0             meets it
H3C    3      1,925.36      1.1        49.2%        +0.018  7; 12, 12; 3           fails the bar
H4CS   4      1,929.14      LS3        48.9%        +0.029  0; 3, 2; 0             meets it
H4C    4      1,929.14      1.1        48.7%        +0.020  0; 0, 0; 0             meets it (kept)
H5S    5      1,932.92      LS3        48.6%        +0.023  0; 0, 2; 0             rows above the
                                                                                   tone row
H5CS   5      1,932.92      LS3        48.6%        +0.040  0; 0, 0; 0             meets it
H5C    5      1,932.92      1.1        48.5%        +0.042  0; 0, 0; 0             meets it
H10S   10     1,951.82      LS3        46.5%        +0.026  0; 0, 0; 0             meets it
=====  =====  ============  =========  ===========  ======  =====================  ==================

Four rows more is the lowest strip that meets the bar over both
partitions: the die is 4,094.48 x 1,929.14 um (7.899 mm2; 7.837 in 1.1,
7.914 in 1.0), set by the cells of runs H4C and H4CS. Its cells fill
about 49% of the rows at placement. The bar was not met at any height at
or below 1.1's, so the strip was not lowered toward 60%.
