Core clock trunk
================

The top's core clock enters at the ``core_clk`` pin in the middle of the
north edge and must reach four partitions on the south edge, ten SRAMs in
two rows and about 7,300 registers of the strip. The stock tree builder
clocked the partitions' pins up to 0.16 ns apart and early against the
strip, so that the partitions' own registers came 0.6 ns before the latest
top register at the slow corner. This run replaces the top of that tree by a
trunk that ``flow/scripts/clock_trunk.tcl`` builds before the flow's tree
step (``PRE_CTS_TCL``), and balances it to the partitions' registers through
their timing views.

The trunk
---------

The script finds every load of ``core_clk`` by query and builds this trunk,
all in ``sg13g2_buf_16`` but the drivers at its ends (``sg13g2_buf_8``):

================================  ==================================================
Cell                              Place and loads
================================  ==================================================
Root                              8 um inside the core below the pin, driving the
                                  west and east pairs and the middle
West and east pairs               Between the macro rows, above the middle of each
                                  pair of partitions, each driving two partition
                                  drivers
Middle                            Between the macro rows below the pin, driving the
                                  row drivers and the clock gates' drivers
Partition drivers                 6 um above each partition's ``core_clk`` pin
North and south row drivers       12 um from the row's clock pins, at the mean x of
                                  their loads, each driving its row's SRAMs and
                                  every register on its side of the middle line
Clock gate drivers                4 um above each of the three clock gates
================================  ==================================================

The trunk nets get a non-default rule of twice the width and spacing
(``create_ndr``, ``assign_ndr``) and the clock layer range Metal4 to Metal5
(``set_routing_layers -clock``). The routed root net lies 2,029 um on Metal5
and 390 um on Metal4, and touches Metal3 only at pins.

The script then runs the tree builder on the drivers' nets and on the three
gated nets (``clock_tree_synthesis -clk_nets``), with the flow's own options
(``CTS_ARGS``, or ``CTS_CLUSTER_SIZE`` and ``CTS_CLUSTER_DIAMETER`` as flags
where that is unset). It measures each branch at the slow corner, a
partition as the arrival at its pin plus the shortest and longest
``clock_tree_path`` of its slow view, and puts ``sg13g2_buf_4`` cells ahead
of the early drivers until each branch's middle lies within half a cell of
the latest one. It then marks the whole core tree ``dont_touch`` and leaves
only the other clocks (``reg_clk`` and the four lane clocks) to the flow's
own tree step.

You can read the balance in the tree step's log (``4_1_cts.log``). That of
the built run::

  clock_trunk: clk_tap_u_line022660          0 delay cells, middle 1.574 ns against 1.574
  clock_trunk: clk_tap_north22664            1 delay cells, middle 1.524 ns against 1.574
  clock_trunk: clk_tap_south22665            1 delay cells, middle 1.539 ns against 1.574
  clock_trunk: clk_tap_gate222668            1 delay cells, middle 1.638 ns against 1.574

Four delay cells were needed in all. The tree builder added 1,581 buffers
and 159 mm of clock wire below the drivers, against 1,609 buffers and 165 mm
for the stock tree.

Results
-------

Both runs start from the same placement (the stock flow's stages up to
``3_place`` gave the same checksums) and the same partition views (L22).
The stock figures after routing come from the integrator's build of the same
commit, whose ``make report-clocks`` equals T22's. At the tree stage, flat
insertion and skew were measured on ``4_1_cts.odb`` with placement
estimates, one corner loaded at a time, over the top's registers and each
partition's register window from its view, SRAMs counted for insertion only.
After routing, the figures are those of ``make report-clocks``,
``make timing-flat``, the top's own final views (partitions by their views)
and ``signoff run signoff/drx_top.toml --only slack,electrical`` and
``--only clocks``.

=======================================  =======================  =======================
Figure                                   Stock tree               Trunk
=======================================  =======================  =======================
After the tree, insertion slow           1.958 ns                 1.750 ns
After the tree, skew slow                0.606 ns                 0.359 ns
After the tree, insertion fast           1.048 ns                 0.869 ns
After the tree, skew fast                0.327 ns                 0.208 ns
Tree step's spread (CTS-0928)            665.4 ps                 568.3 ps
Setup after the tree's repair, slow      +0.021 ns, 0 ends        -0.278 ns, 2 ends
                                                                  (``scan_out[29]``),
                                                                  TNS -0.3 ns
Hold after the tree, slow and fast       +0.189 ns, +0.100 ns     +0.182 ns, +0.100 ns
Routed flat insertion, slow              2.325 ns                 2.254 ns
Routed flat skew, slow                   0.669 ns                 0.423 ns
Routed flat insertion, fast              1.131 ns                 1.147 ns
Routed flat skew, fast                   0.327 ns                 0.341 ns
Flat setup, func slow                    -0.234 ns, TNS -5.09 ns  -0.272 ns, TNS -2.92 ns
Flat hold, func fast                     -0.004 ns                +0.023 ns
Flat hold, shift fast                    -0.004 ns                +0.023 ns
Top alone, slow setup and hold           -0.234 ns, +0.264 ns     -0.272 ns, +0.173 ns
Top alone, fast setup and hold           +2.220 ns, +0.078 ns     +2.066 ns, +0.065 ns
Router DRC violations                    0                        0
Sign-off setup and hold                  +0.002 ns, +0.126 ns     +0.015 ns, +0.095 ns
                                         (T22)
