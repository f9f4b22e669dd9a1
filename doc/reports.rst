Layout reports
==============

Lobito-DRX hardens the line partition ``drx_line`` once and places it four
times in ``drx_top`` as ``u_line0`` to ``u_line3``. The sign-off command
times each level on its own, with the partition as its timing view, so it
never sees a path, a clock tree or a crossing whole across both levels. Nor
does it measure utilization the way the specification defines it. Four
reports of the project cover these targets. Each one is a make target that
reads the routed views of both levels, prints a short table, writes it
under ``build/reports`` and exits non-zero on a miss.

============================  ===============================================  ==================
Target                        Measures                                         Runs of the router
============================  ===============================================  ==================
``make timing-flat``          setup and hold across both levels                func and shift, at
                                                                               slow and fast
``make report-clocks``        insertion and skew of the core and lane trees    slow, fast
``make report-gray``          delay and spread of every Gray pointer bus       slow, fast
``make report-utilization``   utilization and plain channels of each level     drx_line, drx_top
============================  ===============================================  ==================

``make reports`` runs all four. Every run of the router uses two threads and
loads one corner only. None of these targets starts the flow.

Inputs
------

The reports read the files that the flow writes for the routed levels. You
can point any of them elsewhere on the make command line.

========================  ==============================================
Variable                  Default
========================  ==============================================
``LINE_FINAL_NETLIST``    ``build/drx_line/final/drx_line.v``
``LINE_FINAL_DEF``        ``build/drx_line/final/drx_line.def``
``LINE_FINAL_SPEF``       ``build/drx_line/final/drx_line_CORNER.spef``
``TOP_FINAL_NETLIST``     ``build/drx_top/final/drx_top.v``
``TOP_FINAL_DEF``         ``build/drx_top/final/drx_top.def``
``TOP_FINAL_SPEF``        ``build/drx_top/final/drx_top_CORNER.spef``
``LINE_FINAL_LEF``        ``build/drx_line/abstract/drx_line.lef``
``REPORTS``               ``build/reports``
``REPORT_MODES``          ``func shift``
``REPORT_CORNERS``        ``slow fast``
``REPORT_LEVELS``         ``drx_line drx_top``
``REPORT_PENDING``        ``signoff/pending``
========================  ==============================================

``CORNER`` in a SPEF path is replaced by ``slow`` or ``fast``.
``REPORT_LINE_VIEWS`` and ``REPORT_TOP_VIEWS`` (``build/drx_line/final`` and
``build/drx_top/final``) move all the views of one level at once. The
constraints are those in ``constraints/``, unless ``TOP_SDC`` or ``LINE_SDC``
in the environment names another file, as the tests do. The target,
halo and core of each level come from its flow settings, which
``REPORT_CONFIG_drx_line`` and ``REPORT_CONFIG_drx_top`` name
(``flow/drx_line/config.mk`` and ``flow/drx_top/config.mk``).

A missing or empty input, a file that cannot be read or parsed, and a
netlist that leaves a partition as a black box stop the run with
``ERROR`` and exit 2. The make target then fails, and the table row of that
case reads ``not written``.

Flat load
---------

The timing, clock and Gray reports build the same flat design. The top's
netlist is linked with the partition's own netlist, the partition's SPEF is
read once for each copy with ``read_spef -path u_lineN``, and then the top's
SPEF. Every driven net must carry parasitics, except the outputs of tie
cells, which an extraction may skip.

The top's SDC of the mode is then read as sign-off reads it. In functional
mode ``HOLD_TEST_CONTROLS`` is set, so ``scan_en`` and ``test_mode`` are held
at 0, and ``clock_tree_built`` is set, so the port budgets count from the
measured mean clock arrival. Note that this mean now covers the partitions'
registers too, where the top's own sign-off run counts the top's registers
alone.

The partition's SDC of the same mode is applied to each copy by its path.
Its cell, pin and net names gain the prefix ``u_lineN/``, its ports become
the copy's pins, and its clock ``lane`` becomes ``laneN`` (``core`` stays
``core``). Only its exceptions are taken: ``set_max_delay``,
``set_min_delay``, ``set_false_path``, ``set_multicycle_path``,
``set_disable_timing`` and case analysis on inner pins. Its clocks,
uncertainties, derates, drivers, loads, port delays and case analysis on its
ports are left to the top's SDC. A ``-from`` or ``-to`` on a partition port
(the lane reset bound, for example) is applied as ``-through`` that pin,
because the timer starts and ends no path on an inner pin.

