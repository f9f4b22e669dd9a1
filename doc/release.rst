Release 1.0
===========

Release 1.0 of Lobito-DRX is the design of commit 651d8e5: the line
partition ``drx_line`` and the top ``drx_top``, each routed to GDS in IHP
SG13G2 for a 125 MHz core clock. It was built from a clean checkout of that
commit with ``make signoff``, which rebuilt both levels and ran the whole
sign-off of the partition. That failed on its electrical limits, so make
stopped there, and the top's whole sign-off and the own reports were run on
the same build by hand. Later commits change documents, open items and the
own checks' handling of listed items, not the design or its flow. The layouts are runs AL5
(partition) and BT7 (top) of the run table.

Verdicts
--------

=========  ==========================  ===================================================
Level      ``make signoff``            ``signoff run --release``
=========  ==========================  ===================================================
drx_line   SIGNOFF FAIL, electrical limits (27 checks pass)                not run
drx_top    not reached: make stops after the partition fails; the whole run on its own gave SIGNOFF FAIL (slack, electrical, levels), die goal open                 not run
=========  ==========================  ===================================================

The sign-off excerpts of both levels are in the run records of sign-off, and
the figures of the README's table of targets come from these runs.

Open items
----------

Each open item stands in ``signoff/pending`` with its figure and reason.

- Top die 7.914 mm2 against 7.0 mm2 after three attempts (runs/attempt_a.rst,
  runs/attempt_b.rst, runs/attempt_c.rst): the strip's height is bound by routing.
- Electrical limits at sign-off: partition 4 slews up to 3.91 ns and 3 capacitances
  up to 559 fF, top 4 slews up to 3.29 ns and 1 capacitance of 732 fF, on rebuffers
  that the routed ECO's timing repair adds after its own limit repair.
- Top setup at sign-off -0.033 ns on one end (scan_in[6] into u_line0 in functional
  mode), and -0.030 ns in the flow's final views and the flat timing report; flat
  hold -0.013 ns at the fast corner. The run before it (BT5, without the
  partition's routed ECO) met setup by +0.149 ns and hold by +0.112 ns.
- Flat core skew 1.183 ns against 0.8 ns at the slow corner (stock tree); the
  designed trunk met 0.678 ns but left setup 0.28 ns short (runs/clock_trunk.rst).
- Partition utilization 62.7% against 62% at the outline of L22's cells at 62%.
- Top utilization at placement 50.5% against 60% (the floorplan check lists it).
- Attempt C (551 registers fewer) is recorded, not combined with attempt B.
- `signoff run --release` was not run, and `make signoff` stopped after the
  partition's sign-off failed; the top's whole sign-off was run on its own.

Hand-off views
--------------

``make handoff`` builds the views of both levels from the routed databases
(GDS, LEF, Liberty at the slow, fast and typical corners, netlists with and
without physical-only cells, SPEF, DEF and the stand-alone SDC of each mode)
into ``build/handoff``, with a manifest of checksums, runs and commit. The
integration notes say how to read them. The views are not kept in the
repository. To rebuild them, check out the release commit and run::

  make signoff
  make handoff
  make pins

``make signoff`` alone takes about 80 minutes at six threads.
