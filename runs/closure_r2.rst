Timing closure of revision 2
============================

This record follows the top timing closure record from T22 and L22. It
covers the kept design of revision 2: the partition at its 62% outline
(attempt A), the tone stage's products on the butterfly's multipliers with
the bank read register (attempt B), and the flow changes below. Runs named
AL2 and BT3 are the partition and the top that sign-off judged.

Cell timing of the flow
-----------------------

The ECO after routing read its layouts 0.2 ns (top) to 0.38 ns (partition)
better than a fresh session on the same SPEF. The cause is the cells'
Liberty. The flow platform carries its own copy of the standard cells'
views, release 0.1.3, while the kit, which sign-off and the project's own
reports read, holds release 0.1.4. Every session of the stock flow (repair
at placement, after the tree and after global route, and the ECO hooks) read
the older release, and the final views and sign-off the newer one.

The cause was found by timing one layout in fresh sessions that differed in
one thing at a time. On T22's ``6_final.odb`` with the final SPEF, the flow's
SDC against the project's and one corner against two gave the same figure,
-0.234 ns, in all four sessions. The ECO's own extraction, repeated in a
fresh session on ``5_2_route.odb`` (the layout that the second ECO round
read), gave -0.216 ns where the ECO's session had read -0.007 ns. The ECO's
session log then showed the libraries it loaded::

  read_liberty -corner slow /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

and the two files differ in 7,066 lines (``revision : "$Revision: 0.1.3 $"``
against ``0.1.4``). The platform's LEF differs from the kit's in its bus
bit characters only, and its GDS not at all.

Both levels now give the flow the kit's Liberty (``SLOW_LIB_FILES``,
``FAST_LIB_FILES``, ``TYP_LIB_FILES``). On a rebuild of T22's settings the
ECO's second round then read -0.272 ns before its repair and the final views
-0.231 ns after it, so the ECO's figures and a fresh session agree. Hold at
the fast corner in the flow's own view went from +0.078 ns to +0.129 ns, and
the west pass-through's 4 ps miss at ``pt_in`` is gone, because repair now
sees the same cell delays as sign-off.

Partition scan chains
---------------------

With the kit's Liberty, sign-off found the top's ``scan_in`` ports short of
setup in functional mode by up to 0.259 ns, on paths into the partitions'
``scan_in`` pins (``scan_in[27]`` to ``u_line3/scan_in[0]``). The ports' own
budget is the locked 4 ns of the other synchronous ports, and the partition's
timing view gave ``scan_in[0]`` a setup arc of 0.85 ns, because the
serpentine from the south edge started chain 0 about 1.1 mm from its pin.
The chains of the partition are now cut into fans around their pins, each
run outwards along one edge and back along the other, so that every chain
starts and ends beside its pins (``SCAN_ORDER = fans``).

================  =================  ==================
Timing view arc   Serpentine         Fans (AL2)
================  =================  ==================
scan_in[0] setup  0.845 ns           -0.366 ns
scan_in[7] setup  -0.009 ns          -0.361 ns
scan_out[3]       3.265 ns           1.992 ns
scan_out[6]       1.652 ns           2.326 ns
================  =================  ==================

The same problem was first attacked at the top by placing each partition's
scan ports above its own scan pins on the north edge. The 72 extra wires
then ran along the 19 um channel between the north edge and the north macro
row, and detailed routing stopped converging on Metal5 (22 to 44 spacing
violations over 30 minutes), so the run was stopped and the change taken
back.

SRAM read paths
---------------

With the scan paths mended, the worst paths left were SRAM reads into their
read registers: about 6.9 ns from the clock to the read data at the slow
corner, then the read register's enable mux, with the SRAM clocked up to
0.3 ns after its register. After the tree the flow now applies useful skew
to these paths (``flow/scripts/useful_skew.tcl``). The read registers of the
bit-loading and tap memories, which have 2 to 4 ns to spare after them, take
one buffer more on their clock. An FFT bank whose read path is short and
whose inputs have 0.3 ns or more to spare takes its clock from the net one
tree level up.

Runs
----

Setup is the worst slack of func at the slow corner and hold that of func at
the fast corner, in the flow's final views and by sign-off.

====  =============================================  ===================  ===================
Run   Change                                         Flow's final views   Sign-off
====  =============================================  ===================  ===================
T22   (before)                                       -0.234 / +0.078 ns   +0.002 / +0.126 ns
TL1   T22's settings with the kit's Liberty          -0.231 / +0.129 ns   -0.259 / +0.140 ns
                                                                          (scan_in, 32 ends)
