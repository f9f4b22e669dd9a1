Tie sharing at the top
======================

The top of release 1.0 (commit 9cc1595, run BT8) holds 2,653 tie cells of
19,254 um2, 2.1% of its standard cell area. They drive 7,136 pins: the
reset pins of 5,289 registers that have no reset in the RTL, 1,842 SRAM
pins and 5 register data pins. The record "Repair and tie cells of the
top" (section Tie cells) gives the full count. Repair at placement already
shares the reset ties, up to 8 pins a tie, but every SRAM pin keeps a tie
of its own. The SRAM ties are 1,842 cells (13,369 um2), and this record is
about them.

How the ties are shared
-----------------------

The hook ``share_ties.tcl`` runs before global routing
(``PRE_GLOBAL_ROUTE_TCL``). It takes each tie that drives exactly one pin
and groups such ties by value and by macro, walking along the macro's pin
row. A group gathers the pins within ``TIE_SHARE_RADIUS`` of its first pin
(Manhattan), up to ``TIE_SHARE_FANOUT`` pins. The tie nearest the middle of
the group is kept, every other pin of the group is moved onto it, and the
other ties are removed. The settings in the top's ``config.mk`` are:

====================  =====  ==================================================
Variable              Value  Reason
====================  =====  ==================================================
TIE_SHARE_RADIUS      6 um   pairs a bit's ``*_BIST_DIN`` and ``*_BIST_BM``
                             pins, which stand 5.6 um apart with no pin
                             between; the bit pitch is 11.24 um
TIE_SHARE_FANOUT      8      the cells' Liberty fanout limit, which the
                             placement repair also fills for reset ties
====================  =====  ==================================================

The hook leaves these ties alone:

* ties that already drive more than one pin (the reset ties),
* ties of the SRAMs' BIST control pins (``*_BIST_EN``, ``*_BIST_MEN``,
  ``*_BIST_WEN``, ``*_BIST_REN``, ``*_BIST_CLK``) and delay selects
  (``*_DLY``), 84 pins, so that no glitch coupled into a longer tie net can
  switch a macro into BIST or change its read timing.

Repair at global route gives each SRAM pin its own tie again (run TR1
below lost all but one of its 1,478 shared ties that way). The hook
therefore marks each tie it keeps and its net dont_touch. The router then
warns that these ties hold too many pins or too much wire, and leaves them.
The router's own notes are kept with the tools' log excerpts.

The hook checks its own work: it records the value of every tied pin
before the edit and stops the flow if any pin has lost its tie or changed
value. ``make test-share-ties`` runs it on BT8's tree database, where it
keeps all 7,136 pins, and sees it stop on a variant that groups pins of
both values (703 pins changed) and on a missing database.

Runs
----

