Register port reset and first symbol: ECO on the routed 1.3 top
===============================================================

Release 1.4 repairs two faults of the 1.3 top that lost data with legal
input, as an ECO on the routed top of release 1.3 (the E11 layout of
``runs/eco_high_water.rst``). The partition, the strip, the clock trees and
the pins stay. This record covers the derivation, the stopped stage attempts
and rounds F1 and F2 of ``runs/flow.csv`` (``make eco2-final``), built in a
tree whose partition, 1.2 top and 1.3 top were rebuilt from commit ab562a7;
the rebuilt 1.3 DEF equals the one of the release build byte for byte.

The faults
----------

A register write whose acknowledge was crossing to the reg side when a core
reset began was acknowledged and lost. The core reset cleared ``ack_level``,
but a 1 already inside the acknowledge synchronizer still raised ``reg_ack``;
the requester lowered ``reg_req``, and the core, out of reset, never saw the
request. A read returned data from before the reset in the same window, and a
fill cut short by the reset was acknowledged. The patch (``eco/rtl2.patch``)
resets the synchronizer with the core reset as well as the reg reset, so the
reg side learns of the reset as soon as it is asserted and the request stays
up until the core has performed the access after the reset.

A valid symbol 0 was never transformed when every line tracked before the
first strobe. The scheduler's record of ``sb_seq`` reset to 0 and was
rewritten at the skipped pass after strobe 0, so symbol 0 (``sb_seq`` 0)
never counted as new. The record now keeps ``sb_ok`` beside ``sb_seq``, and a
valid symbol is new when the previous slot saw no valid symbol or another
``sb_seq``: four new flops in ``u_scheduler``.

Both new tests of the patched bench (``eco/tb2.patch``, the added parts of
the runs ``reset_core`` and ``random_start``) fail on the 1.3 RTL and pass on
the repaired copy:

============  ====================================================  ==================
Run           First errors on the 1.3 RTL (seed 1)                  Repaired copy
============  ====================================================  ==================
reset_core    ``reg_ack rose while core_rst_n was low``; CTRL       pass, seeds 1 and 2
              reads 0000000f after a write of 00000005 caught by
              the reset in reg cycle 4; a read returns 00000003,
              expected 0000000f; a tap fill acknowledged before
              the reset's release (18 errors)
random_start  ``line 0 sent no tones for symbol 0``; no tone of     pass, seeds 1 and 2
              symbol 0 left on dec_data after strobe 1, all four
              lines (12 errors)
============  ====================================================  ==================

The stage
---------

``make eco2-final`` applies the 1.3 and 1.4 patches to a copy, synthesizes
it, and derives the netlist change against the routed netlist of 1.3 with
``scripts/eco_derive.py``. The first derivation stopped: the synthesis maps
the acknowledge synchronizer's flops with the other reset polarity
(``$_DFF_PN0_`` for ``$_DFF_PP0_``), and their names differ in that suffix
alone. Such registers now take their routed names. The derivation then
reads:

* 4 new registers (``sequence_valid``), 28 changed sinks: the two reset pins
  of the acknowledge synchronizer and 26 data inputs of the scheduler's slot
  decision;
* 113 gates added, 26 routed nets reused, 110 cells swept: gates, hold
  buffers and rebuffers of the old slot-decision cones, listed in
  ``signoff/drx_top_eco2_except.toml``.

``flow/eco/eco_top.tcl`` and ``eco_finish.tcl`` run as in 1.3, with
``u_scheduler`` as the home unit and ``eco2`` as the names' first word. The
four flops hang on one new leaf under ``clknet_8_5__f_core_clk``, which
drives the scheduler's own leaves, and join core chain 36 (25.9 um longer).

Stopped attempts
----------------

Four stage runs were stopped before round F1:

======================================  ================================================
Attempt                                 Result
======================================  ================================================
no constraint on the new crossing       ``core_reset_q`` to the synchronizer's reset
                                        pins timed at the default core-to-reg relation:
                                        recovery -0.89 ns, removal -1.00 ns
