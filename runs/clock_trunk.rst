Core clock trunk
================

The top's core clock enters at the ``core_clk`` pin in the middle of the
north edge. It clocks four partitions along the south edge, 14 SRAM clock
pins in two rows, 4,656 registers of the strip directly and 2,370 more
behind three clock gates. Each partition brings its own tree, which its slow
timing view gives as a clock tree path of 0.85 to 1.69 ns at the pin. The
release flow builds one stock tree over all of these loads and then aligns
the partitions' clock pins in the routed ECO (run BT8).

``flow/scripts/clock_trunk.tcl`` builds a designed trunk in its place ahead
of the flow's tree step. The tree builder then builds only below the
trunk's taps, and the trunk's branches are balanced after it. The trunk is
a stage of the flow that a setting turns on. The release flow does not use
it.

Using the trunk
---------------

Run the top with ``CLOCK_TRUNK=1`` on the make command line, from the tree
step on or from the start::

  make route-top final-top CLOCK_TRUNK=1 FROM=4

The setting makes the script the flow's ``PRE_CTS_TCL`` hook and turns off
the routed ECO's alignment of the partitions' clock pins
(``ECO_BLOCK_CLOCK_CELL`` is left empty). The balance runs in
``flow/scripts/post_cts.tcl`` whenever the script has built a trunk in the
same session. Its other settings stand in a block of their own at the end
of the top's ``config.mk``:

===========================  =================  ===========================================
Setting                      Value              Use
===========================  =================  ===========================================
``CLOCK_TRUNK``              0                  1 builds the trunk
``CLOCK_TRUNK_PORT``         ``core_clk``       Port of the clock that gets the trunk
``CLOCK_TRUNK_CELL``         ``sg13g2_buf_16``  Root, pair and middle drivers
``CLOCK_TRUNK_DRIVER_CELL``  ``sg13g2_buf_8``   Partition, row and clock gate drivers
``CLOCK_TRUNK_DELAY_CELL``   ``sg13g2_buf_4``   Delay cells of the balance
``CLOCK_TRUNK_DELAY_LIMIT``  16                 Most delay cells on one branch
``CLOCK_TRUNK_COLUMNS``      1                  Row drivers on each side of the middle line
``CLOCK_TRUNK_LAYERS``       Metal4-Metal5      Layers of the trunk's nets
===========================  =================  ===========================================

How the trunk is built
----------------------

The script finds the clock's loads on the port's net and sorts them by
query. A block whose timing view has a clock tree path on that pin is a
partition, any other block is an SRAM, a register clock pin is a register,
and any other load is a clock gate. It splits the SRAMs into a north and a
south row at the widest gap between their clock pins, and the middle line
lies halfway between the two rows' clock pins. Every position below is
taken from these objects, so the trunk follows the macros, the partitions,
the clock gates and the pin when the floorplan changes.

==========================  ==================  ===============================================
Cell                        Master              Place and loads
==========================  ==================  ===============================================
Root                        ``sg13g2_buf_16``   8 um inside the core from the pin, driving the
                                                west and east pair drivers and the middle
West and east pair drivers  ``sg13g2_buf_16``   On the middle line, at the mean x of their
                                                partitions' pins, each driving the partition
                                                drivers of its half
Middle                      ``sg13g2_buf_16``   On the middle line below the pin, driving the
                                                row drivers and the clock gate drivers
Partition drivers           ``sg13g2_buf_8``    6 um outside each partition's ``core_clk`` pin
North and south row         ``sg13g2_buf_8``    12 um from their row's clock pins towards the
drivers                                         middle line, at the mean x of their loads, each
                                                driving its row's SRAMs and every register on
                                                its side of the middle line
Clock gate drivers          ``sg13g2_buf_8``    4 um above each clock gate
==========================  ==================  ===============================================

