Releases
========

Release 1.5
-----------

Release 1.5 of Lobito-DRX lays the partition out again with one row
(3.78 um) between its two upper symbol-buffer SRAMs. They abutted, and the
kit's Metal2, which runs to 0.025 um inside their facing edges, stood
0.05 um apart against the 0.21 um of rule M2.b in every partition since
release 1.0. No sign-off run judged it, since the partition's DRC takes the
SRAM as a black box and the top's takes the signed-off partition as one.
The partition's GDS now passes the kit's DRC deck with the SRAMs read in
(``make check-drc-line``), which fails on the 1.4 partition.

The top is rebuilt over the new partition: the 1.2 top from its sources,
then the ECOs of 1.3 and 1.4 on its routed databases, all with the RTL,
patches and pins of 1.4. The release is commit 1a78557, which documents and
run records follow. Its figures come from one build folder in which the
working copy rebuilt every level with ``make eco2-final`` (runs LG2, BT17,
E12 and F3, runs/line_stack_gap.rst).

Changes from 1.4
~~~~~~~~~~~~~~~~

- ``flow/scripts/macros_line.tcl``: the middle and lowest SRAMs stand one
  row lower (``LINE_STACK_GAP_ROWS``); the north band and the pin channel
  keep their heights.
- ``flow/scripts/clock_sides.tcl``, after the partition's tree: a tree load
  that its driver reaches only round the SRAM stack moves to a net of the
  same depth on its own side. Without it the first layout with the gap
  (LG1) missed hold by 0.322 ns.
- ``flow/scripts/useful_skew.tcl``: the FFT banks' early clock stays within
  0.3 ns before the top's earliest register, with 0.1 ns in hand, since the
  deeper trees of the new build took two banks 0.41 ns ahead (BT16).
- The ECO stage hangs each group of new registers under the nearest branch
  with room; the swept-cell lists of both ECOs are those of the new top.
- Checks: the floorplan check fails macros closer than 1.92 um, and
  ``make check-drc-line`` runs the kit's DRC deck on the partition's GDS
  and on each SRAM alone, and fails on any marker that is not the SRAM's
  own. It replaces the marker sorting of 1.4.

Figures of 1.4 and 1.5
~~~~~~~~~~~~~~~~~~~~~~

=========================================  =========================  =========================
Figure                                     1.4 (AL13, F2)             1.5 (LG2, F3)
=========================================  =========================  =========================
Top die                                    4,094.48 x 1,929.14 um,    unchanged
                                           7.899 mm2
Partition cell area, routed                379,433 um2 (61.7%)        385,649 um2 (63.0%)
Top standard cells, routed                 979,475 um2                991,031 um2
Top utilization, routed                    52.2%                      52.8%
1.4 ECO cells added / removed / resized /  174 / 110 / 1 / 0          153 / 101 / 2 / 0
moved (against the 1.3 ECO top)
1.4 ECO nets rerouted                      1,363                      947
Partition setup / hold, sign-off           +0.271 / +0.062 ns         +0.227 / +0.064 ns
Top setup / hold, sign-off                 +0.151 / +0.141 ns         +0.166 / +0.120 ns
Flat timing, setup (func slow)             +0.050 ns, ``vec_ready``   +0.132 ns, FFT bank read
Flat timing, hold (fast)                   +0.106 ns, SRAM A_DIN      +0.040 ns, SRAM A_DIN
Pass-through outputs' flat hold (fast)     +0.356 ns                  +0.241 ns
Flat core insertion / skew, slow           2.603 / 0.609 ns           3.088 / 0.649 ns
Flat core insertion / skew, fast           1.299 / 0.409 ns           1.445 / 0.341 ns
Gray pointer worst / spread, slow, router  0.406 / 0.034 ns           0.929 / 0.542 ns
Static IR drop, partition / top            0.034% / 0.132%            0.035% / 0.106%
Power, partition / top, sign-off           24.8 / 158.1 mW            25.7 / 160.9 mW
Top synthesized cells                      49,333                     49,333
=========================================  =========================  =========================

Setup and hold at sign-off per mode and corner (ns):

=========  =====  ===============  ===============  ===============
Level      Mode   slow             typ              fast
=========  =====  ===============  ===============  ===============
Partition  func   +0.227 / +0.289  +1.933 / +0.179  +2.911 / +0.073
Partition  shift  +3.335 / +0.214  +4.470 / +0.122  +5.063 / +0.064
1.5 top    func   +0.166 / +0.344  +1.665 / +0.212  +2.200 / +0.120
1.5 top    shift  +1.184 / +0.344  +3.175 / +0.212  +4.267 / +0.120
=========  =====  ===============  ===============  ===============

The partition's clock tree came out two to three levels deeper than in 1.4
(latency up about 0.25 ns), and the top's tree, which balances its
registers to the partitions', followed, so the flat insertion rose by about
0.45 ns. The flat hold margin fell to +0.040 ns at a symbol-buffer SRAM's
write data, where the partition alone keeps +0.064 ns at sign-off. The
Gray pointer's bit 4 is slower because its launch register also ends the
lane scan chain and drives the ``scan_out`` buffer.

