Routed-layout check
===================

Lobito-DRX is routed at two levels, the line partition ``drx_line`` and the
top ``drx_top`` with its four partition instances. The routed-layout check
reads each level's final views after detailed routing and fails continuous
integration when a level has an unconstrained endpoint, a constraint that
matches nothing, an illegal macro, an unconnected supply, an unrouted net, a
router DRC violation, or negative slack that is not listed as an open item.
It runs in OpenROAD on the DEF, the SPEF of both corners, the Liberty views
and the level's own SDC, since OpenROAD cannot read the router's database.

Running the check
-----------------

Run the check after the flow has written the final views of both levels::

    make final-line final-top
    make check-route

``make check-route-line`` and ``make check-route-top`` check one level. The
targets do not rebuild the layout, so a missing view fails the check instead
of starting the flow, and a stale one is checked as it stands. Each level writes its log to
``build/route_check/LEVEL.log`` and its reports to ``build/route_check/LEVEL/``:

=====================  ==========================================================
File                   Contents
=====================  ==========================================================
``sdc_warnings.txt``   everything OpenSTA printed while reading the SDC
``unconstrained.txt``  the unconstrained endpoints, one a line
``setup_slow.txt``     the ten worst setup paths of each group at the slow corner
``hold_fast.txt``      the ten worst hold paths of each group at the fast corner
=====================  ==========================================================

The log has one line for each item, such as::

    check_route: PASS routing: 25171 nets routed, 0 unrouted, 0 of 87738 pins not reached by their net's wiring
    check_route: FAIL setup_slow: worst -1.676 ns, total -46.161 ns, and route_check_drx_top_setup_slow is not pending

Its last line is ``check_route: PASS``, or ``check_route: FAIL`` with the
failing items in parentheses, and the exit status is 1 on any failure. An
input that cannot be read ends the run at once with ``cannot read`` and the
name of the setting.

Inputs
------

The script is ``scripts/check_route.tcl`` and takes its inputs from the
environment. The make targets set them from ``flow/route_check.mk``.

================  ============================================  ==================================================
Setting           Contents                                      Set by make to
================  ============================================  ==================================================
``LEVEL``         design name in the DEF                        ``drx_line`` or ``drx_top``
``DEF``           routed layout                                 ``build/LEVEL/final/LEVEL.def``
``LEFS``          technology, cell, SRAM and partition LEFs     ``LINE_LEFS`` or ``TOP_LEFS``
``SLOW_LIBS``     Liberty views at the slow corner              the level's slow libraries
``FAST_LIBS``     Liberty views at the fast corner              the level's fast libraries
``SLOW_SPEF``     parasitics for the slow corner                ``build/LEVEL/final/LEVEL_slow.spef``
``FAST_SPEF``     parasitics for the fast corner                ``build/LEVEL/final/LEVEL_fast.spef``
``SDC``           the level's committed constraints             ``LINE_SDC`` or ``TOP_SDC``
``CONFIG``        flow settings, for ``CORE_AREA``              ``flow/LEVEL/config.mk``
``DRC_REPORT``    the router's last violation report            ``5_route_drc.rpt`` in the level's flow reports
``ROUTE_LOG``     the router's log                              ``5_2_route.log`` in the level's flow logs
``PENDING``       open items                                    ``signoff/pending``
``OUT``           folder for the reports                        ``build/route_check/LEVEL``
================  ============================================  ==================================================

To check copies of the views in another folder, override the folder
functions, for example
``make check-route-line 'ROUTE_FINAL=build/route_check_dev/$(1)'``
(likewise ``ROUTE_REPORTS`` and ``ROUTE_LOGS``).

Items
-----

===================  ===========================================================================
Item                 Passes when
===================  ===========================================================================
``macros``           every block instance (SRAM or partition) is PLACED or FIXED, lies inside
                     the ``CORE_AREA`` of the level's flow settings, overlaps no other block,
                     has its origin on the 5 nm manufacturing grid and a whole number of
                     0.48 um sites from the rows' origin in x, and is turned R0, MX, MY or R180
