# Lobito-DRX

Lobito-DRX is a four-line VDSL2 upstream DMT receive port with sample-clock
tracking, for IHP SG13G2 at a 125 MHz core clock. Each line partition
(`drx_line`, hardened once and placed four times) resamples its AFE's samples
onto the line's timing with a cubic Farrow interpolator steered by a pilot-tone
loop, equalizes them in time, removes the cyclic extension and buffers
4,096-sample symbols in three SRAMs. The top (`drx_top`) transforms every
symbol with one shared 2,048-point FFT, equalizes, slices and adapts every
active tone on the FFT's own multipliers, and sends tones to the decoder and
decision errors to the vectoring engine.

Release 1.5 lays the partition out again with one row between its two
upper SRAMs, which abutted and broke the kit's Metal2 spacing (rule M2.b),
and rebuilds the top over it with the ECOs of releases 1.3 and 1.4. Release
1.4 repaired two faults of the top: an access cut short by a core reset is
now performed after it, and the first valid symbol after a core reset is
transformed. Release 1.3 added two read-only high-water registers,
`SYMBOL_CYCLES_MAX` and `STALL_CYCLES_MAX` (doc/interface.rst). Both are
ECOs: the build lays out the top of release 1.2 (no RTL change since the
freeze), applies the 1.3 ECO to its routed database and the 1.4 ECO to that
one's. The released top level is the ECO top of 1.4, signed off by the
configuration `signoff/drx_top_eco2.toml`.

![Routed top level of release 1.5: ten SRAMs in two rows in the strip, four partitions below](doc/images/drx_top_routed_placement.png)

