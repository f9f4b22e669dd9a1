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

![Routed top level: ten SRAMs in two rows in the strip, four partitions below](doc/images/drx_top_routed_placement.png)

**Release 1.0** is commit 9cc1595 (doc/release.rst). Both levels are
routed to GDS. The line partition is signed off (SIGNOFF PASS). The top
passes every sign-off check but its die goal (7.914 mm2 against 7.0 mm2),
which stays open after three attempts. The open items are listed below and,
with their figures, in `signoff/pending`.

RTL freeze: the RTL of commit 5b096ad is frozen. It holds revision 2 of
the design specification: the tone stage's products on the butterfly's
multipliers, the slip rotation in a pass between symbols and a register after
the FFT banks' tone read data.

## Targets and results

Figures come from a clean checkout of commit 9cc1595 built and signed off
with `make signoff THREADS=7` (runs AL6 and BT8 of `runs/flow.csv`), timed by
the sign-off command (excerpts in runs/signoff_drx_line.txt and
runs/signoff_drx_top.txt) or by the own reports of `make reports` on the same
databases.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks pass), also with `--release` | `make signoff`, `signoff run --release`, AL6, runs/signoff_drx_line.txt |
| Partition timing, slow / fast | 8 ns, hold 0 | setup +0.217 ns, hold +0.055 ns | same |
| Partition timing view | minimum period within 8 ns | 7.770 ns | AL6, the top's sign-off at `u_line0/core_clk` |
| Partition die | at most 1.102 mm2 | 1,000.8 x 1,099.98 um = 1.101 mm2 (met) | AL6 |
| Top sign-off | SIGNOFF PASS | every check passes but the die goal (open); `--release` FAIL on that goal alone | `make signoff`, `signoff run --release`, BT8, runs/signoff_drx_top.txt |
| Top timing, slow / fast | 8 ns, hold 0 | setup +0.074 ns, hold +0.138 ns, worst over modes and corners | same |
| Top die | at most 7.0 mm2 | 4,094.48 x 1,932.92 um = 7.914 mm2 (open) | BT8 |
| Flat timing across both levels | 8 ns, hold 0 | met in func and shift at both corners: setup +0.016 ns (func slow, `scan_out[46]`), hold +0.132 ns (fast) | `make timing-flat`, BT8 |
| Core clock insertion and skew, flat | 5.1 ns, 0.8 ns | slow 3.042 ns and 0.740 ns; fast 1.636 ns and 0.637 ns | `make report-clocks`, BT8 |
| Gray pointer buses | 6 ns, spread 1.0 ns | worst bit 1.017 ns, spread 0.601 ns (slow, sign-off's extraction), all four partitions | `make gray-signoff`, BT8, runs/gray_bus.rst |
| Utilization | 62% partition, 60% top strip | 62.8% (open) and 53.1% routed | `make report-utilization`, AL6, BT8 |
| Top standard cells at placement | | 930,375 um2 (1,035,819 before revision 2) | `make area`, BT8, runs/area.rst, runs/area_baseline.rst |
| Router DRC, both levels | 0 | 0; sign-off DRC and LVS pass at both levels | AL6, BT8 |
| Slew and capacitance limits | the kit's | met at both levels, every mode and corner | sign-off electrical check, AL6, BT8 |
| Static IR drop | 1.5% a level | passes at both levels, the top fed at the chip's 200 power bumps | sign-off runs above |
| Equivalence of the routed netlists | proved | both levels | sign-off equiv and rtl checks |
| Power, sign-off's workload | | partition 25.7 mW, top 162.8 mW | sign-off power check, AL6, BT8 |
| Power, workload activity on sign-off's extraction | | typical: partition 20.6 mW, top 139.7 mW; slow: 16.9 and 115.1 mW | `make power`, BT8, runs/power.rst |
| Symbol throughput | 31,250 cycles | `symbol_cycles` 16,494 | top bench, workload run |
| Lane-offset simulation, < 50,000 cycles | no over/underflow, bit-exact | passes, 48,690 and 48,656 cycles | `make lane-offset` (doc/verification.rst) |
| Coverage, lines and branches | 90% | partition 100% and 100%, top 99.40% and 97.86% | sign-off coverage check, AL6, BT8 |
| Mutants | 85% of all, 70% in control logic | partition 30 of 30 and 19 of 20, top 28 of 30 and 19 of 20 | sign-off mutants check, AL6, BT8; survivors in doc/verification.rst |

## What is closed and open

Closed: the specification (doc/plan.rst) with revision 2, interface
(doc/interface.rst), review table with the revision-2 findings
(doc/design_review.rst), bit-exact reference model, full-size RTL of both
levels (frozen again at revision 2), constraints by mode, the partition at
its 62% outline and signed off, the top's timing, slew and capacitance limits
at sign-off, flat timing across both levels, the flat core skew (the
partitions' clocks aligned with the strip's in the routed ECO,
runs/clock_trunk.rst), the floorplan and scan check, the four-state reset
check, the scan shift simulation, equivalence of the synthesized and routed
netlists with the RTL, the hand-off views (`make handoff`), the pin orders
(doc/pins.rst), the Gray-bus report on sign-off's extraction
(runs/gray_bus.rst), the lane-offset simulation (`make lane-offset`), the
power record (runs/power.rst) and the integration notes
(doc/integration.rst). How timing was closed is in runs/top_closure.rst and
runs/closure_r2.rst, and the three attempts at the die in
runs/attempt_a.rst, runs/attempt_b.rst and runs/attempt_c.rst, with the area
tables by unit in runs/area*.rst.

Open (each listed with its figure in `signoff/pending`):

- Top die 7.914 mm2 against 7.0 mm2 after three attempts (runs/attempt_a.rst,
  runs/attempt_b.rst, runs/attempt_c.rst): the strip's height is bound by routing.
- Partition utilization 62.8% against 62% at the outline of L22's cells at 62%.
- Top utilization at placement 50.2% against 60% (the floorplan check lists it).
- Attempt C (551 registers fewer) is recorded, not combined with attempt B.
- `signoff run --release`: the partition gives SIGNOFF PASS, the top SIGNOFF
  FAIL on its die goal alone, since the release bars leave nothing open
  (doc/release.rst).

## Building and testing

The test command is `make check` (what continuous integration runs through
`.ci/run`). It runs the sign-off command's lock, design, bench, coverage and
mutants checks of both levels, beside the flow of both levels at full size
through detailed routing and final views, the routed-layout check with its bad
cases, the area table with its bad cases, the floorplan check with its
bad-layout cases, early sign-off of both levels, and the reset, scan shift and
equivalence checks (synthesized and routed netlists). It ends with a count of
passed and failed steps.

`make signoff` rebuilds both levels to GDS and runs the whole sign-off of the
partition and then of the top, then `make reports` (flat timing, clock trees,
Gray buses, utilization and channels; doc/reports.rst). Each stage counts
its sources by content, so a fresh checkout beside a kept build folder redoes
only what changed. Other targets: `make handoff` and `make pins` (hand-off
views and pin tables), `make area` (area by unit), `make gray-signoff`,
`make lane-offset`, `make power`, `make synth-line synth-top place-line
place-top grt-line grt-top route-line route-top final-line final-top
abstract-line images images-routed`, and `make sim BENCH=drx_line_tb`.
Outputs go to `build/`.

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
| doc/ | specification, interface, review, constraints, verification, integration, pins, release, reports |
| runs/ | run table, records and sign-off excerpts |
| tools/ | the team tools' make include, synthesis script and notes |