``supply``           every power pin of every instance is on a power net and every ground pin
                     on a ground net, and every supply net has special wiring
``routing``          every signal net with a driver and a load has wiring, and every pin of
                     such a net is touched by the net's own wiring
``drc``              the router's report holds no violation and the router's last
                     ``Number of violations`` in its log is 0
``sdc``              reading the SDC prints no OpenSTA warning (a name that matches nothing
                     gives STA-0366, STA-0363 or STA-0349)
``unconstrained``    ``check_setup -unconstrained_endpoints`` lists no endpoint
``setup_slow``       the worst setup slack at the slow corner is at least 0, or is pending
``hold_fast``        the worst hold slack at the fast corner is at least 0, or is pending
===================  ===========================================================================

The router writes an empty report when it ends clean, so the check also
reads the last count in the router's log. A report that is absent, or that
is not empty yet holds no ``violation type:`` entry, fails.

Timing is done in one OpenROAD run with the corners ``slow`` and
``fast``, each bound to its own Liberty views and SPEF. The SPEF must
annotate every driver whose net reaches another pin. The SDC is read
after the SPEF with ``clock_tree_built`` set, as ``flow/scripts/post_cts.tcl``
does, so the port budgets count from the mean clock arrival on the routed
tree, and every clock is then propagated. Test controls are left free, as in
the flow.

Open slack items
----------------

Negative slack passes only when ``signoff/pending`` lists its key with a
reason. The keys have no colon, so the sign-off command treats them as the
project's own:

======================================  ==============================
Key                                     Excuses
======================================  ==============================
``route_check_drx_line_setup_slow``     partition setup, slow corner
``route_check_drx_line_hold_fast``      partition hold, fast corner
``route_check_drx_top_setup_slow``      top setup, slow corner
``route_check_drx_top_hold_fast``       top hold, fast corner
======================================  ==============================

A row is written as the key, white space and the reason, as the
top's row is::

    route_check_drx_top_setup_slow   -0.23 ns on the FFT bank read data into the tone split's adder (T22), ...

A listed key whose slack is met fails the item, so that the row is removed,
and so does a key without a reason.

Bad-input cases
---------------

``make test-check-route`` runs ``tests/cases/check_route/run.sh``. It checks
the routed partition once as it is, then bad copies of its inputs, which
are written to ``build/route_check/cases/``. A case passes only when the
check fails it on the expected item with the expected reason, and fails no
other item beyond those that the clean partition fails. A case that moves a
macro may also fail ``routing``, because the macro's pins leave their wires.

=====================  ================================================================  ==================
Case                   Change                                                            Expected failure
=====================  ================================================================  ==================
``unrouted``           wiring removed from one register's output net                     ``routing``
``pin_unreached``      one register moved 20 um east, away from its wires                ``routing``
``macro_overlap``      middle SRAM moved 10 um up into the top one                       ``macros``
``macro_turned``       lowest SRAM turned R90                                            ``macros``
``macro_off_grid``     lowest SRAM moved 0.24 um east, half a site                       ``macros``
``macro_outside``      lowest SRAM moved 1.92 um west, over the core's edge              ``macros``
``macro_unplaced``     lowest SRAM left unplaced                                         ``macros``
``supply_open``        one register's VDD disconnected                                   ``supply``
``supply_swapped``     one register's VDD tied to VSS                                    ``supply``
``supply_bare``        special wiring of VSS removed                                     ``supply``
``missing_port``       SDC line that names a port ``no_such_port``                       ``sdc``
``no_output_delay``    SDC without its ``set_output_delay`` lines                        ``unconstrained``
``slack_negative``     core period halved, nothing pending                               ``setup_slow``
``slack_pending``      core period halved, key pending with a reason                     passes
``slack_no_reason``    core period halved, key pending without a reason                  ``setup_slow``
``slack_stale``        core period doubled, key pending                                  ``setup_slow``
``drc_violation``      report with one short                                             ``drc``
``drc_missing``        report absent                                                     ``drc``
``drc_garbled``        report with text but no violation entry                           ``drc``
``drc_log``            router's log ending in a count of 2                               ``drc``
``missing_def``        DEF absent                                                        ``DEF``
``missing_spef``       slow SPEF absent                                                  ``SLOW_SPEF``
``spef_net``           fast SPEF without its first net                                   ``FAST_SPEF``
=====================  ================================================================  ==================

