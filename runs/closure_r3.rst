Timing closure of release 1.1
=============================

Release 1.1 keeps the bars of 1.0: sign-off and the flow's final views meet
setup and hold at every corner of func and shift, and the flat timing
report and the routed-layout check list no row. This record gives the
misses met on the way and the fix of each, on the layouts of commit
c4dc442 and later (partition AL7, top TA17, BT9 and SK1).

Scan chain ends
---------------

In 1.0 the flat setup margin was +0.016 ns at ``scan_out[46]``, whose chain
ended at a flop placed far from its pin. The top's chains now end at the
flop nearest their output pin (``SCAN_TAIL_AT_PIN``,
``flow/scripts/scan_stitch.tcl``), which the chain takes as its last, so
the port's path is a few micrometres long. No ``scan_out`` port is among
the flat report's worst paths of BT9; its worst output setup at sign-off
is +0.456 ns (``scan_out[1]``, from partition 0).

Long routed wires on setup paths
--------------------------------

Over the new partition the routed top came out of detailed routing at
-1.434 ns on sign-off's wire model (848 failing ends), against -1.152 ns on
1.0's partition (TA16). Three rounds of the routed ECO left -0.235 ns and
-5.842 ns of total slack. The worst path ran through an ``sg13g2_xor2_1``
that drove 0.150 pF over 330 um of wire routed round the crowd below the
FFT row's west gap, 1.615 ns for that stage alone, and the setup repair only
resized round it:

::

   2    0.150    1.930    1.615    7.984 ^ _060344_/X (sg13g2_xor2_1)
   1    0.008    0.114    0.511    8.495 ^ remap30284/X (sg13g2_and2_1)

The ECO now takes the drivers on the 100 worst failing paths whose own
stage is over 0.8 ns and whose routed wire is over 150 um, and splits that
wire at its middle with the long-wire splitter (``eco_split_slow_stages``
in ``flow/scripts/eco_split.tcl``). In TA17 it put 45 buffers on 49 such
stages in the first round, and the second round's extraction met setup:

==========================  ===========  ===========
Figure                      Without      With (TA17)
==========================  ===========  ===========
Setup after round 1         -0.229 ns    -0.201 ns
Setup after the last round  -0.235 ns    +0.032 ns
Final views, slow setup     -0.235 ns    +0.039 ns
Final views, fast hold      +0.132 ns    +0.132 ns
Sign-off setup / hold       not run      +0.013 / +0.132 ns (BT9)
==========================  ===========  ===========

The top's sign-off margin is therefore thin: +0.013 ns at
``u_line0/cfg_rdata[0]`` into the register decoder's read data.

Flat core skew
--------------

BT9's flat core skew was 0.805 ns at the slow corner against 0.8 ns. A dump
of every register's clock arrival in BT10's flat views (the release build of
2bf7d8d, same layout) shows the cause:

====================================  ========  ============  ============
Registers, slow corner                Count     Earliest      Latest
====================================  ========  ============  ============
Strip, read data (``*rdata*``)        736       2.210 ns      2.863 ns
Strip, the rest                       5,884     2.177 ns      2.432 ns
Partitions, read data (``*rdata*``)   1,408     2.656 ns      2.981 ns
Partitions, the rest                  8,652     2.662 ns      2.873 ns
====================================  ========  ============  ============

The routed ECO aligned each partition's latest register, its clock pin's
arrival plus the longest clock tree path of its slow view, with the strip's
latest register. After the first round that latest register is an SRAM read
register that the ECO's useful skew delays on purpose, so the alignment
added five or six ``sg13g2_buf_2`` per partition (about 0.1 ns each), and
every partition register came after the strip's bulk. The skew was set by
the strip's earliest register and a partition's read register, not by the
size of the alignment's step, as this record said before.

The alignment now reads the shortest clock tree path of the partition's
view as well, and adds buffers only while the room between the partition's
latest register and the strip's latest exceeds the room between the strip's
earliest register and the partition's earliest by more than one step. The
partition's window, about 0.33 ns wide, so stands in the middle of the
strip's. The ECO's useful skew also keeps each delayed clock within 0.7 ns
of the strip's earliest register (``ECO_SKEW_WINDOW``). Run SK1 repeats
BT10's top from its floorplan with these two changes, over the same
partition (AL8):

================================  ====================  ====================
Figure                            BT10                  SK1
================================  ====================  ====================
Alignment buffers                 22                    16
Flat core skew, slow              0.805 ns              0.750 ns
Flat core insertion, slow         2.981 ns              2.921 ns
Flat core skew, fast              0.362 ns              0.338 ns
Flat core insertion, fast         1.341 ns              1.315 ns
Flow's final views, slow          +0.039 / +0.341 ns    +0.166 / +0.346 ns
Flow's final views, fast          +2.030 / +0.132 ns    +2.060 / +0.132 ns
Flat setup (func, slow)           +0.040 ns             +0.131 ns
Flat hold (func, fast)            +0.053 ns             +0.020 ns
================================  ====================  ====================

The latest register is now the strip's own
(``u_fft.u_banks.g_bank[1].u_bank.a_rdata[14]``, 2.921 ns): the useful skew's limit is checked against the arrival before
the round's extraction, and the inserted cells' wires add about 0.05 ns.
Moving the partitions 0.25 to 0.3 ns earlier gave the paths out of them
that time, and the sign-off's worst path of BT10 (``u_line0/cfg_rdata[0]``
into the register decoder, +0.013 ns) is no longer the worst. Paths into the
partitions had at least +0.905 ns of setup at sign-off in BT10. The
release build of 81fa5f7 (BT11, from a clean checkout) gave SK1's figures,
with sign-off setup +0.154 ns and hold +0.132 ns.

The flat hold margin fell at the pass-through's outputs (``pt_out[84]``,
+0.020 ns at the fast corner): the port's budget counts from the register
nearest the mean arrival, which in the flat view is a partition register
(``u_line1/u_regs.kp[4]``, 1.109 ns), while the top's own views, in which
the ECO repairs hold, count from the strip's registers and give +0.132 ns.
The flow does not see the flat budget, so this margin is not repaired.

Three earlier tries on BT9's layout, not kept:

======  ===============================================  ===========  =============================
Run     Change                                           Skew, slow   Timing
======  ===============================================  ===========  =============================
TA18    alignment with ``sg13g2_buf_4``                  0.916 ns     final views +0.138 ns setup
TA19    alignment with ``sg13g2_buf_8``                  0.941 ns     final views +0.054 ns setup
TA20    useful skew of the read registers capped at      0.805 ns     final views +0.098 ns setup
        0.65 ns after the strip's earliest register
TA21    TA20, and the last alignment buffer of each      0.805 ns     flat hold -0.012 ns (fast)
        partition resized to the step nearest the
        strip's latest register
======  ===============================================  ===========  =============================

Each of them kept the alignment against the strip's latest register, so
the partitions stayed above the strip's bulk.
