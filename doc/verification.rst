Lobito-DRX verification
=======================

The design is checked against a bit-exact reference model written in
SystemVerilog. Every testbench compares the words it sees at the ports with
the model's words, so a check states an exact value, never a tolerance. The
model follows the Lobito-DRX design specification and the Lobito-DRX
interface specification and knows nothing of the RTL.

Reference model
---------------

The model is the package ``drx_model_pkg`` (``model/drx_model_pkg.sv``). It
imports ``drx_tables_pkg`` and needs neither DPI nor file access, so you can
compile it into any testbench for Verilator, Icarus or the team's simulator::

    rtl/common/drx_tables_pkg.sv model/drx_model_pkg.sv your_tb.sv

Complex words use ``cpx_t``, a packed {im, re} pair of signed 16-bit parts, so
a ``cpx_t`` can be compared directly with a 32-bit bus word. Slicer errors use
``err_t``, the same with 17-bit parts.

Functions
~~~~~~~~~

============================================  ============================================================
Function                                      Result
============================================  ============================================================
``cmul(x, w)``                                the specification's complex product, w in Q1.15
``table_word(r)``                             {sin, cos} of octant word r (0 to 511), 512 gives the
                                              45 degree constant
``twiddle(e)``                                W(e) as {im, re}, e from 0 to 4,095
``vector_angle(y)``                           vectoring CORDIC angle of y in 2^-16 turn
``pilot_phase(y, q)``                         the angle less 8,192 + 16,384 q, signed
``fft(x, scale, z)``                          Z[k] in natural order from 4,096 kept samples and
                                              ``FFT_SCALE``
``split(zk, zm, k)``                          X of tone k from Z[k] and Z[(2048 - k) mod 2048]; pass zm
                                              as read, the function conjugates it
``equalize(x, h)``, ``apply_gain(y, g)``      Y with a Q3.13 tap, U with a Q2.10 gain
``slice(u, bits, d, e)``                      decision D and error E
``error_code(e)``                             ``sat14(E >>> 1)``, the 14-bit error of one axis
``lms_update(h, e, x, m)``                    the adapted tap for ``LMS_SHIFT`` m
``dec_word``, ``errq_word``, ``vec_word``     the decoder, error-queue and vectoring words
``slot_tones(band, tone)``                    tone of every slot from four ``BAND`` words, returns the
                                              number of active slots (unused slots hold -1)
``farrow(x, mu)``                             interpolated sample from x[i-3] to x[i+4] (index 0 to 7)
``teq(y, h, taps)``                           equalizer output, y[0] being the newest sample
``preset_freq(rate, n)``                      the preset F for a count R over 2^n periods
``loop_step(phase, kp, ki, gain, f, j, s)``   the loop's new F, whole step J and fraction f
============================================  ============================================================

Line model
~~~~~~~~~~

``drx_line_model`` follows one partition tick by tick, driven by lane sample
index rather than by clocks. You load the lane samples into its queue
``lane`` (index 0 is the first sample written after the lane reset), set the
register fields (``window_d``, ``window_c``, ``kp``, ``ki``, ``pilot_gain``,
``loop_enable``, ``preset_enable``, ``acq_log2``, ``teq_h`` and ``teq_taps``)
and call ``tick(strobe)`` once for every reference tick, with ``strobe`` set
on tick 0 of a period. ``run(last, first_strobe)`` does the same up to tick
``last`` with strobes every 4,416 ticks.

Once the index of the first lane sample after a restart is known, the
interpolator's read index follows from the ticks alone. ``restart(index)``
and ``write_freq(f, index)`` take that index. Without one, the model takes
the start-up fill from its own lane timing, ``wsync(m) = floor(m * lane_rate
+ lane_offset)``, which you set for experiments that run the buffer and the
rate counter. The lane timing also drives the model's overflow and underflow
flags and the occupancy range it records.

Each symbol is kept as a ``drx_symbol`` in ``symbols[n]`` with its window
start, its 4,096 kept samples, ``word(w)`` for symbol-buffer word w, its
validity and the tick at which it completed. Validity counts the ticks up to
the last kept sample, and a symbol whose kept samples are overtaken by the
next symbol's is marked ``cut`` and never completes. For experiments the
symbol also records its A, its F, the loop step and move taken at its strobe,
its sample slips and the buffer occupancy over its window. ``ring_word(r, word, tick)``
gives ring word r as last written. ``write_move(later)``, ``write_pilot(phase)``
and ``set_down(level, index)`` stand for a ``MOVE`` write, a pilot from the
top and a lane-down period. ``slips_word()`` and ``lstatus_word()`` give the
``SLIPS`` and ``LSTATUS`` fields that the model covers, and ``freq``,
``adjust`` and ``rate_reg`` the ``FREQ``, ``ADJUST`` and ``RATE`` values.

Tone model
~~~~~~~~~~

``drx_tone_model`` holds one line's bands, pilot, bit loading
({gain[11:0], bits[3:0]} a slot, as written by ``FILL_BITS``), taps and
``LMS_SHIFT``. ``run(z, n, lms)`` performs the tone slot of symbol n from the
symbol's Z and leaves X, Y, U, D, E and the two 14-bit errors of every slot,
the pilot phase (``pilot_valid`` is clear when the pilot tone holds no slot)
and the adapted taps. ``rotate(later)`` turns the taps for a commanded move.
``reports_error(j, n)`` tells whether slot j's error enters the error queue
for symbol n.

Model checks
~~~~~~~~~~~~

``model/drx_model_check.sv`` compares the table, every twiddle, the vectoring
angle, the FFT with the split, the interpolator, the slicer, the preset and
the line's stream position across sample slips with floating-point values.
You run it with ``+inject=NAME`` (table, twiddle, angle, fft, farrow, slicer,
preset or line) to see the matching check fail::

    verilator --binary --timing -Wno-fatal -Wno-WIDTH --top-module drx_model_check \
      rtl/common/drx_tables_pkg.sv model/drx_model_pkg.sv model/drx_model_check.sv

==========  ==========================================================
Check       Limit
==========  ==========================================================
table       3 LSB of 32,768 cos and sin
twiddle     3 LSB on each part, all 4,096 angles
angle       24 units of 2^-16 turn at amplitude 20,000
FFT         6 LSB on X of five tones and on every empty tone
Farrow      160 LSB of the 16-bit output at tone 1,000, amplitude 4,000
slicer      nearest level, ties to either neighbour
preset      2 units of F at +200 ppm for N = 3 to 6
line        160 LSB against a tone at the ideal position, +/-200 ppm,
            20,000 ticks with at least three sample slips
==========  ==========================================================

Line partition testbench
------------------------

``tb/drx_line_tb.sv`` (module ``drx_line_tb``) drives one ``drx_line``, named
``dut``, through its ports only and compares what it reads back with the line
model. ``tb/drx_line_tb.f`` lists the sources, with the SRAM models taken from
the PDK under ``-DFUNCTIONAL``::

    verilator --binary --timing -j 4 -Wno-fatal --top-module drx_line_tb \
      -f tb/drx_line_tb.f --Mdir build/sim/drx_line_tb.obj -o drx_line_tb
    build/sim/drx_line_tb.obj/drx_line_tb +run=lane_plus +period_ns=8

``+run=NAME`` selects one run and ``+run=all``, the default, runs all twelve in
turn with a reset before each. ``+period_ns`` sets the core clock period. The
lane clock follows it at 31,250/4,416 core periods, scaled by the run's
offset, so every run keeps its tick ratio at any core period. Each run prints
its progress and ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line. A
watchdog on core cycles ends a run that hangs with ``BENCH FAIL``.

Runs
~~~~

Strobes come every 31,250 cycles unless a run says otherwise. Every run
starts with both resets and holds a symbol-buffer read request through the
core reset. The core cycles are counted from the last core reset, as each run
prints them at commit 8fb88a6.

===========  ==============================================================  ===========
Run          Content                                                         Core cycles
===========  ==============================================================  ===========
lane_plus    lane at +200 ppm, d = 511, c = 0, ``FREQ`` 3,355: symbol 0      48,690
             read whole, symbol 1 read while it is written, ``SLIPS``,
             ``LSTATUS`` and ``ADJUST`` against the model
lane_minus   lane at -200 ppm, d = 400, c = 160, ``FREQ`` -3,355, four       48,656
             equalizer taps, as lane_plus
