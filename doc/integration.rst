Integration notes
=================

These notes are for the chip team that places four Lobito-DRX ports on the
line-card chip. The ports and registers are in the Lobito-DRX interface
specification, and the timing targets in the Lobito-DRX design specification.

Assumptions about the chip
--------------------------

=========================  ==================================================================
Item                       Assumption
=========================  ==================================================================
Precoder bus               ``pt_in[i]`` and ``pt_out[i]`` sit at the same height on the west
                           and east edges, in increasing order of i from south to north, which
                           is taken to be the precoder's own pin order. If the precoder's order
                           differs, the pin script takes a new order and nothing else changes.
Core clock                 ``core_clk`` enters at the middle of the north edge. The chip
                           balances the decoder's, the vectoring engine's and the precoder's
                           clocks to the mean arrival of ``core`` at this port's registers.
Lane clocks                ``laneL_clk`` comes straight from AFE L to the south edge, with its
                           data, and is used only inside partition L.
Register clock             ``reg_clk`` is used only by the register port at the west end.
Power                      The chip's power bumps lie over the block on a 200 um grid, the
                           first at (150, 100) um from the block's lower left corner, 20
                           columns by 10 rows, VDD and VSS alternating in a checkerboard
                           with VDD at the first. Each bump feeds the nearest TopMetal2 strap
                           of its net, whose straps run east and west 20 um apart.
Scan                       49 chains, one clock each; the partitions' chains come straight out
                           to the top's ports.
=========================  ==================================================================

Port timing
-----------

Every synchronous port is registered beside its pin. Port budgets count from
the mean arrival of ``core`` at the registers, as in the sign-off convention.

===========================  ============  =============================================
Interface                    Budget        Notes
===========================  ============  =============================================
Decoder (``dec_*``)          3.6 ns        outside the port, each direction
Vectoring (``vec_*``)        4.4 ns
Strobe                       3.2 ns        input
Precoder bus                 3.6 ns        each side; two register stages inside
Register port                8 ns          on ``reg``
AFE samples                  4 to 26 ns    after the rising edge of ``laneL_clk`` at the pin
===========================  ============  =============================================

Port budgets count from the mean core clock arrival at our registers. In the
routed design (run T22, flat across both levels, extracted wires) the core
clock reaches its registers 1.66 to 2.33 ns after ``core_clk`` at the slow
corner and 0.80 to 1.13 ns at the fast corner. The chip should balance the
decoder's, the vectoring engine's and the precoder's clocks to the middle of
these ranges, about 2.0 ns at the slow corner and 1.0 ns at the fast corner.
The lane clocks reach their capture registers 0.455 to 0.475 ns after
``laneL_clk`` at the slow corner. These figures move with every layout and
are measured again at sign-off.
