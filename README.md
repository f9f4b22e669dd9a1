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

Release 1.3 adds two read-only high-water registers to the top's register
decoder, `SYMBOL_CYCLES_MAX` and `STALL_CYCLES_MAX` (doc/interface.rst). It
is made as an ECO on the routed top of release 1.2: the partition, the
strip, the clock trees and the pins of 1.2 stay, and the released top level
is the ECO top, signed off by the configuration `signoff/drx_top_eco.toml`.

![Routed top level of release 1.3: ten SRAMs in two rows in the strip, four partitions below](doc/images/drx_top_routed_placement.png)

**Release 1.3** is commit 76df1c8 (doc/release.rst). The line
partition is signed off (SIGNOFF PASS). The ECO top passes every sign-off
check but its die goal (7.899 mm2 against 7.0 mm2), which stays open: the
ECO keeps the outline of 1.2, whose strip is bound by east-west routing.
The open items are listed below and, with their figures, in
`signoff/pending`. Release 1.2 (the top without the ECO) is commit 40d9ce8,
release 1.1 commit 81fa5f7 and release 1.0 commit 9cc1595.

RTL freeze: the RTL of commit 0864850 is frozen and stays in `rtl/`. The
RTL and bench changes of release 1.3 are patches in `eco/` that the build
applies to a copy under `build/`.

## Targets and results

Figures come from a clean checkout of commit 933b346, with the locked files
of the specification beside it, built and signed off with `make signoff
THREADS=7` (runs AL13 and BT15 of `runs/flow.csv`). The ECO top of that
build missed setup at sign-off by 0.050 ns (E10), so it was rebuilt in the
same tree with the repair of commit 76df1c8 (`make eco-final`, run E11) and
signed off with `signoff run --record`. Figures are timed by the sign-off
command (excerpts in runs/signoff_drx_line.txt and
runs/signoff_drx_top_eco.txt) or by the own reports and checks of `make
signoff` on the same databases. The ECO's rounds are in
runs/eco_high_water.rst.