registers    reset values, read-back of every writable field, a second       1,513
             read of each, equalizer size, RO registers, ``PHASE``, moves
             with their reports, a second ``MOVE`` before the strobe,
             ``WEDGE`` as W1C, ``SLIPS`` as RC
move         later move at strobe 1, a refused move at strobe 2 with         225,881
             ``WEDGE``, the window at d + A = 512 clamped to 511, earlier
             moves at strobes 4 and 5, d + A = -1 clamped to 0, symbols 0
             to 6
lane_reset   lane reset of four lane cycles mid-traffic, an access in the    102,010
             first core cycle after release, ``line_down``, ``RESTART`` and
             the restarting state, strobe 2 three cycles early, symbols 1
             and 2 after realignment
idle         one lane edge held back 61 core cycles without ``IDLE``, then    101,804
             the lane clock stopped for 300 core cycles: ``IDLE``, the down
             state, the restart when samples return, strobe 2 three cycles
             late (a period of 4,417 ticks), symbols 1 and 2
preset       ``ACQ`` N = 3 at -200 ppm: acquiring until strobe 8, ``RATE``   313,752
             within one of the lane edges counted, ``FREQ`` equal to the
             preset of ``RATE``, symbols 8 (invalid) and 9 (valid)
loop         ``LCTRL.loop`` with KP 255: a pilot for invalid symbol 0 is     134,126
             ignored, a pilot of -16,384 for symbol 1 gives J = 1 and the
             new F at symbol 3, whose words must match
reads        eight equalizer taps, symbol 1 and then symbol 0 streamed at    69,948
             one request a cycle while symbol 1 is written, ``sb_wait``
             against the waiting requests, scan inputs toggling in
             functional mode
pilot        ``FREQ`` written mid-run, the loop with KP 200 and KI 40, a     351,743
             pilot of an invalid symbol, a pilot 20 cycles and one 40
             cycles before the strobe, a move and a loop step at one
             strobe, ``LCTRL.loop`` cleared, full-scale pilots that clamp
             the step and F, a refused loop slip with ``WEDGE``, symbols 2
             to 10
acquire      N = 5 at -276 ppm (F clamped to -4,300, UNF), then after a      1,002,208 and
             second reset N = 3 with ``LCTRL.preset`` clear and N = 4 at     752,210
             +2,080 ppm (OVF, F clamped to 4,300)
lane_down    lane reset while acquiring (the count restarts), a lane reset   407,144
             in test mode, the release time of both, ``FREQ`` written with
             the lane idle and taken at the restart when samples return,
             symbols 11 and 12
===========  ==============================================================  ===========

The twelve runs take about 6 s together in Verilator after a build of about
a minute (5.7 s in the sign-off bench check at commit 8fb88a6).

Lane-offset simulation
~~~~~~~~~~~~~~~~~~~~~~

The lane-offset simulation is the pair lane_plus and lane_minus. Each run
holds its lane at +200 or -200 ppm with its own phase and samples, must
count at least one sample slip, must end without OVF or UNF, and reads
symbol 0 whole and symbol 1 while it is written, both equal to the model's
and placed by the strobe. You run the pair alone with ``make lane-offset``.
The target runs each one on its own, prints its alignment, symbols,
counters and core cycles, and fails on a mismatch, on a missing pass line
or at 50,000 core cycles or more.

==================  ====================================================
Variable            Default
==================  ====================================================
LANE_OFFSET_RUNS    ``lane_plus lane_minus``
LANE_OFFSET_LIMIT   ``50000`` core cycles
LANE_OFFSET_SIM     ``simulator``, or ``verilator`` to build the bench
                    there first
LANE_OFFSET_LIST    ``tb/drx_line_tb.f``
LANE_OFFSET_OUT     ``build/sim/lane_offset``
==================  ====================================================

``make test-lane-offset`` runs the pair on the RTL in both simulators and
then on two bad inputs, which must fail: a read side restarted with a fill
of two samples instead of eight (UNF in both runs), and a limit of 45,000
cycles. Note that a window one tick off the strobe can still pass these two
runs (see Alignment).

Alignment
~~~~~~~~~

The lane samples are twelve tones below tone 1,216 with a fixed seed per run.
Sample k is driven 10 ns after lane edge k. The partition's latency from a lane
edge to ``wsync`` is not visible at its ports, so the bench does not know
which lane sample the restart takes first. It finds it from the data: after a
``FREQ`` write, a lane restart or the preset it reads the first 16 words of
the next symbol and tries every first lane index in a window of about 24
samples and the restart tick one tick either side of the expected one. The
model reproduces every candidate, and exactly one must match all 16 words.
From then on every word read must equal the model's. The candidate search
moves each candidate straight to 80 ticks before the strobe, since F is
constant until then, so a search of 250 candidates takes well under a second.

The restart tick is not fixed by the specification to better than one tick,
because a register write acts a cycle or two after ``cfg_sel``. A window placed
one tick early or late against the strobe can therefore pass a lane run when
the restart tick is off by one the other way. In trials with a faulty stand-in
the loop run caught both directions, the preset run the early window and the
lane_minus run the late one. A different start-up
fill, such as ``wsync - 7``, is absorbed into the first lane index and is not
detected. OVF and UNF are the only view of the fill.

For the same reason a fault that shifts every tick of the partition by one
against the bench passes a run with regular strobes. The strobes that
lane_reset and idle move by three cycles fall within seven cycles of a phase
tick, so the strobe's slot waits for the tick spacing. The bench derives the
ticks of every period from the strobe cycles as the phase counter does, and
a lost or added slot then moves the window of symbol 2 by one sample.

Checks
~~~~~~

==============================  ==============================================================
Check                           Rule
==============================  ==============================================================
buffered words                  every 64-bit word of a complete symbol, both halves of every
                                ``sb_rdata``, equal to the model's
words being written             every word of the current symbol that the model has finished
                                40 ticks earlier, with the other half of the same address
completion                      ``sb_last``, ``sb_seq`` and ``sb_ok`` 40 ticks after the model
                                completes the symbol
read port                       every ``sb_rvalid`` answers a request, in order, at least
                                three cycles later, and every request is answered
``sb_wait``                     high while two or more requests wait, within a cycle either
                                side, and low once the stream is answered
``SLIPS``                       sample count equal to the model's at the read, or to its value
                                six ticks earlier, moves and loop slips exact
``LSTATUS``                     no OVF or UNF after the status is cleared following each restart,
                                tracking state at the end
``slip_valid``                  exactly one report, two cycles after the strobe, for a move
                                made, none for a refused one
``RATE``                        within one of the lane edges counted over the 2^N periods
``FREQ`` after the preset       ``preset_freq(RATE, N)`` exactly
strobe plan                     a moved strobe at its planned cycle, with the period's ticks
                                that the phase counter gives (4,416 early, 4,417 late)
register reads                  a second read of every writable register equal to the first,
                                which had the inverted write data on the bus
core reset                      no answer to the request held through it, and ``line_down``
                                high until at least 32 core cycles and four lane periods
                                after its release
lane reset release              ``line_down`` low no sooner than five lane periods after the
                                release, three in test mode, and 12 to 17 core cycles sooner
                                in test mode
idle threshold                  no ``IDLE`` and no ``line_down`` after lane edges 61 core
                                cycles apart
==============================  ==============================================================

Every check was seen to fail against a behavioural stand-in of the partition
with one fault at a time (window placed one tick late, wrong ring slot, swapped
samples in a word, only one kind of sample slip counted, a rounded mu, a
missing equalizer tap, a read latency of two, ``sb_ok`` always set, the move
direction inverted, no ``WEDGE``, W1C clearing every bit, ``SLIPS`` not
cleared, ``RATE`` off by two, no idle detection, a loop step from an invalid
symbol, ``pfrac`` kept at a restart, read data a cycle late, an early OVF,
``LCTRL`` reset to 0, no ``RESTART`` bit, a wrong ``PHASE``), except for the
start-up fill explained above. The strobe plan was seen to fail with every
period planned at 4,416 ticks, which the late strobe of idle contradicts. The
moved strobes, register reads, core reset, lane release, idle threshold and
eight-tap checks were seen to fail on the sign-off mutants that they were
written for (below).

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Sign-off measures line and branch coverage of the RTL over all twelve runs
and draws mutants of the RTL for the same runs. You repeat the coverage, the
default draw and a second draw with::

    signoff run signoff/drx_line.toml --only coverage --out build/v_line/cov -j 2
    signoff run signoff/drx_line.toml --only lock,design,bench,mutants --out build/v_line/mut -j 2
    signoff run signoff/drx_line.toml --only mutants --seed 2 --out build/v_line/mut_seed2 -j 2

