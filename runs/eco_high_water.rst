High-water ECO on the routed top
================================

Release 1.3 adds the read-only registers ``SYMBOL_CYCLES_MAX`` (0x000D) and
``STALL_CYCLES_MAX`` (0x000E) to the register decoder as an ECO on the routed
top of release 1.2. The partition, the strip, the clock trees and the pins of
1.2 stay. This record covers the rounds that set the ECO stage, failed ones
too, on the 1.2 top of runs AL12 and BT14 (``make eco-final``, runs E1 to E11
of ``runs/flow.csv``).

The stage
---------

``make eco-final`` patches a copy of the RTL and the top bench
(``eco/rtl.patch``, ``eco/tb.patch``), synthesizes the copy as the top is
synthesized, and derives the netlist change from that synthesis with
``scripts/eco_derive.py``:

* Every register and macro input of the patched synthesis is simulated
  against the routed netlist of 1.2 on 4,096 random patterns, registers,
  ports and macros matched by name. A sink whose values part, or whose cone
  reaches a new register, has changed. The only changed sinks are
  ``rsp_rdata[15:0]``, and the new registers are the 32 flops of the two
  marks. Nothing outside ``u_decoder`` changed.
* The changed sinks' cones are copied from the synthesis. A gate is not
  copied where a routed net of the old cones has the same shape, or the
  same value for every case of at most 16 inputs.
* The routed gates that the moved sinks leave without loads are swept and
  listed in ``signoff/drx_top_eco_except.toml`` for the ``[frozen]`` check.
  ``make eco-final`` fails when a new derivation sweeps other cells.

``flow/eco/eco_top.tcl`` then edits the routed database of 1.2 with
OpenROAD's commands. It places the new cells by global placement with every
start cell locked, hangs the new flops on four new clock leaves under a
buffer of the decoder's branch, buffers their reset and scan enable to a
fanout of 8, and stitches them into the nearest core chain. It routes the
changed nets incrementally. ``flow/eco/eco_finish.tcl`` repairs timing on the
extracted wires, mends antennas, refills the rows and writes the database
that the flow's final report and GDS merge take as a variant of the top.

Rounds
------

==== ================================================ ===================== ============================== ===========
Run  Change                                           Patch                 After routing (setup / hold)   Verdict
==== ================================================ ===================== ============================== ===========
E1   whole cones copied, legalization alone            935 gates, 665 swept  2,639 router violations left   failed
E2   reuse by value, global placement of new cells     452 gates, 323 swept  0 violations; -2.664 / +0.006  repair
                                                                             ns, -1.524 after repair        stopped
E3   timing-driven placement of the new cells          as E2                 -3.510, -0.628 after repair    failed
E4   bracketed net names read as the database holds    459 gates, 326 swept  -3.352, +0.109 after repair    45 cells
     them                                                                                                   moved
E5   start cells back in place, a larger size kept     as E4                 -0.687 after repair            failed
     only where it fits
E6   a buffer of their own where new cells read an     as E4, 360 taps       -1.707, -0.739 after repair    failed
     old net
E7   repair told not to move cells or retime the       as E6                 -0.739                         failed
     clock tree
E8   repair again with start cells held                as E6                 -0.730                         failed
E9   a buffer beside each start cell on a late path    as E6, 32 buffers     -1.707, +0.125 / +0.132 after  trial
     that drives over 0.08 pF                                                repair                         sign-off
E10  new clock leaves sized to the branch's arrival;   as E9                 +0.096 / +0.132; sign-off      failed
     release build of 933b346                                                -0.050 ns at rsp_rdata[27]
E11  start drivers buffered on paths within the 0.3    as E9, 97 buffers     +0.125 / +0.132; sign-off      kept
     ns margin where they take over 0.25 ns                                  +0.151 / +0.141
==== ================================================ ===================== ============================== ===========

E1 copied the changed sinks' cones whole. The synthesis of the patched copy
had restructured the whole read multiplexer, so 935 gates replaced 665 and
1,858 nets were routed again. Legalization put the new cells round the
decoder and moved 154 of them up to 678 um, global route left an overflow of
7,814 tracks near (2,794, 1,195) um, and the detailed route stopped with
2,639 violations.

E2 took routed nets of the old cones wherever the synthesis's net had the
same shape or, with at most 16 inputs, the same value in every case. That
halved the patch. Global placement of the new cells alone, at a density of
0.6, spread them, and the route was clean in 28 s. The new gates are mostly
of drive 1 (the kit has a single size of many of them), and they drove long
wires, so the read data missed setup by 1.5 ns. Timing-driven placement (E3)
moved the miss to old drivers, whose nets had gained the new gates' loads.

E4 found a fault. The patch named nets as the Verilog netlist does
(``u_decoder.state[1]``), while the database holds bracketed names escaped
(``u_decoder.state\[1\]``), so such nets were created anew and the new gates
read undriven nets. The derivation now keeps the escapes, and the stage
refuses to create a net whose name does not start with ``eco``. E4 also let
repair resize start cells, which met timing, but the router's repair
legalizes the cells that it resizes: the ``[frozen]`` check counted 45 start
cells moved.

E5 to E8 put every start cell back in its place and kept a larger size only
where it fits there. Rerouted old nets of the read data had grown (a
``nor2b_2`` from 0.118 to 0.187 pF), and the repair would neither resize those
drivers in place nor buffer their nets, so ``rsp_rdata[29]``, whose logic did
not change, stayed 0.74 ns short. E9 puts a ``buf_4`` beside each start cell
on a late path that drives more than 0.08 pF, so that the old cell drives one
pin and the buffer the wire: 32 buffers, and setup met.

E9's trial sign-off passed every check it reached, setup +0.151 ns and
hold +0.141 ns, with 792 cells added, 326 removed, 32 resized, none moved
and 5,087 nets rerouted; these set the goals of the ECO's configuration
(at most 1,000 cells added and 6,000 nets rerouted, none moved). E10 sized
the four new clock leaves to ``buf_8``, which brought their flops' clock
to 2.547 to 2.572 ns against 2.521 ns at the branch's other leaves (slow
corner). Its release build met setup on the stage's extraction (+0.096 ns)
but missed it at sign-off by 0.050 ns, on an old path of the read data
(``u_reg_port.cmd_addr[7]`` to ``u_decoder.rsp_rdata[27]``) whose
``buf_2`` start cell drove a rerouted 0.218 pF in 0.59 ns. E11 buffers the
start drivers on every path within the 0.3 ns margin that drive over
0.08 pF in over 0.25 ns, and repairs once more. Buffering every start
driver over 0.08 pF within the margin, without the delay bound, slowed a
tap memory's read path to +0.060 ns, so the bound stays. E11 is the
release: 857 cells added, 326 removed, 41 resized in place, none moved,
5,495 nets rerouted, and sign-off's slack and ``[frozen]`` checks pass.

Untouched nets
--------------

The router also moves untouched wires. An ECO round either holds every
untouched net or accepts the reroute and times the whole top again. This ECO
accepts the reroute. Holding the nets needs a session from the DEF in which
every held net becomes a special net, and the router cannot read its own
database back into that session. The whole top is timed again instead: by
the stage on its own extraction, by sign-off in every mode at both corners,
and flat across both levels by ``make reports-eco``.

Not checked here
----------------

The figures of the stage are the router's extraction with the slow corner's
capacitance scaled by 1.12, as the flow's final views take them. Sign-off's
own figures are in the release records.
