Line partition routing
======================

The placed partition of run L14 (900 x 1,240 um, 115 um strip) was taken
through the clock tree and global routing for the first time. The global
route failed (run L15)::

  GRT-1285  834 nets must cross the edge of the area from (0.0, 460.8) to
            (777.6, 1240.0) um, but at these settings the router counts 387
            tracks across it
  44% of the die asks for more than detailed routing can fill

The router gives no Metal2 to Metal4 capacity over the symbol-buffer SRAMs,
although their LEF leaves about 409 Metal4 tracks free over each. Every wire
between the stack, its pin channel and the rest must therefore leave the
stack's area through the strip or the channel mouths. Three causes were found
by listing the nets that cross the stack's edge, and one change was made for
each.

=====  ======================================================  ===================  ==============
Run    Change                                                  Crossing nets        Overflow
=====  ======================================================  ===================  ==============
L15    planned outline                                         834 on 387 tracks    25,179 tracks
L16    1000.8 x 1,126.6 um, 205 um strip, 62% at the cell      585 on 385 tracks    about 5,500
       area after the tree
L17    north pins over the strip (the read data had crossed    408 on 210 tracks    5,483 tracks
       the band above the stack twice, to a mux in the strip
       and back to pins over the stack)
L18    lowest SRAM faces south to the logic below the stack    none short           0 edges short
       (the shared channel carried both lower banks)
=====  ======================================================  ===================  ==============

From L18 on the partition routes with no router DRC violation in about a
minute of detailed routing. The core tree of L18 had 774 ps of skew, because
the tree builder spends skew on setup unless it is bounded. With a bound of
0.25 ns (run L19), the built tree has 210 ps of skew and 0.92 to 1.13 ns of
insertion, and the lane tree 9 ps and 0.43 ns.

L19 timed with extracted wires in the router, each corner in its own
session (build/drx_line/final, commit 602dfb3):

=======  ===========  ==========  ===========
Corner   Setup WNS    Setup TNS   Hold WNS
=======  ===========  ==========  ===========
slow     -0.050 ns    -0.072 ns   +0.050 ns
fast     +3.117 ns    0           -0.005 ns
=======  ===========  ==========  ===========

The outline and the two pin changes depart from the first outline of the
plan, which put the read bus over the stack and faced the lower two SRAMs
across one channel. The design specification's floorplan section follows
L18. Utilization at L18 placement was 58.4% against the 62% target, so the
outline has room to shrink by about 35 um in height once routing repair is
counted. The commits of L15 to L17 are marked with a plus sign in the run
table, because their settings were edits on bcf36ac that were only committed
with L18's; L18 is 602dfb3 without the skew bound.
