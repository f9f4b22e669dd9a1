Integration notes
=================

These notes are for the chip team that places four Lobito-DRX ports on the
line-card chip. The ports and registers are in the Lobito-DRX interface
specification, and the timing targets in the Lobito-DRX design specification.
Figures name the run that made them. Release 1.5 is built from runs LG2
(partition) and F3 (the ECO top of 1.4, on the ECO top of 1.3, E12, itself
on the 1.2 top, BT17). Its partition keeps its two upper SRAMs one row
apart. Its top repairs the register port, so that an access cut short by a
core reset is performed after it, and the scheduler, so that the first
valid symbol after a core reset is transformed, and it has the high-water
registers ``SYMBOL_CYCLES_MAX`` and ``STALL_CYCLES_MAX`` of the register
map. The die, the pins, the pin order, the power grid and the partition's
outline and pins are those of release 1.2, so the chip sees the same block
at its edges. Keep ``core_rst_n`` low for at least 32 core cycles.

Hand-off views
--------------

``make handoff`` builds every view of the partition and of the ECO top from
the routed databases into ``build/handoff/drx_line`` and
``build/handoff/drx_top``, and writes
``build/handoff/manifest.txt`` with each file's checksum, the run and the
commit. The views are built files and are not kept in the repository.

===========================  ===================================================================
View                         Use
===========================  ===================================================================
GDS                          the top's GDS holds the partitions' and the SRAMs' cells, as
                             sign-off read it
LEF                          the partition's abstract, and an abstract of the top
Liberty, slow, fast, typ     timing views, one corner a file; the partition's are the views the
                             top was signed off with
Verilog, two netlists        with and without fill, tap and antenna cells
SPEF, slow and fast          the flow's extraction, with the kit's resistances and the slow
                             corner's capacitance scaled by 1.12
DEF                          the routed layout
SDC, func and shift          stand-alone constraints: no file is sourced, and every port budget
                             is written out as the number sign-off used
===========================  ===================================================================

Read the SDC of a mode with the routed netlist and the SPEF of a corner. The
port budgets name a reference register, and each file's header gives that
register's clock arrival beside the mean arrival of the clock at the
registers.

Clocks
------

Port budgets count from the mean arrival of ``core`` at the port's
registers, as sign-off counts them. In the routed design (run F3, flat
across both levels, extracted wires) the core clock reaches its registers
2.44 to 3.09 ns after ``core_clk`` at the slow corner and 1.10 to 1.45 ns at
the fast corner. Balance the decoder's, the vectoring engine's and the
precoder's clocks to the middle of these ranges. The lane clocks reach their
capture registers 0.402 to 0.454 ns after ``laneL_clk`` at the slow corner
and 0.170 to 0.206 ns at the fast corner. These figures move with every
layout. Each partition's ``core_clk`` pin is driven through two
or three buffers that the routed ECO adds to centre the partition's
registers in the strip's; a chip that drives a partition's clock pin directly must match
that pin's arrival instead.

=========================  ==================================================================
Clock                      Source
=========================  ==================================================================
``core_clk``               125 MHz, enters at the middle of the north edge and reaches both
                           levels
``laneL_clk``              17.66 MHz from AFE L with its data, used only inside partition L
``reg_clk``                50 MHz, used only by the register port at the west end
=========================  ==================================================================

Resets
------

Every reset is active low, asserted asynchronously and released through a
two-flop synchronizer in its own domain. Assert them in any order, and keep
each low for at least its minimum length after its clock runs.

=============  ================  ================================================================
Reset          Minimum length    Outcome
=============  ================  ================================================================
core_rst_n     32 core cycles    the core side of both levels; tables rewritten (complete 8,704
                                 core cycles after release); partitions acquiring
laneL_rst_n    4 laneL cycles    line L's capture, buffer and write pointer; the other lines run
reg_rst_n      4 reg cycles      the register port's reg side
=============  ================  ================================================================

The resets may be released in any order. After each core reset the twiddle
and rotation tables are written again, and no slot starts until they are
complete.

Symbol strobe
-------------

