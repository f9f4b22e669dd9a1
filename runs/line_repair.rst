Line partition repair cells
===========================

The line partition's routed cells filled 62.8% of its placeable area in the
release build (AL6, 386,240 um2 of 615,327 um2), against a target of 62% at
the locked outline of 1,000.8 x 1,099.98 um. This record sorts the cells that
repair added by the nets they serve, and gives the causes found and the
changes kept. Tie cells are left as they are, since shared ties overflowed
the pin channel between the lower SRAMs.

Classes
-------

``make report-line-repair`` runs ``scripts/report_line_repair.tcl`` on the placed
(``3_6_place_repair_timing.odb``) and final (``6_final.odb``) databases.
Repair cells are those named by the repair (``rebuffer``, ``hold``,
``fanout``, ``load_slew``, ``max_cap``, ``wire``, ``input``, ``output``,
``split``). Each one is traced up through repair cells to the net's own
driver, and down to the loads it serves, and falls into the first class
that fits:

====================  ==========================================================
Class                 Cells
====================  ==========================================================
scan                  every load a scan input or scan enable pin
ports                 driven from an input port, or serving an output port
SRAM pins             driven by an SRAM output, or serving an SRAM input
lane crossings, hold  hold cells serving lane-domain flops
other hold            the remaining hold cells
fanout                on a net with more than 8 loads (the cells' limit)
long wires            loads and driver more than 250 um apart
logic paths, setup    the rest
====================  ==========================================================

The nets column counts the drivers whose nets draw cells of that class.

====================  ========  =====  ====  ======  ========  =====  ====  ======
Class                 AL6 nets  cells  hold  um2     LP8 nets  cells  hold  um2
====================  ========  =====  ====  ======  ========  =====  ====  ======
long wires            108       140    0     1,165   136       173    0     1,388
fanout                502       1,504  0     9,821   489       1,501  0     9,616
scan                  69        732    71    6,272   57        659    21    5,434
SRAM pins             178       908    227   9,994   164       879    157   9,497
lane crossings, hold  2         2      2     15      2         2      2     15
other hold            13        13     13    94      11        11     11    80
ports                 273       625    101   5,543   273       550    18    4,935
logic paths, setup    157       166    0     1,100   158       172    0     1,136
**total**             1,302     4,090  414   34,004  1,290     3,947  209   32,100
====================  ========  =====  ====  ======  ========  =====  ====  ======

Both halves are the final databases: AL6 of the release build of 9cc1595,
LP8 of commit 969634e. At placement both hold about 24,800 um2 of repair
cells (24,884 and 24,765), so the gain lies after the clock tree.

Causes and changes
------------------

Hold was repaired three times: after the clock tree, at global routing and
in the routed ECO, and no later step takes a hold cell back. The write data
into the SRAM stack (``u_symbol_buffer.pack``, 64 registers south of the
stack, each driving the three SRAMs, whose pins face north, south into the
channel and south) was padded after the tree against the SRAMs' slow-corner
hold time of about 1.0 ns. Global routing then buffered the same wires for
slew, and the padding stayed. In AL6's final views 217 of the 414 hold cells
had more hold slack than their own delay plus 0.1 ns at both corners. Hold is now
repaired from global routing on (POST_CTS_HOLD = 0), after those slew
buffers.

The routed ECO repairs hold on wires extracted as sign-off extracts them,
with 0.1 ns in hand. In LP5 it found 5 endpoints below 0.05 ns and
inserted 154 ``sg13g2_buf_1``, most of them on paths that sign-off already
passed. Its margin is now 0.05 ns (ECO_HOLD_MARGIN). In LP8 it inserted 9,
and sign-off's worst hold is 0.065 ns (shift mode, fast corner, on
``lane_data`` into ``u_lane_write.sample``, a path that the flow's
functional SDC gives 3 ns of input hold).

Holding the pointer's launch registers at their synchronizers (see the
Gray bus record) changed the placement enough that the clock tree builder,
with leaves of up to eight sinks, drove them with ``sg13g2_buf_16`` and
``buf_8``: 15,891 um2 of tree against AL6's 7,561 um2 (LP1). Leaves of five
sinks gave a tree of ``sg13g2_inv_2`` of 7,953 um2 (LP4). This is clock
area, not repair, but without it the other gains are lost.

The remaining classes were looked at, and left as they are:

