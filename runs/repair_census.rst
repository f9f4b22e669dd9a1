Repair and tie cells of the top
===============================

The top ``drx_top`` of release 1.0 (commit 9cc1595, run BT8) holds 15,970
repair cells of 136,960 um2 in its final database, 2,076 clock tree cells
and 2,653 tie cells. This record sorts them by the cause that the flow's
repair reports by name and by the net that drew them, stage by stage, so
that you can see where the top's cell area beyond synthesis goes.

How the census is taken
-----------------------

``make report-repair`` reads each stage's database of a top run and writes
one table per stage into ``$(REPORTS)/repair``. You give it another run
with ``REPAIR_RESULTS`` and ``REPAIR_OUT``, as for BT8, whose build folder
stands for ``RELEASE_BUILD``::

  make report-repair REPAIR_RESULTS=RELEASE_BUILD/drx_top/orfs/results/ihp-sg13g2/drx_top/base \
    REPAIR_OUT=build/reports/repair_bt8

A cell counts as added by the flow by its instance name, as the resizer and
the project's hooks name them:

=================  ===========================================================
Kind               Names
=================  ===========================================================
timing             ``rebuffer``, ``split``, ``clone`` and ``remap`` (logic that
                   the timing repair rebuilds)
electrical         ``fanout``, ``load_slew``, ``max_cap``, ``max_length``,
                   ``wire``
hold               ``hold`` (buffers and delay cells)
port               ``input`` and ``output``
ECO split          ``eco_split_``
clock tree         ``clkbuf``, ``clkload``, ``delaybuf``, ``clk_align_``,
                   ``eco_skew_``, ``useful_skew_``
tie                every ``sg13g2_tiehi`` and ``sg13g2_tielo``
=================  ===========================================================

Each stage writes the list of its flow cells, and a later stage charges a
cell to the first stage whose list holds it. A cell that a later repair
resized keeps its stage, and one that it removed is no longer counted.

A repair cell is charged to the net the design had before repair: the
census walks up through repair buffers and inverters to the first driver
that is not one, and down to the sinks behind them. Rebuilt logic
(``remap``) is charged to the net it drives. The net's class is the first
that fits, in this order:

=============  ===============================================================
Class          Net
=============  ===============================================================
scan           ``scan_in*`` or ``scan_en*``, or sinks that are all scan pins
               (SCD, SCE); a buffer whose own sinks are all scan pins is also
               scan
partition      a pin of a ``u_line*`` partition
SRAM           a pin of an ``RM_IHPSG13_*`` macro
port           a port of the top
fanout         more than 8 sinks, the cells' Liberty fanout limit
long wire      a sink more than 200 um from the driver (Manhattan)
other          the rest, mostly hold cells on short register-to-register
               paths
=============  ===============================================================

Each database's own census
--------------------------

Counts are cells and um2 of the flow cells that each stage's database
holds.

====================  =================  =================  =================  =================
Kind                          Placement     After the tree       Global route              Final
====================  =================  =================  =================  =================
timing repair           10,699 / 80,001    11,708 / 90,000    12,124 / 98,373    12,124 / 98,712
electrical repair           794 / 6,770        647 / 5,677     1,209 / 10,908     1,300 / 11,752
hold repair                 318 / 4,106        648 / 8,773     1,287 / 16,520     1,995 / 21,591
port buffers                565 / 4,414        551 / 4,289        551 / 4,556        551 / 4,904
all repair              12,376 / 95,290   13,554 / 108,739   15,171 / 130,357   15,970 / 136,960
clock tree                        0 / 0     2,030 / 29,288     2,030 / 29,288     2,076 / 29,633
tie cells                2,653 / 19,254     2,653 / 19,254     2,653 / 19,254     2,653 / 19,254
antenna cells                     0 / 0              0 / 0           61 / 332        342 / 1,862
====================  =================  =================  =================  =================

The placement column agrees with the area table of the release build (timing
repair 80,001 um2 in 10,699 cells, tie cells 19,254 um2 in 2,653). The
routed ECO split no net in BT8, and it adds 91 electrical and 708 hold cells.

Where the final cells came from
-------------------------------