The first ``sym_strobe`` after a core reset is always accepted and starts
symbol 0. Later strobes are accepted within 16 core cycles either side of
31,250 cycles after the last accepted one. A strobe outside that window is
ignored and counted, and one missing at 31,250 + 16 cycles is replaced by an
internal strobe and counted.

Scan
----

Every flip-flop is a scan flip-flop. The port has 49 chains, each on one
clock, with shift at 25 MHz on every clock. Hold ``test_mode`` high in scan
to bypass the reset synchronizers, and ``scan_en`` high to shift. In
functional operation both are low.

================  ===========  ==============================================
Chains            Clock        Flops a chain (run)
================  ===========  ==============================================
scan_in[9L+7:9L]  core         about 315 (AL4), partition L's core chains
scan_in[9L+8]     laneL        255 (AL4)
scan_in[47:36]    core         about 585 (BT7), the top's own logic
scan_in[48]       reg          92 (BT7)
================  ===========  ==============================================

Power
-----

The chip's power bumps lie over the block on a 200 um grid, the first at
(150, 100) um from the block's lower left corner, 20 columns by 10 rows, VDD
and VSS alternating in a checkerboard with VDD at the first. The rows stand
at y = 100 to 1,900 um, all within the die of release 1.2 (1,929.14 um high,
core to 1,916.46 um; 1,914.02 um in 1.1), so the ten rows are unchanged.
Each bump feeds the nearest TopMetal2 strap of its net, whose straps run
east and west 20 um apart. Fed this way, sign-off's static IR check passed
at both levels in runs LG2 and F3, against a share of 1.5% of the supply:
0.035% in the partition and 0.106% in the top (VDD).

Pins and port timing
--------------------

The pin order of both levels is in the pin tables (generated from the routed
layouts). Every synchronous port is registered beside its pin. The precoder
bus ``pt_in[0:143]`` lies on the west edge and ``pt_out[0:143]`` on the east
edge, in increasing bit order from south to north, each ``pt_out[i]`` level
with ``pt_in[i]``, within the height of the band between the two macro rows so
that both register stages stand beside their pins. This is taken to be the precoder's own order. If the
chip's order differs, the bit order in the top's pin script changes, and the
top is placed and routed again from its pin step, since the pin registers
follow the pins. The partition and its views do not change.

===========================  ============  =============================================
Interface                    Budget        Notes
===========================  ============  =============================================
Decoder (``dec_*``)          3.6 ns        outside the port, each direction
Vectoring (``vec_*``)        4.4 ns
Strobe                       3.2 ns        input
Precoder bus                 3.6 ns        each side; two register stages inside
Register port                8 ns          on ``reg``
AFE samples                  4 to 26 ns    after the rising edge of ``laneL_clk`` at the pin
Other ports, functional      4 ns
Every port, scan shift       16 ns
===========================  ============  =============================================

Known limits of release 1.5
---------------------------

- Top die 7.899 mm2 (4,094.48 x 1,929.14 um) against 7.0 mm2. The
  partitions (4 x 1.101 mm2) and the top's macros (1.292 mm2) alone take
  5.695 mm2, so 7.0 mm2 leaves 1.305 mm2 for about 0.97 mm2 of routed top
  cells, halos and channels. The strip's height is bound by east-west
  routing: four rows more than 1.1 is the lowest strip whose global route
  ends with no gcell edge short over both partitions
  (runs/top_arrangement.rst).
- Top utilization at placement 49.0% against 60% (own floorplan check,
  BT17).
- The flat hold margin is +0.040 ns, at the write data of a partition's
  symbol-buffer SRAM (fast corner, F3; +0.106 ns in 1.4), and the
  partition's own hold margin at sign-off is +0.064 ns there. The flat setup
  margin is +0.132 ns, at an FFT bank's read data (func, slow corner).
- The Gray pointer's bit 4 reaches its first synchronizer stage in
  0.929 ns at the slow corner, against 0.39 ns for the other bits, within
  the 6 ns and 1.0 ns bounds: its launch register also ends the lane scan
  chain and drives the ``scan_out`` port's buffer.