**Release 1.5** is commit 1a78557 (doc/release.rst), which documents and run
records follow on main. The line partition is signed off (SIGNOFF PASS), and
its GDS passes the kit's DRC deck with its SRAMs read in (`make
check-drc-line`), which sign-off, taking each SRAM as a black box, does not
judge. The 1.5 top passes every sign-off check but its die goal (7.899 mm2
against 7.0 mm2), which stays open: the outline is that of 1.2, whose strip
is bound by east-west routing. The open items are listed below and, with
their figures, in `signoff/pending`.
Release 1.4 is commit 4b3597f, release 1.3 commit 76df1c8, release 1.2
(the top without ECOs) commit 40d9ce8, release 1.1 commit 81fa5f7 and
release 1.0 commit 9cc1595.

RTL freeze: the RTL of commit 0864850 is frozen and stays in `rtl/`. The
RTL and bench changes of releases 1.3 and 1.4 are patches in `eco/` that
the build applies to copies under `build/`.

## Targets and results

Figures come from one build folder in which the working copy rebuilt every
level with `make eco2-final`: the partition (run LG2), the 1.2 top (BT17),
the 1.3 ECO top (E12) and the 1.4 ECO top (F3) of `runs/flow.csv`, at the
design and flow of commit 6dbab05. The partition was signed off with
`signoff run --record`, `signoff run` and `signoff run --release`, and the
1.2, 1.3 and 1.5 tops with `signoff run --record`. Figures are timed by the
sign-off command (excerpts in runs/signoff_drx_line.txt and
runs/signoff_drx_top_eco2.txt) or by the own reports and checks of `make
signoff` on the same databases. The new partition and the top's rebuild
are recorded in runs/line_stack_gap.rst.

| Target | Limit | Measured (1.5) | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, the lock and record among the checks | `signoff run`, LG2, runs/signoff_drx_line.txt |
| Partition timing, slow / fast | 8 ns, hold 0 | setup +0.227 ns, hold +0.064 ns, worst over modes and corners (1.4: +0.271 and +0.062 ns) | same |
| Partition DRC with its SRAMs read in | no marker of the project's making | none; 3,072 `metal1_pin_Offgrid` markers, all the SRAMs' own (the 1.4 partition: 1,288 of M2.b on the abutment) | `make check-drc-line`, LG2 |
| Partition die | at most 1.102 mm2 | 1,000.8 x 1,099.98 um = 1.101 mm2 (met) | LG2 |
| 1.5 top sign-off | SIGNOFF PASS | every check passes but the die goal (open), the `[frozen]` check against the 1.3 ECO top, the reset crossing, equivalence with the patched copy's synthesis and the patched bench among them | `signoff run --record` (SIGNOFF OPEN, 30 checks pass), F3, runs/signoff_drx_top_eco2.txt |
| 1.5 top timing, slow / fast | 8 ns, hold 0 | setup +0.166 ns, hold +0.120 ns, worst over modes and corners (1.4: +0.151 and +0.141 ns) | same |
| 1.5 frozen figures | 0 cells moved, at most 300 added and 4,000 nets rerouted | 0 moved, 153 added, 101 removed (listed), 2 resized in place, 947 nets rerouted | same |
| Top die | at most 7.0 mm2 | 4,094.48 x 1,929.14 um = 7.899 mm2 (open), unchanged from 1.2 | F3 |
| Flat timing across both levels | 8 ns, hold 0 | met in func and shift at both corners: setup +0.132 ns (func slow, an FFT bank's read data), hold +0.040 ns (fast, a partition's symbol-buffer SRAM input); pass-through outputs' hold +0.241 ns (fast) | `make reports-eco2`, F3 |
| Core clock insertion and skew, flat | 5.1 ns, 0.8 ns | slow 3.088 ns and 0.649 ns; fast 1.445 ns and 0.341 ns, 16,716 registers, every SRAM clock within the register window (1.4: 2.603 and 0.609 ns slow) | `make reports-eco2`, F3 |
| Lane trees | 4.6 ns, 0.5 ns | 0.454 ns and 0.052 ns slow | same |
| Gray pointer buses | 6 ns, spread 1.0 ns | worst bit 0.929 ns, spread 0.542 ns (slow, router's extraction), all four partitions | same |
| Utilization | 62% partition, 60% top strip | partition 63.0% routed (met); top 52.8% routed (open) and 49.0% at placement (open) | `make reports-eco2`, `make report-utilization`, `make check-floorplan`, LG2, BT17, F3 |
| Top standard cells, routed | | 991,031 um2, 53.6% of the rows (1.4: 979,475 um2, 53.0%) | `make area-eco2`, F3, runs/area.rst |
| Router DRC, both levels | 0 | 0 at both levels | LG2, F3 |
| Sign-off DRC | 0 | 0 at both levels, the SRAMs black boxes to the partition's deck and the partition a black box to the top's | sign-off drc check, LG2, F3 |
| Slew, capacitance and fanout limits | the kit's | met at both levels, every mode and corner | sign-off electrical check |
| Static IR drop | 1.5% a level | partition 0.035%, top 0.106%, the top fed at the chip's 200 power bumps | sign-off IR check |
| Equivalence | proved | routed 1.5 top against the patched copy's synthesis (sign-off equiv), and the patched copy's synthesized and routed netlists against the patched RTL (`make check-equiv-eco2`, `check-equiv-final-eco2`), with `scan_en` = 0 | F3 |
| Power, sign-off's workload | | partition 25.7 mW, top 160.9 mW | sign-off power check |
| Symbol throughput | 31,250 cycles | `symbol_cycles` 16,494 | top bench, workload run |
| Coverage, lines and branches | 90% | partition 100% and 100%, patched top bench 99.41% and 98.12% | sign-off coverage check |
| Mutants | 85% of all, 70% in control logic | partition 30 of 30 and 19 of 20, patched top 28 of 30 and 19 of 20, the survivors those listed since 1.1 | sign-off mutants check; doc/verification.rst |

## What is closed and open

Closed: the specification (doc/plan.rst) with revisions 2 to 5, interface
(doc/interface.rst) with the high-water registers and the repaired register
port, review table (doc/design_review.rst) with the revision-5 findings,
bit-exact reference model, full-size RTL of both levels, constraints by
mode, the partition at its outline and utilization, signed off, with its
SRAMs one row apart and its GDS clean in the kit's DRC deck with the SRAMs
read in, the 1.5 top's timing, slew, capacitance and fanout limits at
sign-off, its `[frozen]` check against the routed 1.3 ECO top (no start cell
moved) and its equivalence with the patched RTL, the reset crossing of 1.4
at sign-off, flat timing across both levels, the floorplan and scan check
(macros at least 1.92 um apart among its rules), the four-state reset check,
the scan shift simulation through every chain (the 1.4 ECO's 4 new flops in
chain 38), the hand-off views (`make handoff`), the pin orders
(doc/pins.rst, unchanged since 1.2), the Gray-bus report, the lane-offset
simulation, the workload power record of release 1.0 (runs/power.rst, not
run again since) and the integration notes (doc/integration.rst). The
partition's new layout and the top's rebuild are in runs/line_stack_gap.rst,
the ECOs' rounds in runs/eco_reset_symbol.rst and runs/eco_high_water.rst,
the arrangements of the strip in runs/top_arrangement.rst, and earlier
closure in the other records of runs/.

Open (the first two listed with their figures in `signoff/pending`):

- Top die 7.899 mm2 against 7.0 mm2, on every top. The partitions
  (4 x 1.101 mm2) and the top's macros (1.292 mm2) alone take 5.695 mm2,
  so 7.0 mm2 leaves 1.305 mm2 for about 0.97 mm2 of routed top cells,
  halos and channels. At the 60% target the top's routed cells alone need
  about 1.6 mm2 of rows, so the die cannot reach 7.0 mm2 at the targets.
  The strip's height is bound by east-west routing
  (runs/top_arrangement.rst).
- Top utilization 49.0% at placement and 52.8% routed against 60% within
  5 points (the floorplan check and the utilization report list it).
- `signoff run --release`: the partition gives SIGNOFF PASS (30 checks
  pass), the 1.5 top SIGNOFF FAIL on its die goal alone (31 checks pass, the
  record among them), since the release bars leave nothing open
  (doc/release.rst).
- Not run for 1.5: `make power` (workload power) and one `make signoff`
  from a clean checkout of the release commit. Its steps were run one by
  one in the build folder of the figures, the tops' sign-off with
  `--record`.
- Thin margins: the partition's hold margin at sign-off is +0.064 ns, and
  the flat hold margin +0.040 ns, both at the write data of a symbol-buffer
  SRAM at the fast corner. The Gray pointer's bit 4 reaches its first
  synchronizer stage in 0.929 ns against about 0.39 ns for the other bits
  (spread 0.542 ns against the 1.0 ns bound): its launch register also ends
  the lane scan chain and drives the `scan_out` port's buffer over a
  0.13 pF wire.

## Building and testing

The test command is `make check` (what continuous integration runs through
`.ci/run`). It runs the sign-off command's lock, design, bench, coverage and
mutants checks of both levels and of the two ECOs' patched copies, beside
the flow of both levels and both ECOs at full size through detailed routing
and final views, the routed-layout check of the top and of both ECO tops
with its bad cases, the ECO derivation on bad inputs, the DRC check with
macros on bad layouts, the area table with its bad cases, the floorplan check with
its bad-layout cases, the crossing registers' placement step on bad
patterns, the partition's scan enable tree hook and SRAM clock hook on bad
inputs, the top's tie sharing hook and repair census on bad inputs, the
demand estimate across the strip's cuts on bad inputs, early sign-off of
both levels, the reset, scan shift and equivalence checks of the 1.2 top
and of both ECO tops (their equivalence against the patched RTL, never the
frozen one), and the unit testbenches with their fault case. It ends with a
count of passed and failed steps.

`make signoff` rebuilds both levels and both ECO tops to GDS, runs the
whole sign-off of the partition and the partition's DRC with its SRAMs read
in (`make check-drc-line`, doc/reports.rst), the sign-off of the 1.2 top and
of both ECO tops, then
`make reports` on the 1.2 top and `make reports-eco` and `reports-eco2`
with the ECO tops' floorplan, reset, scan and equivalence checks (flat
timing, clock trees, Gray buses, utilization and channels;
doc/reports.rst). Each stage counts its sources by content, so a fresh
checkout beside a kept build folder redoes only what changed. The ECOs:
`make eco-sources` and `eco2-sources` (patched copies), `eco-synth`,
`eco-route`, `eco-finish`, `eco-final`, `eco-sim RUN=name`, and the same
with `eco2`. Other targets:
`make handoff` and `make pins` (hand-off views and pin tables of the
release), `make area-eco2` (area by unit of the release), `make area`, `make
gray-signoff`, `make lane-offset`, `make power`, `make report-cuts`, `make
estimate-cuts`, the stages of each level, and `make sim
BENCH=drx_line_tb`. Outputs go to `build/`.

The project needs the installed sign-off command `signoff`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`),
Verilator, Yosys and KLayout, and the team's synthesis, place-and-route,
simulation and equivalence tools, whose versions, options and the steps they
run are given in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | RTL: `common` wrappers and tables, `line` partition, `top` |
| model/ | reference model, its table generator and experiments |
| tb/, tests/ | testbenches, unit tests, own checks and their cases |
| constraints/ | SDC by level and mode |
| flow/ | flow settings, hook scripts and report targets |
| scripts/ | own checks, reports and hand-off scripts |
| signoff/ | sign-off configurations, limits and open items |
| eco/ | the RTL and bench patches of releases 1.3 and 1.4, and the patched copies' design descriptions |
| doc/ | specification, interface, review, constraints, verification, integration, pins, release, reports |
| runs/ | run table, records and sign-off excerpts |
| tools/ | the team tools' make include, synthesis script and notes |
