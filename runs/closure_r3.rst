Timing closure of release 1.1
=============================

Release 1.1 keeps the bars of 1.0: sign-off and the flow's final views meet
setup and hold at every corner of func and shift, and the flat timing
report and the routed-layout check list no row. This record gives the
misses met on the way and the fix of each, on the layouts of commit
c4dc442 and later (partition AL7, top TA17 and BT9).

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

The flat core skew of BT9 is 0.805 ns at the slow corner against 0.8 ns,
listed as open. The strip's registers arrive between 2.18 and 2.30 ns but
for about 40 SRAM read registers that the ECO's useful skew delays for
setup, up to 2.95 ns, and the partitions' clock pins are aligned to that
latest register in steps of about 0.4 ns. Aligning with larger buffers,
which give smaller steps, moved the rest of the ECO and made it worse:

======  ===================  ===============  ================
Run     Alignment cell       Skew, slow       Setup, final
======  ===================  ===============  ================
BT9     ``sg13g2_buf_2``     0.805 ns         +0.039 ns
TA18    ``sg13g2_buf_4``     0.916 ns         +0.138 ns
TA19    ``sg13g2_buf_8``     0.941 ns         +0.054 ns
======  ===================  ===============  ================

Two more changes were tried on BT9's routed database, from the detailed
route on, and not kept:

======  ===============================================  ===========  =============================
Run     Change                                           Skew, slow   Timing
======  ===============================================  ===========  =============================
TA20    useful skew of the read registers capped at      0.805 ns     final views +0.098 ns setup
        0.65 ns after the strip's earliest register
TA21    TA20, and the last alignment buffer of each      0.805 ns     flat hold -0.012 ns (fast)
        partition resized to the step nearest the
        strip's latest register
======  ===============================================  ===========  =============================

With the cap the strip's latest register stood at 2.83 ns, but the
partitions had already been aligned to the later registers in the ECO's
first session and no later session moves a pin back, so partition 2's read
registers stayed at 2.98 ns. An alignment that can also take a buffer out,
run once the read registers' skew is set, was not tried.
