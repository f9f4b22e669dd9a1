Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and once more later against the same documents.
Each finding below gives the case that failed, its severity, the fix now in the
specification, and the test or run that covers it. The state of each test is
in the README's results table and in the run records.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At +100 ppm mu reaches 1.0 inside a symbol. Wrapping it steps the
       stream inside the window; treating the wrap as a window move rotates
       every tap although no tone moved (tone 1,000 turns 88 degrees).
     - high
     - A sample slip moves the interpolator's read index with mu, so the
       stream stays continuous and no tap turns. Only a window move rotates
       taps (see also case 1 of the second review).
     - Model experiment on slips; top workload run; partition lane-offset runs
   * - 2
     - A four-cycle reset of lane 2 makes four Gray bits fall at once; the
       core can catch any mix and reads stale words.
     - high
     - Lane-down level holds the read side, freezes loop and LMS, marks the
       line's symbols invalid; reading restarts at the start-up fill. The core
       reset holds each write side the same way.
     - Top reset runs; partition lane-reset run
   * - 3
     - Three SRAMs stacked mid-partition leave 75.5 um for about 330 wires.
     - high
     - Partition about 900 x 1,240 um, stack flush to one side with a 115 um
       strip, lower two SRAMs sharing one pin channel. The global route of
       that outline failed (834 nets across the stack's edge on 387 tracks).
       The partition is now 1,000.8 x 1,126.6 um with a 205 um strip, the
       north pins over the strip and the lowest SRAM facing south.
     - Placement and global route of drx_line (runs L14 to L19 of the line
       routing record); routed with no router DRC violation
   * - 4
     - A radix-4 butterfly needs three twiddles; in natural order stages 1 to
       4 need three table reads a cycle and the slot grows to 4,690 cycles.
     - medium
     - Butterflies that share a twiddle triple run back to back and the
       triple is held in registers: at most 1.5 reads a cycle.
     - FFT unit test (cycles per stage); ``symbol_cycles`` of the workload run
   * - 5
     - A four-point Lagrange cubic loses 2 dB at 5.2 MHz at mu = 0.5.
     - medium
     - Farrow structure, cubic in mu, eight-tap branches fitted to the band;
       error target -40 dB to tone 1,216.
     - Model sweep of interpolation error; bit-exact partition and top runs
   * - 6
     - A 16-bit mu resolves frequency to 15.3 ppm only.
     - medium
     - Timing accumulator with 24 fractional bits (0.06 ppm); mu is its top
       16 bits.
     - Partition lane-offset runs and top +/-200 ppm run with slips counted
   * - 7
     - After a short reg reset during a tap fill, the first access takes the
       old acknowledge.
     - medium
     - The core returns a busy level; the reg side raises no request until it
       reads low (second review, case 4).
     - Top reset run with a fill in flight; control unit test
   * - 8
     - From F = 0 at +200 ppm the buffer drifts 2.5 samples before the first
       correction applies.
     - medium
     - Lane-rate count over 64 periods presets F, with a restart of the read
       side (second review, case 2).
     - Model acquisition run; top +/-200 ppm run; partition preset run
   * - 9
     - Ten top macros and 28,000 cells do not fit a 600 um strip at 60%.
     - medium
     - First outline 3,710 x 1,880 um with a 620 um strip; utilization
       measured over the strip's placeable area.
     - First placement of drx_top; floorplan check script
   * - 10
     - Output budgets counted from the clock pin fail by 0.56 ns with a 3.2 ns
       tree.
     - medium
     - Budgets count from the mean clock arrival at the registers; port flops
       beside their pins.
     - Early sign-off of drx_top (sdc, constrained, exceptions)
   * - 11
     - The symbol-buffer deadline and stall allowance were misstated.
     - medium
     - Deadline 14,514 + 7.08 (d + c) cycles after strobe n + 1; stalls before
       the last load bounded by ``STALL_BOUND``; past it tones are dropped and
       counted.
     - Top back-pressure run at and past the bound

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A lane restart leaves the stream one sample off; the loop corrects it
       with a window slip, and rotating the taps for that slip cancels the
       correction, so the loop slips again until the extension runs out.
     - high
     - Loop slips move the window without rotating taps. Only a commanded
       move (``MOVE``) rotates every tap of the line; one rotation a line a
       symbol is still scheduled.
     - Model slip experiment (loop slip after a one-sample step); top workload
       run (commanded moves with rotation)
   * - 2
     - At +200 ppm the buffer drifts 56.5 samples over the 64-period count
       and ends at its wrap point; the preset then freezes that distance.
     - high
     - The preset (or a write of ``FREQ``) restarts the read side at the
       start-up fill, marks symbols invalid, and the pilot loop starts only
       one full window later in the tracking state.
     - Model acquisition run; partition preset run
   * - 3
     - A legal 1,500-cycle decoder stall puts line 3's load under the
       partition's second-half writes, and one holding register loses about
       13 words.
     - high
     - The partition write takes the SRAM and the waiting read is delayed;
       reads are queued in order, so no write is lost.
     - Top back-pressure run with a 1,500-cycle stall and d = c = 0 on line 3
   * - 4
     - After a reg reset during a fill, the acknowledge is low while the fill
       runs, so waiting for a low acknowledge does not stop the next request
       from taking the fill's acknowledge.
     - medium
     - A synchronized busy level from the core, set from acceptance until the
       handshake ends; no request after reset until it is low; minimum reset
       length covers both synchronizers.
     - Top reset run with a fill in flight; control unit test
   * - 5
     - The lane-down level asserted straight into running core logic can
       load part of the frequency word's bits, or go metastable.
     - medium
     - Both edges of the level pass a two-flop synchronizer; the Gray pointer
       passes two further stages, so the level arrives first. The core-hold
       level into each lane domain is built the same way.
     - Partition lane-reset run; crossings check of the sign-off run

Revision-2 review
-----------------

The revision-2 review raised the findings below against the design as it
stood at commit 6553fd2 (RTL of 0f3af52). R2-1 to R2-3 are answered by checks
of the top-level testbench, described in the verification plan (section
Top-level testbench), and R2-4 by the utilization report of the routed
partition. Each result names the tree it was run on.

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - No.
     - Finding
     - Test
     - Result
   * - R2-1
     - The decoder FIFO gives a tone its entry as the tone enters the tone
       pipeline. If that credit were counted wrongly, the tone stage would
       stall with ``dec_ready`` high, and a decoder stall well under the
       bound could then cost tones of a later line.
     - dec_stall run: ``STALL_CYCLES`` read while symbol 1 is served with
       ``dec_ready`` high and after it; then ``dec_ready`` low for 1,410
       cycles inside line 0's tone slot of symbol 2, with ``DEC_DROPS``,
       ``STATUS`` and every tone of line 3 checked against the model.
     - Passes. ``STALL_CYCLES`` reads 0 and then 1,410, ``DEC_DROPS`` 0,
       and all 512 tones of line 3 arrive equal to the model.
   * - R2-2
     - The default bound of 1,600 stall cycles is derived from the
       symbol-buffer deadline (1,622 cycles at D = 1,900 and d = c = 0).
       Stalls that reach the bound must not let a partition overwrite a
       word before line 3's load has read it, and stalls past the bound
       must drop and count tones instead.
     - dec_stall run with every line at d = c = 0 and D = 1,900: holds in
       the slots of lines 0 and 2 that sum the stall to exactly 1,600 in
       symbol 3, and that ask for one stall cycle more in symbol 4.
     - Passes. At the bound ``STALL_CYCLES`` reads 1,600, nothing is
       dropped and every tone of the four lines equals the model. Past it
       one tone is dropped and counted in ``DEC_DROPS`` and
       ``STATUS.drop``, and every tone delivered equals the model.
   * - R2-3
     - A tap fill that overlaps the turn of a line's taps for a commanded
       move may leave some taps turned and others as filled. The interface
       now states the outcome for the rotation pass: a fill that runs when
       the line's pass falls due is turned by the pass, and a fill that
       arrives during the pass waits for its end and leaves every tap as
       filled.
     - workload run: a fill of line 0 reaching the core 100 cycles before
       the rotation pass after symbol 1, and one 200 cycles into line 0's
       own pass after symbol 2, the pass start taken from line 3's first
       tone. Each fill is followed by a read-back of all 512 taps through
       the tap window, compared with the model, and by the tones of the
       next symbol.
     - Passes in Verilator and in the team's simulator on the working
       tree of 2da340a, whose tone stage turns the taps in a pass between
       symbols. After the first fill all 512 taps are turned, and after
       the second all 512 are as filled, that fill acknowledged 802 cycles
       after the pass start. The check also catches mutants 97 and 109 of
       that draw. On the earlier tone stage the first fill left slots 0 to
       159 turned and 160 to 511 as filled.
   * - R2-4
     - The partition's outline must come from the cell area of one named
       partition run after the clock tree, and its utilization report must
       say which run that was.
     - ``make report-utilization`` on the routed partition at the new
       outline (1,000.8 x 1,099.98 um). The report reads the run from the
       partition's settings and fails when they name none (case
       utilization_source of the reports' bad cases).
     - Passes for the naming: the report of run AL4 prints "outline set
       from run L22 after the clock tree, 381,953 um2 of cells at 62%". Its
       utilization is 62.6%, over the 62% target, because repair against
       the kit's cell timing adds cells to L22's area. That figure is listed
       as an open item of the reports.

Revision-3 review
-----------------

The revision-3 review raised the findings below against the area plan of
release 1.1 (revision 3 of the design specification). Each is answered by
runs of the layout or by the locked benches, named with their results.

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - No.
     - Finding
     - Test
     - Result
   * - R3-1
     - The strip is bound by east-west routing, not by cell area: every
       lower strip of release 1.0 overflowed across the die's middle.
     - Two arrangements at the 1.0 height and thirteen lower or rearranged
       strips judged at global route, with the nets and tracks across each
       cut (runs/top_arrangement.rst, ``scripts/report_cuts.tcl``).
     - The facing rows route at the 1.0 height (TA0) and five rows lower
       (TA9, TA16). Seven rows lower passed once (TA12) and failed with the
       1.1 netlist (TA14); nine rows and more fail at the west third's edge
       (1,598 to 1,748 nets over 1,393 to 1,518 tracks) or in the channel
       under the second tap memory. The die stays open at 7.837 mm2.
   * - R3-2
     - The stacked candidate needs a pin channel sized from the FFT row's
       770 nets and gaps in the tone row under each bank pair and the north
       ports.
     - TB0: tone row under the FFT row with a 110 um channel, gaps of 120,
       382 and 120 um and open ends, at the 1.0 height.
     - Fails global route: 1,503 nets over 1,151 tracks in the channel
       beside the gap under the west bank pair; the crossings of the middle
       cuts rise by up to 350 tracks against the facing rows.
   * - R3-3
     - 60% at placement eases the plan's own definition, since routed cells
       are 7.6% above placed ones.
     - ``make report-utilization`` on the routed layouts, which counts
       routed cells with clock and repair cells.
     - Top 53.4% routed and 51.0% at placement (BT11), partition 62.5%
       routed (AL9); both stay open against 60% and 62%.
   * - R3-4
     - Attempt C overlaps attempt B; the fill and rotation-pass exclusion
       rests on a register that attempt C removed.
     - Only the five stand-alone changes and the tone control's slot counts
       were made on the release RTL; the bit-loading write data and tone
       window command changes were not. The locked benches, with R2-3's
       fill cases, run on the new RTL.
     - All 20 top bench items and 16 partition items pass; coverage and
       mutants are unchanged (runs/area_recovery_rtl.rst).
   * - R3-5
     - The pass-through pins stood outside the band, with no room for
       their register stages.
     - The pins are centred in the band's height on both edges by query,
       each output level with its input; pin table and flat timing.
     - ``pt_in`` and ``pt_out`` stand from y = 1,421.28 to 1,661.52 um
       within the band (doc/pins.rst); flat timing of BT11 meets setup and
       hold at both corners, hold +0.020 ns at ``pt_out[84]``.

Revision-4 review
-----------------

The revision-4 review raised the findings below against the plan for
routing margin (revision 4 of the design specification, "a strip that
routes with margin"). Each is answered by runs of the layout or by the
locked benches, named with their results.

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - No.
     - Finding
     - Test
     - Result
   * - R4-1
     - Second-tier macros in the end thirds land on cuts that already
       failed (x 1,008 to 1,260 and 2,758 to 3,010 carry 1,310 to 1,563
       nets); a lower strip keeps about 130 tracks fewer at each cut.
     - A demand estimate per cut before each candidate, checked against the
       measured census of TA0 and TA14 (``scripts/estimate_cuts.tcl``,
       ``make estimate-cuts``, ``make test-estimate-cuts``), and the census
       of every candidate run beside its estimate (runs/top_arrangement.rst,
       "Routing margin").
     - The estimate reproduces TA0 and TA14 within 10% at every cut. With
       moved macros it ran up to 29% high, since the placer moved the
       butterfly as a whole (C1, C2). Candidates whose estimate rose above
       1.1's at the binding cuts (C1+C2, S1, S2) were not run; no second
       tier was placed.
   * - R4-2
     - The north row has no room for the tone memories at its ends, and a
       three-high column leaves too little band for the pass-through's 144
       pins.
     - The same estimate and census; the pass-through pins stay centred in
       the band on both edges (pin tables).
     - No tier was added. The kept strip has the 1.1 arrangement with four
       rows more in the channel under the tone row (H4C, H4CS); the
       pass-through pins stay within the band (doc/pins.rst).
   * - R4-3
     - A register stage on the symbol-buffer request or read path adds 7
       cycles against 4 left beyond STALL_BOUND.
     - The locked top bench's stall run and the symbol-buffer deadline
       assertion, on the release RTL.
     - No RTL was changed: the census shows the read data's per-bit gating
       already beside partition 2's pins, so no chain was made, and
       STALL_BOUND (1,600) and DESKEW (1,900) stay. The locked benches run
       in ``make check`` and sign-off as before.
   * - R4-4
     - Ten bump rows from y = 100 um to 1,900 um do not fit a die lower than
       about 1,900 um.
     - The sign-off IR group on the new die.
     - The die grew to 1,929.14 um, so all ten rows stand on TopMetal2
       straps of their net, as in 1.1; the integration notes state the die
       height and rows, and the IR check passes at both levels (release
       record).

Revision-5 review
-----------------

The revision-5 review raised the findings below against the plan for the
high-water registers as an ECO on the routed top of release 1.2 (revision 5
of the design specification). Each is answered by a check of the ECO top's
sign-off, an own report or a bench case of the patched copy, named with its
result in the release record.

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - No.
     - Finding
     - Test
     - Result
   * - R5-1
     - One clock leaf for 32 new flops breaks the kit's fanout limit of 8,
       added sinks on old leaves make their registers later, and the reset
       and scan enable nets gain 32 loads each.
     - Sign-off's electrical and timing groups on the ECO top, flat timing
       of both levels (``make reports-eco``) and the core skew of the clock
       report with the new sinks.
     - Four new leaves of eight flops each hang under a buffer of the
       decoder's own branch that had four loads; each takes the size whose
       flops' clock arrives nearest that of the branch's other leaves
       (``buf_8``, 0.026 to 0.051 ns later at the slow corner, E11). Four reset and
       four scan enable buffers drive eight flops each. Every path of the
       top is repaired and timed again.
   * - R5-2
     - The router moves untouched wires, the core trunk's legs among them,
       so the paths of partition 0 move without repair, and a goal on
       rerouted nets set from the touched nets fails.
     - The ``[frozen]`` figures of the ECO configuration and flat timing.
     - The reroute is accepted and the whole top is timed again by the
       stage, by sign-off in every mode at both corners and flat. The goals
       on cells added and nets rerouted are set from the trial round
       (runs/eco_high_water.rst).
   * - R5-3
     - A write in the cycle of a symbol's update was undefined, and a reg
       reset alone and a write to the other address were not stated.
     - Bench cases of the patched top bench and a row of "Where requests
       meet" in the interface specification.
     - next = write ? V : max(MAX, V); the patched bench writes each mark
       in the cycle of its source's load, writes one address and reads the
       other, and reads both after a reg reset alone and a core reset
       alone.
   * - R5-4
     - Repair of touched paths resizes or removes start cells, which
       legalization then moves, so ``[frozen]`` placement fails.
     - The ``[frozen]`` check of the ECO configuration.
     - Start cells are locked around every legalization, and repair may not
       move cells. A start cell keeps a larger size only where it fits in
       its place; otherwise a new buffer beside it drives its wire. The
       swept cells of the old read cone are listed under ``except`` with
       their reason; no start cell moves.
   * - R5-5
     - Pending rows are keyed by the configuration's name, so the top's die
       row does not cover an ECO configuration of another name.
     - The ECO's verdict in ``make signoff``.
     - The ECO configuration ``drx_top_eco`` has its own die row in
       signoff/pending, with the same figure and arithmetic.
   * - R5-6
     - CI proves its last netlist against the RTL, which for the ECO top
       would be the frozen RTL.
     - A CI run on a clean clone.
     - CI applies the patches and runs the ECO configuration's lock,
       design, bench, coverage and mutants, lays out the ECO top and proves
       its synthesized and routed netlists against the patched RTL, never
       against the frozen one.
