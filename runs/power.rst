Power on the workload
=====================

The power of both levels is taken from the top bench's workload run: four
lanes at +60, -35, +95 and -80 ppm, the loop on two lines, LMS on the other
two, and symbols 1 to 3 decoded bit-exact at the 8 ns core clock.
``make power`` runs the workload on the routed netlists of both levels in the
team's simulator, with the kit's cell models and no timing, and dumps every
net of the top and of each partition from strobe 2 to strobe 3. That window
is one symbol period (31,250 core cycles, 250 us), in which symbol 1 passes
the FFT and the tone stage and every partition buffers symbol 2.

``read_vcd -nets`` then gives each pin of the flat design the activity of its
net over that window, clock pins included, so the three clock gates of the
FFT and the tone stage count as they ran. ``report_power`` reads the
activity with sign-off's extraction of both levels (the runs named in the
record of the Gray buses) at the typical corner (1.20 V, 25 C) and the slow
corner (1.08 V, 125 C). A partition's figure is the sum over its leaf cells.
The top's own logic is the whole design less the four partitions.

Results
-------

All figures are in mW. The four partitions differ by less than 0.3%, so one
row gives their mean.

==============  ======  ========  =========  =======  ======
Level           Corner  Internal  Switching  Leakage  Total
==============  ======  ========  =========  =======  ======
drx_line        typ     12.681    7.910      0.006    20.597
drx_top, own    typ     30.567    19.739     0.017    50.322
drx_top, whole  typ     81.290    51.379     0.041    132.710
drx_line        slow    10.326    6.491      0.029    16.845
drx_top, own    slow    24.835    16.991     0.080    41.905
drx_top, whole  slow    66.138    42.953     0.196    109.287
==============  ======  ========  =========  =======  ======

The dump gave 607,659 of 607,659 pins their activity at both corners. At the
typical corner the sequential cells take 42.7% of the whole, the clock trees
24.4%, the other logic 27.2% and the SRAMs 5.7%::

    Sequential           5.162189e-02 5.068477e-03 1.286586e-05 5.670323e-02  42.7%
    Combinational        9.463333e-03 2.656076e-02 1.881789e-05 3.604291e-02  27.2%
    Clock                1.272648e-02 1.970686e-02 1.268527e-06 3.243461e-02  24.4%
    Macro                7.478362e-03 4.335365e-05 7.810114e-06 7.529526e-03   5.7%
    Total                8.129006e-02 5.137945e-02 4.076239e-05 1.327103e-01 100.0%

Activity source
---------------

Two other sources were tried first and give other figures at the typical
corner.

=========================================  ========  ============  ==============
Activity                                   drx_line  drx_top, own  drx_top, whole
=========================================  ========  ============  ==============
RTL dump of every register, the rest       57.0      63.3          292.8
propagated
Netlist dump, 2,000 cycles after strobe 2  20.5      32.6          114.6
Netlist dump, strobe 2 to strobe 3         20.6      50.3          132.7
=========================================  ========  ============  ==============

The RTL dump matched the register outputs of the netlists by name (18,378
driver pins), and the timer propagated activity through the logic between
them. Through the Farrow and equalizer multipliers that propagation gives
densities far above one change a cycle, and a single product register then
draws 0.14 mW. That source is not used. The short window lies inside the
deskew time, before the FFT starts, so it leaves out most of the top's work.
It gives the partitions within 0.5% of the full period, because their work
runs at every tick.

Sign-off's power check, which runs its own workload on each level, recorded
25.7 mW for the partition and 157.9 mW for the top (``runs/signoff.csv``).
The partition's figure comes from the partition bench, not from this
workload, and neither figure was rerun here, so the two are not compared
further.

Release layouts (AL6 and BT8)
-----------------------------

``make power`` ran again on the release build of commit 9cc1595, with the
SPEF of sign-off's record runs of both levels. The workload run passed (6,144
decoder and 1,536 vectoring words, no errors), and the dump gave all 580,362
pins of the flat design their activity at both corners. Figures in mW, the
partition's as the mean of the four (they differ by less than 0.3%):

==============  ======  ========  =========  =======  =======
Level           Corner  Internal  Switching  Leakage  Total
==============  ======  ========  =========  =======  =======
drx_line        typ     12.528    8.084      0.006    20.618
drx_top, own    typ     35.183    21.996     0.016    57.194
drx_top, whole  typ     85.295    54.331     0.040    139.667
drx_line        slow    10.199    6.648      0.029    16.876
drx_top, own    slow    28.528    18.958     0.076    47.562
drx_top, whole  slow    69.324    45.548     0.193    115.065
==============  ======  ========  =========  =======  =======

The top's own logic draws 6.9 mW more than on the earlier layouts at the
typical corner (57.2 against 50.3 mW); the routed ECO's clock and hold
buffers and the partitions' clock alignment add to it, but the share of each
was not measured. Sign-off's own power check recorded 25.7 mW for the
partition and 162.8 mW for the top on this build (``runs/signoff.csv``).