Every run below is the release top at today's floorplan, taken through
global route on 4 threads. The placement and the tree are the same in
every run (the same database checksums as BT8's), so the runs differ only
from global route on. TR3 ran the hook switched off
(``PRE_GLOBAL_ROUTE_TCL=``) and reproduced BT8's global-route database
exactly, so the flow is repeatable and TR3 is the reference.

Overflow is read twice: after the main global route, right behind the hook,
and after the repair's incremental routes. "Pin edges" sums the overflow of
the gcells within 40 um of the pin row of each of the ten SRAMs, across
the macro's width. The cells are the standard cells at global route,
without fill, and the utilization is of the 1,855,073 um2 of placement
rows.

=====  =========================  =====  ======  ========  ====================  ========  =================
Run    Change against TR3         Ties   Tie     Cells,    Main route: over      Edges     After repair: over
                                         area    area      capacity, pin edges   short     capacity, pin
                                         (um2)   (um2)     (tracks)              (main,    edges (tracks)
                                                                                 after)
=====  =========================  =====  ======  ========  ====================  ========  =================
TR3    none (hook off)            2,653  19,254  64,945    27,800 / 4,367        72, 58    30,476 / 5,082
                                                 992,248
TR5    radius 6 um                1,905  13,826  64,405    27,219 / 4,297        76, 64    30,783 / 4,940
                                                 986,928
TR4    radius 12 um               1,531  11,111  64,132    27,251 / 4,579        68, 79    31,966 / 5,299
                                                 983,895
TR2    radius 30 um               1,255   9,108  64,015    27,248 / 4,521        82, 63    32,263 / 5,389
                                                 983,713
TR1    radius 30 um, no           2,652  19,247  65,254    27,466 / 4,528        57, 67    31,141 / 5,026
       dont_touch                                993,609
=====  =========================  =====  ======  ========  ====================  ========  =================

"Edges short" counts the gcell edges with more wires than free tracks.
TR6 is the committed setting (a53d188) run again from placement, and its
figures are those of TR5.

TR2, TR4 and TR5 lower the whole die's overflow after the main route by
about 2% (549 to 581 tracks), since the short stubs of the removed ties go. Along the SRAM pin edges, however, radii of 12 and 30 um add 154 to
212 tracks (3.5 to 4.8%), where the shared tie wires run beside the
functional data pins. At 6 um each shared wire spans one bit and crosses no
other pin, and the pin edges lose 70 tracks. The setting of 6 um was kept.
It removes 748 ties, 5,428 um2, which is 0.55% of the top's standard cell
area at global route. Radius 30 um would remove 1,398 ties (10,146 um2).

The count of edges short of free tracks moves by up to 21 between runs
that differ only in a few hundred short tie nets (TR1 ended with its ties
unshared and still moved from 58 to 67). The repair's incremental routes
follow its buffers, which differ from run to run, so the figures after
repair show how sensitive the flow is rather than the hook's own share.

The hook's lines in TR6's global-route log, and the census of TR6::

  share_ties: 2653 ties (19254 um2) on 7136 pins
  share_ties: 628 groups within 6 um, at most 8 pins a tie
  share_ties: 1905 ties (13826 um2) on 7136 pins, 748 removed
  report_repair: all 7136 tied pins of build/reports/repair_tr6/repair_post-tree_ties.txt keep their values

The tied pins were counted with ``make report-repair`` in every run. All
7,136 keep their values from placement through the tree to global route:

=================================  =====  =====
Pins                               Value  Count
=================================  =====  =====
register reset (RESET_B)           1      5,289
SRAM BIST inputs                   0      1,284
SRAM bit masks                     1        544
SRAM delay selects                 1         14
register data                      0          2
register data                      1          3
=================================  =====  =====

The cells' area at global route does not fall by exactly the tie area,
because the repair at global route inserts a different number of buffers
in each run (15,171 repair cells of 130,357 um2 in TR3, 15,401 of 131,426
um2 in TR5).

Routing and sign-off of TR6
---------------------------

TR6 was then taken through detailed routing, the routed ECO, fill and the
final views, and sign-off's slack and electrical checks were run on it
(``--only slack,electrical``). It routed with no router violation and no
antenna violation, and every tied pin keeps its value in the final
database.

================================  ==================  ==================
Figure                            BT8                 TR6
================================  ==================  ==================
standard cells, final             66,071              65,497
cell area, final (um2)            1,000,774           996,254
tie cells, final                  2,653 (19,254 um2)  1,905 (13,826 um2)
repair cells, final               15,970 (136,960)    16,202 (138,969)
router violations after the ECO   0                   0
sign-off setup slack (ns)         +0.074              +0.056
sign-off hold slack (ns)          +0.138              +0.137
sign-off electrical               pass                pass
================================  ==================  ==================

The final cell area is 4,520 um2 less, of which the ties give 5,428 um2 and
the repair, which differs from run to run, takes back 908 um2. Setup
slack at sign-off is 18 ps smaller, within what the routed ECO's rounds
move between runs (BT8 needed three rounds, TR6 one).

What was not checked
--------------------

Sign-off ran only its slack and electrical checks on TR6, so its DRC, LVS,
antenna and other checks were not run. The partition was not touched. Its
SRAM pins also have a tie each (621 of its 839 ties in AL6), and an earlier
try at sharing them overflowed its pin channel. The BIST control pins could
share a tie if a glitch there is shown harmless, which would save about 70
more cells.
