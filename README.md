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

Release 1.4 repairs two faults of the top. A register access whose
acknowledge was crossing to the reg side when a core reset began was
acknowledged and lost; the core reset now clears the acknowledge
synchronizer at once, so the access is performed after the reset. A valid
symbol 0 after a core reset was never transformed; the scheduler now takes
the first valid symbol after a reset as new. Release 1.3 added two read-only
high-water registers, `SYMBOL_CYCLES_MAX` and `STALL_CYCLES_MAX`
(doc/interface.rst). Both releases are ECOs on the routed top: 1.3 on the
top of release 1.2, and 1.4 on that of 1.3. The partition, the strip, the
clock trees and the pins of 1.2 stay, and the released top level is the ECO
top of 1.4, signed off by the configuration `signoff/drx_top_eco2.toml`.

![Routed top level of release 1.4: ten SRAMs in two rows in the strip, four partitions below](doc/images/drx_top_routed_placement.png)

**Release 1.4** is commit 4b3597f (doc/release.rst). The line partition
is signed off (SIGNOFF PASS). The 1.4 top passes every sign-off check but
its die goal (7.899 mm2 against 7.0 mm2), which stays open: the ECOs keep
the outline of 1.2, whose strip is bound by east-west routing. A sign-off
DRC run that read inside the partitions found a spacing fault of the
partition's layout since release 1.0, which no sign-off run of either level
judges (its two upper SRAMs abut). The open items are listed below and, with
their figures, in `signoff/pending`.
Release 1.3 is commit 76df1c8, release 1.2 (the top without ECOs) commit
40d9ce8, release 1.1 commit 81fa5f7 and release 1.0 commit 9cc1595.

RTL freeze: the RTL of commit 0864850 is frozen and stays in `rtl/`. The
RTL and bench changes of releases 1.3 and 1.4 are patches in `eco/` that
the build applies to copies under `build/`.

## Targets and results

Figures come from one build folder: the partition, the 1.2 top and the 1.3
top rebuilt from a clean checkout of commit ab562a7 with `make eco-final
THREADS=7` (the rebuilt 1.3 DEF equals the released one byte for byte),
then the 1.4 ECO top built in it with `make eco2-final THREADS=8` at commit
36a033f (run F2 of `runs/flow.csv`). The partition was signed off again in that tree (AL13
figures), and the 1.4 top with `signoff run --record`. Figures are timed by
the sign-off command (excerpts in runs/signoff_drx_line.txt and
runs/signoff_drx_top_eco2.txt) or by the own reports and checks of `make
signoff` on the same databases. The ECO's rounds are in
runs/eco_reset_symbol.rst, those of 1.3 in runs/eco_high_water.rst.