Every trunk net is a clock net with the rule ``clk_trunk_ndr`` of twice the
width and spacing (``create_ndr``, ``assign_ndr``), and the clock layer
range is Metal4 to Metal5 (``set_routing_layers -clock``), which the
database keeps for global routing. The script then legalizes its cells and
appends ``-clk_nets`` to ``CTS_ARGS``, with the row drivers' nets, the three
gated nets and the source nets of the other clocks (``reg_clk`` and the
four lane clocks). The tree builder builds only on the listed nets, so the
cluster flags that ``CTS_ARGS`` already carries stay in force, and a gated
net left out of the list would get no tree at all. Where ``CTS_ARGS`` is
not set, the script writes the cluster flags from ``CTS_CLUSTER_SIZE``,
``CTS_CLUSTER_DIAMETER`` and ``CTS_BUF_DISTANCE``.

On today's floorplan the middle line lies at 1541.52 um, between the rows'
clock pins at 1404.59 and 1678.45 um. The north driver takes 1,671 loads
and the south driver 2,999. The routed root net of run CK2 lies 2,048 um on
Metal5 and 385 um on Metal4, and each of the pair and middle nets about
1,000 to 1,300 um on Metal5 and 340 to 640 um on Metal4. None of them
leaves those layers but at its pins.

The balance
-----------

After the tree, ``flow/scripts/post_cts.tcl`` reads the constraints again
with propagated clocks and calls the balance before the useful skew of the
FFT banks and the repair. Each branch gets a middle at the slow corner:

- A partition's middle is the arrival at its clock pin plus the mean of
  the shortest and longest clock tree path of its view, at the pin's slew.
- A strip branch's middle lies halfway between its earliest and latest
  register. Each register is traced back through the tree to the trunk
  driver above it.

The latest middle becomes the target, and each earlier branch takes delay
cells ahead of its driver until it lies within half a cell of it. Each cell is measured
after it is placed, and its net is marked as a clock net with the trunk's
rule, so the estimate prices it at the trunk's layers. The tree step's log
of run CK1 (which CK2 shares) shows the balance::

  clock_trunk: clk_trunk_u_line023286           0 registers  0 delay cells, middle 1.988 ns, was 1.988, against 1.988
  clock_trunk: clk_trunk_u_line323289           0 registers  0 delay cells, middle 1.984 ns, was 1.984, against 1.988
  clock_trunk: clk_trunk_north023290         1661 registers  4 delay cells, middle 2.032 ns, was 1.508, against 1.988
  clock_trunk: clk_trunk_south023291         2995 registers  3 delay cells, middle 1.943 ns, was 1.551, against 1.988
  clock_trunk: clk_trunk_gate23292           1096 registers  1 delay cells, middle 1.974 ns, was 1.841, against 1.988
  clock_trunk: clk_trunk_gate23293             32 registers  6 delay cells, middle 2.052 ns, was 1.279, against 1.988
  clock_trunk: clk_trunk_gate23294           1242 registers  1 delay cells, middle 2.011 ns, was 1.881, against 1.988
  clock_trunk: 15 delay cells

The partitions set the target, since their pins come at about 0.72 ns and
their views add 1.27 ns to the middle. The tree builder added 1,612 buffers
and 161 mm of wire below the taps of the core clock, against 2,001 buffers
and 174 mm for the stock tree of BT8.

Results
-------

All runs start from the same placement as BT8 (the placed DEF has the same
checksum) and use the release partition views (AL6). The insertion and skew
are those of ``make report-clocks``, and flat timing that of
``make timing-flat``, each on the flow's final views of the run. The flow's
own final views give the top's setup and hold with the partitions by their
views.

================================  ==============  ==============  ==============  ==============
Figure                            BT8, stock      CK1, trunk and  CK2, trunk      CK3, trunk,
                                  tree and        alignment                       strip lead
                                  alignment                                       0.1 ns
