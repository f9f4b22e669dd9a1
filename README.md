# Lobito-DRX

Lobito-DRX is a four-line VDSL2 upstream DMT receive port with sample-clock
tracking, for IHP SG13G2 at a 125 MHz core clock. Each line partition
(`drx_line`, hardened once and placed four times) resamples its AFE's samples
onto the line's timing with a cubic Farrow interpolator steered by a pilot-tone
loop, equalizes them in time, removes the cyclic extension and buffers
4,096-sample symbols in three SRAMs. The top (`drx_top`) transforms every
symbol with one shared 2,048-point FFT, equalizes, slices and adapts every
active tone, and sends tones to the decoder and decision errors to the
vectoring engine.

![Routed top level: ten SRAMs in two rows in the strip, four partitions below](doc/images/drx_top_routed_placement.png)

Both levels are routed to GDS at full size with no router DRC violation. The
line partition is signed off (SIGNOFF PASS, 29 checks). The top is **not
signed off**: its whole sign-off run passes every check of timing (setup and
hold in func and shift at every corner), electrical limits, DRC, LVS, IR drop,
equivalence, crossings, clocks, coverage and mutants, and leaves only the die
area goal open (8.02 mm2 against 7.0 mm2), as listed in `signoff/pending`.

RTL freeze: the RTL of commit 0f3af52 is frozen, and has not changed since.
Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Layout figures come from the routed databases of runs L22 (partition) and
T22 (top) of `runs/flow.csv`, built from the flow at commit a3dd7af and timed
by the sign-off command (`signoff run`, whole, excerpts in
runs/signoff_drx_line.txt and runs/signoff_drx_top.txt) or by the own reports
of `make reports` on the same databases. Bench, coverage and mutant figures
come from those sign-off runs, on the RTL of commit 0f3af52.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (timing in func and shift at slow and fast, DRC, LVS, IR, antennas, equivalence, coverage, mutants) | `signoff run signoff/drx_line.toml`, L22, runs/signoff_drx_line.txt |
| Partition timing, slow / fast | 8 ns, hold 0 | setup +0.310 ns, hold +0.064 ns | same |
| Partition timing view | minimum period within 8 ns | 7.902 ns | L22, `make abstract-line` |
| Top sign-off | SIGNOFF PASS | not signed off: every check passes but the die area goal (open) | `signoff run signoff/drx_top.toml`, T22, runs/signoff_drx_top.txt |
| Top setup, func, slow | 8 ns | +0.002 ns | same |
| Top hold | 0 | +0.126 ns worst over modes and corners | same |
| Top outputs and inputs | port budgets | met | same |
| Top electrical limits | 300 fF, 2.507 ns | met at every corner | same |
| Flat timing across both levels | 8 ns | func slow -0.234 ns (open), func fast hold -0.004 ns (open), shift slow met, shift fast hold -0.004 ns (open), by the flow's extraction | `make timing-flat`, T22 |
| Core clock insertion and skew, flat | 5.1 ns, 0.8 ns | slow 2.325 ns and 0.669 ns; fast 1.131 ns and 0.327 ns | `make report-clocks`, T22 |
| Lane trees | 4.6 ns, 0.5 ns | 0.475 ns and 0.020 ns (slow) | `make report-clocks`, T22 |
| Gray pointer buses | 6 ns, spread 1.0 ns | worst bit 0.488 ns, spread 0.096 ns (slow), all four partitions | `make report-gray`, T22 |
| Utilization | 62% partition, 60% top strip | 59.5% and 57.9% | `make report-utilization`, L22, T22 |
| Plain channels | 30 um | 20.16 um widest (between partitions) | same |
| Partition outline | about 1.15 mm2 | 1,000.8 x 1,126.6 um = 1.128 mm2 | L22 |
| Top die | at most 7.0 mm2 | 4,094.5 x 1,959.4 um = 8.02 mm2 (open) | T22 |
| Router DRC, both levels | 0 | 0 violations after detailed routing | L22, T22 |
| Static IR drop | 1.5% a level | partition 0.030%; top 0.087% (VDD) and 0.066% (VSS), fed at the chip's 200 power bumps | sign-off runs above |
| Equivalence of the routed netlists | proved | both levels equivalent to the RTL | sign-off equiv and rtl checks, L22, T22 |
| Partition size | about 22,000 cells | 21,071 synthesized (`TEQ_TAPS` = 8) | L22 sign-off |
| Top's own logic | about 28,000 cells | 59,170 synthesized | T22 sign-off |
| All | about 116,000 cells | 143,454 synthesized (4 x 21,071 + 59,170) | L22, T22 sign-off |
| Symbol throughput | 31,250 cycles | `symbol_cycles` 16,494 | top bench, workload run |
| Interpolation error, tones 0 to 1,216 | -40 dB | -41.7 dB worst | runs/model_interpolation.rst |
| Lane-offset simulation, < 50,000 cycles | no over/underflow, bit-exact | passes (lane_plus, lane_minus) | partition bench in its sign-off run |
| Testbenches against the model | every run passes | partition and top, every run, also on the final netlists | sign-off bench and gatesim checks, L22, T22 |
| Coverage, lines and branches | 90% | partition 100% and 100%; top 99.39% and 97.68% | sign-off coverage check, L22, T22 |
| Mutants | 85% of all, 70% in control logic | partition 30 of 30 and 19 of 20; top 27 of 30 and 17 of 20 | sign-off mutants check; survivors in doc/verification.rst |