| Target | Limit | Measured (1.4) | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, the lock and record among the checks | `signoff run`, AL13, runs/signoff_drx_line.txt |
| Partition timing, slow / fast | 8 ns, hold 0 | setup +0.271 ns, hold +0.062 ns, worst over modes and corners | same |
| Partition die | at most 1.102 mm2 | 1,000.8 x 1,099.98 um = 1.101 mm2 (met) | AL13 |
| 1.4 top sign-off | SIGNOFF PASS | every check passes but the die goal (open), the `[frozen]` check, the new reset crossing, equivalence with the patched copy's synthesis and the patched bench among them | `signoff run --record`, then `signoff run` (SIGNOFF OPEN, 31 checks pass), F2, runs/signoff_drx_top_eco2.txt |
| 1.4 top timing, slow / fast | 8 ns, hold 0 | setup +0.151 ns, hold +0.141 ns, worst over modes and corners (1.3: +0.151 and +0.141 ns) | same |
| 1.4 frozen figures | 0 cells moved, at most 300 added and 4,000 nets rerouted | 0 moved, 174 added, 110 removed (listed), 1 resized in place, 1,363 nets rerouted | same |
| Top die | at most 7.0 mm2 | 4,094.48 x 1,929.14 um = 7.899 mm2 (open), unchanged from 1.2 | F2 |
| Flat timing across both levels | 8 ns, hold 0 | met in func and shift at both corners: setup +0.050 ns (func slow, `vec_ready` to the vectoring port; 1.3: +0.055 ns), hold +0.106 ns (fast, a partition's symbol-buffer SRAM input); pass-through outputs' hold +0.356 ns (fast, `pt_out[62]`) | `make reports-eco2`, F2 |
| Core clock insertion and skew, flat | 5.1 ns, 0.8 ns | slow 2.603 ns and 0.609 ns; fast 1.299 ns and 0.409 ns, 16,716 registers (1.3: 2.604 and 0.610 ns slow) | `make reports-eco2`, F2 |
| Lane trees | 4.6 ns, 0.5 ns | 0.516 ns and 0.031 ns slow | same |
| Gray pointer buses | 6 ns, spread 1.0 ns | worst bit 0.406 ns, spread 0.034 ns (slow, router's extraction), all four partitions | same |
| Utilization | 62% partition, 60% top strip | partition 61.7% routed (met); top 52.2% routed (open; 52.1% in 1.3) and 48.9% at placement (open) | `make reports-eco2`, `make check-floorplan`, F2 |
| Top standard cells, routed | | 979,475 um2, 53.0% of the rows (1.3: 978,758 um2, 52.9%) | `make area-eco2`, F2, runs/area.rst |
| Router DRC, both levels | 0 | 0 at both levels | AL13, F2 |
| Sign-off DRC | 0 | 0 at both levels, the partition a black box to the top's deck once signed off; a run before the partition's sign-off read inside it: 17,440 markers, all inside its SRAMs (open, see below) | sign-off drc check, F1 |
| Slew, capacitance and fanout limits | the kit's | met at both levels, every mode and corner | sign-off electrical check |
| Static IR drop | 1.5% a level | partition 0.034%, top 0.132%, the top fed at the chip's 200 power bumps | sign-off IR check |
| Equivalence | proved | routed 1.4 top against the patched copy's synthesis (sign-off equiv), and the patched copy's synthesized and routed netlists against the patched RTL (`make check-equiv-eco2`, `check-equiv-final-eco2`), with `scan_en` = 0 | F2 |
| Power, sign-off's workload | | partition 24.8 mW, top 158.1 mW | sign-off power check |
| Symbol throughput | 31,250 cycles | `symbol_cycles` 16,494 | top bench, workload run |
| Coverage, lines and branches | 90% | partition 100% and 100%, patched top bench 99.41% and 98.12% | sign-off coverage check |
| Mutants | 85% of all, 70% in control logic | partition 30 of 30 and 19 of 20, patched top 28 of 30 and 19 of 20, the survivors those listed since 1.1 | sign-off mutants check; doc/verification.rst |

## What is closed and open

Closed: the specification (doc/plan.rst) with revisions 2 to 5, interface
(doc/interface.rst) with the high-water registers and the repaired register
port, review table (doc/design_review.rst) with the revision-5 findings,
bit-exact reference model, full-size RTL of both levels, constraints by
mode, the partition at its outline and utilization, signed off, the 1.4
top's timing, slew, capacitance and fanout limits at sign-off, its
`[frozen]` check against the routed 1.3 top (no start cell moved) and its
equivalence with the patched RTL, the new reset crossing at sign-off, flat
timing across both levels, the floorplan and scan check, the four-state
reset check, the scan shift simulation through every chain (the 4 new flops
in chain 36), the hand-off views (`make handoff`), the pin orders
(doc/pins.rst), the Gray-bus report, the lane-offset simulation, the power
record (runs/power.rst) and the integration notes (doc/integration.rst).
The ECOs' rounds are in runs/eco_reset_symbol.rst and
runs/eco_high_water.rst, the arrangements of the strip in
runs/top_arrangement.rst, and earlier closure in the other records of
runs/.

Open (each listed with its figure in `signoff/pending`, but the first, which
no sign-off run judges):

- The two upper SRAMs of each partition abut. The kit's Metal2 stands
  0.025 um inside each SRAM's edge, so 0.05 um apart across the abutment
  against the 0.21 um of rule M2.b. The partition's own DRC takes its SRAM
  as a black box, and the top's takes the signed-off partition as one, so
  no sign-off run judges it, and it has no row in `signoff/pending`. A top
  run made before the partition's own run in the same tree read inside the
  partitions and found 5,152 M2.b markers there, all on that abutment, and
  12,288 of `metal1_pin_Offgrid` inside the kit's SRAM (`make
  check-drc-markers-eco2 DRC_RUN=...` sorts such a run's markers by macro;
  runs/eco_reset_symbol.rst). The repair is a gap of at least 0.21 um
  between those SRAMs, a change of the partition that this release does not
  make.
- Top die 7.899 mm2 against 7.0 mm2, on every top. The partitions
  (4 x 1.101 mm2) and the top's macros (1.292 mm2) alone take 5.695 mm2,
  so 7.0 mm2 leaves 1.305 mm2 for about 0.97 mm2 of routed top cells,
  halos and channels. At the 60% target the top's routed cells alone need
  about 1.6 mm2 of rows, so the die cannot reach 7.0 mm2 at the targets.
  The strip's height is bound by east-west routing
  (runs/top_arrangement.rst).
- Top utilization 48.9% at placement and 52.2% routed against 60% within
  5 points (the floorplan check and the utilization report list it).
- `signoff run --release`: the partition gives SIGNOFF PASS (30 checks
  pass, in the 1.4 tree), the 1.4 top SIGNOFF FAIL on its die goal alone
  (31 checks pass), since the release bars leave nothing open
  (doc/release.rst).
- Not run for 1.4: `make power` (workload power), `make
  check-floorplan-eco2` (the outline, pins and placement are held by the
  `[frozen]` check), and one `make signoff` from a clean checkout of the
  release commit.
- Thin margin: the flat setup margin is +0.050 ns, at the input budget of
  `vec_ready`, which the flat view counts from a later clock arrival than
  the top's own view. The two ECOs took 0.008 ns of it, by the router's
  moves of untouched wires.

## Building and testing

The test command is `make check` (what continuous integration runs through
`.ci/run`). It runs the sign-off command's lock, design, bench, coverage and
mutants checks of both levels and of the two ECOs' patched copies, beside
the flow of both levels and both ECOs at full size through detailed routing
and final views, the routed-layout check of the top and of both ECO tops
with its bad cases, the ECO derivation on bad inputs, the DRC marker sorting
on bad inputs, the area table with its bad cases, the floorplan check with
its bad-layout cases, the crossing registers' placement step on bad
patterns, the partition's scan enable tree hook and SRAM clock hook on bad
inputs, the top's tie sharing hook and repair census on bad inputs, the
demand estimate across the strip's cuts on bad inputs, early sign-off of
both levels, the reset, scan shift and equivalence checks of the 1.2 top
and of both ECO tops (their equivalence against the patched RTL, never the
frozen one), and the unit testbenches with their fault case. It ends with a
count of passed and failed steps.

`make signoff` rebuilds both levels and both ECO tops to GDS, runs the
whole sign-off of the partition, of the 1.2 top and of both ECO tops, then
`make reports` on the 1.2 top and `make reports-eco` and `reports-eco2`
with the ECO tops' floorplan, reset, scan and equivalence checks (flat
timing, clock trees, Gray buses, utilization and channels;
doc/reports.rst). Each stage counts its sources by content, so a fresh
checkout beside a kept build folder redoes only what changed. The ECOs:
`make eco-sources` and `eco2-sources` (patched copies), `eco-synth`,
`eco-route`, `eco-finish`, `eco-final`, `eco-sim RUN=name`, and the same
with `eco2`. `make check-drc-markers-eco2 DRC_RUN=folder` sorts the DRC
markers of a sign-off run of the 1.4 top by the kit's macros. Other targets:
`make handoff` and `make pins` (hand-off views and pin tables of release
1.4), `make area-eco2` (area by unit of release 1.4), `make area`, `make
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
