Partition SRAM stack: a row between the upper two
==================================================

Release 1.5 lays the partition out again with one row between its two upper
SRAMs, and rebuilds the top over it with the ECOs of releases 1.3 and 1.4.
This record covers the partition runs LG1 and LG2, the top runs BT16 and
BT17, the ECO tops E12 and F3 of ``runs/flow.csv``, and the DRC of the
partition with its SRAMs read in. Every run was made in one build folder
from the working copy, with ``make eco2-final``.

The fault
---------

``macros_line.tcl`` placed the middle SRAM (R0) at the upper one's y (MX)
less the macro height, so the two met at y = 810.36 um. The kit's layout of
``RM_IHPSG13_1P_512x64_c2_bm_bist`` carries Metal2 up to 0.025 um inside its
north edge, and both SRAMs turn that edge to the abutment, so their Metal2
stood 0.05 um apart against the 0.21 um of M2.b. Sign-off does not see it:
the partition's DRC takes the SRAM as a black box, and the top's takes the
signed-off partition as one.

The fix
-------

The middle and lowest SRAMs stand one row (3.78 um) lower
(``LINE_STACK_GAP_ROWS = 1``). The north band and the pin channel keep their
heights, which their east-west wiring binds, and the logic below the stack
gives up the row. The floorplan check now fails any two macros closer than
1.92 um (``macro_space``); it fails the placed 1.4 partition with the two
SRAMs 0.0 um apart and passes the new one and the top.

LG1: a clock net round the stack
--------------------------------

The first layout with the gap routed, but its final views missed hold at
the fast corner by 0.322 ns, at the scan enable of the upper SRAM's read
registers, which the routed ECO could not repair, since the scan enable
tree is held:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core)
   Endpoint: u_symbol_buffer.g_bank[0].u_sram.rdata[0]$_DFFE_PP_
     0.41  0.64  1.21 v clkbuf_8_53__f_core_clk/Y (sg13g2_inv_16)
     0.01  0.57  1.77 ^ clkbuf_leaf_475_core_clk/Y (sg13g2_inv_2)
                 1.77 ^ u_symbol_buffer.g_bank[0].u_sram.rdata[0]$_DFFE_PP_/CLK
                -0.322   slack (VIOLATED)

The tree builder clusters by distance, and the stack holds no registers, so
one level-8 net (``clknet_8_53__f_core_clk``, driver in the pin channel) took
three leaf buffers in the north band beside four in the channel, about
400 um apart across the two upper SRAMs. No Metal2 to Metal4 track crosses
the SRAMs, and the router took the net round the stack's east end: 0.41 pF
and 1.3 ns of extra latency at the fast corner. The 1.4 partition had one
such load as well (a 1,134 um detour), which happened not to bind.

``flow/scripts/clock_sides.tcl`` now runs after the tree is built. It
measures, for each load of each tree net, the way round the macros that
both L-shaped routes from the driver would need, with the core's edges
closed, and moves every load whose detour is over 200 um to the nearest
tree net of the same depth and kind (driving tree cells or registers) that
switches within 0.1 ns and has room under the fanout limit of 8. In LG2 it
moved four loads:

.. code-block:: text

   clock_sides: clkbuf_8_53__f_core_clk from clknet_7_32_0_core_clk to clknet_7_15_0_core_clk (1453 um round a macro, 68 ps apart)
   clock_sides: clkbuf_leaf_473_core_clk from clknet_8_53__f_core_clk to clknet_8_54__f_core_clk (1442 um round a macro, 39 ps apart)
   clock_sides: clkbuf_leaf_474_core_clk from clknet_8_53__f_core_clk to clknet_8_54__f_core_clk (1524 um round a macro, 39 ps apart)
   clock_sides: clkbuf_leaf_475_core_clk from clknet_8_53__f_core_clk to clknet_8_55__f_core_clk (1546 um round a macro, 14 ps apart)
   clock_sides: clkbuf_3_4_0_core_clk stays on clknet_2_1_0_core_clk, 240 um round a macro

The last line is a load near the root with no net of its depth within
0.1 ns; it stays.

=========================  ============  ============  ==================
Partition (final views)    1.4 (AL13)    LG1           LG2
=========================  ============  ============  ==================
Setup, slow                +0.206 ns     +0.207 ns     +0.150 ns
Hold, fast                 +0.066 ns     -0.322 ns     +0.043 ns
Tree latency at the tree   0.99-1.14 ns  1.22-1.42 ns  1.22-1.42 ns
Cell area at placement     369,599 um2   369,143 um2   369,143 um2
Utilization at placement   60.6%         60.8%         60.8%
=========================  ============  ============  ==================

The tree builder also made a deeper tree than in 1.4 (9 to 10 levels
against 7), so the partition's clock latency rose by about 0.25 ns.

BT16 and BT17: the top over LG2
-------------------------------

The top balances its own registers to the partition's latency, so its tree
grew from 7 to 11 levels and every flat arrival moved about 0.45 ns later.
In BT16 the useful-skew step (``useful_skew.tcl``) took the clocks of FFT
banks 2 and 3 two levels up that deeper tree, and the flat clock report
failed:

.. code-block:: text

   report_clocks: FAIL core_clk, all: macro clock pin outside the register window, u_fft.u_banks.g_bank[2].u_bank.u_macro/A_CLK at 2.033 ns
   core_clk, all          slow    16716     26     2.434     3.097   0.663  FAIL