bound of 6 ns from the core clock       the new clock leaf hung under a leaf net of two
                                        flops (one tree stage deeper); the leaf sizing
                                        stopped on a flop. Leaves now take the branch
                                        net itself
same, with the leaf on the branch       the bound took in ``test_mode`` with its 4 ns
                                        input budget: -3.124 ns after repair
bound from ``u_core_reset.held``        the path starts at ``core_reset_q``, so the
                                        bound matched nothing: recovery -0.120 ns
======================================  ================================================

``constraints/drx_top_eco2.sdc`` now bounds the assertion from
``core_reset_q`` to both stages' reset pins at 6 ns and leaves removal
untimed: the synchronizer's input is low from the reset until the core has
performed an access after it, so the release meets no edge. Sign-off's
crossing check lists it as a reset scheme into the synchronizer.

Rounds
------

=====  ==========================  =============  =============  =======================
Round  Repair margin               Stage setup /  Start cells    Verdict
                                   hold (ns)      resized
=====  ==========================  =============  =============  =======================
F1     0.3 ns, as 1.3              +0.075 /       20, and 35     trial sign-off: slack
                                   +0.132         start drivers  +0.151 / +0.141 ns;
                                                  buffered       209 cells added, 3,007
                                                                 nets rerouted
F2     0.1 ns                      +0.124 /       1              kept; sign-off: slack
                                   +0.132                        +0.151 / +0.141 ns; 174
                                                                 cells added, 110
                                                                 removed, 1 resized, 0
                                                                 moved, 1,363 nets
                                                                 rerouted
=====  ==========================  =============  =============  =======================

In F1 the repair, at the 1.3 margin of 0.3 ns, worked on paths that the
change does not touch: the 1.3 top's paths stand at +0.125 ns or more at
this stage. It buffered 35 of their start drivers, and an FFT path
(``operand[51]`` to ``product_ir[30]``) dropped to +0.075 ns at the stage
behind one of those buffers. F2 repairs within 0.1 ns and leaves them, and
resizes one start cell in place.

Sign-off DRC inside the partitions
----------------------------------

The trial sign-off of F1 ran before the partition had a sign-off run of its
own in this tree, so the top's DRC (signoff 1.6d) read inside the
partitions and their SRAMs. It failed with 5,152 markers of M2.b and 12,288
of ``metal1_pin_Offgrid``, in every partition at the same places. A DRC run
of the rebuilt 1.3 top in the same state gave the same markers, so they
come from the partition of release 1.2 and not from the ECO. ``make
check-drc-markers-eco2`` (up to commit dc726a0; ``make check-drc-line``
replaces it from release 1.5) sorts them by the kit macros' outlines in the
GDS:

* ``metal1_pin_Offgrid``: every marker lies inside the kit's
  RM_IHPSG13_1P_512x64_c2_bm_bist, which sign-off otherwise takes as a black
  box. The partition's own DRC and the strip's SRAMs show none.
* M2.b: every marker lies on the abutment of the partition's two upper SRAMs
  (local y 810.36 um), which the partition stacks edge to edge, the upper
  one mirrored. The kit's tap cells end their Metal2 0.025 um inside each
  SRAM's edge, so the two stand 0.05 um apart, against 0.21 um. This is a
  fault of the partition's layout since release 1.0.

Once the partition had passed its own run, the top's DRC took it as a black
box and found nothing (F2, ``signoff run --record``). That run failed only
because pending rows written for the markers had nothing under them, and
the rows were removed. No sign-off run judges the
abutment: the partition's run takes its SRAM as a black box, and the top's
run the signed-off partition. It is listed open in the README and the
integration notes. The repair is a gap of at least 0.21 um between those
SRAMs, a change of the partition's layout that this release does not make
(release 1.5 makes it, runs/line_stack_gap.rst).