========================  ===========  ==========================  ==========================
Figure                    Bar          commit bcf36ac              commit 8fb88a6
========================  ===========  ==========================  ==========================
lines                     90%          100% (802 of 802)           100% (802 of 802)
branches                  90%          100% (344 of 344)           100% (344 of 344)
bench runs                all pass     12 of 12                    12 of 12
default draw, all         26 of 30     30 of 30                    30 of 30
default draw, control     14 of 20     18 of 20                    19 of 20
========================  ===========  ==========================  ==========================

========================  ===========  ==========================  ==========================
Figure                    Bar          commit 3cbd438              commit 8fb88a6
========================  ===========  ==========================  ==========================
seed 2, all               26 of 30     23 of 30 (fails)            27 of 30
seed 2, control           14 of 20     14 of 20                    16 of 20
========================  ===========  ==========================  ==========================

The default draw, repeated on commit 6553fd2 with the partition bench
unchanged, again caught 30 of 30 and 19 of 20 (586 s on one thread), with
mutant 105 below as the survivor.

Sign-off leaves 13 coverage points in constant functions and in code that
constants switch off out of the count. Nothing is excluded, so
``signoff/drx_line.toml`` holds no ``[[coverage.exclude]]`` entry. Mutants
that sign-off proved equivalent are replaced and not counted.

Full coverage did not mean that the checks were complete. Mutant 110 of the
default draw survived at bcf36ac, and the second draw left seven survivors in
all modules and six in control logic at 3cbd438. Each mutant below fails a run
at 8fb88a6, which shows the check added for it failing once. The run named is
the first one that sign-off reports.

=======  ===============================================  ==========================================
Mutant   Change                                           Caught by
=======  ===============================================  ==========================================
110      ``u_tick.pending`` inverted unless a held tick   idle, symbol 2 after the late strobe
         is released (default draw)                       (lane_reset fails on it too)
5        ``core_hold`` without reset (seed 2)             registers, ``line_down`` through the hold
                                                          after the core reset
13       lane-side down flag cleared after one lane       registers, the same check (the lane
         cycle instead of four (seed 2)                   release bound of lane_down fails too)
14       ``sb_rd_q`` without reset (seed 2)               registers, an answer to the request held
                                                          through the core reset
26       ``u_teq.load_index[2]`` stuck at 0, which only   reads, eight taps
         taps 4 to 6 use (seed 2)
91       ``kp`` written by reads of ``LOOP`` (seed 2)     registers, the second read
98       idle count restarting at 8, so a lane turns      idle, the lane edge held back 61 cycles
         idle after 56 cycles (seed 2)
=======  ===============================================  ==========================================

Mutant 110 starts one extra slot after reset and then starts each slot three
cycles after its tick instead of one, which the alignment absorbs while
strobes come every 31,250 cycles. With a strobe three cycles early or late it
loses a slot in period 1, and every word of symbol 2 is one sample off.

The survivors below change no port value that the interface defines, so no
test is written for them. Each stays in the draw as a survivor.

========  ==============================================================================
Mutant    Reason
========  ==============================================================================
105       ``u_farrow.tag_load`` loaded in every cycle without a pull (default draw).
          The tag moves on three cycles after the pull, and the accumulator changes it
          only at the edge that raises ``pull``. Slots start at least seven cycles
          apart, so the tag taken is the same. The proof stops undecided, because it
          would need the slot spacing as an invariant.