| Target | Limit | Measured (1.3) | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks pass, the lock and record among them), also with `--release` | `make signoff`, `signoff run --release`, AL13, runs/signoff_drx_line.txt |
| Partition timing, slow / fast | 8 ns, hold 0 | setup +0.271 ns, hold +0.062 ns, worst over modes and corners | same |
| Partition die | at most 1.102 mm2 | 1,000.8 x 1,099.98 um = 1.101 mm2 (met) | AL13 |
| ECO top sign-off | SIGNOFF PASS | every check passes but the die goal (open), the `[frozen]` check, equivalence with the patched copy's synthesis and the patched bench among them | `signoff run --record`, E11, runs/signoff_drx_top_eco.txt |
| ECO top timing, slow / fast | 8 ns, hold 0 | setup +0.151 ns, hold +0.141 ns, worst over modes and corners (1.2: +0.195 and +0.141 ns) | same |
| ECO frozen figures | 0 cells moved, at most 1,000 added and 6,000 nets rerouted | 0 moved, 857 added, 326 removed (listed), 41 resized in place, 5,495 nets rerouted | same |
| Top die | at most 7.0 mm2 | 4,094.48 x 1,929.14 um = 7.899 mm2 (open), unchanged from 1.2 | E11 |
| Flat timing across both levels | 8 ns, hold 0 | met in func and shift at both corners: setup +0.055 ns (func slow, `vec_ready` to the vectoring port; 1.2: +0.058 ns), hold +0.106 ns (fast, a partition's symbol-buffer SRAM input; 1.2: +0.105 ns at `scan_out[44]`); pass-through outputs' hold +0.356 ns (fast, `pt_out[62]`) | `make reports-eco`, E11 |
| Core clock insertion and skew, flat | 5.1 ns, 0.8 ns | slow 2.604 ns and 0.610 ns; fast 1.298 ns and 0.408 ns, 32 new sinks among 16,712 (1.2: 2.576 and 0.591 ns slow) | `make reports-eco`, E11 |
| Lane trees | 4.6 ns, 0.5 ns | 0.515 ns and 0.031 ns slow | same |
| Gray pointer buses | 6 ns, spread 1.0 ns | worst bit 0.406 ns, spread 0.034 ns (slow, router's extraction), all four partitions | same |
| Utilization | 62% partition, 60% top strip | partition 61.7% routed (met); top 52.1% routed (open; 51.8% in 1.2) and 48.9% at placement (open) | `make report-utilization`, `make check-floorplan`, E11 |
| Top standard cells, routed | | 978,758 um2, 52.9% of the rows (1.2: 904,796 um2 at placement) | `make area-eco`, E11, runs/area.rst |
| Router DRC, both levels | 0 | 0; sign-off DRC and LVS pass at both levels | AL13, E11 |
| Slew, capacitance and fanout limits | the kit's | met at both levels, every mode and corner | sign-off electrical check |
| Static IR drop | 1.5% a level | partition 0.034%, top 0.132%, the top fed at the chip's 200 power bumps | sign-off IR check |
| Equivalence | proved | routed ECO top against the patched copy's synthesis (sign-off equiv), and the patched copy's synthesized and routed netlists against the patched RTL (`make check-equiv-eco`, `check-equiv-final-eco`), with `scan_en` = 0 | E11 |
| Power, sign-off's workload | | partition 24.8 mW, top 158.1 mW | sign-off power check |
| Power, workload activity on sign-off's extraction | | typical: partition 19.7 mW, top 135.4 mW; slow: 16.1 and 111.6 mW | `make power`, E11, runs/power.rst |
| Symbol throughput | 31,250 cycles | `symbol_cycles` 16,494 | top bench, workload run |
| Coverage, lines and branches | 90% | partition 100% and 100%, patched top bench 99.40% and 97.90% | sign-off coverage check |
| Mutants | 85% of all, 70% in control logic | partition 30 of 30 and 19 of 20, patched top 28 of 30 and 19 of 20; 120 of 128 own mutants of the new logic | sign-off mutants check; doc/verification.rst |

## What is closed and open

Closed: the specification (doc/plan.rst) with revisions 2 to 5, interface
(doc/interface.rst) with the high-water registers, review table
(doc/design_review.rst) with the revision-5 findings, bit-exact reference
model, full-size RTL of both levels, constraints by mode, the partition at
its outline and utilization, signed off, the ECO top's timing, slew,
capacitance and fanout limits at sign-off, its `[frozen]` check against
the routed 1.2 top (no start cell moved) and its equivalence with the
patched RTL, flat timing across both levels, the floorplan and scan check,
the four-state reset check, the scan shift simulation through every chain
(the 32 new flops in chain 45), the hand-off views (`make handoff`), the
pin orders (doc/pins.rst), the Gray-bus report, the lane-offset
simulation, the power record (runs/power.rst) and the integration notes
(doc/integration.rst). The ECO's rounds are in runs/eco_high_water.rst,
the arrangements of the strip in runs/top_arrangement.rst, and earlier
closure in the other records of runs/.

Open (each listed with its figure in `signoff/pending`):

- Top die 7.899 mm2 against 7.0 mm2, on the ECO top and on the 1.2 top.
  The partitions (4 x 1.101 mm2) and the top's macros (1.292 mm2) alone
  take 5.695 mm2, so 7.0 mm2 leaves 1.305 mm2 for about 0.97 mm2 of routed
  top cells, halos and channels. At the 60% target the top's routed cells
  alone need about 1.6 mm2 of rows, so the die cannot reach 7.0 mm2 at the
  targets. The strip's height is bound by east-west routing
  (runs/top_arrangement.rst).
- Top utilization 48.9% at placement and 52.1% routed against 60% within
  5 points (the floorplan check and the utilization report list it).
- `signoff run --release`: the partition gives SIGNOFF PASS, the ECO top
  SIGNOFF FAIL on its die goal alone, since the release bars leave nothing
  open (doc/release.rst).
- Thin margin: the flat setup margin is +0.055 ns, at the input budget of
  `vec_ready`, which the flat view counts from a later clock arrival than
  the top's own view. The ECO took 0.003 ns of it, by the router's moves of
  untouched wires.

## Building and testing

The test command is `make check` (what continuous integration runs through
`.ci/run`). It runs the sign-off command's lock, design, bench, coverage and
mutants checks of both levels and of the ECO's patched copy, beside the flow
of both levels and the ECO at full size through detailed routing and final
views, the routed-layout check of the top and of the ECO top with its bad
cases, the ECO derivation on bad inputs, the area table with its bad cases,
the floorplan check with its bad-layout cases, the crossing registers'
placement step on bad patterns, the partition's scan enable tree hook and
SRAM clock hook on bad inputs, the top's tie sharing hook and repair census
on bad inputs, the demand estimate across the strip's cuts on bad inputs,
early sign-off of both levels, the reset, scan shift and equivalence checks
of the 1.2 top and of the ECO top (its equivalence against the patched RTL,
never the frozen one), and the unit testbenches with their fault case. It
ends with a count of passed and failed steps.

`make signoff` rebuilds both levels and the ECO top to GDS, runs the whole
sign-off of the partition, of the 1.2 top and of the ECO top, then `make
reports` on the 1.2 top and `make reports-eco` with the ECO top's floorplan,
reset, scan and equivalence checks (flat timing, clock trees, Gray buses,
utilization and channels; doc/reports.rst). Each stage counts its sources
by content, so a fresh checkout beside a kept build folder redoes only what
changed. The ECO: `make eco-sources` (patched copy), `eco-synth`,
`eco-route`, `eco-finish`, `eco-final`, `eco-sim RUN=name`. Other targets:
`make handoff` and `make pins` (hand-off views and pin tables of release
1.3), `make area-eco` (area by unit of release 1.3), `make area`, `make gray-signoff`, `make lane-offset`, `make power`,
`make report-cuts`, `make estimate-cuts`, the stages of each level, and
`make sim BENCH=drx_line_tb`. Outputs go to `build/`.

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
| eco/ | the RTL and bench patches of release 1.3, and the patched copy's design description |
| doc/ | specification, interface, review, constraints, verification, integration, pins, release, reports |
| runs/ | run table, records and sign-off excerpts |
| tools/ | the team tools' make include, synthesis script and notes |