Verdicts of 1.5
~~~~~~~~~~~~~~~

=========  ============================================  ==============================
Level      ``signoff run`` in the 1.5 build folder        ``signoff run --release``
=========  ============================================  ==============================
drx_line   ``--record`` (LG2, power outside the 1.4      SIGNOFF PASS (30 checks pass)
           record), then SIGNOFF PASS (30 checks pass,
           the lock and record among them)
drx_top    ``--record``: SIGNOFF OPEN, 29 checks pass,   not run: the 1.2 top is not
(1.2)      the die goal open (BT17)                      the released top
1.3 top    ``--record``: SIGNOFF OPEN, 30 checks pass,   not run
           the die goal open (E12)
1.5 top    ``--record``: SIGNOFF OPEN, 30 checks pass,   SIGNOFF FAIL on the die goal
           the die goal open (F3)                        alone (31 checks pass, the
                                                         record among them)
=========  ============================================  ==============================

``make check-drc-line`` passes on the partition of LG2 and fails on that of
1.4 with 1,288 markers of M2.b. The own reports and checks of ``make
signoff`` pass on the three tops, with top utilization open.

Open items of 1.5
~~~~~~~~~~~~~~~~~

- Top die 7.899 mm2 against 7.0 mm2 and top utilization (52.8% routed),
  as in 1.4.
- ``make power`` (workload power) was not run for 1.5, nor one ``make
  signoff`` from a clean checkout of the release commit.

Release 1.4
-----------

Release 1.4 of Lobito-DRX repairs two faults of the top that lost data with
legal input (interface specification, Register port; design specification,
Strobe and scheduler):

- A register access whose acknowledge was crossing to the reg side when a
  core reset began was acknowledged, while the reset undid it. The core
  reset now clears the acknowledge synchronizer as soon as it is asserted,
  so the access is performed after the reset.
- A valid symbol 0 after a core reset was never transformed. A valid symbol
  is now new when the line's previous slot saw no valid symbol or another
  ``sb_seq``.