1         The clamp of ``u_farrow.branch`` at 2^19 - 3 instead of 2^19 - 1 (seed 2). A
          14-bit sample gives at most 143,776 in any branch (the magnitudes of branch
          2's taps add up to 71,888), so the clamp is never reached.
4         ``u_teq.history`` without reset (seed 2). Every tick rewrites it, and the
          first kept sample after a reset comes thousands of ticks later.
11        ``read_q`` of the second symbol-buffer SRAM stuck at 1 (seed 2). The SRAM
          model changes its output only on a read, so the register loads the same
          word again.
97, 100   Every symbol-buffer SRAM read on each request (seed 2). The answer still
          takes the two SRAMs of its slot, and only the third one's read data and
          ``sb_rdata`` while ``sb_rvalid`` is low change.
104, 111  ``u_farrow.load_active`` held high (seed 2). Pulls come seven or eight
          cycles apart, so the load index is reset before a second sum is taken,
          and the samples made before the first pull after a reset are never kept.
========  ==============================================================================

Not covered
~~~~~~~~~~~

The bench does not check the scan chains, the test mode beyond the lane
reset bypass, the sample timing window of ``lane_data`` against the lane
clock, the occupancy of the buffer other than through OVF and UNF, a core
reset in the middle of traffic, the preset at ``ACQ`` N = 6 (64 periods), or
strobes moved by more than three cycles.

Only lane_plus, lane_minus and registers stay under 50,000 core cycles. The
others cannot, with their present checks, because a valid symbol after a
restart needs one full window and then its own period, and a count at
``ACQ`` N = 3 takes eight periods (250,000 cycles).

Top-level testbench
-------------------

``tb/drx_top_tb.sv`` (module ``drx_top_tb``) drives one ``drx_top``, named
``dut``, through its ports only. ``tb/drx_top_tb_pkg.sv`` holds the lane
signal and the expected-word helpers, and the scoreboard is a class inside the
bench, so that the simulator compiles each of its functions once.
``tb/drx_top_tb.f`` lists the sources, with the SRAM models taken from the PDK
under ``-DFUNCTIONAL``::

    verilator --binary --timing -j 4 -Wno-fatal --top-module drx_top_tb \
      -f tb/drx_top_tb.f --Mdir build/sim/drx_top_tb.obj -o drx_top_tb
    build/sim/drx_top_tb.obj/drx_top_tb +run=workload +period_ns=8

The kit's model of ``sg13g2_slgcp_1`` clocks only through the delayed signals
of its timing checks, which Verilator leaves undriven, so the list takes the
behavioural model in ``tb/drx_top_cells.sv``. Sign-off supplies its own cell
models and reads the bench files alone.

``+run=NAME`` selects one run and ``+period_ns`` sets the core period. The lane
clocks run at 31,250/4,416 core periods, scaled by each lane's offset, with a
random phase, and the register clock at 20 ns. Every run prints its progress
and ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line. A watchdog on
simulated time ends a run that hangs. The bench writes no file and reaches no
signal inside ``dut``.

Runs
~~~~

============  ===============================================================  ===========  ========
Run           Content                                                          Core cycles  Seconds
============  ===============================================================  ===========  ========
workload      lanes at +60, -35, +95 and -80 ppm with ``FREQ`` to match,       145,000      1.7
              window offsets 0, 85, 171 and 256, LMS on lines 0 and 2, the
              loop on lines 1 and 3, a move on every line for symbol 2,
              symbols 1 to 3 bit-exact, ``FIGURE symbol_cycles``; line 0's
              LMS off after symbol 1, its taps filled about 100 cycles
              before the rotation pass after symbol 1 and 200 cycles into
              its own pass after symbol 2 (moved back), all 512 read back
              after each fill
registers     reset values, read-back, clamps, RO and WO registers, equalizer  579,000      5.8
              size, unlisted addresses, every memory window, tables ready
              8,704 cycles after reset and after a core reset, W1C and RC,
              clear sweeps, a wedged move, a move and a move written twice;
              after the core reset, lanes at +190, -170, +120 and -90 ppm
              acquire with ``ACQ`` N = 3 on lines 0, 1 and 3 and N = 4 on
              line 2 until their presets at strobes 8 and 16
dec_stall     every line with d and c at 0, D at 1,900: symbol 1 with          238,000      2.6
              ``dec_ready`` high, 1,410 cycles low in line 0's tone slot of
              symbol 2, holds in the slots of lines 0 and 2 that sum the
              stall to exactly 1,600 in symbol 3 and to two cycles more in
              symbol 4, 2,500 cycles from line 1's tone stage of symbol 5,
              symbol 6 on the same schedule as symbol 1
vec_stall     ``vec_ready`` low across symbols 2 and 3, queue entries read     175,000      1.6
              through the window while held, a bit-loading write and a tap
              fill during line 0's tone stage, tap reads during line 1's
strobe        late and early strobes inside the window, an early one outside   176,000      1.6
              it, a late one outside it (replaced, then ignored) and a
              missing one (replaced), LMS at shift 12 on lines 2 and 3,
              symbols 1 to 4 bit-exact
reset_core    core reset in mid-traffic with a write in flight, a second one   152,000      1.7
              with a read in the first reg cycle after it, traffic again
reset_lane    before traffic, each lane reset 23 times with ``LSTATUS`` read   228,000      3.4
              24 to 46 cycles after the release and the core reset 100
              times with reads 44 to 92 cycles after it; then each lane
              reset alone for four lane cycles, lanes 0 and 2 in symbol 2
              and lanes 1 and 3 in symbol 3, each line realigned
reset_reg     reg reset during a fill of line 3 (disabled), a window read in   113,000      1.8
              the first reg cycle after it, a second reg reset while idle
reset_all     every reset at its minimum length in one core cycle, traffic     151,000      1.5
              again
random_start  2,000 cycles without reset and with random inputs, then every    84,000       1.5
              reset at its minimum length, traffic
idle          lane 2's clock stopped for 56 lane periods after its slot of     176,000      2.1
              symbol 1, ``IDLE`` and ``RESTART``, line 2 realigned, the other
              lines unaffected
ppm           lanes at +200, -200, +200 and -200 ppm with ``FREQ`` at          144,000      2.2
              +/-3,355, ``DESKEW`` 1,200, ``FFT_SCALE`` 0x6A8 (the load
              does not shift), random back-pressure on both ports, sample
              slips counted, the loop on every line (KP 255 on lines 0 and
              3, KP 1 on line 2), moves that meet loop slips: line 0's made
              with the slip, line 3's refused with ``WEDGE``, symbols 1 to 3
              bit-exact
============  ===============================================================  ===========  ========

The twelve runs take 24.9 s together in Verilator (sign-off's
``rtl_simulation_s`` at commit 05f888e, on a loaded machine; 20.7 s at
23b18c7) after a build of about a minute; the seconds above are the wall
times of the run at 05f888e, except for dec_stall and reset_lane, which
were timed on the working tree of commit 6553fd2 with two other threads
busy, and workload, which was timed on the working tree of 2da340a. There
the twelve runs took 25.0 s. The ppm run goes on to 206,000 cycles when a
line's first loop slip comes at strobe 4 or 5 (other seeds). The twelve runs
add about 84,000 cycles, or 4%, to what they took at 23b18c7.

Tap fills against the rotation pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The workload run checks what a tap fill leaves when it meets the rotation
pass of its line (revision-2 finding R2-3). The bench times the pass from
the ports. The pass starts once the scheduler is idle after line 3's slot,
and that slot's tone stage ends 532 cycles after its first tone is issued,
which reaches ``dec_valid`` 14 cycles after its issue. The pass start is
therefore taken as 518 cycles after line 3's first decoder word. In the run
this is 16,501 cycles after the strobe, 55 cycles before the figure
D + 4 x 3,664 of the slot table, and the run prints both.

=================================  ==========================  ===================================
Fill of line 0                     Reaches the core            Outcome that the interface gives
=================================  ==========================  ===================================
after the move of every line for   100 cycles before the pass  the pass waits for the fill, line 0
symbol 2                           start                       is turned after lines 1 to 3, and
                                                               every tap ends turned
after line 0's move back for       200 cycles after the pass   the fill waits for the pass, and
symbol 3, the only move            start                       every tap ends as filled
=================================  ==========================  ===================================

Line 0's LMS is switched off before the first fill, because taps may be
written only with LMS off. Each read-back of 512 taps takes about 21,000
cycles (41 to 42 an access) and can then run into line 0's later slots.
After the first fill the bench waits 4 x 522 + 300 cycles from the pass
start, so that all four lines are turned before it reads. Before each
read-back it takes the outcome into the line's tone model, so the tones of
the following symbols are compared with it as well.

Stimulus
~~~~~~~~

Each lane carries 16-QAM DMT symbols of 4,096 samples with a 320-sample
prefix, four data patterns in turn, on every twelfth tone from 44 + 2L to 790
and a QPSK pilot at tone 300 + 8L in quadrant L. The bench places the symbols
so that the kept samples after the first strobe fall on the body. The data
becomes unknown 4 ns after each lane edge and takes the next sample 5 to 25 ns
after it. Strobes come every 31,250 cycles from cycle 900. The bench writes
``FREQ`` on every line before the first strobe, then configures windows,
equalizer taps, bands, pilots, loop gains, fills and a few single taps and
bit-loading words while symbol 0 runs, so symbol 1 is the first valid one.

Checks
~~~~~~

The bench keeps its own copy of the strobe unit's rule, so it knows every
accepted and replaced strobe, the ticks of each period and the symbol number.
For each line and symbol it advances the line model to the strobe, runs the
FFT and the tone model, and expects the tones and errors before the slot
starts, or at the line's first word when an earlier line was skipped.

After every restart the bench finds the lane sample that the read side took
first. It tries first indices within six samples of its estimate and, when F
or the loop is in use, restart ticks within two ticks of its estimate,
nearest first. The first candidate whose symbol matches every word of the
line's first output is taken, and every later word must match it.

========================  ==============================================================
Check                     Rule
========================  ==============================================================
pass-through              ``pt_out`` equals ``pt_in`` of two cycles earlier in every
                          cycle, from time 0 and through every reset
decoder words             every word equal to the model's, in slot order, lines in
                          order within a symbol, each line's words contiguous
dropped tones             only in the symbols held past the bound, as a subsequence,
                          their number equal to ``DEC_DROPS``; at least one once the
                          holds ask for one stall cycle more than the bound
tones delivered           every tone of every enabled line in a symbol with no drops
                          allowed, counted for each line and symbol
vectoring words           every word equal to an expected error of its entry; older
                          errors of the entry count as overwritten and must equal
                          ``ERRQ_OVERWRITES``; at most four older words may leave after
                          a newer one was written; every error leaves by the end
handshakes                valid and data held until the transfer, valid never unknown,
                          both valids low from two cycles into a core reset to its end
symbols                   a symbol whose window began within one window of a restart is
                          never sent; one that began later must be sent
registers                 reset values, read-back and clamps, W1C and RC, ``STATUS``,
                          ``STROBE_FAULTS`` and ``SYMBOL`` from the bench's strobe rule
line status               ``ADJUST``, ``PHASE``, ``FREQ``, ``WEDGE``, moves and window
                          slips exact, sample slips exact except within three ticks of
                          the read, no OVF or UNF after the status is cleared
timing                    ``SYMBOL_CYCLES`` within four cycles of the ports,
                          ``symbol_cycles`` at most 31,250
stall sum                 ``STALL_CYCLES`` 0 while and after a symbol is served with
                          ``dec_ready`` high, 1,394 to 1,411 after 1,410 cycles held,
                          exactly 1,600 with holds summed to the bound and past it
line release              ``LSTATUS`` down now clears at one offset after a lane release
                          on all four lines (within three cycles); after a core release
                          it is set in every read requested less than 24 cycles and
                          clear in every read requested 48 or more cycles beyond that
                          line's offset
tap fill and pass         all 512 taps of line 0 read back after each fill of workload
                          equal to the model: all turned after the fill that runs when
                          the pass falls due, all as filled after the fill that arrives
                          during the pass
clear sweeps              a strobe fault at 1 to 30 cycles after a clearing request
                          leaves 0 then 1, one step, never 2
reg reset                 the first access after it reads the fill's value, no sooner
                          than 256 cycles after the fill was requested
tables                    ``STATUS`` 0 600 cycles after a reset; reads polled from 8,544
                          cycles: ``tables ready`` clear in every read acknowledged before
                          8,704 cycles (512 words, one every 17 cycles) and set in every
                          read requested after 8,720; then sampled words equal
                          ``table_word``
preset                    ``RATE`` within one of the lane edges counted between strobes
                          0 and 2^N, ``FREQ`` equal to ``preset_freq(RATE, N)``,
                          ``LSTATUS`` acquiring with ``RATE`` and ``FREQ`` 0 while a line
                          counts, preset done and restarting after its preset, tracking a
                          period later
loop slips and moves      the loop changes F on every line; a move written for a strobe at
                          which the model makes a loop slip is made with it (line 0) or
                          refused with ``WEDGE`` when the two together leave 0 to 511
                          (line 3); ``ADJUST``, ``WEDGE``, ``SLIPS`` and ``FREQ`` as in
                          line status
========================  ==============================================================

The pilot phases of the ppm run follow from the lane phases, which the seed
draws, so the bench does not fix its moves in advance. Before each of strobes
3 to 5 it takes from the model the loop step that the partition will make
from the pilot it holds, and writes a move only for a strobe with a slip; for
line 3 it first writes d so that the slip alone ends at 0 or 511. A seed that
gives no slip at those strobes is reported in the log and not failed. Seeds 1
to 4 all gave slips (strobe 3 on both lines for seeds 1, 3 and 4; strobe 4 on
line 0 for seed 2).

Every check was seen to fail on a bad input: the model with the gain rounding
or the error shift changed, a stand-in top with three pass-through stages, a
register decoder that aliases the memories, a decoder port that drops valid,
reads of the stall count and of slips at the wrong time, a back-pressure
window that never opened, and the RTL's own findings below.

The stall sum and the tone stage's parity need care when you read these
numbers. The tone stage issues even slots on even cycles and odd slots on
odd cycles, so a hold that ends on the wrong parity costs one more cycle,
and that cycle counts as a stall. A tone also takes its FIFO entry as it
enters the pipeline, so up to 16 tones can enter after ``dec_ready`` falls.
The bench therefore takes the stall of its first 1,410-cycle hold from
``STALL_CYCLES`` and sizes the hold in line 2's slot so that the two add
up to the bound. One cycle more can fall on the parity cycle that the sum
already holds, so the run past the bound lengthens that hold by two cycles.
With ``STALL_BOUND`` at 1,599 the holds of symbol 3 read 1,600 and dropped
nothing, because their last cycle was such a parity cycle. The sum can
therefore pass the bound by one cycle, which the 22 cycles in hand cover.

The bound of 1,600 follows from the deadline of the symbol buffer. At
d = c = 0 word 0 of symbol n is overwritten 14,514 cycles after strobe
n + 1, and line 3's load starts at D + 3 x 3,664 = 12,892 cycles plus the
stalls, which leaves 1,622 cycles. The 22 cycles above the bound cover the
delays that partition writes add to the load.

The line-release limits come from the Lobito-DRX design specification,
section Lane down. After a lane reset the lane-down level clears four lane
cycles after the release. After a core reset the partition first holds its
lane write side for 32 core cycles and then counts the same four lane
cycles. Both paths pass two lane flops, so the core path is at least 32
core cycles less one lane cycle (7.08) longer, which gives 24 after the
rounding of the read times, and at most 32 plus one lane cycle and the
reset synchronizer, which the limit of 48 leaves room for.

Bad inputs
~~~~~~~~~~

Each check added for the revision-2 findings and for the line release was
seen to fail on a bad input of its own, which you select with
``+fault=NAME``. The case script builds the bench, or takes the one that
``BENCH_BINARY`` names, runs every case and passes only when each run ends
with ``BENCH FAIL`` and the check's own message::

    THREADS=2 bash tests/cases/bench_checks/run.sh

===========  ==========  ==============================================  ===========================================
Case         Run         Bad input                                       Failed check
===========  ==========  ==============================================  ===========================================
ready_blip   dec_stall   ``dec_ready`` low for 40 cycles in line 2's     ``STALL_CYCLES`` reads 40 after symbol 1
                         tone slot of symbol 1
line3_stall  dec_stall   a second hold of 600 cycles in line 3's tone    56 of 512 tones of line 3 delivered,
                         slot of symbol 2                                ``DEC_DROPS`` 409, ``STALL_CYCLES`` 1,600
bound_short  dec_stall   ``STALL_BOUND`` 1,500 before symbol 3           ``STALL_CYCLES`` 1,500, ``DEC_DROPS`` 99,
                                                                         62 of 512 tones of line 2 delivered
deadline     dec_stall   ``STALL_BOUND`` 4,000 and holds that sum to     line 3's words of symbol 3 differ from the
                         2,600 in symbol 3, so that line 3's load        model from slot 0 on
                         passes the deadline
bound_long   dec_stall   ``STALL_BOUND`` 1,602 before symbol 4           no tone dropped, ``STALL_CYCLES`` 1,602
fill_late    workload    the first fill requested 800 cycles after the   taps not all turned: 512 as filled, tap 0
                         pass start, after line 0's pass                 reads the fill value
tap_poke     workload    tap 300 of line 0 written after the second      taps not all as filled: 511 as filled, tap
                         fill                                            300 reads the written word
lane2_slow   reset_lane  lane 2 clocked 15% slow                         down now clears 35 to 44 cycles after a
                                                                         lane release, depending on the line
lane_step    reset_lane  line 3's offset after a lane release taken 12   line 3 down now clear 68 cycles after a
                         cycles late, a wrong expectation                core release
===========  ==========  ==============================================  ===========================================

The arms that no case reaches are the upper limit of 48 cycles after a
core release and the single-step test of a lane-release sweep.

Results
~~~~~~~

Against the RTL of commit 23b18c7 (the RTL last changed at 0f3af52), all
twelve runs pass in Verilator (sign-off's bench check, below) and in the
team's simulator (``make sim BENCH=drx_top_tb`` runs workload; each run also
given with ``+run=NAME``, seed 1). ``symbol_cycles`` is 16,494. The runs from
random start states (Verilator with ``--x-initial unique`` and
``+verilator+rand+reset+2``; the team's simulator with a random two-state
start of ``drx_top``) were passed at commit 0bfeaaa and not repeated.

The registers run failed until commit e52d25f because the bench expected
``STATUS.tables ready`` 600 cycles after a core reset. The specification has
said since commit 3f2da7f that the shared CORDIC writes one word every 17
cycles and both tables are complete 8,704 cycles after reset, so the miss was
the bench's, not the RTL's. The bench now follows the specification, and its
row is gone from ``signoff/pending``. Ready was clear in a read requested
8,684 cycles after the release of the core reset and set in one acknowledged
at 8,734, after power-on and after the mid-run core reset alike: 8,704 cycles
plus the reset and request synchronizers. No RTL bug was found.

The checks for the revision-2 findings were run on the working tree of
commit 6553fd2, whose RTL is that of 0f3af52. All twelve sign-off runs pass.
The two R2-3 rows are from the working tree of commit 2da340a, whose tone
stage turns the taps in a rotation pass between symbols. There all twelve
runs pass in Verilator, and workload also in the team's simulator (seed 1,
the second fill acknowledged 803 cycles after the pass start).