AT8   attempt A, fans in the partition (AL2), bank   -0.026 / +0.122 ns   -0.076 / +0.142 ns
      read register, no synthesis margin                                  (3 ends)
BT2   attempt B at density 0.60                      -0.080 / +0.129 ns   -0.054 / +0.136 ns
                                                                          (1 end)
BT3   BT2 with useful skew on SRAM reads             +0.127 / +0.081 ns   +0.111 / +0.135 ns,
                                                                          2 clock buffers at
                                                                          a fanout of 9
BT4   banks clocked only where the tree has room     +0.046 / +0.071 ns   +0.088 / +0.135 ns
BT5   over AL4 (fans in bands, margin 0.15 ns)       +0.089 / +0.120 ns   +0.149 / +0.112 ns
BT6   read registers keep their clock                -0.003 / +0.068 ns   not run
BT7   over AL5 (the routed ECO in the partition),    -0.030 / +0.132 ns   -0.033 / +0.072 ns
      release build of 651d8e5
T1    over L4, ECO in rounds with long wires split   -0.052 / +0.116 ns   -0.096 / +0.137 ns
                                                                          (2 ends)
T1A   T1 with the partitions' clocks aligned at      -0.092 / +0.125 ns   not run
      the tree stage
T2    T1 with useful skew for SRAM read registers    -0.058 / +0.112 ns   not run
      in the ECO
T2A   T2 with the partitions' clocks aligned in      +0.083 / +0.109 ns   +0.074 / +0.138 ns
      the ECO
====  =============================================  ===================  ===================

BT5's read registers of the bit-loading and tap memories took one buffer
more on their clock, and that put them up to 0.4 ns after the rest of the
core tree. The flat clock report then read a core skew of 1.16 ns on the
trunk variant of the same run, so from BT6 on only the FFT banks move, and
only to a tree level whose buffer stays within the cells' fanout of 8. A
bank's leaf buffer left with no load is taken out.

Partition
---------

=====  ==============================================  =========  ==========  ==========  =========
Run    Change                                          Setup      Hold        View        Utilization
=====  ==============================================  =========  ==========  ==========  =========
AL1    attempt A's outline, old Liberty                +0.016 ns  +0.024 ns   7.984 ns    62.0%
AL2    kit's Liberty, scan fans                        +0.166 ns  +0.065 ns   7.778 ns    63.9%
       (sign-off)
AL3    fans swept in bands of distance                 +0.311 ns  +0.088 ns   7.689 ns    62.8%
AL4    repair margin after the tree 0.15 ns            +0.183 ns  +0.074 ns   7.777 ns    62.6%
AL5    routed ECO, as at the top (release build)       +0.180 ns  +0.075 ns   7.760 ns    62.7%
L2     limits repaired again after the setup repair    +0.173 ns  -0.029 ns   not used    not run
L3     ECO rounds until a fresh extraction is clean    +0.240 ns  +0.081 ns   not used    not run
L4     long wires split at their routed middle         +0.237 ns  +0.116 ns   7.770 ns    62.8%
=====  ==============================================  =========  ==========  ==========  =========

Setup and hold of AL1 to AL4 and L2 to L4 are the flow's final views (hold
of L2 to L4 at the fast corner). The view's period is 8 ns less the slack
that the top's sign-off finds at ``u_line0/core_clk`` (L4's from T2A). AL4 met sign-off's
slack check, and its electrical check found two slews and two capacitances
over their limits on long wires that the flow's repair had read as within
them. The partition now runs the same routed ECO as the top, which repairs
slew and capacitance with 20% in hand on wires timed as sign-off times them.
In the release build (AL5) sign-off still found four slews and three
capacitances over their limits, on rebuffers that the ECO's own setup repair
puts in after its limit repair, and the top (BT7) four slews and one
capacitance of the same kind. Runs L2 to L4 and T1 to T2A below closed them.

The partition's cell area grew from L22's 381,953 um2 to about 385,000 um2
with the kit's Liberty and the fans (62.6% of the placeable area at the 62%
outline of L22's cells). Tie cells sharing a pin bin would have saved about
5,000 um2, but both tries overflowed global routing in the pin channel
between the lower SRAMs (GRT-0232, 277 nets on 210 tracks), so they were
not kept. The utilization stays over its target by about half a point and
is listed as an open item.