The run stops with an error where a name in either SDC matches nothing,
or where the timer drops an exception because its pins can start or end no
path.

Flat timing
-----------

``make timing-flat`` times four cases, each in a run of its own.

======  ======  =========================================
Mode    Corner  Constraints
======  ======  =========================================
func    slow    ``drx_top.sdc`` and ``drx_line.sdc``
func    fast    ``drx_top.sdc`` and ``drx_line.sdc``
shift   slow    ``drx_top_shift.sdc`` and ``drx_line_shift.sdc``
shift   fast    ``drx_top_shift.sdc`` and ``drx_line_shift.sdc``
======  ======  =========================================

Each case prints its setup WNS and TNS, its hold WNS and TNS, and its three
worst setup and hold ends. The 50 worst ends and the 5 worst full paths of
each side are written to ``timing_flat_MODE_CORNER_setup_ends.txt``,
``_setup_paths.txt``, ``_hold_ends.txt`` and ``_hold_paths.txt``, and
``timing_flat.txt`` holds the table of all cases.

A case fails on any unconstrained endpoint or unclocked register
(``check_setup``, listed in ``timing_flat_MODE_CORNER_gaps.txt``), and on
negative setup or hold slack. Negative slack reads ``open`` instead, with
exit 0, while ``signoff/pending`` lists the case under the key
``timing_flat_MODE_CORNER`` (``timing_flat_func_slow``, for example) with
its reason. These keys have no colon, so the sign-off command leaves them to
the project. Remove the row once the case passes. The clock and utilization
reports read the same list, under ``clocks_TREE_CORNER`` (``clocks_core_slow``,
for example) and ``utilization_LEVEL``.

Clock trees
-----------

``make report-clocks`` measures, at each corner, the late arrival of the
rising clock edge at every register and macro clock pin, with the 5% late
derate and no source latency. Insertion is the latest arrival of a tree, and
skew is the spread of arrival over the tree's registers.

==================================  ===========================================  =========  =====
Tree                                Clock pins                                   Insertion  Skew
==================================  ===========================================  =========  =====
``core_clk``                        every pin on ``core``, both levels and        5.1 ns     0.8 ns
                                    every SRAM
``lane0_clk`` to ``lane3_clk``      the pins of ``u_lineN`` on ``laneN``          4.6 ns     0.5 ns
==================================  ===========================================  =========  =====

SRAM clock pins count for insertion and are left out of the skew, because an
SRAM may be clocked up to 0.3 ns ahead of the registers on purpose. Counting
it would spend that offset from the skew limit. Each SRAM clock pin must
instead arrive no earlier than 0.3 ns before the earliest register of its
tree and no later than the latest one. A tree that reaches no register
fails.

The table (``clocks.txt``) gives each tree's register and SRAM pin count,
earliest register arrival, insertion and skew. A miss names the earliest and
latest pins.

Gray buses
----------

``make report-gray`` times, at each corner, every bit of each partition's
Gray write pointer from the clock pin of its launch flop
(``u_lineN/u_lane_write.wptr_gray[k]``) to the D pin of its first
synchronizer stage (``u_lineN/u_lane_read.g_gray_sync[k].u_sync.meta``). The
delay is the late path delay from that clock pin, so the clock latency on
either side is not counted.

=====================  =====================================================  ======
Check                  Applies to                                             Limit
=====================  =====================================================  ======
Delay of each bit      every pointer bit, the lane-down and core-hold levels  6 ns
Spread of one bus      the pointer bits of one partition                      1.0 ns
=====================  =====================================================  ======

The lane-down level runs from ``u_lane_write.lane_down`` to
``u_lane_read.u_down_sync.meta``, and the core-hold level from
``u_lane_read.core_hold`` to ``u_lane_write.u_hold_sync.meta``. Each is
judged only while it is a single bit. Otherwise its row reads
``not judged``, and the log gives its flop count. A bit without its first stage, a launch
flop without a timed path, and a pattern that matches nothing all fail.
``gray.txt`` holds one row a bus and corner.

