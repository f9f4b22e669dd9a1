Top timing closure
==================

After T9 the top missed setup at the slow corner by 1.44 ns on 147
endpoints, with 34 pins over the capacitance limit and 12 over the slew
limit. The paths were read one by one in T9's sign-off parasitics, and four
causes stood out. None of them called for an RTL change, so the decoder's
extra read stage that T9's record proposed was not made.

Causes
------

The flow's repair never reached most of the design. Its own constraints time
``scan_en`` as a core input within one cycle, and the partitions'
scan-enable pins carry 2.8 ns of setup from their own trees, so the
worst path could not be met and every repair round stopped on it::

  final | 1730 | 9237 | 1354 | 0 | 80 | -0.0% | -1.519 | -5.1 | 5 | u_line3/scan_en

The decoder's worst read path (-1.44 ns) was made of single-strength cells
driving the strip's long wires: an ``a22oi_1`` into 134 fF took 1.79 ns and a
``buf_1`` into 158 fF took 0.77 ns.

The west pass-through stage stood at the east end. Nothing held it to its
pins, and ``pt_in[99]`` ran 3.9 mm to its register at x = 3,911 um.

Sign-off's extraction gives the strip's long wires about twice the
resistance of the router's extraction and 12% more capacitance (its SPEF
carries ``*C_UNIT 1.12 PF``). On three long nets of T10 the router's
extraction gave 468, 744 and 668 ohm, sign-off's 1,051, 1,653 and 1,703 ohm.
Extracted with the technology LEF's resistances (the kit's, 20 ohm a cut)
the same nets came to 1,113, 1,754 and 1,700 ohm. The flow therefore judged
paths 0.5 to 0.7 ns better than sign-off did.

Runs
----

Setup is the worst slack of func at the slow corner: by sign-off
(``--only slack,electrical``) where a figure names it, else by the flow's own
final views.

=====  ================================================  ======================  ==============
Run    Change                                            Setup, func slow        Capacitance,
                                                                                 slew (slow)
=====  ================================================  ======================  ==============
T9     (before)                                          sign-off -1.44 ns,      34 pins,
                                                         147 ends                12 pins
T10    ``scan_en`` bounded into the core in the flow;    sign-off -1.02 ns,      14 pins, met
       port registers held at their west and east        130 ends
       pins; repair margins (setup 0.4 ns, slew and
       capacitance 40%)
T11    synthesis against a core clock 1.5 ns short;      sign-off -0.84 ns,      10 pins, met
       scan chains ordered after the port registers      47 ends
       are placed
T12    timing ECO after detailed routing on wires        sign-off +0.020 ns      met, met
       extracted with the LEF's resistances and 12%
       more capacitance at the slow corner
T13    new partition view (L21), synthesis again         flow -0.285 ns
T14    three ECO rounds in one session                   flow -0.202 ns
T15    the router's own routed repair in place of the    sign-off -0.44 ns,      6 pins,
       ECO                                               37 ends                 3 pins
T16    the same, with late data scaled by 1.07           stopped: -7.3 ns in
                                                         its own view
T17    wires cut at 400 um before repair after the tree  flow -3.56 ns
T18    the router's routed repair, exact extraction      flow -0.566 ns
T19    ECO (one round) back in place                     flow -0.214 ns
T22    ECO again in the fill step's fresh session,       sign-off +0.002 ns,
       margin 0.5 ns                                     hold +0.126 ns          met, met
T23    as T22, synthesis 2.5 ns short                    flow -0.198 ns
=====  ================================================  ======================  ==============

T10 took the worst path from the decoder to the CORDIC's table address
(-1.02 ns), through a ``nand2_1`` into 146 fF (2.09 ns) and two hold-delay
cells. The tone split's worst path was a 32-bit ripple-carry adder behind
the FFT banks' read data, 4.2 ns of gates after 3 ns of wire. Synthesis had
built it at 8 ns without wires, so T11 synthesized the top against a core
clock 1.5 ns short. The cell count grew from 58,295 to 59,718 (2.4%), and
the flow's repair at global route then ended with no endpoint under its
0.4 ns margin, against 37 in T10.