It is an ECO on the routed top of release 1.3 (runs/eco_reset_symbol.rst):
the partition, the strip, the clock trees and the pins of 1.2 stay, and the
released top level is the ECO top of 1.4, signed off by
``signoff/drx_top_eco2.toml``. The release is commit 4b3597f. Its
figures come from one build folder: a clean checkout of commit ab562a7
with the locked files of the specification beside it rebuilt the partition,
the 1.2 top and the 1.3 top (``make eco-final THREADS=7``). That folder then
served the working copy, which rebuilt the 1.3 top with the changed ECO
scripts (its DEF equal to the released one byte for byte, as was the first
rebuild's) and built the 1.4 top with ``make eco2-final THREADS=8`` at the
design and flow of commit 36a033f (run F2). ``signoff run`` of the partition, ``signoff run --record`` of the
1.4 top, and the own reports and checks of ``make signoff`` for the 1.4 top
ran on that tree. The commits after 36a033f change the bench patch, the
area table's classes, the DRC marker check, the pending list and documents,
not the layout.

Changes from 1.3
~~~~~~~~~~~~~~~~

- ``eco/rtl2.patch``: the register port's acknowledge synchronizer is reset
  by the core reset as well, and the scheduler keeps ``sb_ok`` beside
  ``sb_seq`` in its record (four new flops).
- ``eco/tb2.patch``: the runs ``reset_core`` and ``random_start`` gain the
  sweep of a core reset over register accesses and the first symbol with
  every line tracking before strobe 0; every core reset at the minimum lasts
  32 core cycles; a monitor fails any run in which ``reg_ack`` rises during
  a core reset (doc/verification.rst).
- ``constraints/drx_top_eco2.sdc`` bounds the core reset's new crossing
  into the synchronizer, and sign-off lists it as a reset scheme.
- The ECO stage takes the home unit and the names' first word as settings,
  hangs new clock leaves on the home branch net itself, and its derivation
  reads registers whose reset maps with the other polarity. The 1.3 ECO
  rebuilds to the same DEF.
- Documents: the minimum core reset is 32 core cycles, the timing loop
  needs 37 cycles a step, and the statements listed in the revision list.

Figures of 1.3 and 1.4
~~~~~~~~~~~~~~~~~~~~~~

=========================================  =========================  =========================
Figure                                     1.3 (AL13, E11)            1.4 (AL13, F2)
=========================================  =========================  =========================
Top die                                    4,094.48 x 1,929.14 um,    unchanged
                                           7.899 mm2
Top standard cells, routed                 978,758 um2                979,475 um2
Top utilization, routed                    52.1%                      52.2%
Cells added / removed / resized / moved    857 / 326 / 41 / 0         174 / 110 / 1 / 0
(against the start of each ECO)
Nets rerouted                              5,495                      1,363
Partition setup / hold, sign-off           +0.271 / +0.062 ns         +0.271 / +0.062 ns
Top setup / hold, sign-off                 +0.151 / +0.141 ns         +0.151 / +0.141 ns
Flat timing, setup (func slow)             +0.055 ns, ``vec_ready``   +0.050 ns, ``vec_ready``
Flat timing, hold (fast)                   +0.106 ns, SRAM A_DIN      +0.106 ns, SRAM A_DIN
Pass-through outputs' flat hold (fast)     +0.356 ns                  +0.356 ns
Flat core insertion / skew, slow           2.604 / 0.610 ns           2.603 / 0.609 ns
Flat core insertion / skew, fast           1.298 / 0.408 ns           1.299 / 0.409 ns
Gray pointer worst / spread, slow, router  0.406 / 0.034 ns           0.406 / 0.034 ns
Static IR drop, partition / top            0.034% / 0.132%            0.034% / 0.132%
Power, partition / top, sign-off           24.8 / 158.1 mW            24.8 / 158.1 mW
Top synthesized cells                      49,242                     49,333
=========================================  =========================  =========================

Setup and hold of the 1.4 top per mode and corner at sign-off (ns):

=========  =====  ===============  ===============  ===============
Level      Mode   slow             typ              fast
=========  =====  ===============  ===============  ===============
1.4 top    func   +0.151 / +0.345  +1.477 / +0.235  +2.115 / +0.141
1.4 top    shift  +3.020 / +0.345  +4.261 / +0.235  +4.870 / +0.141
=========  =====  ===============  ===============  ===============

The worst setup and hold at sign-off equal those of 1.3 to the picosecond.
The flat setup margin lost 0.005 ns at ``vec_ready``, by the router's moves
of untouched wires.

Verdicts of 1.4
~~~~~~~~~~~~~~~

=========  ============================================  ==============================
Level      ``signoff run`` in the 1.4 build folder        ``signoff run --release``
=========  ============================================  ==============================
drx_line   SIGNOFF PASS (30 checks pass, the lock and    SIGNOFF PASS (30 checks pass)
           record among them; AL13 figures)
drx_top    not run again: the 1.2 top is not the         not run
(1.2)      released top
1.3 top    DRC check alone, run before the partition's   not run
           own run: markers inside the partitions
           (runs/eco_reset_symbol.rst)
1.4 top    F1 trial: stopped on the bench's compile and  SIGNOFF FAIL on the die goal
           run count. F2 ``--record``: every check       alone (31 checks pass, the
           passes but the die goal, and DRC fails only   record among them)
           on pending rows left from F1 with nothing
           under them. F2 after the rows went: SIGNOFF
           OPEN, 31 checks pass, the die goal open
=========  ============================================  ==============================

Open items of 1.4
~~~~~~~~~~~~~~~~~

- Top die 7.899 mm2 against 7.0 mm2 and top utilization (52.2% routed), as
  in 1.3.
- The abutment of each partition's two upper SRAMs breaks M2.b (0.05 um
  against 0.21 um). No sign-off run judges it, since the partition's run
  takes its SRAM as a black box and the top's run takes the signed-off
  partition as one. The repair is a change of the partition's layout.
- ``make power`` and ``make check-floorplan-eco2`` were not run for 1.4, nor
  one ``make signoff`` from a clean checkout of the release commit.

Release 1.3
-----------

Release 1.3 of Lobito-DRX adds the read-only high-water registers
``SYMBOL_CYCLES_MAX`` (0x000D) and ``STALL_CYCLES_MAX`` (0x000E) to the
register decoder (interface specification, section Register map). It is an
ECO on the routed top of release 1.2: the partition, the strip, the clock
trees and the pins of 1.2 stay, and the released top level is the ECO top,
signed off by ``signoff/drx_top_eco.toml``. The release is commit
76df1c8. It was built from a clean checkout of commit 933b346, whose
design and flow are the same, with the locked files of the specification
beside it, with ``make signoff THREADS=7``, which rebuilt the partition,
the 1.2 top and the ECO top and signed off the partition (AL13) and the 1.2
top (BT15). The ECO top of that build (E10) missed setup at sign-off by
0.050 ns on an old read data path, so the ECO stage's repair was changed
(commit 76df1c8) and the ECO top rebuilt in the same tree with ``make
eco-final`` (E11). ``signoff run --record`` of the ECO top, the own reports
and checks of ``make signoff``, and ``signoff run --release`` of the
partition and of the ECO top then ran on that build.

Changes from 1.2
~~~~~~~~~~~~~~~~

- The high-water registers: an RTL patch of the register decoder and a patch
  of the top bench in ``eco/``, which ``make eco-sources`` applies to a copy
  under ``build/``. The committed RTL and benches are those of 1.2.
- The ECO stage (``make eco-final``, runs/eco_high_water.rst): the netlist
  change is derived from the patched copy's synthesis (the cones of the 16
  changed read data registers and the 32 new flops), applied to the routed
  1.2 top, placed with every start cell locked, routed incrementally,
  repaired without moving a start cell, and refilled. The 32 flops hang on
  four new clock leaves under the decoder's branch and join scan chain 45.