Utilization and channels
------------------------

``make report-utilization`` reads each level's final DEF with the LEFs of
its cells, SRAMs and, at the top, the partition's LEF.

Utilization is the area of the standard cells over the placeable area. Every
cell counts (logic, scan flops, clock tree and repair buffers), except fill
and tap cells and hard blocks. The placeable area is the core, as the flow
settings give it in ``CORE_AREA``, less every hard block widened by
``MACRO_PLACE_HALO``, and less the plain channels. At the top the
partitions are hard blocks, so the top's figure is that of the strip. A
level passes when its utilization lies within 5 points of its
``UTILIZATION_TARGET`` (62% in the partition, 60% at the top), the same rule
as in ``make check-floorplan``. A level outside that band fails, or reads
``open`` with exit 0 while ``signoff/pending`` lists it under
``utilization_LEVEL`` with a reason. A pending list that cannot be read
stops the run with ``ERROR``.

A plain channel is a gap between two hard blocks that face each other, or
between a block and the core edge, that holds no other block and that no
placement row crosses. Every plain channel must be at most 30 um wide. A gap
with rows in it is placeable and is not judged.

The table (``utilization_LEVEL.txt``) also gives the area of the rows as a
check on the placeable area, and lists each plain channel with its width.

Repair cells
------------

``make report-line-repair`` shows where the partition's repair cells go. It
reads the placed and the final database of the flow
(``3_6_place_repair_timing.odb`` and ``6_final.odb`` under
``LINE_REPAIR_RESULTS``, or the stages that ``LINE_REPAIR_STAGES`` names) and writes
``line_repair_STAGE.txt``. A repair cell is one that the repair named
(``rebuffer``, ``hold``, ``fanout``, ``load_slew``, ``max_cap``, ``wire``,
``input``, ``output``, ``split``). Each one is traced up to its net's own
driver and down to the loads it serves, and counted in the first class that
fits:

====================  ======================================================
Class                 Repair cells
====================  ======================================================
scan                  every load a scan input or scan enable pin
ports                 driven from an input port, or serving an output port
SRAM pins             driven by an SRAM output, or serving an SRAM input
lane crossings, hold  hold cells serving lane-domain flops
other hold            the remaining hold cells
fanout                on a net with more than 8 loads
long wires            loads and driver more than 250 um apart
                      (``LONG_WIRE_UM``)
logic paths, setup    the rest
====================  ======================================================

The table gives the nets, cells, hold cells and area of each class. It
judges nothing, and a missing database stops it with an error.

Development views
-----------------

Before the routed views exist you can try the reports on stand-ins.
``make reports-dev`` copies the placed DEF of each level and the partition's
abstract into ``build/reports_dev``, builds a rough clock tree on each, and
writes a netlist, a DEF and a SPEF a corner estimated from the placement,
with a settings file whose core is the extent of the rows and blocks. The
target prints the variables that point the reports at them, with
``build/reports_dev/reports`` as the report folder. Give ``REPORTS_DEV`` on
the make command line to write the stand-ins and the test cases elsewhere.
These views show only that the reports run. Their figures are no evidence
for the layout.

Tests
-----

``make test-reports`` builds the development views and runs
``tests/cases/reports/run.sh``. Every case runs one report on the
development views, or on a bad copy of one input, and must end as listed.
The run closes with a count of passed and failed cases.