The final database's repair cells, by the stage that put them in (cells,
um2 and nets; a net that drew cells at several stages counts in each):

==========  ======================  ===================  ==================  =================  ======================
Class                    Placement       After the tree        Global route         Routed ECO                     All
==========  ======================  ===================  ==================  =================  ======================
long wire   1,442 / 13,051 / 1,063    147 / 1,651 / 120       89 / 933 / 88      33 / 265 / 33  1,711 / 15,900 / 1,234
fanout      4,358 / 31,870 / 1,122  1,045 / 8,248 / 415   261 / 2,310 / 181         2 / 38 / 2  5,666 / 42,466 / 1,186
partition        573 / 5,129 / 507         14 / 288 / 7       86 / 846 / 71      23 / 171 / 23       696 / 6,434 / 569
scan           1,241 / 9,440 / 147    375 / 2,887 / 112   294 / 3,117 / 191  259 / 1,880 / 219    2,169 / 17,324 / 555
SRAM           1,165 / 9,756 / 570    667 / 8,466 / 401   133 / 1,477 / 112      94 / 717 / 78    2,059 / 20,416 / 694
port             611 / 5,200 / 475    166 / 2,560 / 155       55 / 414 / 54  208 / 1,562 / 154     1,040 / 9,736 / 475
other            508 / 3,767 / 483  1,001 / 9,179 / 994  940 / 10,418 / 843  180 / 1,321 / 135  2,629 / 24,685 / 2,413
==========  ======================  ===================  ==================  =================  ======================

Fanout draws the most area (31%), then the hold cells on short paths that
make up most of "other" (18%), SRAM pins (15%), scan (13%) and long wires
(12%). Placement repair put in three fifths of the final repair area. After
placement, nearly all new cells are hold cells: 648 after the tree, 639 at
global route and 708 in the routed ECO.

The nets with the most repair area in the final database:

==============================================  =====  ======  =========  =====  ==========  ==================================
Net                                             Cells  um2     Class      Loads  Reach (um)  Driver
==============================================  =====  ======  =========  =====  ==========  ==================================
``scan_en``                                     1,393  10,282  scan       7,125  2,837       port ``scan_en``
``_005423_`` (core reset after the test mux)      392   4,003  fanout     1,779  2,808       ``_047949_/X`` (mux2_2)
``_003940_`` (register port reset)                 31     590  fanout        41  1,466       ``_046466_/X`` (mux2_2)
``test_mode``                                      17     445  partition     11  2,744       port ``test_mode``
``u_tone.u_bits.u_sram.read_q``                    69     441  fanout       129    436       its register's Q
``_026276_``                                       43     318  fanout       256    484       ``remap24863/Y`` (nand2b_1)
``u_fft.shift[1]``                                 41     305  fanout       234    788       its register's Q
``_008105_``                                       39     274  fanout       248    155       ``_050631_/Y`` (inv_2)
``_036513_``                                       30     252  fanout       148    370       ``_079039_/X`` (and2_2)
``core_rst_n``                                     22     247  port          13  1,749       port ``core_rst_n``
``_011254_``                                       16     234  fanout        69    693       ``_053780_/Y`` (inv_4)
``_009452_``                                       15     229  fanout        54    452       ``_051978_/Y`` (inv_16)
``_026335_``                                       31     223  fanout       195    430       ``remap24915/X`` (or2_2)
``u_tone.u_taps.g_memory[0].u_sram.read_q``        35     212  fanout       129    638       its register's Q
``_037353_``                                       32     189  fanout        63    657       ``_079879_/Y`` (inv_1)
``_031869_``                                       26     187  fanout       179    123       ``_074395_/Y`` (inv_2)
``_033783_``                                       22     183  fanout       130  1,042       ``_076309_/X`` (and2_1)
``_008229_``                                       21     181  fanout       132  1,075       ``_050755_/Y`` (inv_2)
``_002039_``                                       26     171  fanout       140    974       ``_044565_/Y`` (nand2_1)
``_024201_``                                       23     171  fanout       129    293       ``_066727_/Y`` (nand2_1)
==============================================  =====  ======  =========  =====  ==========  ==================================