- The ECO's own sign-off configuration, with the top's locked limits, a
  ``[frozen]`` table against the routed 1.2 top (placement, pins, pin order
  and outline kept) and goals on the frozen figures.
- The routed utilization report judges the target within 5 points, as the
  floorplan check does, and lists the top as open.
- The plan gains a revision list and the high-water registers, and its
  sizes table gives 8 equalizer multiplies a tick.
- The area table (runs/area.rst, ``make area-eco``) reads the partition at
  placement and the ECO top routed, without its fill: 978,758 um2 of top
  cells, 52.9% of its rows (the 1.2 table read 904,796 um2 at placement).

Figures of 1.2 and 1.3
~~~~~~~~~~~~~~~~~~~~~~

=========================================  =========================  =========================
Figure                                     1.2 (AL12, BT14)           1.3 (AL13, E11)
=========================================  =========================  =========================
Top die                                    4,094.48 x 1,929.14 um,    unchanged
                                           7.899 mm2
Top standard cells, routed                 971,858 um2                978,758 um2
Top utilization, routed                    51.8%                      52.1%
Cells added / removed / resized / moved    none                       857 / 326 / 41 / 0
Nets rerouted                              none                       5,495
Partition setup / hold, sign-off           +0.271 / +0.062 ns         +0.271 / +0.062 ns
Top setup / hold, sign-off                 +0.195 / +0.141 ns         +0.151 / +0.141 ns
Flat timing, setup (func slow)             +0.058 ns, ``vec_ready``   +0.055 ns, ``vec_ready``
Flat timing, hold (fast)                   +0.105 ns, scan_out[44]    +0.106 ns, SRAM A_DIN
Pass-through outputs' flat hold (fast)     +0.351 ns                  +0.356 ns
Flat core insertion / skew, slow           2.576 / 0.591 ns           2.604 / 0.610 ns
Flat core insertion / skew, fast           1.294 / 0.409 ns           1.298 / 0.408 ns
Gray pointer worst / spread, slow, router  0.406 / 0.034 ns           0.406 / 0.034 ns
Static IR drop, partition / top            0.034% / 0.132%            0.034% / 0.132%
Power, partition / top, sign-off           24.8 / 157.7 mW            24.8 / 158.1 mW
Top synthesized cells                      48,863                     49,242
=========================================  =========================  =========================

Setup and hold of the ECO top per mode and corner at sign-off (ns):

=========  =====  ===============  ===============  ===============
Level      Mode   slow             typ              fast
=========  =====  ===============  ===============  ===============
ECO top    func   +0.151 / +0.344  +1.477 / +0.229  +2.116 / +0.141
ECO top    shift  +3.029 / +0.344  +4.267 / +0.229  +4.895 / +0.141
=========  =====  ===============  ===============  ===============

The partition's figures are those of 1.2. The router also moved untouched
wires, and the ECO accepts that reroute: the whole top is timed again by
sign-off and flat. The flat setup at ``vec_ready`` lost 0.003 ns to those
moves, and the flat hold's worst end moved to a partition's SRAM input at
+0.106 ns (``scan_out[44]`` +0.111 ns); both stay met. The new flops'
clock leaves arrive 0.026 to 0.051 ns after the branch's other leaves, and
the flat core skew rose from 0.591 to 0.610 ns (limit 0.8 ns). The top's own
worst setup moved from +0.195 ns to +0.151 ns on the read data paths of the
decoder, whose old cone the ECO replaced.

