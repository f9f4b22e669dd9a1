Top routing
===========

The top was laid out again around the wider partition (1,000.8 x 1,126.6 um),
at a partition pitch of 1,020.96 um, which makes the die 4,094.5 um wide. Its
strip was first sized for 60% as before (run T6).

=====  ====================================================  =========  ==========  ============================
Run    Change                                                Placed     Fill        Global and detailed route
                                                             WNS (ns)
=====  ====================================================  =========  ==========  ============================
T6     4,094.5 x 1,921.6 um, 60 um channel above the         -0.158     60.2%       failed: 1,653 gcell edges
       partitions, Metal3 adjustment 0.5                                            short of tracks
T7     100 um channel, Metal3 adjustment 0.3, die            -0.447     55.7%       passed global route; the
       4,094.5 x 1,959.4 um                                                         final report found the
                                                                                    partitions' VSS cut off
T8     supply straps in the partition gaps; one core-reset   -0.279     55.3%       27 gcell edges short;
       copy a partition (commit 0f3af52)                                            detailed route clean
T9     flow constraints bound test_mode into the core        -0.292     55.2%       35 gcell edges short;
       domain (commit aaf0eb9)                                                      detailed route clean
=====  ====================================================  =========  ==========  ============================

T6 failed east-west. The router reported 2,072 nets across a line through
the middle of the die on 1,655 tracks, and most of the overflow lay in the
60 um channel above the partitions and in the logic band between the macro
rows. The partitions' buses, the register decoder's four configuration
buses and the precoder bus all run along the strip, where the macros leave
Metal5 as the only horizontal layer. The channel grew to 100 um and Metal3
kept 70% of its tracks instead of 50%.

T7 routed, but the flow's final report stopped on the supply check::

  PSM-9098 Cut off from the main part of net VSS: 1 part(s) with 0 cell and
           4 block pins
  PSM-0069 Check connectivity failed on VSS.

The core grid's TopMetal1 straps stop at each partition, so the TopMetal2
straps over the partitions reach the strip's grid only through a TopMetal1
strap that happens to fall into a 20 um gap. Two gaps held a VDD strap and
none a VSS strap. A hook after the grid now adds one strap of each missing
supply to every gap, with its TopMetal2 vias.

T7's timing after the tree showed u_line3's reset pin 1.9 ns late. The path
started at the test_mode port, which the flow leaves free and times as a core
input, and passed the reset bypass into the partition's reset tree (2.6 ns of
setup in its timing view). Sign-off holds test_mode by case analysis in both
modes, so it never times this path. T8 also gave each partition its own reset
copy, and the flow's constraints now bound test_mode into the core domain
like the other test-control paths (after T8, not in it).

T8 timed in the router with extracted wires and the flow's constraints (free
test controls), each corner in its own session:

=======  ===========  ===========  ==========
Corner   Setup WNS    Setup TNS    Hold WNS
=======  ===========  ===========  ==========
slow     -2.092 ns    -53.5 ns     -0.034 ns
fast     +1.159 ns    0            -0.025 ns
=======  ===========  ===========  ==========

The worst setup paths there run from test_mode and scan_en into the
partitions' reset and scan-enable pins, which sign-off never times. The
whole sign-off runs of T8 and T9 give the figures that count:

=========================  ====================  ====================
Sign-off item              T8 (0f3af52)          T9 (aaf0eb9)
=========================  ====================  ====================
Setup, func, slow          -1.81 ns, 435 ends    -1.44 ns, 147 ends
Hold, worst                +0.079 ns             +0.095 ns
Output setup               -0.012 ns, 1 port     -0.311 ns, 6 ports
Capacitance, slow          23 pins over 300 fF   34 pins over 300 fF
Slew, slow                 1 pin                 12 pins
DRC, LVS, IR, clocks       pass                  pass
=========================  ====================  ====================

With test_mode bounded, the flow's repair no longer spent itself on the
reset bypass, and the count of late endpoints fell to a third. The worst
paths are still the decoder's register read paths, which run from the
register port's address and from the FFT banks' window data through the read
mux to ``u_decoder.rsp_rdata`` in one cycle, across the strip, and carry
hold-delay cells, then multipliers of the tone split, the butterfly and the
gain at -0.5 to -0.7 ns. The read paths need a register stage in the
decoder, which adds a core cycle to each access. That change was made and
run once: the top testbench then failed its bring-up, which must finish
within 880 cycles of reset, so the change was taken back and stays open. The
pass-through's slew and output misses come from the long wire between each
west pin and its first stage.

The die of T8 is 4,094.5 x 1,959.4 um = 8.02 mm2, over the 7.0 mm2 limit,
because the top's own logic is twice its estimate (see the top strip
record). The strip holds 55% of its rows, below 60%, because the channel
above the partitions was widened for routing.
