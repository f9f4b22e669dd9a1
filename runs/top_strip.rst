Top strip height
================

The top's own logic places at 1.02 to 1.03 mm2 of cells, about twice the
planned size (69,000 cells with the four partitions, 58,000 synthesized).
On the first outline, with the four partitions on the south edge and a 616 um
strip above them, the strip's rows were 95% full and a fifth of the die was
over its routing capacity. The strip was grown until the measured cells filled
60% of its rows, as the floorplan rule of the specification asks.

=====  ==========  ======  =============  =========  ========  ==========
Run    Die (um)    Strip   Utilization    WNS (ns)   TNS (ns)  Die over
=====  ==========  ======  =============  =========  ========  ==========
T1     4102x1940   616     95.4%          -0.550     -1.60     19%
T2     4102x2095   771     59.8%          -0.352     -9.52     6%
T3     4102x2095   771     60.2%          -0.218     -5.34     8%
T5     3710x2118   854     59.7%          -0.118     -0.43     7%
=====  ==========  ======  =============  =========  ========  ==========

T3 widened the channel between the partitions and the south macro row from 30
to 60 um, which gave the partitions' north pins room to spread. T5 returned to
900 um partitions.

The die of T5 is 7.86 mm2, over the 7.0 mm2 limit. At 7.0 mm2 with 3,710 um of
width the strip is about 610 um high, and its rows (about 0.82 mm2 beside the
macros and halos) cannot hold the 1.03 mm2 of cells at all. The die limit can
be met only with about 40% less top logic, or with more of it moved into the
partitions.

The count of crowded gcells stops at 20,000 in the router's report, so T1 and
T5 show that ceiling. The worst paths at T5 are in the LMS update
(``u_tone.u_lms``, -0.12 ns from the slicer error) and in the butterfly's
complex multiplier (``u_fft.u_butterfly.g_mul[3]``, -0.09 ns from the
coefficient register).
