Register removal on the release RTL
===================================

The top's die of release 1.0 is 7.914 mm2 against its 7.0 mm2 goal, and its
strip, whose height is bound by routing, was routed at 53.1% utilization
(50.2% at placement) in BT8. The record "Die-area attempt C: registers that
only carry a value" found registers that could go at unchanged function, but
its branch was made on RTL that has since been reworked. Its five changes
that stand alone were made again on the RTL of release 1.0 (39c6d3a, whose
RTL is that of 9cc1595), followed by its tone control change. The bit-loading
write data and the tone window command were not redone, because they rest on
the registered copy that the exclusion of a fill and a rotation pass now
uses.

Every transfer at the ports of the top and of the partitions keeps its
function and its cycle. The partition RTL is unchanged.

Changes
-------

=======  ==========================  =====================================================================
Commit   Change                      What it does on the release RTL
=======  ==========================  =====================================================================
9522e2b  Decoder cfg buses           ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` of all four lines are the
                                     command that the register port holds from acceptance until the answer.
                                     Only ``cfg_sel`` stays registered for each line.
f62ea28  FFT bank write index        A 9-bit count of bank writes, cleared at the start, replaces the index
                                     carried through ``u_address``, ``u_load`` and the tag chain.
accb6f8  Scheduler request register  One slot and address, loaded on every ``fft_sb_rd``, drive all four
                                     partitions. ``line_sb_rd`` stays one register a line.
fa76e42  Error queue read entry      The chain that follows a read to its data starts at ``mem_addr``,
                                     which holds the entry in the cycle after the take.
cd7aa7c  FFT window read select      The read data is selected by the target and bank of the held access,
                                     without their two delays.
0864850  Tone control slot counts    Counts at stages 5, 7, 10, 13, 14 and 17 replace the slot number
                                     carried through 18 stages. The stage-8 parity is the inverse of the
                                     phase, and the last flags come from ``stage_valid`` and ``candidate``.
=======  ==========================  =====================================================================

The cfg buses and the request copy can be shared because a partition
registers ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``sb_slot`` and
``sb_addr`` at its pins and uses them only with its own ``cfg_sel`` or
``sb_rd``. An unselected partition now sees the other lines' values between
its accesses. Its symbol buffer still steps its read-slot delay from them, so
its ``sb_rdata`` can change in cycles without ``sb_rvalid``, which the
scheduler never samples. The interface now states the rule for these inputs.

The write index can be counted because the load writes its 512 words in
order and each stage writes its 512 butterflies in order, with no overlap
between the load and the stages (3,072 writes a transform). The tone
control's counts rest on a slot starting with the pipeline empty and its
tones issuing in slot order from slot 0.

Results
-------

Top synthesis (``make synth-top THREADS=4``) after each commit, with the
partitions as boxes because the build folder held no partition views. Cells
include the 10 SRAMs and 4 partitions. The area columns count standard cells
only. Slack is the synthesis estimate with ideal clocks.

========  ======  =========  ===========  ===============  =================  =========
After     Cells   Registers  Flops (um2)  Standard (um2)   Without buffers    WNS (ns)
                                                           (um2)
========  ======  =========  ===========  ===============  =================  =========
39c6d3a   50,494  7,118      348,788      749,527          724,588            -1.337
9522e2b   49,568  6,958      340,951      736,404          713,651            -1.449
f62ea28   49,964  6,895      337,894      736,949          712,400            -1.433
accb6f8   49,713  6,862      336,265      733,833          709,104            -1.030
fa76e42   49,797  6,853      335,826      735,308          709,068            -1.038
cd7aa7c   49,274  6,845      335,419      729,150          707,680            -1.195
0864850   49,502  6,712      328,927      725,728          703,854            -1.418
========  ======  =========  ===========  ===============  =================  =========

The six commits remove 406 registers (7,118 to 6,712) and 20,734 um2 of
standard cells without buffers, 19,861 um2 of it in flip-flops. The register
counts of each step match the record of attempt C (160, 63, 33, 9, 8 and
133). The rest of the logic moves by up to about 1,800 um2 between runs with
the timing-driven mapping, so the error queue's saving does not show in the
area and the FFT write index shows only part of its flops. The worst paths
of every run are in the CORDIC, the butterfly's multipliers, the FFT load or
the stall count from ``dec_ready``, none of them through the changed logic.

With the scan flip-flops of the layout, 406 registers are about 25,800 um2
of placed cells. At the 60% utilization that the floorplan rule asks of the
strip this is about 0.04 mm2 of die, so the die goal is not met by these
changes alone.

Checks
------

The checks were run with these commands, each ``signoff run`` with its own
output folder under the build folder::

  signoff run signoff/drx_top.toml --only design,bench --out ... -j 4
  signoff run signoff/drx_line.toml --only design,bench --out ... -j 4
  signoff run signoff/drx_top.toml --only design,bench,coverage,mutants --out ... -j 4
  make check-equiv THREADS=4

The unit benches under ``tests/units`` were run in the simulator with the
RTL of the units they instantiate.

=========================  ==============================================================
Check                      Result
=========================  ==============================================================
Top bench                  20 of 20 after each commit, ``symbol_cycles`` 16,494 as in
                           release 1.0
Partition bench            16 of 16 on 0864850, the partition RTL being unchanged
Control unit bench         BENCH PASS after 9522e2b
Tone unit bench            118 checks, BENCH PASS after fa76e42 and 0864850, log the same
                           as before each change
FFT unit bench             both transforms and every window access pass after f62ea28 and
                           cd7aa7c, log the same as on the release RTL, and all 1,079
                           checks pass on 0864850 with the bench's ports tied off
Slot comparison, not kept  counted slots and last flags equal to the removed pipeline at
                           every stage that reads them, for 64,512 tones of the twelve
                           bench runs and 3,110 of the tone unit bench
Equivalence                EQUIVALENT after cd7aa7c and 0864850, 14 boxes compared at
                           their pins (top 11 s)
Lint, Verilator ``-Wall``  no warning from the RTL on 0864850, the 16 warnings all from
                           the kit's SRAM models and the bench's cell models
Coverage and mutants       after cd7aa7c and 0864850, below
=========================  ==============================================================

The slot comparison kept the old slot and last pipeline beside the counts in
a copy of the RTL and reported any difference with ``$error``. It failed in
the tone unit bench on a deliberate fault, first with the stage-8 parity
taken from the phase itself and then with ``last17`` without the waiting
candidate::

  ERROR: rtl/top/drx_tone_control.sv:258: slot8 1 old 0
  ERROR: rtl/top/drx_tone_control.sv:264: last17 1 old 0

The FFT unit bench failed one of its 1,079 checks on the release RTL and
after every change alike (``MISMATCH 17 multiplier products differ``),
because it left the conj, full-sum and leg-3 inputs of ``drx_fft``
unconnected. With those inputs tied to 0 (commit 89662e2) it passes every
check on the release RTL and on 0864850, and fails on its own faults
(``+break=mul`` one check, ``+break=window`` five).

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Both runs were made with four jobs, the first on the five stand-alone
changes and the second on the tone control change as well.

===================  ========================  ========================  ========================
Figure               Release 1.0 (BT8)         cd7aa7c                   0864850
===================  ========================  ========================  ========================
Lines                99.40%                    99.40% (1,972 of 1,984)   99.40% (1,989 of 2,001)
Branches             97.86%                    97.87% (871 of 890)       97.87% (874 of 893)
Mutants, all         28 of 30                  28 of 30                  28 of 30
Mutants, control     19 of 20                  19 of 20                  19 of 20
===================  ========================  ========================  ========================

The points left unreached are the same as before, and the survivors are
those of the release (6, 28 and 107), each explained in "Lobito-DRX
verification" (section Top-level testbench, Coverage and mutants). No mutant
of the draw fell in the changed lines, so these runs show that the changes
leave the bench's reach as it was, not that a mutant guards the new logic.
Coverage took 294 s and 230 s, mutants 945 s and 803 s.

Open
----

- Placement, routing and the sign-off of the new netlist were not run, so the
  effect on the strip's routing is not measured.
- The held command now fans out from the register port to the decoder and
  all four partitions, and the request copy from the scheduler to all four.
  Each partition's budget for its cfg inputs is 3.5 ns of the 8 ns cycle.
  Routed timing of these nets has not been checked.
- Unselected partitions now see the other lines' slot and address, so their
  pin registers and read-slot delays toggle more. Power was not measured.
- The benches and the equivalence check show that the netlist matches the new
  RTL and that the ports behave as before in the bench's runs. The same check
  of the new netlist against the release RTL reports a difference at
  ``u_line0.cfg_addr[6]``, as it must: it compares the partitions at their
  pins, where the values between accesses have changed. Unchanged function
  is therefore shown by simulation only.