- Fanout: the cells' fanout limit of 8 needs a tree on every net with more
  loads. With the placer's own repair only weighed (GPL_KEEP_OVERFLOW = 0,
  LP2), the repair after placement inserted 2,151 buffers for the same
  limits and the placed area rose by 1,150 um2.
- SRAM pins: the 64 write-data nets each reach three SRAMs across about
  1,000 um, and carry 695 cells. Each SRAM has its own address and enable
  registers, but one ``pack`` register per bit serves all three banks.
  Registers per bank would shorten the wires but need hold cells at every
  SRAM pin instead (about 1.0 ns at the slow corner). This is an RTL
  matter and was not changed.
- Scan: 630 cells form the ``scan_en`` tree, up to 18 cells deep, which the
  placer's timing repair built although the path has about 5 ns of slack.
  Sign-off holds ``scan_en`` by case analysis in both modes, so only its
  electrical limits bind. A plain tree of eight loads a cell would need
  about 410 cells. Kept from the placer's repair behind one port buffer
  (LP10), the net was buffered by the repair after placement instead: the
  scan class fell from 3,816 to 3,553 um2 at placement, but the placed
  area rose from 369,283 to 369,428 um2, so the change was not kept.
- Setup margins: repair after the tree and at global routing with 0.05 ns
  in place of 0.15 ns (LP3, LP6) gave the same area within the repair's
  own spread (the remapped logic alone came to 2,397 um2 in AL6 and
  3,384 um2 in LP8).
- Ports and lane paths: the input ports' hold against the mean clock
  arrival is real, and the lane domain draws 2 hold cells.

Runs
----

=====  ================================================  ==========  ==========  ===========
Run    Change                                            Stage       Cells um2   Result
=====  ================================================  ==========  ==========  ===========
AL6    release build of 9cc1595                          routed      386,219     62.8%
LP1    pointer's launch registers held                   global rt.  393,514     tree 15,891
LP2    LP1, placer's repair only weighed                 placement   370,432     +1,150
LP3    LP1, setup margin 0.05 ns after the tree          global rt.  392,669     not kept
LP4    LP1, tree leaves of five sinks                    global rt.  384,909     kept
LP5    LP4, hold from global routing on                  routed      385,654     62.7%
LP6    LP5, setup margin 0.05 ns after the tree          global rt.  384,275     not kept
LP7    LP5, level crossings held too                     global rt.  failed      congestion
LP8    LP5, ECO hold margin 0.05 ns                      routed      384,678     62.5%
LP9    LP8, no repair at global routing                  routed      stopped     router
LP10   LP8, scan enable kept from the placer's repair    placement   369,428     not kept
=====  ================================================  ==========  ==========  ===========

Cell areas are standard cells without fill, taps and antenna diodes, from
the database. For the release, ``make report-utilization`` reads 386,240
um2 in AL6 and 384,700 um2 (62.5%) in LP8. LP9 left hold (-0.595 ns),
setup (-0.012 ns), 47 slews and 36 capacitances to the ECO, which rerouted
1,001 nets and still had 366 router violations after three calls, so it was
stopped.

LP8 on sign-off 1.6d (``signoff run signoff/drx_line.toml --only
timing,electrical``):

=============================  ========  =========
Figure                         AL6       LP8
=============================  ========  =========
Setup slack (slow, func)       0.217 ns  0.237 ns
Hold slack (worst mode)        0.055 ns  0.065 ns
Electrical                     pass      pass
Routed-layout check            not run   pass
Utilization                    62.8%     62.5%
=============================  ========  =========

Scan enable tree by location
----------------------------

The ``scan_en`` input reaches 2,770 scan enable pins (``SCE`` of
``sg13g2_sdfrbpq_1`` and ``_2``). Sign-off holds it by case analysis in both
modes, so only its slew, capacitance and the fanout limit of 8 bind it. The
flow's constraints leave it free, and so the timing-driven placer built a tree
on it and every repair after that built it again. In LS1, the baseline on
commit f84fd76, ``make report-scan-tree`` read these trees:

========================  =====  ======  =====
Stage                     cells  um2     depth
========================  =====  ======  =====
global placement          557    4,139   22
repair after placement    596    4,438   22
placement timing repair   513    3,689   14
clock tree                596    4,697   16
global route              599    4,890   18
========================  =====  ======  =====