## What is closed and open

Closed: the specification (doc/plan.rst), interface (doc/interface.rst), review
table (doc/design_review.rst), bit-exact reference model and its experiments,
full-size RTL of both levels (frozen), constraints by mode, the line partition
signed off at its routed GDS, the top routed to GDS and passing every sign-off
check of timing, electrical limits, layout and function, the flat clock,
Gray-bus and utilization reports within their targets, the floorplan and scan
check, the four-state reset check, the scan shift simulation, and
equivalence of the synthesized and routed netlists with the RTL. How the
top's timing was closed is in runs/top_closure.rst.

Open (each listed with its figure in `signoff/pending`):

- The top die is 8.02 mm2 against 7.0 mm2, because the top's own logic is twice
  its estimate (runs/top_strip.rst) and the channel above the partitions was
  widened for routing (runs/top_route.rst).
- Own flat timing and the routed-layout check read the top's worst path (FFT
  bank read data into the tone split's ripple-carry adder) at -0.23 ns with
  the flow's extraction, where sign-off meets it by 0.002 ns, and the
  pass-through's west inputs at -0.004 ns of hold at the fast corner. A
  register stage ahead of the split's adder would give that path a cycle of
  margin; the change is to the frozen RTL and is not made.
- The core clock trunk is the tree builder's, balanced to the partitions'
  registers through their timing views; a hand-placed, length-matched trunk is
  not built. The flat skew is 0.669 ns against 0.8 ns.
- The partition bench's runs other than the lane-offset runs and the
  registers run take 69,000 to 750,000 core cycles; only the lane-offset
  simulation is held to 50,000 (48,690 cycles).

## Building and testing

The test command is `make check` (what continuous integration runs through
`.ci/run`). It runs the sign-off command's lock, design, bench, coverage and
mutants checks of both levels, beside the flow of both levels at full size
through detailed routing and final views, the routed-layout check with its bad
cases, the floorplan check with its bad-layout cases, early sign-off of both
levels, and the reset, scan shift and equivalence checks (synthesized and
routed netlists). It ends with a count of passed and failed steps.

`make signoff` rebuilds both levels to GDS and runs the whole sign-off of the
partition and then of the top. `make reports` runs the own reports (flat
timing, clock trees, Gray buses, utilization and channels; doc/reports.rst).
Other targets: `make synth-line synth-top place-line place-top grt-line
grt-top route-line route-top final-line final-top abstract-line images
images-routed`, `make sim BENCH=drx_line_tb`. Outputs go to `build/`.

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
| scripts/ | own checks and reports |
| signoff/ | sign-off configurations, limits and open items |
| doc/ | specification, interface, review, constraints, verification, integration, reports |
| runs/ | run table, records and sign-off excerpts |
| tools/ | the team tools' make include, synthesis script and notes |