========================================  ============================  ==========================================
Case (run)                                Expected                      Seen
========================================  ============================  ==========================================
symbol 1 with ``dec_ready`` high          ``STALL_CYCLES`` 0            0 while served and after, 512 tones of
(dec_stall)                                                             each line delivered
1,410 cycles held in line 0's tone        1,394 to 1,411, no drop,      1,410, ``DEC_DROPS`` 0, 512 of 512 tones
slot (dec_stall)                          line 3 complete               of line 3, every word equal to the model
holds summed to the bound, d = c = 0      1,600, no drop, no word       1,600, ``DEC_DROPS`` 0, all four lines
(dec_stall)                               lost                          complete and equal to the model
holds one stall cycle past the bound      1,600, drops counted, no      1,600, one tone dropped and counted,
(dec_stall)                               word lost                     ``STATUS.drop``, line 3 complete
2,500 cycles held in line 1's slot        1,600, drops counted          1,600, 465 tones dropped and counted
(dec_stall)
down now after a lane release             one offset on all lines       35, 35, 36 and 35 cycles
(reset_lane)
down now after a core release             24 to 48 beyond the lane      65 to 70 cycles, 30 to 35 beyond
(reset_lane)                              offset
fill 100 cycles before the rotation       all 512 turned                512 turned, the fill acknowledged 187
pass (workload)                                                         cycles after the pass start
fill 200 cycles into line 0's own pass    all 512 as filled             512 as filled, the fill acknowledged 802
(workload)                                                              cycles after the pass start
========================================  ============================  ==========================================

On the earlier tone stage, which turned the taps inside the line's tone slot,
a fill 102 cycles before that slot left slots 0 to 159 turned and slots 160
to 511 as filled, and the interface did not yet state the outcome. The
interface now gives it for the rotation pass, and the revised design meets
it. The 802 cycles of the second fill are the rest of line 0's pass and its
256 words.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

