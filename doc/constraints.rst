Timing constraints
==================

Lobito-DRX is timed in two modes at each level. In functional mode every
clock runs at its operating period. In scan shift every clock runs at 25 MHz
with scan enable and test mode high. Each level has one SDC file for each
mode, and the functional file is also the one that synthesis and the layout
flow read.

========  ==========  ==================================  ===============================================
Level     Mode        File                                Held by case analysis
========  ==========  ==================================  ===============================================
drx_line  functional  ``constraints/drx_line.sdc``        ``scan_en`` and ``test_mode`` at 0, in sign-off
drx_line  shift       ``constraints/drx_line_shift.sdc``  ``scan_en``, ``test_mode`` and both resets at 1
drx_top   functional  ``constraints/drx_top.sdc``         ``scan_en`` and ``test_mode`` at 0, in sign-off
drx_top   shift       ``constraints/drx_top_shift.sdc``   ``scan_en``, ``test_mode`` and every reset at 1
========  ==========  ==================================  ===============================================

The case analysis of the functional files applies only when the Tcl variable
``HOLD_TEST_CONTROLS`` exists, which the sign-off configuration sets for its
functional mode. Synthesis and the layout flow leave ``scan_en`` and
``test_mode`` free, so that placement and repair also see the scan enable and
reset bypass paths. Their paths into the lane and reg domains then get a
bound in place of a clock relationship, because both signals change only
between test phases. The bound is the input budget plus one core period
(11 ns in the partition, 12 ns at the top), so the enable tree has the same
8 ns there as on core. The reset bounds take the same value in that case,
because the test-mode bypass then carries each reset to every flop of its
domain. Sign-off never reads these longer bounds.

At the top, ``scan_en`` and ``test_mode`` also get the 12 ns bound into the
core domain, with hold still timed. The partitions' scan-enable and reset
pins carry their own trees' setup (2.8 ns and 2.6 ns in the timing views),
so a single core cycle from the port cannot be met there, and the flow's
repair otherwise spends itself on these paths and leaves the rest of the
design unrepaired.

Synthesis of the top reads the same file with no margin on ``core``. A
margin over the whole clock bought faster adders everywhere, at a cost in
area, for the few paths that the strip's long wires pushed past the clock.
The worst of them, from the FFT banks' tone read data into the tone split's
adders, now has a register of its own at the banks (Lobito-DRX design
specification, section Tone stage).

Clocks
------

============================  =============  =================  ============  =================  ================
Clock                         Port           Functional period  Shift period  Setup uncertainty  Hold uncertainty
============================  =============  =================  ============  =================  ================
``core``                      ``core_clk``   8.0 ns             40 ns         0.25 ns            0.05 ns
``lane`` (partition)          ``lane_clk``   56.6 ns            40 ns         1.2 ns             0.05 ns
``lane0`` to ``lane3`` (top)  ``laneL_clk``  56.6 ns            40 ns         1.2 ns             0.05 ns
``reg`` (top)                 ``reg_clk``    20.0 ns            40 ns         0.5 ns             0.05 ns
============================  =============  =================  ============  =================  ================

The lane period is the nominal 56.61 ns rounded down, which is shorter than
the AFE's period at +100 ppm. Every cell and net delay is derated by 5% in
both directions for on-chip variation.

No clock groups are declared. Every path between two clocks either carries a
``set_max_delay -ignore_clock_latency`` with its hold check removed, or is
timed against both clocks. A crossing that the RTL adds without a matching
exception therefore shows up as a failing path and is not hidden.

Drivers and loads
-----------------

Clock ports are driven by ``sg13g2_buf_8`` and every other input by
``sg13g2_buf_2``. Every output carries 20 fF. The partition's timing views
must be written without the ``set_driving_cell`` lines, because a view would
otherwise count the port's driver into every arc.

Top-level ports
---------------

Port budgets are the time outside the block. They count from the mean arrival
of the clock at the block's registers, which the sign-off helper
``at_mean_arrival`` gives once the clock tree is built. The AFE samples are
the exception and count from the edge of ``laneL_clk`` at its pin.

==========================================  ===========  ====================  =================
Ports                                       Clock        Input (min, max)      Output (min, max)
==========================================  ===========  ====================  =================
``laneL_data``                              laneL        4.0, 26.0 at the pin
``sym_strobe``                              core         0, 3.2
``dec_ready``, ``dec_valid``, ``dec_data``  core         0, 3.6                0, 3.6
``vec_ready``, ``vec_valid``, ``vec_data``  core         0, 4.4                0, 4.4
``pt_in``, ``pt_out``                       core         0, 3.6                0, 3.6
``reg_req``, ``reg_we``, ``reg_addr``,      reg          0, 8.0                0, 8.0
``reg_wdata``, ``reg_ack``, ``reg_rdata``
``scan_en``, ``test_mode``                  core         0, 4.0
``scan_in``, ``scan_out``                   the chain's  0, 4.0                0, 4.0
Every port in shift                         its own      0, 16.0               0, 16.0
==========================================  ===========  ====================  =================

Bits ``9L`` to ``9L+7`` of the scan ports are line L's core chains, bit
``9L+8`` its lane chain, bits 36 to 47 the top's core chains and bit 48 the
reg chain.

Partition ports
---------------

Every north pin of ``drx_line`` is in the core domain. Its budgets are chosen
here and confirmed by the top's timing, which reads the partition's views.