Not covered
-----------

The fast corner was not run. The simulation has no delays, so glitches are
not counted. Only one seed and one symbol period were dumped, and the reset,
configuration and acquisition before strobe 2 are left out. The bench was the
one of commit 6553fd2, and the netlists and SPEF those of the routed views
named in the record of the Gray buses. The dump of that period takes 4.0 GB,
and the whole target about 17 minutes on two threads.
``make test-power`` runs the report on a dump of ``core_clk`` alone, which it
refuses because the dump covers under 95% of the pins.

Release 1.1 layouts (AL9 and BT11)
----------------------------------

``make power`` ran on the release build of release 1.1 (commit 81fa5f7),
with the SPEF of that build's sign-off runs of both levels. The workload
run passed (6,144 decoder and 1,536 vectoring words, no errors), and the
dump gave all 577,516 pins of the flat design their activity at both
corners. Figures in mW, the partition's as the mean of the four (they
differ by less than 0.3%):

==============  ======  ========  =========  =======  =======
Level           Corner  Internal  Switching  Leakage  Total
==============  ======  ========  =========  =======  =======
drx_line        typ     11.799    8.549      0.006    20.354
drx_top, own    typ     32.457    21.784     0.016    54.257
drx_top, whole  typ     79.654    55.978     0.040    135.672
drx_line        slow    9.636     6.996      0.029    16.661
drx_top, own    slow    26.370    18.810     0.074    45.255
drx_top, whole  slow    64.912    46.796     0.191    111.898
==============  ======  ========  =========  =======  =======

The top's own power at the typical corner is 54.3 mW against 1.0's 57.2 mW,
and the whole design 135.7 mW against 139.7 mW. The first build of 1.1
(AL7 and BT9) gave the same figures within 0.003 mW. Sign-off's power
check, on its own workload, recorded 25.5 mW for the partition and
158.2 mW for the top.

Release 1.2 layouts (AL12 and BT14)
-----------------------------------

``make power`` ran on the release build of release 1.2 (commit 40d9ce8),
with the SPEF of that build's sign-off runs of both levels. The workload
run passed (6,144 decoder and 1,536 vectoring words, no errors), and the
dump gave all 571,897 pins of the flat design their activity at both
corners. Figures in mW, the partition's as the mean of the four (they
differ by less than 0.3%):

==============  ======  ========  =========  =======  =======
Level           Corner  Internal  Switching  Leakage  Total
==============  ======  ========  =========  =======  =======
drx_line        typ     11.491    8.181      0.006    19.678
drx_top, own    typ     34.167    22.232     0.016    56.415
drx_top, whole  typ     80.132    54.958     0.039    135.128
drx_line        slow    9.378     6.696      0.029    16.102
drx_top, own    slow    27.705    19.171     0.075    46.951
drx_top, whole  slow    65.216    45.955     0.189    111.361
==============  ======  ========  =========  =======  =======

The partition draws 0.68 mW less than in 1.1 at the typical corner (19.68
against 20.35 mW), with the scan enable tree by location. The top's own
logic draws 2.2 mW more (56.4 against 54.3 mW; the cause was not looked
into), and the whole design 135.1 mW against 135.7 mW. Sign-off's
power check, on its own workload, recorded 24.8 mW for the partition and
157.7 mW for the top.

Release 1.3
-----------

``make power`` on the release 1.3 build, with the ECO top's routed netlist
(E11) and the extraction of its ``signoff run --record``
(``REPORT_TOP_VIEWS=build/drx_top_eco/final
SIGNOFF_TOP_OUT=build/record/drx_top_eco``), the partition as in 1.2. The
workload passed on the netlists, and the dump gave every pin its activity.
The partitions' mean is given.

==============  ======  ========  =========  =======  =======
Level           Corner  Internal  Switching  Leakage  Total
==============  ======  ========  =========  =======  =======
drx_line        typ     11.491    8.181      0.006    19.678
drx_top, own    typ     34.318    22.350     0.016    56.684
drx_top, whole  typ     80.282    55.075     0.039    135.397
drx_line        slow    9.378     6.696      0.029    16.102
drx_top, own    slow    27.821    19.274     0.076    47.170
drx_top, whole  slow    65.333    46.058     0.190    111.581
==============  ======  ========  =========  =======  =======

The ECO top's own logic draws 0.27 mW more than in 1.2 at the typical
corner (56.68 against 56.42 mW), for its 857 added cells and its rerouted
wires. Sign-off's power check recorded 158.1 mW for the ECO top.

Release 1.4
-----------

``make power`` was not run on the 1.4 top. Sign-off's power check recorded
158.1 mW for it on its own workload (run F2), as for the 1.3 top: the ECO
adds 174 cells, 4 of them flops, to the 65,389 of 1.3.