Routed ECO in rounds (runs L2 to L4)
------------------------------------

L2 repaired slew and capacitance once more after the ECO's setup repair.
The ECO's session then read one slew left and hold +0.119 ns, but the final
views found hold -0.029 ns at the fast corner, on the scan path from
``u_symbol_buffer.g_bank[1].u_sram.rdata[6]`` to ``g_bank[2]``'s
``rdata[59]``, and sign-off still found two slews (up to 3.711 ns at
``load_slew8083/A``) and two capacitances (up to 674 fF) over their limits.
The repairs time a net they change with the parasitics of the wire it had:
timed again on the ECO's own extraction, the slew buffer ``load_slew7407``
on that scan path still drove the 0.41 pF of the old wire (slew 1.19 ns, hold
+0.69 ns), while the routed wire is 0.06 pF. The ECO's router also stopped
with 25 shorts along the die's west edge, and a second call from its own
wires closed them.

L3 runs the ECO in rounds, each ending with a fresh extraction of the routed
wires, while setup, hold, slew or capacitance misses remain (at most three).
The fresh extraction after round 1 found the hold miss (-0.029 ns) and round
2 met it (+0.118 ns), but four slews and one capacitance stayed through all
three rounds, because the repair could not mend them: each net runs round
the symbol-buffer stack, whose SRAMs fill 784 of the core's 996 um from the
west edge. ``load_slew8082/X`` at (95.0, 264.6) um drives
``load_slew7429/A`` at (2.4, 525.4) um, in the pin channel's west end, over
3,781 um of wire. The repair had buffered such nets along a straight
estimate through the stack, and the placement put the buffers in the nearest
free rows.

L4 splits each net that the repair leaves over a limit where its routed
wire is half way to its farthest load, outside every macro
(``flow/scripts/eco_split.tcl``): two nets in round 1 (3,545 and 3,780 um of
wire) and one in round 2 (3,855 um). The fresh extraction after round 3
found no slew or capacitance over its limit, and sign-off's slack and
electrical checks passed (setup +0.217 ns, hold +0.055 ns). The ECO took
443 s.

Top over L4 (runs T1 to T2A)
----------------------------

T1, the top over L4 with the same ECO rounds, met every slew and capacitance
limit at sign-off but missed setup by 0.096 ns on two ends,
``u_fft.u_banks.g_bank[1].u_bank.a_rdata[30]`` and ``[31]``: the bank's
read data comes 6.97 ns after its clock, the read register was clocked
0.066 ns before the bank, and the data passes one buffer, two inverters and
the register's enable gate. No repair of that data path closed it. Flat
core skew was 1.005 ns at the slow corner (earliest register 1.777 ns, a
partition's; latest 2.782 ns).

T2 adds useful skew for SRAM read registers in each ECO round
(``flow/scripts/eco_skew.tcl``): a read register whose input has less than
0.15 ns takes ``sg13g2_buf_1`` cells ahead of its own clock pin while the
paths after it keep that much. In T2 it moved 38 registers in round 1 but
not ``a_rdata[30]``, whose paths after it had only 0.242 ns, and setup
stayed at -0.058 ns.

T1A and T2A align the partitions' clocks with the strip's (clock trunk
record). At the tree stage, on placement estimates (T1A), the step put two
partitions 0.28 ns late and the flat skew grew to 1.089 ns. In the ECO, on
extracted wires (T2A), each partition took one ``sg13g2_buf_2`` (0.43 ns)
in round 1 and lines 1 and 2 one more in round 2. The round's repair then
met the paths from the partitions' read data into the strip, which the
move had taken to -0.33 ns, and in the fill step's session ``a_rdata[30]``
took one cell. T2A met setup and hold in the flow's final views (+0.083 and
+0.109 ns) and at sign-off (+0.074 and +0.138 ns), met every slew and
capacitance limit, met flat timing in both modes at both corners, and had a
flat core skew of 0.740 ns (slow) and 0.637 ns (fast). T2 ran with eight
threads and T2A with seven; their flows agree up to the ECO (the same
figures before it), and the release build runs with seven.

Not checked
-----------

One placement per setting was run, and the figures between runs move by
0.05 to 0.1 ns at sign-off. The useful skew is judged on placement
estimates after the tree.
