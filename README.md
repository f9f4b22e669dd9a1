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

**Release 1.0** is commit 651d8e5 (doc/release.rst). Both levels are
routed to GDS. The line partition is not signed off: every sign-off check passes but its electrical limits (7 pins). The top is not signed off: it misses setup by 0.033 ns on one end, its electrical limits on 5 pins and its die goal.
The open items are listed below and, with their figures, in `signoff/pending`.

RTL freeze: the RTL of commit 5b096ad is frozen. It holds revision 2 of
the design specification: the tone stage's products on the butterfly's
multipliers, the slip rotation in a pass between symbols and a register after
the FFT banks' tone read data.

## Targets and results

Figures come from a clean checkout of commit 651d8e5 built and signed off
with `make signoff` (runs AL5 and BT7 of `runs/flow.csv`), timed by the
sign-off command (excerpts in runs/signoff_drx_line.txt and
runs/signoff_drx_top.txt) or by the own reports of `make reports` on the same
databases.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | FAIL on electrical limits only (27 checks pass; 7 pins) | `signoff run signoff/drx_line.toml --record`, AL5, runs/signoff_drx_line.txt |
| Partition timing, slow / fast | 8 ns, hold 0 | setup +0.211 ns, hold +0.050 ns | same |
| Partition timing view | minimum period within 8 ns | 7.760 ns | AL5, `make abstract-line` |
| Partition die | at most 1.102 mm2 | 1,000.8 x 1,099.98 um = 1.101 mm2 (met) | AL5 |
| Top sign-off | SIGNOFF PASS | FAIL: setup -0.033 ns on 1 end, 5 electrical pins, levels; die goal open; 25 checks pass | `signoff run signoff/drx_top.toml --record`, BT7, runs/signoff_drx_top.txt |
| Top hold | 0 | +0.072 ns worst over modes and corners | same |
| Top die | at most 7.0 mm2 | 4,094.48 x 1,932.92 um = 7.914 mm2 (open) | BT7 |
| Flat timing across both levels | 8 ns | func slow -0.030 ns, fast hold -0.013 ns (open), shift slow met | `make timing-flat`, BT7 |
| Core clock insertion and skew, flat | 5.1 ns, 0.8 ns | slow 2.870 ns and 1.183 ns (open); fast 1.453 ns and 0.681 ns | `make report-clocks`, BT7 |
| Gray pointer buses | 6 ns, spread 1.0 ns | worst bit 1.021 ns, spread 0.600 ns (slow), all four partitions | `make report-gray`, BT7 |
| Utilization | 62% partition, 60% top strip | 62.7% (open) and 54.6% routed | `make report-utilization`, AL5, BT7 |
| Top standard cells at placement | | 937,049 um2 (1,035,819 before revision 2) | runs/area.rst, runs/area_baseline.rst |
| Router DRC, both levels | 0 | 0; sign-off DRC and LVS pass at both levels | AL5, BT7 |
| Static IR drop | 1.5% a level | passes at both levels, the top fed at the chip's 200 power bumps | sign-off runs above |
| Equivalence of the routed netlists | proved | both levels | sign-off equiv and rtl checks |
| Power, sign-off's workload | | partition 25.8 mW, top 162.1 mW | runs/signoff.csv |
| Symbol throughput | 31,250 cycles | `symbol_cycles` 16,494 | top bench, workload run |
| Lane-offset simulation, < 50,000 cycles | no over/underflow, bit-exact | passes, 48,690 and 48,656 cycles | `make lane-offset` (doc/verification.rst) |
| Coverage, lines and branches | 90% | top 99.40% and 97.86% | sign-off coverage check |
| Mutants | 85% of all, 70% in control logic | top 28 of 30 and 19 of 20 | sign-off mutants check; survivors in doc/verification.rst |

## What is closed and open

Closed: the specification (doc/plan.rst) with revision 2, interface
(doc/interface.rst), review table with the revision-2 findings
(doc/design_review.rst), bit-exact reference model, full-size RTL of both
levels (frozen again at revision 2), constraints by mode, the partition at
its 62% outline and signed off, the top's timing and electrical limits at
sign-off, the floorplan and scan check, the four-state reset check, the scan
shift simulation, equivalence of the synthesized and routed netlists with the
RTL, the hand-off views (`make handoff`), the pin orders (doc/pins.rst), the
Gray-bus report on sign-off's extraction (runs/gray_bus.rst), the lane-offset
simulation (`make lane-offset`), the power record (runs/power.rst) and the
integration notes (doc/integration.rst). How timing was closed is in
runs/top_closure.rst and runs/closure_r2.rst, and the three attempts at the
die in runs/attempt_a.rst, runs/attempt_b.rst and runs/attempt_c.rst, with
the area tables by unit in runs/area*.rst.

Open (each listed with its figure in `signoff/pending`):

- Top die 7.914 mm2 against 7.0 mm2 after three attempts (runs/attempt_a.rst,
  runs/attempt_b.rst, runs/attempt_c.rst): the strip's height is bound by routing.
- Electrical limits at sign-off: partition 4 slews up to 3.91 ns and 3 capacitances
  up to 559 fF, top 4 slews up to 3.29 ns and 1 capacitance of 732 fF, on rebuffers
  that the routed ECO's timing repair adds after its own limit repair.
- Top setup at sign-off -0.033 ns on one end (scan_in[6] into u_line0 in functional
  mode), and -0.030 ns in the flow's final views and the flat timing report; flat
  hold -0.013 ns at the fast corner. The run before it (BT5, without the
  partition's routed ECO) met setup by +0.149 ns and hold by +0.112 ns.
- Flat core skew 1.183 ns against 0.8 ns at the slow corner (stock tree); the
  designed trunk met 0.678 ns but left setup 0.28 ns short (runs/clock_trunk.rst).
- Partition utilization 62.7% against 62% at the outline of L22's cells at 62%.
- Top utilization at placement 50.5% against 60% (the floorplan check lists it).
- Attempt C (551 registers fewer) is recorded, not combined with attempt B.
- `signoff run --release` was not run, and `make signoff` stopped after the
  partition's sign-off failed; the top's whole sign-off was run on its own.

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