The step now stops below any net that switches more than 0.2 ns before the
top's earliest register: the report's window of 0.3 ns
(``USEFUL_SKEW_WINDOW``) less a guard of 0.1 ns for routing
(``USEFUL_SKEW_GUARD``). In BT17 banks 0 and 1 take their clock one level up
and banks 2 and 3 keep theirs, and the flat report passes (BT17 slow:
earliest 2.433 ns, insertion 3.087 ns, skew
0.654 ns; F3 slow: earliest 2.439 ns, insertion 3.088 ns, skew
0.649 ns).

E12 and F3: the ECOs on BT17
----------------------------

The 1.3 ECO stage stopped on BT17: no parent of a ``u_decoder`` leaf had
room for its four new leaves. Each group of new registers now hangs under
the nearest such parent with room for one more leaf; the four leaves went
to three level-11 nets. The swept cells of both ECOs were listed again
(``make eco-except``, ``make eco2-except``): 322 for 1.3 and 101 for 1.4,
since the repair buffers of the new top have new names.

========================  ===============  ==============
Stage figures             E12 (1.3 ECO)    F3 (1.4 ECO)
========================  ===============  ==============
Setup, routed, stage      +0.132 ns        +0.081 ns
Hold, routed, stage       +0.128 ns        +0.128 ns
Final views, slow         +0.132 ns        +0.132 ns
Final views, fast hold    +0.063 ns        +0.064 ns
========================  ===============  ==============

DRC with the SRAMs read in
--------------------------

``make check-drc-line`` (``scripts/drc_with_macros.py``) runs the kit's DRC
deck (``run_drc.py``, its default tables and extra rules, density left
out) on the partition's GDS with the SRAM layouts merged in, and on the
SRAM's GDS alone. The SRAM alone has 1,024 markers, all of
``metal1_pin_Offgrid``. A marker of the partition is the kit's when the SRAM
run has one of the same rule at the same place in one of the three
placements. Both runs below were made with the script's own command line,
three deck processes each, side by side with other runs:

.. code-block:: text

   1.4 partition (release 1.4 build, final.gds):
   drc_with_macros: 4360 markers in drx_line
   drc_with_macros: 3072 markers of metal1_pin_Offgrid, the kit's
   drc_with_macros: 1288 markers of M2.b, the project's
   drc_with_macros: M2.b at (749.545,810.335;749.745,810.385) at RM_IHPSG13_1P_512x64_c2_bm_bist and RM_IHPSG13_1P_512x64_c2_bm_bist
   drc_with_macros: FAIL 1288 markers of the project's making in drx_line

   LG2:
   drc_with_macros: 3072 markers in drx_line
   drc_with_macros: 3072 markers of metal1_pin_Offgrid, the kit's
   drc_with_macros: PASS drx_line: every marker lies inside a macro and is the macro's own when run alone

Each run of the partition took 49 to 57 minutes, most of it in the deck's
extra rules, which run as one process. The 1,288 markers are the 5,152 that
the top's run of release 1.4 found in its four partitions. The check's own
cases (``make test-drc-with-macros``) run in CI, the check itself in ``make
signoff``.

Sign-off
--------

=====================================  ====================================  ==================================
Run                                    Verdict                               Figures
=====================================  ====================================  ==================================
LG2, ``signoff run --record``          SIGNOFF PASS, 29 checks, the record   power 25.7 mW (24.8 mW in 1.4,
                                       written                               outside the record's 2%)
LG2, ``signoff run``                   SIGNOFF PASS, 30 checks, the record   setup +0.227 ns, hold +0.064 ns
                                       among them
BT17, ``signoff run --record``         SIGNOFF OPEN: 29 checks pass, the     setup +0.187 ns, hold +0.120 ns
                                       die goal open
E12, ``signoff run --record``          SIGNOFF OPEN: 30 checks pass, the     setup +0.166 ns, hold +0.120 ns;
                                       die goal open                         679 cells added, 322 removed,
                                                                             19 resized, 0 moved, 3,575 nets
                                                                             rerouted
F3, ``signoff run --record``           SIGNOFF OPEN: 30 checks pass, the     setup +0.166 ns, hold +0.120 ns;
                                       die goal open                         153 cells added, 101 removed,
                                                                             2 resized, 0 moved, 947 nets
                                                                             rerouted
LG2, ``signoff run --release``         SIGNOFF PASS, 30 checks
F3, ``signoff run --release``          SIGNOFF FAIL on the die goal alone,
                                       31 checks pass, the record among
                                       them
=====================================  ====================================  ==================================

The first ``--record`` run of E12 stopped its frozen check on a missing
file: ``make eco2-final`` does not write the 1.2 top's final DEF, which
``signoff/drx_top_eco.toml`` starts from. ``make final-top`` wrote it, and
the run was made again.

The own reports and checks that ``make signoff`` runs pass on all three
tops, with top utilization open. Those of the 1.5 top: four-state reset, scan shift through
every chain, equivalence of the synthesized and routed netlists with the
patched RTL, the routed-layout check (setup +0.142 ns, hold +0.127 ns), the
flat reports (setup +0.132 ns, hold +0.040 ns, pass-through hold
+0.241 ns; clock trees and Gray buses within their bounds), and the
floorplan check, whose utilization (53.6% of the routed rows) stays open.

Not run
-------

``make power`` (workload power), ``signoff run --release`` of the 1.2 and
1.3 tops, which are not released, and one ``make signoff`` from a clean
checkout; its steps were run
one by one in this build folder, the tops' sign-off with ``--record``, the
DRC with the SRAMs read in by the script's own command line.
