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

![Routed top level of release 1.2: ten SRAMs in two rows in the strip, four partitions below](doc/images/drx_top_routed_placement.png)

**Release 1.2** is commit 40d9ce8 (doc/release.rst). Both levels are
routed to GDS. The line partition is signed off (SIGNOFF PASS). The top
passes every sign-off check but its die goal (7.899 mm2 against 7.0 mm2),
which stays open: the strip is bound by east-west routing, and its global
route must end with no gcell edge short over both the 1.1 partition and
the release partition, which needed four rows more than release 1.1. The
open items are listed below and, with their figures, in `signoff/pending`.
Release 1.1 is commit 81fa5f7 and release 1.0 commit 9cc1595.

RTL freeze: the RTL of commit 0864850 is frozen. It holds revision 2 of
the design specification and revision 3's register removals at unchanged
function. Revision 4 changed the layout and the flow, not the RTL.

## Targets and results

Figures come from a clean checkout of commit 40d9ce8, with the locked
files of the specification beside it, built and signed off with `make
signoff THREADS=7` (runs AL12 and BT14 of `runs/flow.csv`, the same figures
as AL11 and BT13, on which the sign-off record was written), timed by the
sign-off command (excerpts in runs/signoff_drx_line.txt and
runs/signoff_drx_top.txt) or by the own reports of `make reports` on the
same databases.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks pass, the lock and record among them), also with `--release` | `make signoff`, `signoff run --release`, AL12, runs/signoff_drx_line.txt |
| Partition timing, slow / fast | 8 ns, hold 0 | setup +0.271 ns, hold +0.062 ns, worst over modes and corners | same |
| Partition die | at most 1.102 mm2 | 1,000.8 x 1,099.98 um = 1.101 mm2 (met) | AL12 |
| Top sign-off | SIGNOFF PASS | every check passes but the die goal (open); `--release` FAIL on that goal alone | `make signoff`, `signoff run --release`, BT14, runs/signoff_drx_top.txt |
| Top timing, slow / fast | 8 ns, hold 0 | setup +0.195 ns, hold +0.141 ns, worst over modes and corners | same |
| Top die | at most 7.0 mm2 | 4,094.48 x 1,929.14 um = 7.899 mm2 (open; 7.837 mm2 in 1.1, 7.914 mm2 in 1.0) | BT14, runs/top_arrangement.rst |
| Top global route | no gcell edge short | none at the end of global route (after repair, three and two edges short, cleared by the final whole route), and none in any route over the 1.1 partition (H4C) | BT14, H4C, runs/top_arrangement.rst |
| Flat timing across both levels | 8 ns, hold 0 | met in func and shift at both corners: setup +0.058 ns (func slow, `vec_ready` to the vectoring port), hold +0.105 ns (fast, `scan_out[44]`); pass-through outputs' hold +0.351 ns (fast, `pt_out[62]`; +0.020 ns in 1.1) | `make timing-flat`, BT14 |
| Core clock insertion and skew, flat | 5.1 ns, 0.8 ns | slow 2.576 ns and 0.591 ns; fast 1.294 ns and 0.409 ns | `make report-clocks`, BT14 |
| Lane trees | 4.6 ns, 0.5 ns | 0.516 ns and 0.031 ns slow | `make report-clocks`, BT14 |
| Gray pointer buses | 6 ns, spread 1.0 ns | worst bit 0.406 ns, spread 0.034 ns (slow, router's extraction), all four partitions; 0.404 ns and 0.035 ns on sign-off's extraction | `make report-gray`, `make gray-signoff`, runs/gray_bus.rst |
| Utilization | 62% partition, 60% top strip | partition 61.7% routed (met); top 51.8% routed and 48.9% at placement (open) | `make report-utilization`, `make check-floorplan`, AL12, BT14 |
| Top standard cells at placement | | 904,796 um2 (911,758 in 1.1) | `make area`, BT14, runs/area.rst |
| Router DRC, both levels | 0 | 0; sign-off DRC and LVS pass at both levels | AL12, BT14 |
| Slew and capacitance limits | the kit's | met at both levels, every mode and corner | sign-off electrical check |
| Static IR drop | 1.5% a level | partition 0.034%, top 0.132%, the top fed at the chip's 200 power bumps | sign-off IR check |
| Equivalence, routed against synthesized netlist | proved | proved at both levels with `scan_en` = 0, scan outputs not compared | sign-off equiv check |
| Equivalence, netlist against RTL | proved | 23,365 compare points of the top, 398 of them (the FFT banks' enables and read registers) resting on 20,000 random cycles; 9,339 of the partition, 193 resting on the same; compared with `scan_en` = 0 | sign-off rtl check |
| Power, sign-off's workload | | partition 24.8 mW, top 157.7 mW | sign-off power check |
| Power, workload activity on sign-off's extraction | | typical: partition 19.7 mW, top 135.1 mW; slow: 16.1 and 111.4 mW | `make power`, BT14, runs/power.rst |
| Symbol throughput | 31,250 cycles | `symbol_cycles` 16,494 | top bench, workload run |
| Lane-offset simulation, < 50,000 cycles | no over/underflow, bit-exact | passes, 48,690 and 48,656 cycles | `make lane-offset` on the release build (doc/verification.rst) |
| Coverage, lines and branches | 90% | partition 100% and 100%, top 99.40% and 97.87% | sign-off coverage check |
| Mutants | 85% of all, 70% in control logic | partition 30 of 30 and 19 of 20, top 28 of 30 and 19 of 20 | sign-off mutants check; survivors in doc/verification.rst |

## What is closed and open

Closed: the specification (doc/plan.rst) with revisions 2 to 4, interface
(doc/interface.rst), review table (doc/design_review.rst), bit-exact
reference model, full-size RTL of both levels, constraints by mode, the
partition at its outline and utilization, signed off, the top's timing,
slew and capacitance limits at sign-off, a top global route that ends with
no gcell edge short over both the 1.1 and the release partition, flat
timing across both levels, the floorplan and scan check, the four-state
reset check, the scan shift simulation, equivalence of the synthesized and
routed netlists, the hand-off views (`make handoff`), the pin orders
(doc/pins.rst), the Gray-bus report (runs/gray_bus.rst), the lane-offset
simulation (`make lane-offset`), the power record (runs/power.rst) and the
integration notes (doc/integration.rst). The arrangements of the strip, the
demand estimate across its cuts and the candidates of release 1.2 are in
runs/top_arrangement.rst; the area plan of release 1.1 in
runs/area_plan.rst, the cell recovery in runs/area_recovery_rtl.rst,
runs/tie_sharing.rst, runs/repair_census.rst and runs/line_repair.rst, timing
closure and the centred clock alignment in runs/closure_r3.rst, and the
core clock in runs/clock_trunk.rst.

Open (each listed with its figure in `signoff/pending`):

- Top die 7.899 mm2 against 7.0 mm2. The partitions (4 x 1.101 mm2) and
  the top's macros (1.292 mm2) alone take 5.695 mm2, so 7.0 mm2 leaves
  1.305 mm2 for about 0.97 mm2 of routed top cells, halos and channels.
  The strip's height is bound by east-west routing: mirrored partitions
  and banks moved inward did not route at 1.1's height, and four rows more
  is the lowest strip that routes over both partitions
  (runs/top_arrangement.rst).
- Top utilization at placement 48.9% against 60% (the floorplan check
  lists it).
- `signoff run --release`: the partition gives SIGNOFF PASS, the top SIGNOFF
  FAIL on its die goal alone, since the release bars leave nothing open
  (doc/release.rst).
- Thin margin: the flat setup margin is +0.058 ns, at the input budget of
  `vec_ready`, which the flat view counts from a later clock arrival than
  the top's own view (+0.195 ns there).

## Building and testing

The test command is `make check` (what continuous integration runs through
`.ci/run`). It runs the sign-off command's lock, design, bench, coverage and
mutants checks of both levels, beside the flow of both levels at full size
through detailed routing and final views, the routed-layout check with its bad
cases, the area table with its bad cases, the floorplan check with its
bad-layout cases, the crossing registers' placement step on bad patterns,
the partition's scan enable tree hook (on in the release) and SRAM clock
hook (off) on bad inputs, the top's tie sharing hook and repair census on
bad inputs, the demand estimate across the strip's cuts on bad inputs,
early sign-off of both levels, the reset, scan shift and equivalence checks
(synthesized and routed netlists), and the unit testbenches of the control,
FFT and tone units with their fault case. It ends with a count of passed and
failed steps.

`make signoff` rebuilds both levels to GDS and runs the whole sign-off of the
partition and then of the top, then `make reports` (flat timing, clock trees,
Gray buses, utilization and channels; doc/reports.rst). Each stage counts
its sources by content, so a fresh checkout beside a kept build folder redoes
only what changed. Other targets: `make handoff` and `make pins` (hand-off
views and pin tables), `make area` (area by unit), `make gray-signoff`,
`make lane-offset`, `make power`, `make report-cuts` and `make
estimate-cuts` (nets across the strip's cuts, measured and estimated),
`make synth-line synth-top place-line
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