================================  ==============  ==============  ==============  ==============
Commit                            9cc1595         964fdca         f3f4065         c3bba0e
Trunk delay cells                 none            15              15              11
Alignment buffers in the ECO      6               4               none            none
Flat core insertion, slow         3.042 ns        3.068 ns        2.684 ns        2.750 ns
Flat core skew, slow              0.740 ns        0.807 ns        0.750 ns        0.813 ns
Flat core insertion, fast         1.636 ns        1.614 ns        1.484 ns        1.484 ns
Flat core skew, fast              0.637 ns        0.658 ns        0.605 ns        0.604 ns
``make report-clocks``            pass            fail            pass            fail
Flat setup, func slow             +0.016 ns       +0.173 ns       +0.182 ns       +0.046 ns
Flat hold, func fast              +0.132 ns       +0.071 ns       +0.063 ns       +0.033 ns
``make timing-flat``              pass            pass            pass            pass
Setup after the tree's repair     -0.028 ns       +0.144 ns       +0.144 ns       +0.144 ns
Flow's final views, setup slow    +0.083 ns       +0.173 ns       +0.182 ns       +0.160 ns
Flow's final views, hold fast     +0.109 ns       +0.106 ns       +0.100 ns       +0.130 ns
Router violations                 0               0               0               0
Cells, without fill               66,071          65,753          65,783          66,278
================================  ==============  ==============  ==============  ==============

CK1 builds the trunk and keeps the release flow's alignment in the routed
ECO. CK2 repeats CK1 from detailed routing on, with the alignment left out
(``ECO_BLOCK_CLOCK_CELL=`` on the command line, as the trunk's settings now
do). CK3 lets the strip's branches aim 0.1 ns ahead of the partitions' in
the balance (a ``CLOCK_TRUNK_STRIP_LEAD`` setting, since taken out again).

CK2 is the trunk as the flow now builds it. It meets both skew limits and
flat timing, with 0.358 ns less insertion than BT8 at the slow corner and
0.152 ns less at the fast one, 0.166 ns more flat setup and 0.032 ns less
fast skew. Its slow skew is 0.010 ns higher than BT8's (0.750 against
0.740 ns), and its flat hold at the fast corner is 0.069 ns lower, though
met. The trunk therefore does not beat the stock tree with the alignment at
the slow corner, where the skew limit binds, and it stays a stage that
``CLOCK_TRUNK`` turns on.

The trunk's main gain is in insertion and setup. The strip's tree below the
taps is five or six levels deep, where the stock tree was up to 14 levels,
and the core tree's setup misses before repair fell from 1,671 endpoints at
-1.950 ns (BT8) to 1,115 at -1.475 ns. The partitions' clock pins come at
about 0.72 ns on the estimate, so the partitions' registers end near
2.65 ns at the slow corner rather than near 3.0 ns.

The skew cannot fall much below the partitions' own window. Their registers
span 0.70 ns at the slow corner and about 0.58 ns at the fast one (CK2, from
the symbol buffer's first bank to its read registers), so the strip can only
sit inside that window. In CK2 the strip's registers span 2.265 to
2.684 ns at the slow corner, and its latest register came 0.017 to 0.050 ns
after the partitions' latest. At the fast corner the strip (0.956 to
1.269 ns) lies inside the partitions' window (0.879 to 1.484 ns), and the
skew is the partitions' own spread.

The alignment in the routed ECO
-------------------------------

The alignment of the release flow is not needed with the trunk and makes
the skew worse. It adds buffers until each partition's latest register lies
within half a buffer of the strip's latest. In CK1 the partitions' latest
registers lay 0.07 to 0.09 ns before the strip's, so each partition took one
``sg13g2_buf_2``::

  block_clock_align: the strip's latest of 7026 registers 2.673 ns at u_fft.scale[10]$_DFFE_PP0P_/CLK
  block_clock_align: u_line0/core_clk  1 cells, latest register 2.996 ns, was 2.598, against 2.673
  block_clock_align: u_line1/core_clk  1 cells, latest register 3.014 ns, was 2.615, against 2.673

The buffer moved the partitions by 0.40 ns, and the flat skew rose to
0.807 ns, past its limit. CK1 also failed ``make report-clocks`` on the
clock pins of FFT bank 3, which its useful skew had moved two levels up the
north tree to 1.891 ns, 0.37 ns before the earliest register (2.261 ns, a
strip register). In CK2 the earliest register is a partition's (1.934 ns),
and the same pins lie within the 0.3 ns that SRAMs may come early. With the
trunk on, the alignment is therefore left out.

What failed or was not checked
------------------------------