You repeat the bench, the coverage and the default mutant draw with::

    signoff run signoff/drx_top.toml --only lock,design,bench --out build/v_top/bench2 -j 2
    signoff run signoff/drx_top.toml --only coverage --out build/v_top/cov2 -j 2
    signoff run signoff/drx_top.toml --only mutants --out build/v_top/mut2 -j 2

Coverage counts both levels' RTL as the top bench sees it; a module's
instances count as one.

==================  ========  ====================  ====================  ====================  ====================
Figure              Bar       commit e52d25f        commit 05f888e        commit 23b18c7        6553fd2, bench below
==================  ========  ====================  ====================  ====================  ====================
bench runs          all pass  12 of 12              12 of 12              12 of 12              12 of 12
lines               90%       98.97% (1,928 of      99.39% (1,942 of      99.39% (1,942 of      99.39% (1,942 of
                              1,948)                1,954)                1,954)                1,954)
branches            90%       97.32% (836 of 859)   97.68% (843 of 863)   97.68% (843 of 863)   97.68% (843 of 863)
mutants, all        26 of 30  24 of 30 (fails)      26 of 30              27 of 30              28 of 30
mutants, control    14 of 20  13 of 20 (fails)      17 of 20              17 of 20              18 of 20
==================  ========  ====================  ====================  ====================  ====================

The last column is the bench of the working tree on commit 6553fd2, with
the checks for the revision-2 findings and the line-release sweeps. The
same draw on the bench of 6553fd2 as committed gave 27 of 30 and 17 of 20
(1,501 s). The new bench took 1,504 s for the draw, and sign-off's
``rtl_simulation_s`` was 27.3 s against 29.9 s for the committed bench on
the same loaded machine.

