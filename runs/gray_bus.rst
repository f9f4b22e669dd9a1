Gray buses on sign-off's extraction
===================================

Each partition passes its 5-bit Gray write pointer, the lane-down level and
the core-hold level between the lane and core domains through two-flop
synchronizers. Every bit must reach its first stage within 6 ns, and the
pointer bits of one partition must arrive within 1.0 ns of each other.
``make report-gray`` judges this on the router's SPEF. For the release the
same script now reads the SPEF that sign-off extracts itself from the routed
layouts, so the figures below rest on the extraction that signs off the
timing.

Sign-off's slack check leaves one SPEF a corner in the ``parasitics`` folder
of its run (``slow_1p08V_125C.spef``, ``fast_1p32V_m40C.spef`` and
``typ_1p20V_25C.spef``). ``make gray-signoff`` reads the slow and fast SPEF
of both levels with the flow's final netlists, runs
``scripts/report_gray.tcl`` once a corner, and writes
``build/reports/gray_signoff.rst``. ``SIGNOFF_LINE_OUT`` and
``SIGNOFF_TOP_OUT`` name the two run folders (``build/signoff/drx_line`` and
``build/signoff/drx_top`` by default), and ``GRAY_LINE_SPEF`` and
``GRAY_TOP_SPEF`` can name other SPEF files, with ``CORNER`` standing for the
file's corner stem.

Run
---

The figures come from sign-off 1.6d's slack runs of both levels on the
routed views built from commit 6553fd2, each with its own output folder under
a scratch folder of your own (``SCRATCH``)::

    signoff run signoff/drx_line.toml --only slack --out $SCRATCH/line_slack -j 2
    signoff run signoff/drx_top.toml --only slack --out $SCRATCH/top_slack -j 2
    make gray-signoff SIGNOFF_LINE_OUT=$SCRATCH/line_slack \
      SIGNOFF_TOP_OUT=$SCRATCH/top_slack REPORTS=$SCRATCH/gray

=========  =====================================  ==================================
Level      Extraction stamped in the SPEF          Slack check
=========  =====================================  ==================================
drx_line   04:11:31 UTC, 24 December 2026          36 of 36 items, setup +0.310 ns,
                                                   hold +0.064 ns
drx_top    04:16:32 UTC, 24 December 2026          setup +0.002 ns, hold +0.126 ns
=========  =====================================  ==================================

Every driven net of the flat design carried parasitics from these files, so
the flow's netlists and sign-off's extraction agree on every net name. Lines
from the report::

    u_line0 wptr_gray  slow    0.407 0.390 0.391 0.393 0.484    0.484    0.094    pass
    u_line0 lane_down  slow    0.578                            0.578    -        pass
    u_line0 core_hold  slow    0.615                            0.615    -        pass
    u_line0 wptr_gray  fast    0.165 0.159 0.159 0.160 0.191    0.191    0.032    pass

Results
-------

Both ends of each crossing lie inside the partition, and its SPEF is read
once for each copy, so the four partitions give the same figures. The router's
column is ``make report-gray`` on the same routed views.

============================  =======  ==============  ===============
Figure                        Limit    Router's SPEF   Sign-off's SPEF
============================  =======  ==============  ===============
Pointer, worst bit, slow      6 ns     0.488 ns        0.484 ns
Pointer, spread, slow         1.0 ns   0.096 ns        0.094 ns
Lane-down, slow               6 ns     0.583 ns        0.578 ns
Core-hold, slow               6 ns     0.619 ns        0.615 ns
Pointer, worst bit, fast      6 ns     0.197 ns        0.191 ns
Pointer, spread, fast         1.0 ns   0.035 ns        0.032 ns
Lane-down, fast               6 ns     0.239 ns        0.229 ns
Core-hold, fast               6 ns     0.254 ns        0.246 ns
============================  =======  ==============  ===============

Sign-off's extraction gives delays about 1% shorter at the slow corner and
3% to 4% shorter at the fast one. Every bit has more than 5 ns of margin,
and the widest spread is a tenth of its limit.