Sign-off electrical and clocks checks    pass (T22)               pass
=======================================  =======================  =======================

The trunk clocks the partitions' registers inside the strip's window rather
than ahead of it. The routed slow skew falls by 0.246 ns and insertion by
0.071 ns, while the fast corner stays within 16 ps of the stock tree. The
worst flat setup path moves from the tone split's adder (-0.234 ns) to the
equalizer (``u_tone.u_equalizer.ri[27]``, -0.272 ns), but the total falls by
43%, and both fast hold misses of the stock build are met. The trunk is
therefore kept in the flow.

What failed on the way
----------------------

The first trunk drove the four partition drivers and the middle straight
from the root. Its net of 3,900 um reached the far drivers with a slew of
1.3 ns, and the partitions' pins came 1.27 ns after the port. Pairs of
partitions under their own buffer cut that to 1.08 ns.

With the clock gates left on the row drivers' nets, the gated registers came
1.1 ns after the others, because the tree builder balances each listed net
on its own and not against the others. Each gate now has its own driver and
is balanced as a branch of the trunk.

The flow's own tree step, run after the script for the other clocks,
evened out the row drivers' trees again and spread their registers from
0.05 to 0.30 ns, the skew limit. Marking the core tree ``dont_touch`` keeps
it as built.

Each delay cell was first measured at the driver's input. The cell also
sharpens the driver's input slew, so the branch moved 0.15 ns less than
counted. The script now measures at the driver's output.

The nets made by ``insert_buffer`` are signal nets, which the estimate
prices at the flow's signal wire values and not at the layers they are
routed on. The partitions' pins then seemed to come 1.08 ns after the port
while the routed trunk brought them in 0.79 ns, so the balance put the strip
0.3 ns late, and that routed run had a flat skew of 0.733 ns (slow) and
0.488 ns (fast). The script now marks every trunk, driver and delay net as a
clock net (``setSigType CLOCK``). The estimate then puts the pins at
0.62 ns, and the routed trunk at 0.79 ns, with the strip's branches moving
by about as much.

Not checked
-----------

Only one placement seed was run, and the setup difference between the two
builds (38 ps) is of the order of what the repair steps change from one run
to another. The partition was not rebuilt. Sign-off ran its slack,
electrical and clocks checks alone, and its DRC, LVS, antenna, equivalence
and other checks were not run on this layout.

The balance takes a partition's window from its view's shortest and longest
clock tree path. The shortest is an early-analysis figure, so under late
analysis, as ``make report-clocks`` measures, the partitions' registers lie
higher in that window than the balance assumes. The south row driver serves
2,863 registers across the whole strip and the channel above the
partitions, and its registers spread from 0.05 ns at the tree to about
0.4 ns after routing (slow corner, top SPEF with the partitions' views).
Splitting that branch is the next step if the fast corner's skew is to
improve too. The script expects exactly four partitions on ``core_clk`` and
stops otherwise. Its delay cells are plain
buffers, which track the tree's own cells across corners but give steps of
about 0.1 ns at the slow corner, so a branch can lie up to 0.05 ns from the
target.

On the revision-2 design
------------------------

The trunk was built again on the kept design of revision 2 (partition run
AL4, the tone products on the butterfly's multipliers, useful skew for the
FFT banks' reads), as run BT6T beside the stock tree's BT6:

======================================  ==================  ==================
Figure                                  BT6 (stock tree)    BT6T (trunk)
======================================  ==================  ==================
Flat core skew, slow / fast             1.085 / 0.648 ns    0.678 / 0.568 ns
Flat core insertion, slow / fast        2.867 / 1.472 ns    2.678 / 1.486 ns
Setup, flow's final views, slow         -0.003 ns           -0.278 ns
Hold, flow's final views, fast          +0.068 ns           +0.130 ns
FFT banks clocked earlier               4 of 4              0 of 4
======================================  ==================  ==================

The trunk meets the skew limit, and the stock tree does not, but the trunk
left setup 0.28 ns short in several classes: the FFT banks' reads into their
read registers, the rotation table's octant into the butterfly's
coefficients, and the register port into the decoder's read data. Its
tree is held as built, and every leaf net above an FFT bank is already at
the cells' fanout limit, so the useful skew that closes the banks' reads on
the stock tree found no level with room. The trunk was not rebalanced
against the banks; the build of commit 651d8e5 kept the stock tree, and its
flat skew (1.183 ns at the slow corner, BT7) stayed open until the
alignment below. The trunk's script is not part of the release's flow.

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
2         2.861 and 2.894 ns for lines  2.951 ns
          1 and 2, one buffer more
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
with the alignment is the release flow; the designed trunk is not part of
it.