==========================  =====================================================  ===================================
Case                        Input                                                  Expected
==========================  =====================================================  ===================================
``timing_missing``          top SPEF absent                                        error, missing input
``timing_garbled``          partition SPEF with a syntax error                     error, cannot read
``timing_top_name``         top SDC naming ``u_reg_port.held_*``                   error, names match nothing
``timing_line_name``        partition SDC naming ``wptr_grey*``                    error, names match nothing
``timing_dropped``          top SDC with a false path from a D pin                 error, exception dropped
``timing_unconstrained``    top SDC without the decoder output delays              fail, unconstrained endpoints
``timing_slack``            pointer bit 2 wire 200 times longer                    fail, worst end at the synchronizer
``timing_pending_none``     empty open-item list                                   fail, negative slack
``timing_pending_listed``   open-item list with ``timing_flat_func_slow``          pass, open
``clocks_lane_skew``        one lane leaf clock net 40 times longer                fail, lane skew
``clocks_lane_listed``      the same, each lane tree in the open-item list         pass, open
``clocks_missing``          partition netlist absent                               error, missing input
``gray_clean``              development views                                      pass
``gray_spread``             pointer bit 2 wire 30 times longer                     fail, spread
``gray_delay``              pointer bit 2 wire 200 times longer                    fail, bit 2 over 6 ns
``utilization_line``        development partition                                  pass
``utilization_target``      partition target lowered to 50%                        fail, utilization
``utilization_listed``      the same, ``utilization_drx_line`` in the list         pass, open
``utilization_low``         partition target raised to 70%                         fail, utilization
``utilization_low_listed``  the same, ``utilization_drx_line`` in the list         pass, open
``utilization_near``        partition target raised to 65%                         pass, within 5 points
``utilization_no_pending``  open-item list absent                                  error, cannot read
``utilization_source``      partition settings naming no outline source            error, no source
``utilization_channel``     ``u_line3`` lifted 40 um off the core's south edge     fail, 40 um channel
``utilization_missing``     partition DEF absent                                   error, missing input
==========================  =====================================================  ===================================

A wire is made longer by scaling the resistance and capacitance of its net
in a copy of the partition's SPEF, so every copy of the partition gets it.

Repair and tie cells
--------------------

``make report-repair`` counts the cells that the flow adds to the top, from
the stage databases of one run, and is no pass or fail report. It reads
``build/drx_top/orfs/results/ihp-sg13g2/drx_top/base`` unless you give
``REPAIR_RESULTS``, and writes into ``build/reports/repair`` unless you give
``REPAIR_OUT``. ``REPAIR_STAGES`` lists the stages as ``label=database``
pairs, in flow order:

==================  ===============================
Label               Database
==================  ===============================
``placement``       ``3_6_place_repair_timing.odb``
``post-tree``       ``4_cts.odb``
``global-route``    ``5_1_grt.odb``
``routed-ECO``      ``6_final.odb``
==================  ===============================

Each stage writes ``repair_LABEL.txt`` with the repair cells by kind and by
the class of the net that drew them, with a column for each stage that put
them in, the clock tree, tie and antenna cells, the tied pins by kind and
value, and the 20 nets with the most repair area. It also writes the list
of its flow cells and of its tied pins for the stages after it. A net's
class is taken in this order: scan, partition, SRAM, port, fanout (more
than 8 sinks) and long wire (a sink more than 200 um from the driver).

The report stops with an error on a missing or unreadable database or list,
and when a pin that was tied at the stage before is no longer tied or has
the other value. ``make test-report-repair`` runs it on the release top and
on five bad inputs, and ``make test-share-ties`` runs the tie sharing hook
on the release top's tree database, on a variant of the hook that mixes
both values and on a missing database.

DRC with the SRAMs read in
--------------------------

Sign-off's DRC takes each SRAM of the partition as a black box, and the
top's takes the signed-off partition as one, so neither judges the space
between two SRAMs or between the partition's shapes and an SRAM's inside.
``make check-drc-line`` runs the kit's DRC deck (``run_drc.py`` with its
default tables, density left out) on the partition's GDS, whose SRAMs are
merged in, and on the kit's GDS of each SRAM alone. A marker of the
partition is the kit's when the SRAM's own run has a marker of the same
rule at the same place in one of its placements. Any other marker fails the
check, as does a deck run that does not finish or a macro that the GDS does
not place. Each run lies in ``build/checks/drc_line`` under the checksum of
its GDS and options, and a later call reuses a finished run of the same GDS.
``DRC_LINE_GDS`` and ``DRC_LINE_WORK`` take another GDS and folder. ``make
signoff`` runs the check after the partition's sign-off.

``make test-drc-with-macros`` runs the check with the deck's Metal2 table on
small layouts of ``tests/cases/drc_with_macros``: two copies of a macro with
its own width fault, one row apart, pass; the copies edge to edge, a
top-level wire beside the macro's fault, a top without the macro, a missing
macro GDS and a deck that does not finish each fail.