The first try stopped at the tree step, because the flow erases
``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER`` before it, and the script
set the signal layers with the clock layers. It now sets the clock layers
alone.

Global routing gave up the trunk's rule on the pair and middle nets and on
many tree nets to ease congestion (``GRT-0273``), as it did on
``core_clk`` in BT8. The final DEF still names the rule on those nets, but
whether the detailed router kept twice the width and spacing there was not
checked.

The balance works to the nearest delay cell, about 0.13 ns at the slow
corner, so a branch can lie up to 0.065 ns from its aim. That is why the
strip lead of CK3 failed. It took one cell off the north driver and one off
each large clock gate, but the south driver's 2,995 registers kept their
three cells. The strip's registers then spread from 2.115 to 2.750 ns at
the slow corner (0.419 ns in CK2), the latest a read register of the tap
memories behind the ECO's useful skew, and the flat skew rose to 0.813 ns.
A finer step, such as resizing a branch's driver, was not tried.

With ``CLOCK_TRUNK`` off, the tree step of today's flow gave the same
2,001 buffers and the same setup after repair (-0.028 ns) as BT8's, so the
stage leaves the release flow as it was.

Only one placement seed was run, and the partition was not rebuilt.
Sign-off was not run on any CK layout, so its extraction, DRC, LVS and
antenna checks are open. ``CLOCK_TRUNK_COLUMNS`` greater than 1 was tried
only up to the tree step, in a session outside the flow. With two columns
the four row drivers took 259 to 2,472 loads, and their trees' skew fell
from 0.20 and 0.23 ns to 0.03 to 0.19 ns, for 26 delay cells against 15.
The script has run on today's floorplan only, and a moved floorplan is
followed by its queries but not yet tried. It stops unless the port carries
exactly one clock and at least two partitions.

Earlier trunk runs
------------------

An earlier trunk script ran the tree builder itself, held the whole core
tree ``dont_touch`` and left only the other clocks to the flow. That script
was never committed, so its runs cannot be repeated. On the revision-2
design it was built as run BT6T beside the stock tree's BT6:

======================================  ==================  ==================
Figure                                  BT6 (stock tree)    BT6T (trunk)
======================================  ==================  ==================
Flat core skew, slow / fast             1.085 / 0.648 ns    0.678 / 0.568 ns
Flat core insertion, slow / fast        2.867 / 1.472 ns    2.678 / 1.486 ns
Setup, flow's final views, slow         -0.003 ns           -0.278 ns
Hold, flow's final views, fast          +0.068 ns           +0.130 ns
FFT banks clocked earlier               4 of 4              0 of 4
======================================  ==================  ==================

BT6T left setup 0.28 ns short, since its tree was held as built and the FFT
banks' useful skew found no tree level with room. The present script leaves
the tree to the flow, so the useful skew runs as in the stock flow (three
banks moved in each CK run) and setup is met.

Partition clocks aligned on the routed wires
--------------------------------------------

The stock tree builder balances a partition's clock pin by the longest
clock tree path of the partition's slow view, which belongs to the
partition's symbol-buffer read registers, clocked about 0.6 ns after the
partition's other registers. On placement estimates it put that latest
register level with the strip's latest (2.43 against 2.44 ns at the tree
stage of T1A), but the routed strip's tree is about 0.4 ns slower than its
estimate, so the partitions' bulk came early: T1's flat core skew was
1.005 ns at the slow corner, from a partition's register at 1.777 ns to the
strip's latest at 2.782 ns.

