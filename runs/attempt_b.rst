Die-area attempt B
==================

Attempt B changes the top's logic at unchanged function, as the design
specification's revision 2 lists it (items 2 to 5). The tone slot runs its
equalizer product X·H and its LMS product E·conj(X) on the butterfly's second
and third complex multipliers, which are idle while the tone stage runs, and
the tone unit's own eight real multipliers are removed. The slip rotation
moves out of the slot into a pass over the line's taps between symbols. The
FFT banks register the tone read data after the bank choice, ahead of the
tone split's adder, and synthesis of the top no longer tightens the core
clock by 1.5 ns. Every result stays bit-exact with the reference model.

The runs are named BT1 to BT3. AT3 is attempt A's kept top, and AT8 is AT3's
floorplan with only the bank read register and the synthesis margin of this
attempt, both on the kit's cell Liberty and the partition of run AL2 (AL1's
outline with the scan chains in fans from their pins).

Stages and slot
---------------

No pipeline stage was added. Legs 2 and 3 take their operands in the cycle
that loaded the tone unit's own product registers, and the bank read register
replaces one of the two request delays, so ``z_valid`` still follows
``z_req`` by four cycles. The recount gives the figures of the specification
unchanged: a tone stage of 512 + 20 = 532 cycles, a slot of 3,664 cycles,
the last tone 16,556 cycles after strobe n + 1 and a stall bound of 1,622
cycles at D = 1,900 (default ``STALL_BOUND`` 1,600). The decoder FIFO keeps
16 entries, one more than the 15 cycles from a tone's issue to its entry.
A rotation pass takes 522 cycles a line, 2,088 for four lines, against an
idle part of at least 14,972 cycles.

Area
----

Synthesis, standard cells of the top alone (um2):

========================  ==================  ===========================
Unit                      Before (0f3af52,    After (no margin)
                          1.5 ns margin)
========================  ==================  ===========================
``u_tone.u_equalizer``    50,932              3,198
``u_tone.u_lms``          81,598              28,475
``u_tone.u_rotation``     8,892               7,961
``u_fft.u_butterfly``     208,770             214,325
``u_fft.u_banks``         23,478              25,750
Logic                     482,721             398,355
Registers                 360,307             348,820
**Total**                 **843,028**         **747,175**
========================  ==================  ===========================

The RTL change accounts for 89,276 um2 and the synthesis margin for about
6,600 um2. The area tables by unit at placement are in the area records
(baseline, attempt A and attempt B, made by ``make area``).

Placement and routing
---------------------

=====  =============================  ============  ===========  ==========================
Run    Change                         Cells (um2)   Utilization  Result
=====  =============================  ============  ===========  ==========================
AT3    attempt A's kept top           1,023,403     55.2%        routed, 0 DRC
AT8    AT3 with the bank register     1,026,787     55.4%        routed, 0 DRC, sign-off
       and no synthesis margin                                   setup -0.076 ns (3 ends)
BT1    attempt B, density 0.68        938,732       50.3%        global route overflowed
                                                                 (GRT-0116)
BT2    BT1 at density 0.60            938,732       50.6%        routed, 0 DRC, sign-off
                                                                 setup -0.054 ns (1 end)
=====  =============================  ============  ===========  ==========================

BT1 placed 8.6% less cell area than AT8, yet its global route ended with a
total overflow of 38,264 against AT3's 22,617, with 1,920 nets asked to cross
the edge of the west logic band beside the FFT banks where the router counted
1,735 tracks::

  [WARNING GRT-1285] 1920 nets must cross the edge of the area from (0.0, 1396.8) to (1785.6, 1684.8) um, but at these settings the router counts 1735 tracks across it

The butterfly's registers stand in the west half of the strip and the tone
stage's in the east half, so the legs' operand and full-sum buses run across
the strip. At a placement density of 0.60 the cells spread enough for the
router (BT2). The total wire length grew 2% over AT3 (9.07 m against 8.91 m).

Die
---

The die stays at attempt A's 4,094.48 x 1,932.92 um (7.914 mm2). At 60% the
cell area of BT2 would need about 71 um less strip height (a die of about
7.62 mm2), but the strip's height is bound by routing, not by cell area:
attempt A could not shorten it with 9% more cell area, and BT1 overflowed at
the present height. The 7.0 mm2 goal stays open.

Verification
------------

The sign-off command's bench, coverage and mutant checks pass on this RTL:
20 of 20 bench items, coverage 3 of 3 items, mutants 28 of 30 (all) and 17 of
20 (control). The survivors are listed with their tests in the verification
plan. The tone unit's own testbench checks the legs and every rotation-pass
case of the specification (118 checks). It found one miss, a move taken
during its own line's pass turned a symbol late, which was mended in the
RTL. The synthesized top was proven equivalent to its RTL.

Kept
----

Attempt B is kept. It leaves the die as attempt A leaves it, and removes 8.6%
of the top's cell area at placement (about 0.09 mm2), with lower power and
the -0.234 ns path of the flat timing report gone at its cause.