``make pins`` on E11 changed only the header of the pin tables
(doc/pins.rst): every pin of both levels stands where it stood in 1.2, as
the ``[frozen]`` check of pins and pin order also finds. The own checks of
``make signoff`` on E11 pass: flat timing in both modes at both corners,
the clock and Gray-bus reports, the scan shift through every chain (the
32 new flops in chain 45, now 584 flops long), the four-state reset check,
equivalence of the patched copy's synthesized and routed netlists with the
patched RTL, the routed-layout check (setup +0.140 ns, hold +0.133 ns on
the flow's extraction) and the floorplan check, whose utilization item is
open as listed.

Verdicts of 1.3
~~~~~~~~~~~~~~~

=========  ============================================  ==============================
Level      ``make signoff`` (AL13, BT15, E11)            ``signoff run --release``
=========  ============================================  ==============================
drx_line   SIGNOFF PASS (30 checks pass, the lock and    SIGNOFF PASS (30 checks pass)
           record among them)
drx_top    SIGNOFF OPEN: 30 checks pass, the die goal    not run: the 1.2 top is not the
(1.2)      open, as in 1.2                               released top
ECO top    E10: stopped, setup -0.050 ns at sign-off.    SIGNOFF FAIL on the die goal
           E11 (``--record``): SIGNOFF OPEN, 30 checks   alone (31 checks pass, the
           pass, the die goal open                       record among them)
=========  ============================================  ==============================

Open items of 1.3
~~~~~~~~~~~~~~~~~

Each stands in ``signoff/pending`` with its figure and reason.

- Top die 7.899 mm2 against 7.0 mm2, on the ECO top as on the 1.2 top. The
  partitions and the top's macros alone take 5.695 mm2, so 7.0 mm2 leaves
  1.305 mm2 for about 0.97 mm2 of routed top cells, halos and channels, and
  at the 60% target the routed cells alone need about 1.6 mm2 of rows. The
  die cannot reach 7.0 mm2 at the targets.
- Top utilization 48.9% at placement and 52.1% routed against 60%.

Rebuilding earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` at this commit rebuilds the 1.2 top as well, from the same
scripts, and signs it off under ``signoff/drx_top.toml`` (BT15). To rebuild
release 1.2 alone, check out commit 40d9ce8; for release 1.1, commit
81fa5f7. Put the locked files of the specification beside the checkout and
run ``make signoff THREADS=7``.

Release 1.2
-----------

Release 1.2 of Lobito-DRX is the design of commit 40d9ce8. It gives the top
strip routing margin and brings the partition to its utilization target.
It was built from a clean checkout of that commit, with the locked files of
the specification beside it, with ``make signoff THREADS=7`` (runs AL12 and
BT14 of the run table), which rebuilt both levels, ran the whole sign-off of
the partition and then of the top, including its lock check, and then the
own reports. ``signoff run --release`` of each level then ran on that
build, in output folders of their own. The sign-off record
(runs/signoff.csv) was written with ``signoff run --record`` on a clean
build of commit f69823f, whose design and flow are the same (runs AL11 and
BT13), and AL12 and BT14 give the same figures.

Changes from 1.1
~~~~~~~~~~~~~~~~

- The top strip four rows (15.12 um) higher, all in the channel between
  the partitions and the tone row (now 115.12 um): the lowest strip whose
  global route ends with no gcell edge short over both the 1.1 partition
  and the release partition. The die is 4,094.48 x 1,929.14 um
  (runs/top_arrangement.rst, "Routing margin").
- The top's global route stage ends with a whole global route of the
  repaired netlist, since the incremental routes after repair had left
  edges short where the first route left none.
- The partition builds its scan enable tree by location (LS3 of the line
  repair record), which takes its routed cells from 384,700 to 379,433 um2
  (61.7%).
- A demand estimate across the strip's cuts, a census of the nets across
  each cut by source, and the candidates judged with them (mirrored
  partitions, banks moved inward, reordered tone row); none that moved
  macros met the bar at 1.1's height.
- The area table has a row for the scan enable tree, and the flat timing
  report names the pass-through outputs' worst hold.
- No RTL changed: the benches, equivalence, coverage and mutants give the
  results of 1.1.

Crossings at the binding cuts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nets across the cuts of the strip, estimated and measured at global route
(the full table, with the tracks of each cut, is in the arrangement record):

==========================  ===============  ===============  ===============  ===============  ===============
Run                         x 1,260          x 1,512          x 1,757          x 2,261          x 2,758
==========================  ===============  ===============  ===============  ===============  ===============
G0, 1.1 strip over AL9      1,623 / 1,623    1,717 / 1,712    1,642 / 1,642    1,518 / 1,515    1,474 / 1,483
G0S, 1.1 strip over LS3     1,623 / 1,751    1,717 / 1,667    1,642 / 1,707    1,518 / 1,518    1,474 / 1,342
C1, mirrored partitions     1,625 / 1,288    1,717 / 1,548    1,686 / 1,812    1,803 / 1,778    1,629 / 1,494
C2, banks inward            1,749 / 1,419    1,986 / 1,541    1,786 / 1,567    1,609 / 1,550    1,692 / 1,527
H4C, kept strip over AL9    1,623 / 1,511    1,717 / 1,716    1,642 / 1,624    1,518 / 1,505    1,474 / 1,431
H4CS, kept strip over LS3   1,623 / 1,595    1,717 / 1,798    1,642 / 1,656    1,518 / 1,496    1,474 / 1,466
==========================  ===============  ===============  ===============  ===============  ===============

Global route's gcell edges short (first route; after repair; final whole
route): G0 0; 8, 12; 4. G0S 36, failed. C1 16; 41, 24. C2 2, failed. H4C 0;
0, 0; 0. H4CS and the release top (BT14) 0; 3, 2; 0.

Figures of 1.1 and 1.2
~~~~~~~~~~~~~~~~~~~~~~

=========================================  =========================  =========================
Figure                                     1.1 (AL9, BT11)            1.2 (AL12, BT14)
=========================================  =========================  =========================
Top die                                    4,094.48 x 1,914.02 um,    4,094.48 x 1,929.14 um,
                                           7.837 mm2                  7.899 mm2
Top strip height                           790.0 um                   805.1 um
Top standard cells, placement / routed     911,758 / 970,064 um2      904,796 / 971,858 um2
Top utilization, placement / routed        51.0% / 53.4%              48.9% / 51.8%
Partition standard cells, routed           384,700 um2                379,433 um2
Partition utilization, routed              62.5%                      61.7%
Partition setup / hold, sign-off           +0.237 / +0.065 ns         +0.271 / +0.062 ns
Top setup / hold, sign-off                 +0.154 / +0.132 ns         +0.195 / +0.141 ns
Flat timing, setup (func slow)             +0.131 ns, tone control    +0.058 ns, ``vec_ready``
Flat timing, hold (fast)                   +0.020 ns, ``pt_out[84]``  +0.105 ns, ``scan_out[44]``
Pass-through outputs' flat hold (fast)     +0.020 ns                  +0.351 ns
Flat core insertion / skew, slow           2.921 / 0.750 ns           2.576 / 0.591 ns
Flat core insertion / skew, fast           1.315 / 0.338 ns           1.294 / 0.409 ns
Gray pointer worst / spread, slow, router  0.403 / 0.044 ns           0.406 / 0.034 ns
Gray pointer, sign-off's extraction        0.402 / 0.045 ns           0.404 / 0.035 ns
Static IR drop, partition / top            passes                     0.034% / 0.132%
Power, partition / top, sign-off           25.5 / 158.2 mW            24.8 / 157.7 mW
Top synthesized cells                      49,147                     48,863
=========================================  =========================  =========================

Setup and hold per mode and corner at sign-off (ns):

=========  =====  ===============  ===============  ===============
Level      Mode   slow             typ              fast
=========  =====  ===============  ===============  ===============
drx_line   func   +0.271 / +0.267  +2.486 / +0.169  +3.252 / +0.106
drx_line   shift  +3.724 / +0.219  +4.662 / +0.123  +5.168 / +0.062
drx_top    func   +0.195 / +0.346  +1.483 / +0.235  +2.130 / +0.141
drx_top    shift  +2.928 / +0.346  +4.204 / +0.235  +4.817 / +0.141
=========  =====  ===============  ===============  ===============

The flow's final views (worst over modes, setup / hold) are: partition slow
+0.206 / +0.228, fast +2.672 / +0.066 ns; top slow +0.163 / +0.316, fast
+2.026 / +0.126 ns. The flat report lists no negative slack in either mode
at either corner.

The flat view and the top's own view differ at the ports, whose budgets
the flat view counts from the clock arrival at a partition register. In
1.1 that left the pass-through outputs +0.020 ns of flat hold; over the
release partition the top's own hold repair put 0.37 ns of delay cells on
those paths, and their flat hold is +0.351 ns (``pt_out[62]``). The same
difference leaves the flat setup at ``vec_ready`` +0.058 ns against the
input budget, where the top's own view has its worst setup at +0.163 ns.
No further repair was made.

Verdicts of 1.2
~~~~~~~~~~~~~~~

=========  ============================================  ==============================
Level      ``make signoff`` (AL12, BT14)                 ``signoff run --release``
=========  ============================================  ==============================
drx_line   SIGNOFF PASS (30 checks pass, the lock and    SIGNOFF PASS (30 checks pass)
           the record among them)
drx_top    SIGNOFF OPEN: 30 checks pass (the lock,       SIGNOFF FAIL on the die goal
           record and levels among them), the die        alone (30 checks pass), since
           goal open as listed in ``signoff/pending``    the release bars leave
                                                         nothing open
=========  ============================================  ==============================

Open items of 1.2
~~~~~~~~~~~~~~~~~

Each open item stands in ``signoff/pending`` with its figure and reason.

- Top die 7.899 mm2 against 7.0 mm2. The partitions (4 x 1.101 mm2) and the
  top's macros (1.292 mm2) alone take 5.695 mm2, so 7.0 mm2 leaves
  1.305 mm2 for about 0.97 mm2 of routed top cells, halos and channels. The
  strip's height is bound by east-west routing: the 1.1 strip and the
  candidates that moved macros at its height ended global route with edges
  short, and four rows more is the lowest strip that routes over both
  partitions (runs/top_arrangement.rst).
- Top utilization at placement 48.9% against 60% (own floorplan check), for
  the same reason.
- The early SRAM clocks of the partition (LM2 of the line repair record)
  were not taken: the partition meets 62% without them, and the top over
  them was not run on this strip.

Rebuilding
~~~~~~~~~~

To rebuild release 1.2, check out 40d9ce8 and run::

  make signoff THREADS=7
  make handoff
  make pins

To rebuild release 1.1, check out 81fa5f7 and run the same commands. The
locked files of the specification must stand beside the checkout for the
lock check.


Release 1.1
-----------

Release 1.1 of Lobito-DRX is the design of commit 81fa5f7. It recovers
cells at unchanged function, lowers the top strip, moves the partition's
Gray pointer registers to their synchronizers and centres the partitions'
registers in the strip's clock window. It was built from a clean checkout
of that commit, with the locked files of the specification beside it, with
``make signoff THREADS=7`` (runs AL9 and BT11 of the run table), which
rebuilt both levels, ran the whole sign-off of the partition and then of
the top, including its lock check, and then the own reports.
``signoff run --release`` of each level then ran on that build, in output
folders of their own. The sign-off record (runs/signoff.csv) was written
with ``signoff run --record`` on earlier builds of the same design and flow
(partition AL7, top SK1), and AL9 and BT11 give the same figures.

A first build of 1.1, from commit 2bf7d8d (runs AL8 and BT10), missed the
flat core skew by 5 ps (0.805 ns against 0.8 ns at the slow corner). Commit
81fa5f7 changes only the routed ECO of the top: the partitions' clock pins
are aligned so that their registers stand in the middle of the strip's,
and the read registers' useful skew stays within 0.7 ns of the strip's
earliest register (timing closure record of release 1.1). The partition's
layout is the same.

Changes from 1.0
~~~~~~~~~~~~~~~~

- RTL at unchanged function: the cfg buses read the register port's held
  command, a count of bank writes, one scheduler request copy, the error
  queue's read entry from the memory address, the FFT window's read select
  from the held access, and the tone control's slot counts (406 registers;
  runs/area_recovery_rtl.rst). The locked benches, equivalence, coverage
  and mutants give the same results as 1.0.
- Tie cells of the SRAM BIST and mask pins shared in pairs before global
  routing (748 ties fewer; runs/tie_sharing.rst), and a census of the flow's
  repair cells by cause (runs/repair_census.rst, runs/line_repair.rst).
- The top strip 18.9 um lower, with the FFT row against the core's north
  edge, and the pass-through pins within the band (runs/top_arrangement.rst).
- The partition's Gray pointer launch registers held beside their first
  synchronizer stages, and its hold repair from global route on
  (runs/gray_bus.rst, runs/line_repair.rst).
- Scan chains of the top end at the flop nearest their output pins.
- The routed ECO splits slow stages of failing setup paths at the middle of
  their routed wires, centres the partitions' registers in the strip's
  clock window, and bounds the read registers' useful skew.
- The core clock trunk is a flow stage again (``CLOCK_TRUNK``), off in the
  release (runs/clock_trunk.rst).

Figures of 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~

=========================================  =========================  =========================
Figure                                     1.0 (AL6, BT8)             1.1 (AL9, BT11)
=========================================  =========================  =========================
Top die                                    4,094.48 x 1,932.92 um,    4,094.48 x 1,914.02 um,
                                           7.914 mm2                  7.837 mm2
Top strip height                           808.9 um                   790.0 um
Top standard cells, placement / routed     930,375 / 1,000,774 um2    911,758 / 970,064 um2
Top utilization, placement / routed        50.2% / 53.1%              51.0% / 53.4%
Partition standard cells, routed           386,240 um2                384,700 um2
Partition utilization, routed              62.8%                      62.5%
Partition setup / hold, sign-off           +0.217 / +0.055 ns         +0.237 / +0.065 ns
Top setup / hold, sign-off                 +0.074 / +0.138 ns         +0.154 / +0.132 ns
Flat timing, setup (func slow)             +0.016 ns, ``scan_out``    +0.131 ns, tone control
Flat timing, hold (fast)                   +0.132 ns                  +0.020 ns, ``pt_out[84]``
Flat core insertion / skew, slow           3.042 / 0.740 ns           2.921 / 0.750 ns
Flat core insertion / skew, fast           1.636 / 0.637 ns           1.315 / 0.338 ns
Gray pointer worst / spread, slow, router  1.021 / 0.600 ns           0.403 / 0.044 ns
Power, partition / top, sign-off           25.7 / 162.8 mW            25.5 / 158.2 mW
Top synthesized cells                      49,660                     49,147
=========================================  =========================  =========================

Setup and hold per mode and corner at sign-off (ns):

=========  =====  ===============  ===============  ===============
Level      Mode   slow             typ              fast
=========  =====  ===============  ===============  ===============
drx_line   func   +0.237 / +0.273  +2.317 / +0.168  +3.183 / +0.105
drx_line   shift  +3.644 / +0.234  +4.617 / +0.130  +5.145 / +0.065
drx_top    func   +0.154 / +0.387  +1.559 / +0.222  +2.140 / +0.132
drx_top    shift  +2.213 / +0.387  +3.786 / +0.222  +4.665 / +0.132
=========  =====  ===============  ===============  ===============

Verdicts of 1.1
~~~~~~~~~~~~~~~

=========  ============================================  ==============================
Level      ``make signoff`` (AL9, BT11)                  ``signoff run --release``
=========  ============================================  ==============================
drx_line   SIGNOFF PASS (30 checks pass, the lock and    SIGNOFF PASS (30 checks pass)
           the record among them)
drx_top    SIGNOFF OPEN: 30 checks pass (the lock,       SIGNOFF FAIL on the die goal
           record and levels among them), the die        alone (30 checks pass), since
           goal open as listed in ``signoff/pending``    the release bars leave
                                                         nothing open
=========  ============================================  ==============================

``make signoff`` then ran the own reports (``make reports``): flat timing met
in func and shift at both corners, every clock tree in its limits, the Gray
buses in their limits, and the utilization of both levels, the partition's
open as listed. The sign-off excerpts of both levels are in the run records
of sign-off.

Open items of 1.1
~~~~~~~~~~~~~~~~~

Each open item stands in ``signoff/pending`` with its figure and reason.

- Top die 7.837 mm2 against 7.0 mm2. The strip is bound by east-west
  routing across its middle third: strips up to 72 um lower, a stacked
  arrangement and rearranged rows failed global route
  (runs/top_arrangement.rst).
- Partition utilization 62.5% against 62% (own utilization report). A
  scan enable tree built by location brings the partition to 61.7%, but the
  top over that partition failed global route, so the change is off in the
  release (runs/line_repair.rst).
- Top utilization at placement 51.0% against 60% (own floorplan check).

Thin margins: the flat hold margin at the pass-through outputs is
+0.020 ns at the fast corner, because the port budget in the flat view
counts from a partition register and the flow repairs hold against the
top's own view (+0.132 ns there).

Rebuilding
~~~~~~~~~~

To rebuild release 1.1, check out 81fa5f7 and run::

  make signoff THREADS=7
  make handoff
  make pins

Commit db3486e, later on the main line, keeps the design and adds the
partition's scan enable tree and early SRAM clocks behind settings that are
off. A clean checkout of it, rebuilt with the same commands (runs AL10 and
BT12), gave the same sign-off figures, own reports, hand-off checks and pin
tables as AL9 and BT11.

The first build of 1.1 is commit 2bf7d8d. To rebuild release 1.0, check
out bccfb96, which holds the design and flow of 9cc1595 with its sign-off
record, and run the same commands.

Release 1.0
-----------

Release 1.0 of Lobito-DRX is the design of commit 9cc1595: the line
partition ``drx_line`` and the top ``drx_top``, each routed to GDS in IHP
SG13G2 for a 125 MHz core clock. It was built from a clean checkout of that
commit with ``make signoff THREADS=7``, which rebuilt both levels and ran
the whole sign-off of the partition and then of the top. The partition gave
SIGNOFF PASS. The top's run failed only on its record, since its figures
had moved from the earlier build's (cell area 1.0008e+06 against
1.0296e+06 um2, wire length 7.455e+06 against 7.8014e+06 um), with its die
goal open, so make stopped before the own reports; ``make reports`` was then
run on the same build. Both levels' figures were recorded with
``signoff run --record`` on that build, and ``signoff run --release`` of
each level then ran on it, in output folders of their own, from commit
bccfb96 (the record added; design and flow unchanged). The release bars
leave nothing open, so the top's listed die goal fails there.

The top's first record run ran beside the partition's, whose run emptied
the partition's report while the top's levels and power checks read it: the
top's levels check failed and its power counted the partitions as 0 mW
(59.9 mW). The top's power figure was recorded again alone
(``--record --only power``, 162.8 mW), and the release runs, one level after
the other's record, pass both checks. Later commits change documents and
records only, not the design or its flow. The layouts are runs AL6
(partition) and BT8 (top) of the run table; they give the same figures as
runs L4 and T2A, which first ran the flow of this commit.

An earlier build, of commit 651d8e5 (runs AL5 and BT7), was not signed off:
it missed slew and capacitance limits at both levels and setup at the top by
0.033 ns. The closure record of revision 2 says what changed since.

Verdicts of 1.0
~~~~~~~~~~~~~~~

=========  ============================================  ============================
Level      ``make signoff`` and ``--record``             ``signoff run --release``
=========  ============================================  ============================
drx_line   SIGNOFF PASS (29 checks pass)                 SIGNOFF PASS (29 checks pass,
                                                         the record among them)
drx_top    every check passes but the die goal, listed   SIGNOFF FAIL on the die goal
           in ``signoff/pending``; the record failed     alone (29 checks pass, the
           before the figures were recorded              record and levels among them)
=========  ============================================  ============================

The sign-off excerpts of both levels are in the run records of sign-off, and
the figures of the README's table of targets come from these runs.

Open items of 1.0
~~~~~~~~~~~~~~~~~

Each open item stands in ``signoff/pending`` with its figure and reason.

- Top die 7.914 mm2 against 7.0 mm2 after three attempts (runs/attempt_a.rst,
  runs/attempt_b.rst, runs/attempt_c.rst): the strip's height is bound by routing.
- Partition utilization 62.8% against 62% at the outline of L22's cells at
  62% (own utilization report).
- Top utilization at placement 50.2% against 60% (own floorplan check).
- Attempt C (551 registers fewer) is recorded, not combined with attempt B.

Hand-off views of 1.0
~~~~~~~~~~~~~~~~~~~~~

``make handoff`` builds the views of both levels from the routed databases
(GDS, LEF, Liberty at the slow, fast and typical corners, netlists with and
without physical-only cells, SPEF, DEF and the stand-alone SDC of each mode)
into ``build/handoff``, with a manifest of checksums, runs and commit. The
integration notes say how to read them. The views are not kept in the
repository. To rebuild them, check out the commit of this note, whose design
and flow are those of 9cc1595 and whose sign-off record holds the release's
figures, and run::

  make signoff THREADS=7
  make handoff
  make pins

The release was built with seven threads; other thread counts were not
compared on the whole flow.

``make signoff`` alone took 61 minutes at seven threads (AL6 and BT8).