The tone stage was then revised (equalizer and LMS products on the
butterfly's multipliers, slip rotation in a pass between symbols), and the
draw on that RTL numbers its mutants afresh. The table gives the bench as
committed at 2da340a and the bench of its working tree, which adds the
tap-fill checks to the workload run.

==================  ========  ======================  ======================
Figure              Bar       2da340a                 2da340a, bench below
==================  ========  ======================  ======================
bench runs          all pass  12 of 12                12 of 12
lines               90%       99.40% (1,984 of        99.40% (1,984 of
                              1,996)                  1,996)
branches            90%       97.86% (868 of 887)     97.86% (868 of 887)
mutants, all        26 of 30  28 of 30                28 of 30
mutants, control    14 of 20  17 of 20                19 of 20
==================  ========  ======================  ======================

Mutants 97 and 109 of that draw are caught by the workload run (below).
The draws took 906 s and 1,002 s (the second on three threads), and
``rtl_simulation_s`` was 27.8 s and 25.0 s. You repeat it with::

    signoff run signoff/drx_top.toml --only lock,design,bench,coverage,mutants --out build/v_top/so -j 3

The RTL changed between e52d25f and 05f888e (commit 0f3af52, one core-reset
copy a partition), which adds six lines and four branches to the count.
Mutants that sign-off proved equivalent are replaced and not counted: three
in the draw over all modules and one in control logic. The default mutant run
takes about 25 minutes on two threads (1,504 s on the working tree of
6553fd2).

Nothing is excluded, so ``signoff/drx_top.toml`` holds no
``[[coverage.exclude]]`` entry. Sign-off leaves 20 points in constant
functions and in code that constants switch off out of the count. The points
not reached at 23b18c7 are these.

========================================  ==================================================
Point                                     Why not reached
========================================  ==================================================
``drx_fft`` window target none (lines     unreachable: the decoder sends only 0x1000 to
376 to 379, 389, 419)                     0x13FF and 0x2000 to 0x27FF to the FFT window
``drx_tone_window`` ``access_none``       unreachable: the decoder sends no address at or
(169, 224) and the default state (210)    above 0x3E00 to the tone window, and the state
                                          register holds only its five codes
``drx_tone_lms`` shift below 12 (62)      unreachable: the decoder stores ``LMS_SHIFT``
                                          values below 12 as 12
``test_mode`` arms of ``drx_reset_sync``  ``test_mode`` is held low; the bench does not run
and ``drx_top`` (192, 205)                scan
``drx_window`` start clamps (169)         no run writes a d that puts d + A outside 0 to
                                          511
``drx_timing_loop`` clamp at +4,300       the ppm run's lines end near, not at, +4,300
(143)
``drx_rate_counter`` count start with a   not reached by the runs: a lane sample taken in
sample (89)                               the cycle of the strobe that starts a count
``drx_scheduler`` cycle count saturated   needs ``DESKEW`` above the strobe period, so
at 0xFFFF (222)                           that no pass starts
``drx_tone_control`` slot end with tones  not reached by the runs: a tone still in the
in flight (125)                           pipeline when the slot count ends
``drx_tone_window`` fill and queue write  the tap fill of vec_stall waits behind the
refused by the engine (179, 205)          bit-loading write, so it starts after the tone
                                          stage; no queue write meets an engine write
``drx_tone_rotation`` second move before  no run reports a second move for a line before
the line's slot (64)                      the first is applied in its slot
========================================  ==================================================

Each mutant below survived the default draw at e52d25f and is caught from
the commit named.

========  ================================================  ==========================================
Mutant    Change                                            Caught by (commit)
========  ================================================  ==========================================
1         the load's rounding of a zero shift (all)         ppm, ``FFT_SCALE`` 0x6A8 (05f888e)
3         ``u_line2.u_rate.factor[4]`` stuck at 0 (all)     registers, ``FREQ`` after the N = 4 preset;
                                                            bit 4 of the N = 3 factor is 0 (05f888e)
18        ``u_line2.u_loop.step_whole[1]`` stuck at 1       ppm, line 2's loop at KP 1, whose step
          (all)                                             J = 0 becomes -2 (23b18c7)
94        ``u_line2.u_loop`` never leaves ``CLAMP`` for     ppm, ``FREQ`` of line 2 under its loop
          F (control)                                       (05f888e)
95, 97    ``both_ok`` of ``u_line0`` inverted, of           ppm, moves that meet loop slips: line 0's
          ``u_line3`` without its lower bounds (control)    made, line 3's refused (05f888e)
110       ``u_line2.ki`` written by every line-register     ppm, ``FREQ`` of line 2 under its loop
          write (control)                                   (05f888e)
9         ``u_line3.u_lane_read.hold_count`` bit 4          reset_lane, line 3's down now clear 53
          inverted, so the write side is held 16 core       cycles after a core release, 16 beyond its
          cycles after a core reset instead of 32 (all)     step after a lane release (working tree
                                                            of 6553fd2)
102       ``u_line2.u_lane_write.release_count`` bit 0      reset_lane, line 2's down now clear 28
          stuck at 1 past the hold, so the lane-down        cycles after a lane release, the other
          flag clears after three lane cycles instead of    lines' 35 to 37 (working tree of 6553fd2)
          four (control)
========  ================================================  ==========================================

The draw on the rotation-pass design (working tree of 2da340a) numbers its
mutants afresh. Of its survivors with the committed bench, the two below are
caught by the tap-fill checks of the workload run.

========  ================================================  ==========================================
Mutant    Change                                            Caught by
========  ================================================  ==========================================
97        ``tap_lock`` of the fill's line left out of       workload, the fill during line 0's pass
          ``u_tone.u_window.fill_go``, so a tap fill        goes ahead and stops the pass, which then
          starts during its own line's pass (control)       turns slots 206 to 511 of the filled taps
109       ``access_taps`` of ``u_tone.u_window`` always     workload, line 0's pass after the first
          high, so the window keeps the pass off the        read-back never ends, the second fill is
          memory of its last tap access (control)           never acknowledged and symbol 3 is not sent
========  ================================================  ==========================================

The survivors below, numbered as in the draw on 2da340a, change no port
value that the interface defines within what the bench can reach, so no
test is written for them.

========  ==============================================================================
Mutant    Reason
========  ==============================================================================
6         ``u_tone.u_pilot.cordic_y[28]`` inverted on the hold path (all). The CORDIC
          takes the word at the edge after it is captured, before the hold path can
          flip it. It could wait only while it writes the tables, and the scheduler
          starts no slot before the tables are ready. The pilots of two lines are at
          least one slot of 3,664 cycles apart, far longer than one vectoring pass.
28        ``u_tone.u_lms.updated`` stuck at 1 (all, 27 in earlier draws): every tap
          pair of a slot is written back, and a tap without an LMS update keeps the
          value read for its tone. Nothing else can write the tap between that read
          and the write-back. A window access or fill of the memory waits from the
          start of the slot's tone stage to its last write-back, and the rotation
          pass runs only while the scheduler is idle, never during a slot. The other
          line of the same memory is never served in the same slot.
107       ``u_line1`` loop takes a step whatever the validity of the measured symbol
          (control). A pilot reaches the partition only after the line's tone slot
          of a symbol that the top loaded, and the top loads only symbols shown
          valid. A pilot would be checked against another symbol only if the line's
          slot ended after strobe n + 2, which for line 1 needs D above 23,922,
          where its load falls past the symbol-buffer deadline. Every state that
          makes a symbol invalid also keeps the line out of tracking, which the step
          needs as well (105 in earlier draws).
========  ==============================================================================

Not covered
~~~~~~~~~~~

``STATUS.fill busy`` cannot be seen, because the register port takes no access
while a fill runs. A status clear and a hardware set in the same cycle cannot
be told from a set one cycle later at the ports, so the sweeps only bound the
result. The bench does not check scan, ``test_mode``, the preset at ``ACQ``
N = 5 or 6, a line with ``LCTRL.preset`` clear, ``STALL_BOUND`` values other
than the default, taps of slots that hold no tone after a rotation, or a
window moved by more than one sample. The tones land near the inner slicer
levels only, and the lane offsets stay within +/-200 ppm. The loop scenario
of the ppm run depends on the seed's lane phases (see Checks). The
deliverable lane-offset simulation of under 50,000 cycles is not this
bench's: a valid symbol needs one window after the restart and one more
period before it leaves the decoder port.

Tap fills meet a rotation pass only on line 0, once just before the pass and
once inside it. A fill that reaches the core in the cycle in which the pass
is picked, a fill of another line on the memory being turned and a single
window access during a pass are not aimed at. The order of the lines in a
pass is seen only through the taps and the tones that follow.

The stall sum is taken to the default bound only. The line-release sweeps
time each read by the cycle in which its request rises, so they compare
offsets between lines and between resets rather than with an absolute
latency. A pilot that reaches a partition after strobe n + 2, which needs a
``DESKEW`` past the symbol-buffer deadline, is not exercised.

Own checks
----------

Four checks cover what sign-off does not: reset from an unknown state, scan
shift through the placed netlists, equivalence of the synthesized netlists
with the RTL, and the unit testbenches of the control, FFT and tone units.
Each prints its progress, ends with a ``PASS`` or ``FAIL`` line and exits
non-zero on failure. Its ``test-`` target runs it on a fault case, and passes
only when the check rejects that case. Everything is written under
``build/checks``.

=====================  ==============================================  =========
Target                 Reads                                           Run time
=====================  ==============================================  =========
``make check-x``       RTL and synthesized netlists of both levels     7 s
``make check-scan``    placed DEFs and the flow's stitch reports       4 s
``make check-equiv``   synthesized netlists and RTL of both levels     15 s
``make check-units``   RTL of the control, FFT and tone units          1 s
=====================  ==============================================  =========

``check-x`` and ``check-equiv`` take the flow's synthesized netlists and
rebuild them when they are older than the RTL. To check other netlists, set
``CHECK_LINE_SYNTH`` and ``CHECK_TOP_SYNTH``. ``make checks-synth`` writes
both levels into ``build/checks/synth`` with the team's synthesis script, so
you can check the current RTL while the flow's folders are in use.
``check-scan`` reads the placed DEFs as they stand and does not start the
flow, so run ``make place-line place-top`` first.

Reset check
~~~~~~~~~~~

``tests/x/x_line_tb.sv`` and ``tests/x/x_top_tb.sv`` run in the team's
simulator in four states, first on the RTL and then on the synthesized
netlists with the kit's cell and SRAM models. Every flip-flop starts unknown.
After 20 core cycles with the resets high, every reset of the level is
asserted at once and released after its minimum length (Lobito-DRX design
specification, section Resets). From the last release the bench samples the
ports in every cycle, for 40,000 core cycles in the partition and 45,000 at
the top. Meanwhile it reads every line or global register once and sends two
strobes one symbol period apart. The lane and precoder inputs carry known
random words.

A port counts as control when its receiver acts on it without a valid beside
it. The symbol status is read by the scheduler at every strobe, and
``scan_out`` is tied off outside shift, so both are held to the control rule.
``pt_out`` has no valid and follows a known ``pt_in``, so it is held to it as
well.

=========  =============================================  =====================================
Level      Port                                           Must be known
=========  =============================================  =====================================
partition  ``sb_wait``, ``sb_rvalid``, ``sb_last``,       in every cycle
           ``sb_seq``, ``sb_ok``, ``slip_valid``,
           ``line_down``, ``scan_out``
partition  ``cfg_rdata``                                  two cycles after the ``cfg_sel`` of a
                                                          read
partition  ``slip_dir``, ``slip_sym``                     while ``slip_valid`` is high
partition  ``sb_rdata``                                   while ``sb_rvalid`` is high
top        ``reg_ack``, ``dec_valid``, ``vec_valid``,     in every cycle
           ``scan_out``, ``pt_out``
top        ``reg_rdata``                                  while ``reg_ack`` is high
top        ``dec_data``, ``vec_data``                     while their valid is high
=========  =============================================  =====================================

The check only sees an unknown value that reaches a port within the window.
In the RTL an ``if`` or ``case`` on an unknown value takes one branch, which
can hide an unknown control inside the design. The netlist runs are free of
that optimism, but they use the synthesized netlist, not the placed one. No tone
slot runs, because no line acquires within two periods, so the top's datapath
and the LMS freeze are not reached. The symbol buffer is never read, since
its SRAMs hold unknown words until a symbol is written. Resets in the middle
of traffic, resets released in other orders, the memory windows and
``test_mode`` are not exercised.

Scan shift check
~~~~~~~~~~~~~~~~

``tests/scan/run.sh`` writes Verilog from the placed DEF of each level, with
the partition's abstract standing for the partitions at the top, and puts the
partition's own netlist under all four instances. It simulates the netlists
with the kit's cell models in shift mode: ``scan_en`` and ``test_mode`` high,
every reset released, and every clock driven by one 25 MHz clock. Random bits
enter every chain for 128 cycles more than the longest chain. Each output
must become known after exactly the chain's length and then repeat its input
bit for bit. At the top, chains 0 to 35 are the partitions' chains seen from
the top's ports.

The flip-flop models are copied into ``build/checks/scan`` with a 0.1 ns
clock-to-Q delay. Without it, a flip-flop behind a clock gate or buffer can
take its neighbour's new value in a zero-delay run and lose a bit.

The expected lengths come from the stitch report that the flow writes beside
the DEF. Before shifting, the check requires the netlist to hold exactly as
many scan flip-flops as the report lists and no plain ones. It refuses a
report newer than the DEF, which means the placement is being redone.

The check does not cover capture cycles, shift timing, the clock tree (the
placed netlists have none yet) or the routed netlist. The rule that no chain
ends on a synchronizer's first stage is left to the floorplan check, which
traces the chains.

Equivalence check
~~~~~~~~~~~~~~~~~

``check-equiv`` proves each synthesized netlist equal to the RTL. The top is
taken whole, with the partitions as black boxes and every SRAM compared at
its pins. Registers are matched by behaviour rather than by name, and every
start state of the netlist must act like some start state of the RTL. The
levels have several clocks, so glitches on clocks and resets and the
clock-domain crossings are not judged. ``scan_en`` is held low. Each proof
has a wall-clock budget of 900 s, and only a proof passes. A run that ends
without an answer fails. The placed and routed netlists, with their scan
chains and repair buffers, are not proved.

Unit testbenches
~~~~~~~~~~~~~~~~

``make check-units`` runs every testbench in ``tests/units`` in the team's
simulator, each from the file list of the same name beside it, and prints a
verdict line for each bench and a count at the end. A bench passes only when
the simulator exits with status 0 and the last verdict line in its log is
``BENCH PASS``. A bench without a file list, a simulator error and a run
that exceeds the wall-clock limit all count as failures. To run some of the
benches alone, call ``tests/units/run.sh`` with their names (for example
``drx_fft_tb``) and with ``SIMULATE=tools/simulate.sh`` set, as the make target
does.

==================  ===========================================  ==================================
Testbench           Units under test                             Checked against
==================  ===========================================  ==================================
``drx_control_tb``  register port, register decoder, strobe      register map, line-register model
                    unit, core reset synchronizer                and the strobe window rule
``drx_fft_tb``      FFT with its butterfly, banks, twiddle       reference model (1,079 checks)
                    memory, CORDIC and load
``drx_tone_tb``     tone unit with its slots, LMS, rotation      reference model (118 checks)
                    passes, error queue and windows
==================  ===========================================  ==================================

Each run compiles the bench with its units and then simulates it. The times
below are the range seen in four runs of ``make check-units THREADS=2`` at
commit 65b6407, and the whole target took 1.0 to 1.2 s.

==================  =============
Testbench           Run time
==================  =============
``drx_control_tb``  0.3 to 0.6 s
``drx_fft_tb``      0.2 s
``drx_tone_tb``     0.3 to 0.4 s
==================  =============

==================  ======================  ============================================
Variable            Default                 Use
==================  ======================  ============================================
``UNITS_OUT``       ``build/checks/units``  file lists as run, and one log per bench
``UNITS_TIMEOUT``   ``300``                 wall-clock limit of one bench, in seconds
``REPLACE``         none                    stand-ins for sources of the same file name
==================  ======================  ============================================

Fault cases
~~~~~~~~~~~

============================  ==========================================================  ===============================
Target                        Fault                                                       Rejected by
============================  ==========================================================  ===============================
``test-check-x``              ``line_down`` moved onto a flop without reset, loaded only  the partition run, which names
                              when the held level changes                                 ``line_down``
``test-check-scan``           scan inputs of flops 100 and 200 of partition chain 2       chain 2 alone, 100 cycles short
                              swapped in a copy of the netlist
``test-check-equiv``          the first two-input NAND of the partition netlist turned    a difference found at a port
                              into a NOR
``test-check-units``          the strobe window's late edge moved one cycle later, so     ``drx_control_tb``, on the
                              strobes are accepted and replaced one cycle late            strobe spacing and the
                                                                                          ``STROBE_FAULTS`` count
``test-crossing-registers``   a first-stage pattern that matches no instance, and one     the crossing registers'
                              that matches the Gray write pointer's own flops, which      placement step, which stops
                              logic feeds                                                 with an error on each, while
                                                                                          the flow's own pattern passes
``test-scan-enable-tree``     a copy of the placed partition with one scan enable load    the scan enable tree hook,
                              behind an inverter, and one without the ``scan_en`` net     which refuses each and
                                                                                          rebuilds the clean copy
``test-report-scan-tree``     no database at the stage read                               the scan enable census
``test-useful-skew``          an SRAM pattern that matches nothing, a cell without a      the SRAM clock hook, which
                              clock pin, and a window closed at the earliest register     stops on the first two and
                                                                                          moves no SRAM on the third
``test-share-ties``           a copy of the tie sharing hook that groups pins of both     the hook's own check, which
                              values, and a missing database                              names the changed pins
``test-report-repair``        missing, empty and unreadable databases, a missing tie      the repair census, which stops
                              list and a tie list with one pin's value flipped            with an error on each
``test-estimate-cuts``        a candidate that places a memory the top lacks, an          the demand estimate, which
                              orientation it does not handle, a missing census and a      stops with its reason on each;
                              census without the estimate's cuts                          the reference's own estimate
                                                                                          must equal its census
``test-eco-derive``           a new register outside the changed module, a routed         the ECO derivation, which
                              netlist that lost ``u_decoder.state[0]``, and Liberty       stops with its reason on each
                              without the partition's view
============================  ==========================================================  ===============================

The top run of the reset fault case passes, because the unknown
``line_down`` only reaches the LMS freeze, which no tone slot uses within the
window.

High-water registers (release 1.3)
----------------------------------

Release 1.3 adds ``SYMBOL_CYCLES_MAX`` and ``STALL_CYCLES_MAX`` as an ECO, so
their checks are a patch of the top bench (``eco/tb.patch``) that ``make
eco-sources`` applies to a copy beside the patched RTL. The committed bench
stays as release 1.2 froze it. The patch reads only the ports, and adds to
three runs:

============  ==============================================================================
Run           Checks of both marks
============  ==============================================================================
registers     0 in the first access after reset and in the reset-value list; a write of all
              ones restarts the mark and its data is ignored; 0x000D and 0x000E leave the
              unlisted addresses
random_start  0 after the resets that follow a start without reset
dec_stall     the largest SYMBOL_CYCLES and STALL_CYCLES read so far after every symbol of
              the stall run; a write in mid-run restarts one mark and leaves the other; a
              write in the cycle of the source's load keeps the old, larger value and one a
              cycle later takes the new one, found by a sweep of the load across the write;
              a reg reset alone keeps both marks and a core reset alone clears them, each
              read in the first access after it
============  ==============================================================================

The sweep holds line 3's slot for 13,168 to 200 cycles and raises
``STALL_BOUND`` to 16,000 for it, so that every bit that the sources can
reach is seen as 0 and as 1 at a check of the max path and of the write
path. ``dec_stall`` fails if a bit was not. Bit 15 of ``SYMBOL_CYCLES`` and
bits 0, 14 and 15 of ``STALL_CYCLES`` cannot be 1 (the last tone leaves
before the next strobe, a stall ends on its tone's issue parity, and the sum
restarts every period), so stuck-at-0 faults there are not caught.

Each new check failed once on a wrong copy of the RTL: a write that does not
restart the mark, a write to 0x000D that also restarts 0x000E, a reg reset
that clears the marks, a core reset that does not, a write that takes effect
a cycle late, a mark not raised by a larger value, no reset, bits 31:16 not
0, and written data taken. Of 128 single-bit mutants of the new logic
(stuck at 0 and at 1 on every bit of both paths of both marks), 120 fail the
patched bench and the 8 on the unreachable bits survive. Sign-off's own draw
of 30 mutants holds none in the new logic; it catches 28 of them and 19 of
20 in control logic, with the survivors listed above. The twelve runs of the
patched bench take 21.4 s in Verilator.

Register port reset and first symbol (release 1.4)
--------------------------------------------------

Release 1.4 repairs the register port and the scheduler as an ECO, so their
checks are a second patch of the top bench (``eco/tb2.patch``), applied after
``eco/tb.patch`` by ``make eco2-sources``. Every core reset at the minimum now
lasts 32 core cycles (``CORE_RESET_MIN``), and a monitor in every run fails
if ``reg_ack`` rises while ``core_rst_n`` is low. Sign-off runs at most twelve
runs, so the new checks extend two of them:

============  ==============================================================================
Run           Added checks
============  ==============================================================================
reset_core    After its own checks, a core reset of 32 cycles starts in every reg cycle
              from 15 before the request to 2 after the handshake ends, each start with a
              fresh access, for a write of CTRL (3 to 5), a read of CTRL (3) and a tap fill
              of line 1. A reset that starts before ``reg_ack`` rises must leave CTRL at 5,
              make the read return 0xF and the fill's acknowledge come at least 256 core
              cycles after the release with every sampled tap filled. After ``reg_ack``
              rises CTRL may read 5 or 0xF, and after the handshake only 0xF.
random_start  After its own checks, a core reset in mid-run, the lines configured again and
              restarted 33,450 cycles before a new strobe 0, so that every line tracks
              before it. Symbols 0, 1 and 2 of every line must leave exactly as the model
              predicts, and symbol 0 must start as late after strobe 1 as symbol 1 after
              strobe 2.
============  ==============================================================================

On the 1.3 RTL ``reset_core`` fails with 18 errors and ``random_start`` with
12, and both pass on the repaired copy at seeds 1 and 2, in both simulators.
Each new check was also seen to fail on a bad input that the run takes as
``+fault=`` (``request_late``, ``reset_skip``, ``ctrl_poke``, ``tap_poke``,
``late_start``, ``hold_zero``). Not checked: a write performed twice after
``reg_ack`` rose (allowed, but never seen with a 32-cycle reset), resets
longer than the minimum, accesses other than CTRL and the tap fill of line 1
(6 of its 512 taps are read back), a core reset that lands inside a slot
before symbol 0, and a line that comes back in mid-run after a slot that saw
no valid symbol.

The ``registers`` run of the 1.3 bench failed at simulator seed 2 on line 1's
``RATE``, two lane edges off where one is allowed. With the 32-cycle reset it
passes at seeds 1 and 2, most likely because the timing moved and not
because anything was repaired, so the same miss can return at another seed.