``flow/scripts/block_clock_align.tcl`` puts buffers, marked as clock nets,
ahead of each partition's ``core_clk`` pin until the partition's latest
register (the pin's arrival plus the view's longest clock tree path at the
pin's slew) lies within half a buffer of the strip's latest register, at
the slow corner. It first ran after the tree on placement estimates (T1A,
``sg13g2_buf_4``): lines 1 and 2 took one buffer each (0.28 ns), lines 0
and 3 none, and the routed flat skew grew to 1.089 ns, since the estimate
hides the strip's routed latency. It now opens each round of the routed ECO
(``ECO_BLOCK_CLOCK_CELL``), on the extracted wires, before the round's
repair (T2A, ``sg13g2_buf_2``):

========  ===========================  ===========================
Round     Partitions' latest register  Strip's latest register
========  ===========================  ===========================
1         2.412 to 2.522 ns, then      2.785 ns
          2.853 to 2.960 ns (one
          buffer each, 0.43 ns)
2         2.861 and 2.894 ns for       2.951 ns
          lines 1 and 2, one buffer
          more
3         2.953 to 2.993 ns             2.952 ns
========  ===========================  ===========================

=====================================  ===================  ===================
Figure (``make report-clocks``,        T1 (stock tree,      T2A (aligned in
``make timing-flat``, sign-off)        no alignment)        the ECO)
=====================================  ===================  ===================
Flat core skew, slow                   1.005 ns             0.740 ns
Flat core insertion, slow              2.782 ns             3.042 ns
Flat core skew, fast                   0.683 ns             0.637 ns
Flat core insertion, fast              1.503 ns             1.636 ns
Flat timing, func and shift            not run              met at both corners
Sign-off setup, slow                   -0.096 ns            +0.074 ns
Sign-off hold                          +0.137 ns            +0.138 ns
=====================================  ===================  ===================

The move took the paths from the partitions' outputs into the strip 0.33 ns
short (``u_scheduler.fft_sb_rdata[122]`` from line 3's ``sb_rdata``,
``u_decoder.rsp_rdata[3]`` from a partition's ``cfg_rdata``), timed in a
separate session on T1's final views, and the round's own repair met them.
The partitions' own window, from their earliest register to their read
registers, is about 0.7 ns at the slow corner, so with the strip's window
of about 0.4 ns inside it the flat skew cannot fall much below 0.7 ns
without changing the partition's useful skew. T2A also carries the ECO's
useful skew for SRAM read registers (``flow/scripts/eco_skew.tcl``, 40
delay cells over three rounds and the fill step's session). The stock tree
with the alignment is the release flow. With the trunk on, the alignment is
left out, as the section on the routed ECO above explains.

On the lower strip of release 1.1
---------------------------------

The strip of release 1.1 stands five rows lower, with the FFT row against
the core's north edge and the partitions unchanged. The trunk and the stock
tree without the alignment were both tried on it, each through routing and
final views, and neither met the skew limit from the tree alone:

======================================  ===============  ===============  ===============
Figure (``make report-clocks``)         CK4: trunk       CK5: stock tree  TA16: stock
                                        (seven rows      without the      tree and the
                                        lower, TA12)     alignment        alignment
======================================  ===============  ===============  ===============
Flat core skew, slow                    0.979 ns (fail)  1.293 ns (fail)  0.768 ns
Flat core insertion, slow               2.913 ns         3.057 ns         3.152 ns
Flat core skew, fast                    0.606 ns         0.677 ns         0.637 ns
Flat core insertion, fast               1.484 ns         1.482 ns         1.663 ns
Flow's final views, setup slow          +0.053 ns        +0.137 ns        +0.132 ns
======================================  ===============  ===============  ===============

In CK4 the strip's FFT bank read registers came 0.98 ns after line 3's
earliest symbol-buffer register, and in CK5 1.29 ns after line 1's: the
partitions' clock pins are reached early by either tree. The trunk's delay
cells come in steps of about 0.13 ns and balance only the branches' middle
arrival, not the strip's spread. The alignment in the routed ECO, which moves
the partitions' clock pins on extracted wires, stays in the flow for release
1.1 (TA16, and the release build).
CK4 used release 1.0's netlist on the seven-row strip, CK5 and TA16 the 1.1
netlist on the kept strip.

Since run SK1 the alignment no longer follows the strip's latest register,
which after the first round is an SRAM read register delayed on purpose. It
reads the shortest and the longest clock tree path of the partition's view
and puts the partition's window of registers in the middle of the strip's
(flat core skew 0.750 ns slow and 0.338 ns fast, against BT10's 0.805 and
0.362 ns). The timing closure record of release 1.1 gives the figures.