The scan enable's buffer tree alone is 7.5% of the repair area, and the
core reset after its test-mode bypass (``core_reset_q`` or ``core_rst_n``,
selected by ``test_mode``) another 2.9%. Both are slow static nets whose
trees are built for slew and fanout, not for timing. Beyond these the area
is spread thinly: the twentieth net holds 171 um2.

Tie cells
---------

Every tied pin of BT8, with the tie cells that drive it (the same at every
stage from placement on):

===========================================  =======  =====  =========
Pins                                         Value    Pins   Tie cells
===========================================  =======  =====  =========
register reset (RESET_B of registers that    1        5,289  809
have no reset in the RTL)
SRAM BIST inputs (``*_BIST_*``)              0        1,284  1,284
SRAM bit masks (``A_BM``, ``B_BM``)          1          544  544
SRAM delay selects (``A_DLY``, ``B_DLY``)    1           14  14
register data (constant D)                   1            3  (3 of the 809)
register data (constant D)                   0            2  2
===========================================  =======  =====  =========

Floorplan gives each of the 7,136 pins and 13 placeholder scan outputs
(``scan_out[36]`` to ``[48]``, driven once the chains are stitched) its
own tie, 7,149 in all. Repair at placement already merges the register
reset ties that stand close, 5,850 into 809 (6.5 pins a tie). Of these,
604 drive 8 pins, the Liberty fanout limit, and their nets span a median
of 64 um (half-perimeter, at most 155 um). Every SRAM pin keeps a tie of
its own. The ties are thus not one per pin: 2,653 cells drive 7,136 pins,
and the SRAM pins hold 1,842 of the cells (13,369 um2). The record "Tie
sharing at the top" covers sharing those.

Checks
------

The census fails (exit 2) on a missing or unreadable database, a missing
cell or tie list of an earlier stage, and a pin tied at the stage before
that is no longer tied or tied to the other value. On BT8 all 7,136 tied
pins keep their values from placement to the final database.
``make test-report-repair`` runs the release top and five bad inputs from
``tests/cases/report_repair`` (missing, empty and non-database files, a
missing tie list, and a tie list with one value flipped), and sees each
bad input fail with its reason.

The classes are heuristic. A net is charged to the first class that fits,
so a long partition bus counts as partition, and a net that fans out to
one SRAM pin and 20 registers counts as SRAM. The 200 um long-wire
threshold is a choice, not a limit of the kit. Clock tree cells that the
routed ECO adds under other names than those above would be missed.

Release 1.1 (BT9) against 1.0 (BT8)
-----------------------------------

``make report-repair`` on the databases of BT9 (commit e7052f8), the top of
release 1.1, gives these totals of the final database beside BT8's (cells /
um2):

==================  =================  =================
Class               BT8                BT9
==================  =================  =================
long wire           1,711 / 15,900     1,858 / 17,391
fanout              5,666 / 42,466     5,614 / 41,054
partition           696 / 6,434        928 / 8,254
scan                2,169 / 17,324     2,331 / 19,737
SRAM                2,059 / 20,416     2,294 / 22,497
port                1,040 / 9,736      1,259 / 13,492
other               2,629 / 24,685     2,947 / 28,433
all repair          15,970 / 136,960   17,231 / 150,858
tie cells           2,653 / 19,254     1,866 / 13,543
clock tree          2,076 / 29,633     1,651 / 22,404
==================  =================  =================

The shared ties and a smaller clock tree take 12,940 um2 off, and the repair
adds 13,898 um2 on the lower strip: the strip is 18.9 um lower and its cells
stand closer, so more of its wires run round the crowded middle. Most of the
growth is hold cells: 2,791 cells and 31,380 um2 in the final database
against 1,995 and 21,591 in BT8, of which BT9's global route added 1,557. The routed ECO's
45 split buffers (642 um2) are the slow stages of failing setup paths that
detailed routing drew round the crowd (runs/flow.csv, TA17). The scan
enable's tree (1,350 cells, 9,749 um2) and the core reset after its test
bypass (340 cells, 3,685 um2) stay the largest single nets; neither was
changed, since the cells' fanout limit of 8 sets their size.