Checks
------

``make test-gray-signoff`` runs the report on sign-off's slow SPEF and on
two bad inputs (``tests/cases/gray_signoff/run.sh``). All three cases ended
as expected.

=============  ===============================================  =====================================
Case           Input                                            Result
=============  ===============================================  =====================================
clean          sign-off's SPEF of both levels                   pass
spef_missing   partition SPEF absent                            ERROR missing input, exit non-zero
no_path        D pin of the first stage of pointer bit 2 tied   FAIL, bit 2 has no timed path, in
               to 0 in a copy of the partition netlist          all four partitions
=============  ===============================================  =====================================

Not covered
-----------

The typical SPEF is not read. The report was written to a scratch folder,
not to ``build/reports``, while the integration build was being rebuilt.
The delays are the timer's late paths from the launch clock pin, so clock
latency on either side is not counted, as in ``make report-gray``.

Release layouts (AL6 and BT8)
-----------------------------

The same target ran on the release build of commit 9cc1595, with the SPEF
that sign-off's record runs of both levels extracted (17:31 and 17:33 UTC,
24 December 2026, in ``build/signoff``)::

    make gray-signoff

============================  =======  ==============  ===============
Figure                        Limit    Router's SPEF   Sign-off's SPEF
============================  =======  ==============  ===============
Pointer, worst bit, slow      6 ns     1.021 ns        1.017 ns
Pointer, spread, slow         1.0 ns   0.600 ns        0.601 ns
Lane-down, slow               6 ns     0.474 ns        0.472 ns
Core-hold, slow               6 ns     0.630 ns        0.625 ns
Pointer, worst bit, fast      6 ns     0.410 ns        0.379 ns
Pointer, spread, fast         1.0 ns   0.238 ns        0.213 ns
Lane-down, fast               6 ns     0.199 ns        0.195 ns
Core-hold, fast               6 ns     0.258 ns        0.251 ns
============================  =======  ==============  ===============

The router's column is ``make report-gray`` on the same build. The
pointer's spread grew from 0.094 ns on the layouts of 6553fd2 to 0.601 ns,
with bit 3 at 0.416 ns and bit 0 at 1.017 ns at the slow corner; it stays
within its 1.0 ns limit, with 0.4 ns to spare. The cause of the longer bit 0
in the partition's later layouts was not looked into.

Pointer placement (runs LP1 to LP8)
-----------------------------------

In AL6 the launch flops of pointer bits 0, 1, 2 and 4 stand at x = 133 to
226 um, y = 170 to 174 um, beside the lane write logic, while their first
synchronizer stages stand at x = 632 to 649 um. Each bit runs one
unbuffered wire of 420 to 520 um from an ``sg13g2_sdfrbpq_1`` output, with
no repair or ECO cell on it. The launch flop of bit 3 stands at (587, 185)
um, 40 um from its stage, and that bit keeps its 0.42 ns.

The crossing's 6 ns bound gives the timing-driven placer no reason to pull a
launch flop towards its stage, so each flop may stand anywhere between the
XOR that feeds it and the stage it drives. The first placement already left
the flops about 370 um from their stages. The scan chains, ordered in fans
since SCAN_ORDER = fans, then linked the five flops one after another
(``wptr[4]``, bits 0, 1, 4, 2, 3, then ``release_count[1]``), so that each
pointer output also drove the next pointer flop's scan input. The group
stayed with the lane logic, and only bit 3, whose output also drives
``release_count[1]`` beside the stages, was drawn east. The SRAM pin
registers, the port registers (off in this level) and any region do not
touch these flops. The layouts of 6553fd2 are not kept, so where its flops
stood is not known, but its 0.39 to 0.48 ns match bit 3 here.

The flow now holds each launch flop beside its first stage before the
chains are ordered (``flow/scripts/crossing_registers.tcl``, run from the
scan stitching step). The five pairs are stacked on five rows at the point
where the first placement put the stages, stay fixed through global
placement and are released with the SRAM read registers. The patterns are
set by CROSSING_FIRST_STAGES in the partition's settings.

