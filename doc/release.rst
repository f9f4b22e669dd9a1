Release 1.0
===========

Release 1.0 of Lobito-DRX is the design of commit 9cc1595: the line
partition ``drx_line`` and the top ``drx_top``, each routed to GDS in IHP
SG13G2 for a 125 MHz core clock. It was built from a clean checkout of that
commit with ``make signoff THREADS=7``, which rebuilt both levels and ran
the whole sign-off of the partition and then of the top. The partition gave
SIGNOFF PASS. The top's run failed only on its record, since its figures
had moved from the earlier build's (cell area 1.0008e+06 against
1.0296e+06 um2, wire length 7.455e+06 against 7.8014e+06 um), with its die
goal open, so make stopped before the own reports; ``make reports`` was then
run on the same build. Both levels' figures were recorded with
``signoff run --record`` on that build, and ``signoff run --release`` of
each level then ran on it, in output folders of their own, from commit
bccfb96 (the record added; design and flow unchanged). The release bars
leave nothing open, so the top's listed die goal fails there.

The top's first record run ran beside the partition's, whose run emptied
the partition's report while the top's levels and power checks read it: the
top's levels check failed and its power counted the partitions as 0 mW
(59.9 mW). The top's power figure was recorded again alone
(``--record --only power``, 162.8 mW), and the release runs, one level after
the other's record, pass both checks. Later commits change documents and
records only, not the design or its flow. The layouts are runs AL6
(partition) and BT8 (top) of the run table; they give the same figures as
runs L4 and T2A, which first ran the flow of this commit.

An earlier build, of commit 651d8e5 (runs AL5 and BT7), was not signed off:
it missed slew and capacitance limits at both levels and setup at the top by
0.033 ns. The closure record of revision 2 says what changed since.

Verdicts
--------

=========  ============================================  ============================
Level      ``make signoff`` and ``--record``             ``signoff run --release``
=========  ============================================  ============================
drx_line   SIGNOFF PASS (29 checks pass)                 SIGNOFF PASS (29 checks pass,
                                                         the record among them)
drx_top    every check passes but the die goal, listed   SIGNOFF FAIL on the die goal
           in ``signoff/pending``; the record failed     alone (29 checks pass, the
           before the figures were recorded              record and levels among them)
=========  ============================================  ============================

The sign-off excerpts of both levels are in the run records of sign-off, and
the figures of the README's table of targets come from these runs.

Open items
----------

Each open item stands in ``signoff/pending`` with its figure and reason.

- Top die 7.914 mm2 against 7.0 mm2 after three attempts (runs/attempt_a.rst,
  runs/attempt_b.rst, runs/attempt_c.rst): the strip's height is bound by routing.
- Partition utilization 62.8% against 62% at the outline of L22's cells at
  62% (own utilization report).
- Top utilization at placement 50.2% against 60% (own floorplan check).
- Attempt C (551 registers fewer) is recorded, not combined with attempt B.

Hand-off views
--------------

``make handoff`` builds the views of both levels from the routed databases
(GDS, LEF, Liberty at the slow, fast and typical corners, netlists with and
without physical-only cells, SPEF, DEF and the stand-alone SDC of each mode)
into ``build/handoff``, with a manifest of checksums, runs and commit. The
integration notes say how to read them. The views are not kept in the
repository. To rebuild them, check out the commit of this note, whose design
and flow are those of 9cc1595 and whose sign-off record holds the release's
figures, and run::

  make signoff THREADS=7
  make handoff
  make pins

The release was built with seven threads; other thread counts were not
compared on the whole flow.

``make signoff`` alone took 61 minutes at seven threads (AL6 and BT8).