T11 also moved the scan ordering after the port registers are placed. In
T10 the chains had been ordered while the west pass-through stage still
stood at the east end, so its scan outputs ran back across the strip
(-0.89 ns into a butterfly register's scan input).

T12 repeated T11 from detailed routing with the ECO as a hook after the
router: extraction with the LEF's resistances, the slow corner's
capacitance scaled by 1.12, setup repair, hold repair, legalization, and
routing of the 699 changed nets. Its own figure before the round was
-0.783 ns, against sign-off's -0.839 ns on T11, and sign-off after it gave
+0.020 ns with hold +0.125 ns and every electrical limit met. Only the
partitions' minimum period stayed open (-0.05 ns), a figure of the
partition's timing view (below).

From T13 on, the top is synthesized against the partition view of L21 and
L22, whose arcs come from the same extraction as the ECO and are slower.
The ECO's gain was then about 0.5 ns, and no longer enough. Later rounds in
the same session timed the rerouted nets 0.1 to 0.2 ns better than a fresh
extraction of the same layout (T14), and the router's own routed repair,
given the same extraction, stopped 0.45 ns short of sign-off's figure
(T15) and broke the design when told to scale late data (T16). Cutting
wires at 400 um before repair after the tree (T17) inserted 9,230 buffers,
which the timing repair then took out again, and left -3.56 ns. The same
ECO in the fill step's fresh session still read its layout 0.2 ns better
than the final views did, and with no path left that sizing or buffering
could mend in its view, the second round changed 74 nets (T22).

T22's whole sign-off run (runs/signoff_drx_top.txt) met setup by 0.002 ns
and hold by 0.126 ns, with every slew and capacitance limit met, so the
slack and electrical rows left the open list. The flow's own final views,
with the same resistances and capacitance scale, read the same layout at
-0.234 ns, and the flat timing report and the routed-layout check keep
that figure as a listed miss. The worst paths in both views run from an FFT
bank's read register through 2.9 ns of wire and read mux into the tone
split's ripple-carry adder (13 ``a21oi`` stages, 2.8 ns), with 0.28 ns of
clock skew against them. A register stage between the bank read and the
split's adder would give them a cycle of margin. T23 synthesized the top
against a core clock 2.5 ns short in a copy of the tree: the flow's figure
improved from -0.234 to -0.198 ns for 2,300 more cells, so it was not taken.

Partition view
--------------

The partition's timing view carries its internal worst path as the minimum
period of ``core_clk``. Written from the router's extraction it was
8.050 ns, so the top's sign-off failed min_period by 0.05 ns while the
partition's own sign-off met 8 ns by 0.276 ns. The final views of both
levels are now extracted as the ECO extracts. That made the partition's
view 8.168 ns (run L20), because the interpolator's multiply paths are
logic-bound and slower with the higher capacitance. The partition's repair
margin went from 0.05 to 0.3 ns (L21), and its view came to 7.920 ns.
L21 then failed sign-off's antenna check on one net into a partition SRAM's
address pin (ratio 206.06 against 200), which the router's own check had
passed. A second antenna repair after global route against 90% of each
ratio cleared it (L22: SIGNOFF PASS, setup +0.310 ns, hold +0.064 ns, view
7.902 ns). The wider margin applies from the clock tree on: from a clean
checkout it also reached the floorplan's and placement's repair, changed the
netlist before placement, and global routing overflowed beside the SRAM
stack (GRT-0232, 275 nets on 210 tracks). With the margin held back to the
tree, a clean build at four threads gave L22's views and DEF bit for bit.

The ECO hook was also tried on the partition in L20. In the router's
session its timer reported +0.212 ns before the round, while a session of
its own on the same layout and the same SPEF reported -0.167 ns, so the
round repaired nothing for setup. The cause was not found, and the
partition runs without the hook.

Not checked
-----------

The difference between the ECO's in-session timing and a fresh session on
the same SPEF (0.2 ns at the top, 0.38 ns in the partition) was measured
but not explained. Sign-off's extraction itself was not read, only its
SPEF files and reports.