Results
-------

The figures below come from ``make check-route-line`` and
``make check-route-top`` at commit 656b84c, with ``ROUTE_FINAL``,
``ROUTE_REPORTS`` and ``ROUTE_LOGS`` pointed at copies of the final views,
and for the top ``LINE_LEF``, ``LINE_SLOW``, ``LINE_FAST`` and ``TOP_LEFS``
pointed at a copy of the partition's abstract.
The partition's views are those that ``make final-line`` wrote at commit
602dfb3 (DEF sha256 90989d92...), the layout that was signed off at commit
6550c13. The top's views are those of run T8 (DEF sha256 79a305b0...), timed
with the abstract of that partition layout.

==================  ==========================================  ===========================================
Item                ``drx_line``                                ``drx_top``
==================  ==========================================  ===========================================
``macros``          3 SRAMs, none illegal                       14 macros (10 SRAMs, 4 partitions), none
                                                                illegal
``supply``          0 of 196,383 supply pins open, VDD and      0 of 584,304 supply pins open, VDD and
                    VSS wired                                   VSS wired
``routing``         25,171 nets, none unrouted, 0 of 87,738     75,258 nets, none unrouted, 0 of 254,499
                    pins not reached                            pins not reached
``drc``             0 in the report, last count 0               0 in the report, last count 0
``sdc``             no warning                                  no warning
``unconstrained``   none                                        4 (``lane_rst_n`` of ``u_line0`` to
                                                                ``u_line3``): FAIL
``setup_slow``      -0.049 ns, total -0.071 ns, pending         -1.676 ns, total -46.161 ns, not
                    (``route_check_drx_line_setup_slow``)       pending: FAIL
``hold_fast``       +0.042 ns                                   +0.020 ns
Verdict             ``check_route: PASS``                       ``check_route: FAIL (unconstrained,
                                                                setup_slow)``
==================  ==========================================  ===========================================

OpenSTA lists the four ``lane_rst_n`` pins as unconstrained endpoints in a
run with one corner too, although there it times them against the 12 ns
reset bound of ``constraints/drx_top.sdc`` with +10.882 ns. The constraints
remove the hold check from the reset ports, and the partition's timing view
has a setup check only at that pin. The cause is not settled, and the top
fails this item until it is. The top's setup miss is the one listed under
``drx_top:slack`` in ``signoff/pending``, which has no
``route_check_drx_top_setup_slow`` row.

The final views report other slack at the same layouts (partition setup
-0.050 ns and hold -0.005 ns, top setup -2.092 ns and hold -0.025 ns), for
the reasons given under Limits.

``make test-check-route`` at commit 656b84c, on the same copy of the
partition's views, passed all 24 cases (the clean partition and 23 bad
copies) in 13 minutes with 2 threads. Every case ended on its
expected item with the expected reason. The five macro cases also failed
``routing``, with 181 SRAM pins unreached in ``macro_off_grid`` (a shift of
0.24 um), and ``pin_unreached`` left the moved register's 6 pins unreached.

Limits
------

The ``routing`` item compares pins and wires in plan view only. A wire that
crosses a pin on another layer without a via counts as reaching it, and an
open inside a net's own wiring is not found. The sign-off command's LVS
finds both.

The check times the committed SDC with its port drivers, and picks the port
budgets' reference register against both corners on the routed tree. The
final views time the flow's written SDC, whose reference register was picked
before routing, without drivers and one corner at a time. The two can
therefore differ, by 0.047 ns in the partition's hold and 0.416 ns in the
top's setup at the layouts under Results.