The hook ``flow/scripts/scan_enable_tree.tcl`` runs as ``PRE_RESIZE_TCL``,
where the loads have their places and before the repair that would build
the tree again. It takes out the placer's tree, splits the loads into groups
of at most eight by cutting across the longer side of each set, and puts an
``sg13g2_buf_1`` at each group's centroid. The buffers are grouped in turn,
and the last six are driven by one buffer beside the port. Each level is
then upsized, leaves first, until the worst slew on each of its nets is
0.8 ns or less at the placement estimate (the cells' limit is 2.507 ns). Two
nets stayed at 0.87 and 0.91 ns with ``sg13g2_buf_16``, because their wires
are long. The tree's cells and nets are then marked dont-touch, so that no
later repair rebuilds them. The final views and sign-off must then show
that their limits still hold.

With the tree alone (LS2, commit 3e3a339), the tree came to 398 cells and
3,010 um2 in four levels, and the repair cells fell from 32,100 to
25,585 um2. The routed cell area rose, though, from 384,700 to 390,735 um2,
because the clock tree builder drove its leaves with ``sg13g2_buf_8`` (370)
and ``buf_16`` (94) in place of ``sg13g2_inv_2``. The builder was run alone
on LS2's placed database to find the cause. Holding ``scan_en`` by case
analysis or clearing the dont-touch marks gave the same leaves, and
``-no_timing`` gave ``buf_2`` leaves, so the choice comes from the builder's
own view of the data paths, not from the scan enable tree. With the leaf
cell named (``CTS_LEAF_CELL = sg13g2_inv_2``, passed as
``-sink_clustering_buffer``), the builder made a tree of 6,476 um2 on the
same placement, against 7,953 um2 on the release build's placement (AL9),
which LS1 reproduced. LS3 (commit 9c96c49) is LS2 with
that setting.

====================================  ==========  ==========  ==========
Figure                                LS1         LS2         LS3
====================================  ==========  ==========  ==========
Scan enable tree, routed              599 cells   398 cells   398 cells
Scan enable tree area                 4,890 um2   3,010 um2   3,010 um2
Scan enable tree depth                18          4           4
Clock tree cells, routed              8,002 um2   17,721 um2  6,476 um2
Repair cells (census total)           32,100 um2  25,585 um2  25,547 um2
Routed cell area                      384,700     390,735     379,433
Utilization (target 62%)              62.5%       63.5%       61.7%
Setup, slow / fast (final views)      0.191 ns    0.098 ns    0.206 ns
                                      3.122 ns    2.886 ns    2.672 ns
Hold, slow / fast (final views)       0.198 ns    0.203 ns    0.228 ns
                                      0.052 ns    0.063 ns    0.066 ns
Router violations                     0           0           0
ECO, slews and capacitances left      0 and 0     2 and 1     0 and 0
====================================  ==========  ==========  ==========

Cell areas are standard cells without fill, taps and antenna diodes, as
``make report-utilization`` reads them. The final views time the flow's own
constraints with ``scan_en`` free, so the shift paths through the new tree
are included. LS2's ECO ended its third round with two slews and one
capacitance over the limits, and it was not taken further.

LS3 on sign-off 1.6d (``signoff run signoff/drx_line.toml --only
timing,electrical``) passed all eight groups, with a setup slack of
0.271 ns and a hold slack of 0.062 ns. The report reads::

    PASS  electrical   19 of 19 items passed, 62 s
    PASS  slack        36 of 36 items passed, 62 s
    PASS  clocks       16 of 16 items passed, 99 s
    figures: period_ns=8 setup_slack_ns=0.27145 hold_slack_ns=0.062379

``make check-route-line`` passed on LS3 as well, and the scan shift check
(``tests/scan/run.sh line``) shifted a pattern through all nine chains of
LS3's placed netlist. The rest of sign-off
(equivalence, DRC, LVS, crossings), the partition's abstract and the top
over the new partition were not run. The core clock's
skew grew from 100 ps to 149 ps (latency 0.99 to 1.14 ns, against 1.09 to
1.19 ns), which is within the level's limit of 0.25 ns but should be read
again at the top. ``core_rst_n`` was left as it was.

SRAM clocks ahead of the tree
-----------------------------

The symbol buffer's SRAMs need 0.85 to 1.16 ns of hold on their data
inputs at the slow corner, depending on the slews (``hold_rising`` of
``A_DIN`` in the kit's Liberty, 0.896 ns on bank 2's ``A_DIN[46]`` after
the tree), and were clocked within 0.04 ns of the partition's earliest
register. The write
data leaves ``u_symbol_buffer.pack`` beside the lowest SRAM (bank 2), so
that SRAM's inputs missed hold by up to 0.7 ns after the tree, and 149 of
the 157 hold cells at SRAM inputs served it. The hold repair at global
routing opened on:

.. code-block:: text

   0 |  0 |  0 |  0 | +0.0% | -0.611 | -25.344 | u_symbol_buffer.g_bank\[2\].u_sram.u_macro/A_DIN[46]

The SRAM clock pins may lie up to 0.3 ns before the earliest register, and
the SRAM inputs have about 1.7 ns of setup slack or more, so the clock tree hook
now clocks each SRAM whose inputs need hold from a tree net higher up
(USEFUL_SKEW_HOLD_MACROS). The hook measures the hold need on the SRAM's
inputs and climbs from its leaf through buffers and pairs of inverters to
the lowest net of the same polarity whose arrival covers the need. It stops
short of a net that would clock the SRAM more than 0.25 ns before the
earliest register (the 0.3 ns window less 0.05 ns for the drift to the
final views). Where the last net within that window falls short of the
need, the net above it is tried through an ``sg13g2_buf_1``, ``buf_2`` or
``buf_4``, and the earliest arrival inside the window is kept. In LM2 every
SRAM took the net three levels up through an ``sg13g2_buf_1``:

.. code-block:: text

   useful_skew: u_symbol_buffer.g_bank[2].u_sram.u_macro, hold need 0.717 ns, setup room 6.282 ns, clock at 1.152 ns, earliest register at 1.160 ns
   useful_skew: u_symbol_buffer.g_bank[2].u_sram.u_macro clocked from clknet_3_1_0_core_clk, 3 levels up and one sg13g2_buf_1, now at 0.930 ns, 0.222 ns earlier

The repair at global routing then opened at -0.385 ns and -13.0 ns of hold
TNS. Bank 2 still draws 127 hold cells, because the window allows only a
third of its need. The read registers gained setup as well, and the slew
buffers and rebuffers on the SRAM nets fell with the hold cells.

LM1 is the branch's own build of commit f84fd76, whose figures equal the
release's (AL9). LM2 is commit 52444d7, rebuilt from the clock tree on the
same placement. Arrivals are at the SRAM clock pins in the final views,
against the partition's earliest core register.

=====================================  ===================  ===================
Figure                                 LM1                  LM2
=====================================  ===================  ===================
Hold cells at SRAM inputs              157 (2,161 um2)      129 (1,537 um2)
SRAM pins class, census                879 cells, 9,497     808 cells, 8,363
Routed cells (um2)                     384,700              382,318
Utilization (target 62%)               62.5%                62.1%
Setup, final views (slow / fast)       0.191 / 3.122 ns     0.304 / 3.241 ns
Hold, final views (slow / fast)        0.198 / 0.052 ns     0.201 / 0.055 ns
SRAM clock arrivals, slow              1.012 to 1.071 ns    0.795 to 0.889 ns
Core register arrivals, slow           1.052 to 1.315 ns    1.016 to 1.350 ns
SRAM clocks ahead, slow                -0.019 to 0.041 ns   0.127 to 0.221 ns
SRAM clocks ahead, fast                -0.026 to 0.017 ns   0.050 to 0.099 ns
Router violations                      0                    0
=====================================  ===================  ===================

The routed cells fell by 2,382 um2. Of that, 1,134 um2 is in the SRAM pins
class (624 um2 of hold cells). The other classes moved by the repair's own
spread (fanout -510, scan -490, long wires -276, ports +222 um2), so only
the SRAM class can be credited to the change. Sign-off's timing and
electrical groups pass on LM2 (``signoff run signoff/drx_line.toml --only
timing,electrical``), with a setup slack of 0.225 ns (func, slow) and a hold
slack of 0.064 ns (shift, fast), against 0.237 and 0.065 ns on LP8. Its clocks
group passes (16 items), and the mean core clock arrival at the slow corner
is 1.082 ns.

The partition is still 815 um2 over its 62% (381,503 um2). Not checked on
LM2 were the rest of sign-off (equivalence, DRC, LVS, crossings), the
partition's abstract and the top over it. The top's flat window for SRAM
clocks is measured against the flat core tree, and the new partition's
clock latency and port timing must be checked there before it is released.

The top over the new partitions
-------------------------------

Both changes alter the partition's timing views, not its pins, so the top
was built again over each, from placement on, with the release flow of the
top (commit 81fa5f7 with the two branches merged, four threads):

====  ===============================  ==========================================
Run   Partition                        Top
====  ===============================  ==========================================
V1    LS3 (scan enable tree and the    global route failed (GRT-0116): 2,773
      tree's leaf cell), 61.7%         gcell edges short after its last pass,
                                       against 684 in the release build (BT11)
V2    LS3 and LM2 (SRAMs clocked       routed, final views -0.118 ns setup at
      early)                           the slow corner (FFT bank 0 read data
                                       into ``a_rdata[18]``), hold +0.059 ns;
                                       the strip's registers span 0.828 ns
====  ===============================  ==========================================

The top's placement is timing driven, so the new views moved it, and the
strip, five rows lower than in release 1.0, has little routing margin left:
the release build itself goes into its last global-route pass with 684
edges short. In V2 the strip's tree also came out 0.16 ns earlier at its
first register (2.014 against 2.171 ns), and the routed ECO put 307 delay
cells ahead of SRAM read registers in its first round. Neither top is fit
for release, so both changes stay in the flow behind settings that are off
(``LINE_SCAN_TREE`` and ``LINE_SRAM_EARLY`` in the partition's settings),
and release 1.1 keeps the partition of AL9 at 62.5%. Run V3, with both
settings off, rebuilt both levels from placement and wrote netlists and a
top DEF identical to those of AL9 and BT11 (final views of the top +0.166
and +0.346 ns slow, +2.060 and +0.132 ns fast).

V1 was built again on commit cdd7372 with ``LINE_SCAN_TREE = 1`` and four
threads. The partition came out as LS3 to the cell (379,433 um2, 61.7%).
The first top of that build, V4, was started with ``make grt-top`` in an
empty build folder, and make synthesized the top before the partition's
timing view existed, because the view was a prerequisite of the top's
synthesis only where the file was already there. That netlist (49,502
cells) passed global route with 13 gcell edges short. Run again from the
same build, make synthesized the top against the view, as ``make signoff``
and the checks do (V5, 48,877 cells), and global route failed as in V1:

.. code-block:: text

   [WARNING GRT-1285] 1851 nets must cross the edge of the area from (0.0, 14.4) to (1274.4, 1684.8) um, but at these settings the router counts 1550 tracks across it, so the route can't finish.

The crowded edge is the west third's boundary of the strip arrangement
record, where the first partition's buses and the west bank pair meet. V4
passed only because its netlist differed, so it is not a route to release.
The view is now an unconditional prerequisite of the top's synthesis, so
that every target builds the same top netlist. By make's order of
prerequisites, ``make signoff`` and the checks already built the partition's
view before the top's synthesis, so the release builds read it too. V3,
whose top was synthesized with the view in place, wrote the release's
netlists.

Open
----

Release 1.1 keeps the partition 0.5 point over its target (384,700 um2,
AL9). The scan enable tree by location with the tree's leaf cell brings it
to 61.7% (LS3), and the SRAMs clocked early save another 1,100 um2 of SRAM
pin repair on their own (LM2), but the top has not routed over either
partition with margin (V1, V2). The top's routing margin on the lower strip
therefore comes first. The write data shared by the three SRAMs still needs
an RTL change. On LS3 and LM2 only sign-off's timing and electrical groups and
the routed-layout check were run, and on LS3 the scan shift check too. The
rest of sign-off (equivalence, DRC, LVS, crossings) was not run on them.

Release 1.2
-----------

The top strip was raised four rows (runs H4C and H4CS of the arrangement
record), and its global route then ended with no gcell edge short over
both AL9 and LS3. The scan enable tree by location is therefore on in the
release (``LINE_SCAN_TREE`` defaults to 1). The release build of commit
40d9ce8 (AL12) came out as LS3 to the cell: 379,433 um2 routed, 61.7% of
the placeable area against 62%. It ran the whole sign-off (equivalence,
DRC, LVS, crossings, lock and record among them): SIGNOFF PASS, 30 checks,
setup +0.271 ns and hold +0.062 ns. Read again at the top (BT14, flat
across both levels), the core clock's insertion and skew are 2.576 and
0.591 ns at the slow corner and 1.294 and 0.409 ns at the fast one,
against 5.1 and 0.8 ns.

The SRAMs clocked early (LM2) were not taken: the partition meets its
target without them, and the top over them was not run on the new strip.
The write data shared by the three SRAMs still draws its repair cells, and
stays an RTL matter.
