Reset, scan shift and equivalence checks
========================================

These are the first full runs of ``make check-x``, ``make check-scan`` and
``make check-equiv`` and of their fault cases, on RTL commit 63aa1b9
(``TEQ_TAPS`` = 8). The partition was placed with 24,222 instances and 2,770
scan flip-flops, and the top with 68,337 instances and 7,345. Synthesis gave
21,183 cells for the partition and 58,439 for the top. Every run used four
threads.

Commands::

    make checks-synth
    make check-x check-scan check-equiv \
      CHECK_LINE_SYNTH=build/checks/synth/drx_line/synth.v \
      CHECK_TOP_SYNTH=build/checks/synth/drx_top/synth.v
    make test-check-x test-check-scan test-check-equiv \
      CHECK_LINE_SYNTH=build/checks/synth/drx_line/synth.v \
      CHECK_TOP_SYNTH=build/checks/synth/drx_top/synth.v

The flow's own netlists, synthesized a few minutes later, are byte for byte
the same as those in ``build/checks/synth``. ``make check-x check-equiv`` on
them gave the same results in 7.3 s and 15.1 s.

Results
-------

==========================  =============================================================  =======  =========
Run                         Figures                                                        Verdict  Wall time
==========================  =============================================================  =======  =========
reset, partition RTL        40,055 core cycles watched, 0 unknown samples                  pass     under 1 s
reset, top RTL              47,671 core cycles watched, 0 unknown samples                  pass     under 1 s
reset, partition netlist    40,055 core cycles watched, 0 unknown samples                  pass     1 s
reset, top netlist          47,671 core cycles watched, 0 unknown samples                  pass     4 s
scan, partition             9 chains (314 or 315 core flops, 255 lane flops), 443 cycles   pass     1 s
scan, top                   49 chains (partition chains as above, 604 or 605 top core       pass     2 s
                            flops, 92 reg flops), 733 cycles
equivalence, partition      3 SRAMs compared at their pins                                 pass     4 s
equivalence, top            10 SRAMs and 4 partitions compared at their pins               pass     10 s
==========================  =============================================================  =======  =========

The whole targets took 5.1 s, 3.5 s and 13.5 s. The top's register reads
returned ID 0x4C445258, ``CTRL`` 0xF and ``DESKEW`` 1,900 after reset, and
``STATUS`` 0x200 (tables ready) and ``SYMBOL`` 2 after the strobes, in the RTL
and in the netlist alike. Some lines of the scan run::

    check-scan: line has 2770 scan flops and 0 plain ones, the stitch report lists 2770
    check-scan: top has 7345 scan flops and 0 plain ones, the stitch report lists 7345
    scan_top: chain 0 pattern out after 314 cycles, as expected
    scan_top: chain 35 pattern out after 255 cycles, as expected
    scan_top: chain 36 pattern out after 604 cycles, as expected
    scan_top: chain 48 pattern out after 92 cycles, as expected

Fault cases
-----------

==================  =============================================================  ===========  =========
Target              Outcome                                                        Verdict      Wall time
==================  =============================================================  ===========  =========
test-check-x        ``line_down`` unknown from the first cycle after release,      rejected     1.0 s
                    44 unknown samples, partition run failed
test-check-scan     chain 2 out after 214 cycles against 314, the other 8 chains   rejected     1.1 s
                    passed
test-check-equiv    difference found at ``sb_last[0]``, with the changed gate      rejected     19.7 s
                    named as the suspect
==================  =============================================================  ===========  =========

The top run of the reset fault case passed. The unknown ``line_down`` only
reaches the LMS freeze, and no tone slot ran in the window.

Earlier runs
------------

The first ``make check-scan`` ran while the partition was being placed again.
The new stitch report (2,770 flops) stood beside the previous DEF (3,940
flops), so the flop count disagreed and every partition chain at the top came
out after 460 or 461 cycles against an expected 314 or 315. The check now
refuses a stitch report newer than its DEF and says that the placement is
being redone. Once the placement had finished, the pair agreed.

The first equivalence run, made by hand before the target existed, took the
flow's partition netlist of that moment, which was older than two edited RTL
files. It found a difference at ``cfg_rdata[11]`` with 1,187 registers
without a partner. The same RTL synthesized into ``build/checks/synth`` was
proved equal in 4 s. The target therefore rebuilds a netlist older than the
RTL, and ``make checks-synth`` gives the checks a netlist of their own.

===========================  ===================================  ==========================
Case                         Before                               After
===========================  ===================================  ==========================
scan, partition              report 2,770 flops, DEF 3,940: fail  both 2,770: pass
equivalence, partition       netlist older than the RTL: differs  current netlist: equal
===========================  ===================================  ==========================

Not checked
-----------

At the top the prover could not use the synthesis stages as hints, because
they leave the partition undefined. The proof finished in 10 s without them.
The placed and routed netlists were not proved equal to the RTL, and the
reset runs used the synthesized netlists rather than the placed ones. No
clock tree existed yet, so the scan shift ran without one.