=======================================================  =======  ====================  =================
Ports                                                    Clock    Input (min, max)      Output (min, max)
=======================================================  =======  ====================  =================
``lane_data``                                            lane     3.0, 27.0 at the pin
``cfg_sel``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``,    core     0, 3.5                0, 3.5
``cfg_rdata``
``core_rst_n``, ``sym_strobe``, ``sb_rd``, ``sb_slot``,  core     0, 3.0
``sb_addr``, ``pilot_valid``, ``pilot_phase``,
``scan_en``, ``test_mode``
``sb_wait``, ``sb_rvalid``, ``sb_rdata``, ``sb_last``,   core                           0, 3.0
``sb_seq``, ``sb_ok``, ``slip_valid``, ``slip_dir``,
``slip_sym``, ``line_down``
``scan_in[7:0]``, ``scan_out[7:0]``                      core     0, 3.0                0, 3.0
``scan_in[8]``, ``scan_out[8]``                          lane     0, 3.0                0, 3.0
Every port in shift                                      its own  0, 16.0               0, 16.0
=======================================================  =======  ====================  =================

Deriving the partition budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A top register beside its unit drives a north pin over at most about 3.4 mm,
from the register decoder at the west end to ``u_line3``. The units that serve
all four lines (strobe, scheduler, tone stage) sit near the middle of the
strip and reach any partition within about 2.2 mm. At the slow corner an
``sg13g2_buf_4`` that drives 1 mm of signal wire (0.19 pF) takes 0.48 ns, and
the wire adds about 0.14 ns, so a buffered route costs about 0.6 ns per mm.
A top flip-flop's clock-to-output is about 0.45 ns. The top's tree may place a
port register up to 0.3 ns from the mean arrival.

=================================  ===============  ============  ===============  ====  =========  ======
Path (times in ns)                 Clock to output  Route         Logic and setup  Skew  Top needs  Budget
=================================  ===============  ============  ===============  ====  =========  ======
``cfg_*`` in, decoder to line 3    0.45             3.4 mm, 2.05  none             0.3   2.8        3.5
``cfg_rdata`` out                  none             3.4 mm, 2.05  0.75             0.3   3.1        3.5
Other inputs, from a central unit  0.45             2.2 mm, 1.3   none             0.3   2.05       3.0
Other outputs, to a central unit   none             2.2 mm, 1.3   0.55             0.3   2.15       3.0
=================================  ===============  ============  ===============  ====  =========  ======

The logic on an output is the four-way line select (0.4 ns) and the capture
flop's setup (0.15 ns). ``cfg_rdata`` also passes the decoder's read
multiplexer (0.2 ns). Each budget leaves the top between 0.4 and 1.0 ns of
margin, and leaves the partition 4.75 ns (4.25 ns on the register bus) of
the 8 ns period after the 0.25 ns setup uncertainty. That covers the reset
tree behind ``core_rst_n``, which is timed as a synchronous input because the
top releases it from a register, and the register decode behind ``cfg_sel``.

The minimum of every north budget is 0, so the partition repairs hold as if
its inputs change right at the mean clock edge and as if the top captured
right at it.

The partition's lane pins lie on the south edge beside the top's lane pins,
so the sample and its clock reach the partition within about 0.1 ns of each
other. The partition budget of 3.0 to 27.0 ns widens the top's 4 to 26 ns by
1.0 ns at each end to cover any mismatch between the two top-level routes.

Clock-domain crossings
----------------------

Every crossing is bounded at 6 ns, the longest ``set_max_delay`` that the
limits allow, with its hold check removed. 6 ns is less than one core period,
so a bit that reaches a core synchronizer is taken within one core cycle of
its launch.

==========================  ====  ====  ==============================================================
Crossing                    From  To    Reason for the bound
==========================  ====  ====  ==============================================================
Write pointer (Gray)        lane  core  One bit changes a lane cycle. Every bit reaches its first
                                        synchronizer stage within one core cycle, so one step is
                                        never split.
Lane-down level             lane  core  Bounded like the pointer, so the two extra pointer stages
                                        keep the level ahead of any pointer value written under reset.
Core-hold level             core  lane  Static for at least 32 core cycles.
Buffer words                lane  core  A word is read two lane cycles after its write, under the
                                        synchronized pointer.
Request level               reg   core  Level into a two-flop synchronizer.
Held access                 reg   core  Held while the request is high, and copied two core cycles
                                        after the request arrives.
Acknowledge, busy, core-up  core  reg   Levels into two-flop synchronizers.
Read data                   core  reg   Held from before the acknowledge rises, and taken once the
                                        acknowledge is synchronized.
==========================  ====  ====  ==============================================================

The patterns name the registers by their RTL names, which the netlist and the
layout keep. In the partition the Gray pointer is ``u_lane_write.wptr_gray``,
its first stages are the ``meta`` flops under ``u_lane_read.g_gray_sync``, and
the buffer words are ``u_lane_write.storage``. The levels end on the ``meta``
flops of ``u_down_sync``, ``u_hold_sync``, ``u_request_sync``, ``u_ack_sync``,
``u_busy_sync`` and ``u_core_up_sync``. If you rename one of these, sign-off
fails on the name that matches nothing until the SDC and the crossing list
follow.

Resets
------

``core_rst_n``, ``reg_rst_n`` and the lane resets are asserted asynchronously
and released through a reset synchronizer in their own domain. Their ports
carry no input delay. Each has a 6 ns bound to the synchronizer flops and no
hold check, and sign-off treats them as asynchronous inputs. The partition's
``core_rst_n`` is the top's registered reset, so it is timed as a synchronous
core input with the budget above. In shift every reset is held released, and
``test_mode`` high bypasses the synchronizers.