``make report-gray`` was run on the routed views of AL6 (release build of
9cc1595) and of LP8 (this branch), each with the top's release views:

==============================  =======  ===========  ===========
Figure (router's SPEF)          Limit    AL6          LP8
==============================  =======  ===========  ===========
Pointer bits 0 to 4, slow       6 ns     1.021 0.953  0.377 0.376
                                         0.853 0.421  0.375 0.403
                                         0.934        0.359
Pointer, worst bit, slow        6 ns     1.021 ns     0.403 ns
Pointer, spread, slow           1.0 ns   0.600 ns     0.044 ns
Pointer, worst bit, fast        6 ns     0.410 ns     0.166 ns
Pointer, spread, fast           1.0 ns   0.238 ns     0.017 ns
Lane-down, slow                 6 ns     0.474 ns     0.942 ns
Core-hold, slow                 6 ns     0.630 ns     1.081 ns
==============================  =======  ===========  ===========

The pointer's bits are back within 0.05 ns of each other, and its worst bit
is below the 0.48 ns of 6553fd2. The two level crossings moved with the
rest of the placement and grew by about 0.45 ns each, within their 6 ns
bound. Holding their pairs too (LP7) crowded the rows under the lowest SRAM,
and global routing stopped with congestion (GRT-0116), so only the pointer
is held.

LP8 was read with the router's SPEF only.

Release 1.1 layouts (AL9 and BT11)
----------------------------------

``make gray-signoff`` ran on the release build of release 1.1 (commit
81fa5f7), with the SPEF that its sign-off runs of both levels extracted
(05:02 and 05:13 UTC, 25 December 2026). The top is routed over the new
partition. The first build of 1.1 (AL7 and BT9) gave the same figures:

============================  =======  ==============  ===============
Figure                        Limit    Router's SPEF   Sign-off's SPEF
============================  =======  ==============  ===============
Pointer, worst bit, slow      6 ns     0.403 ns        0.402 ns
Pointer, spread, slow         1.0 ns   0.044 ns        0.045 ns
Lane-down, slow               6 ns     0.942 ns        0.927 ns
Core-hold, slow               6 ns     1.081 ns        1.063 ns
Pointer, worst bit, fast      6 ns     0.166 ns        0.163 ns
Pointer, spread, fast         1.0 ns   0.017 ns        0.015 ns
Lane-down, fast               6 ns     0.382 ns        0.348 ns
Core-hold, fast               6 ns     0.436 ns        0.400 ns
============================  =======  ==============  ===============

All four partitions give the same figures. The router's column is ``make
report-gray`` on the same build.

Release 1.2 layouts (AL12 and BT14)
-----------------------------------

``make gray-signoff`` ran on the release build of release 1.2 (commit
40d9ce8), with the SPEF that its sign-off runs of both levels extracted
(13:02 and 13:10 UTC, 25 December 2026). The partition builds its scan
enable tree by location, and the top is routed over it. The router's
column is ``make report-gray`` of the same build:

============================  =======  ==============  ===============
Figure                        Limit    Router's SPEF   Sign-off's SPEF
============================  =======  ==============  ===============
Pointer, worst bit, slow      6 ns     0.406 ns        0.404 ns
Pointer, spread, slow         1.0 ns   0.034 ns        0.035 ns
Lane-down, slow               6 ns     0.905 ns        0.895 ns
Core-hold, slow               6 ns     1.050 ns        1.034 ns
Pointer, worst bit, fast      6 ns     0.167 ns        0.164 ns
Pointer, spread, fast         1.0 ns   0.013 ns        0.012 ns
Lane-down, fast               6 ns     0.366 ns        0.338 ns
Core-hold, fast               6 ns     0.424 ns        0.391 ns
============================  =======  ==============  ===============

The pointer's launch registers stay beside their first stages, so its
worst bit and spread are those of 1.1 within 0.01 ns; the four partitions
give the same figures.
