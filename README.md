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
line partition is signed off (SIGNOFF PASS). The top is **not signed off**:
its whole sign-off run passes DRC, LVS, IR drop, equivalence, crossings,
clocks, coverage and mutants, and leaves setup at the slow corner, electrical
limits and the die area open, as listed below and in
`signoff/pending`.

## Targets and results

Layout figures come from the routed databases of runs L19 (partition, commit
602dfb3) and T9 (top, commit aaf0eb9) of `runs/flow.csv`, timed by the
sign-off command (`signoff run`, whole, excerpts in runs/signoff_drx_line.txt
and runs/signoff_drx_top.txt) or by the own reports of `make reports` on the
same databases. Bench, coverage and mutant figures come from the sign-off
runs of the commits named in the table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (timing in func and shift at slow and fast, DRC, LVS, IR, equivalence, coverage, mutants) | `signoff run signoff/drx_line.toml`, L19, runs/signoff_drx_line.txt |
| Partition timing, slow / fast | 8 ns, hold 0 | setup +0.276 ns, hold +0.057 ns | same |
| Top sign-off | SIGNOFF PASS | not signed off: 26 checks pass, slack, electrical and goals open; gate-level simulation passes on the final bench (`--only gatesim` at 23b18c7) | `signoff run signoff/drx_top.toml`, T9 |
| Top setup, func, slow | 8 ns | -1.44 ns, 147 of 15,803 endpoints (decoder's register read paths) | same |
| Top hold | 0 | +0.095 ns worst over modes and corners | same |
| Top outputs, func, slow | port budgets | -0.311 ns, 6 of 316 (pass-through east stage to `pt_out`) | same |
| Top electrical limits | 300 fF, 2.507 ns | 34 pins over the capacitance limit, 12 over the slew limit (slow) | same |
| Flat timing across both levels | 8 ns | func slow -0.907 ns; func fast, shift slow and shift fast met | `make timing-flat`, T9 |
| Core clock insertion and skew, flat | 5.1 ns, 0.8 ns | slow 2.413 ns and 0.796 ns; fast 1.187 ns and 0.441 ns | `make report-clocks`, T9 |
| Lane trees | 4.6 ns, 0.5 ns | 0.460 ns and 0.021 ns (slow) | `make report-clocks`, T9 |
| Gray pointer buses | 6 ns, spread 1.0 ns | worst bit 1.152 ns, spread 0.766 ns (slow), all four partitions | `make report-gray`, T9 |
| Utilization | 62% partition, 60% top strip | 59.1% and 57.5% | `make report-utilization`, T9 |
| Plain channels | 30 um | 20.16 um widest (between partitions) | same |
| Partition outline | about 1.15 mm2 | 1,000.8 x 1,126.6 um = 1.128 mm2 | L19 |
| Top die | at most 7.0 mm2 | 4,094.5 x 1,959.4 um = 8.02 mm2 (open) | T9 |
| Router DRC, both levels | 0 | 0 violations after detailed routing | L19, T9 |
| Equivalence of the routed netlists | proved | both levels equivalent to the RTL | `make check-equiv-final`, L19, T9 |
| Partition size | about 22,000 cells | 22,507 synthesized (`TEQ_TAPS` = 8) | runs/size.rst |
| Top's own logic | about 28,000 cells | 58,604 synthesized | runs/size.rst |
| All | about 116,000 cells | 148,632 synthesized | runs/size.rst |
| Symbol throughput | 31,250 cycles | `symbol_cycles` 16,494 | top bench, workload run |
| Interpolation error, tones 0 to 1,216 | -40 dB | -41.7 dB worst | runs/model_interpolation.rst |
| Lane-offset simulation, < 50,000 cycles | no over/underflow, bit-exact | passes (lane_plus, lane_minus) | partition bench in its sign-off run |
| Testbenches against the model | every run passes | partition 12 of 12, top 12 of 12 | sign-off bench check, partition at 8fb88a6, top at 23b18c7 |
| Coverage, lines and branches | 90% | partition 100% and 100% (8fb88a6); top 99.39% and 97.68% (23b18c7) | sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 in control logic | partition 30 of 30 and 19 of 20 (8fb88a6); top 27 of 30 and 17 of 20 (23b18c7) | sign-off mutants check; survivors in doc/verification.rst |
| Static IR drop | 1.5% a level | both levels pass; the top fed over all its TopMetal2 straps | sign-off runs above |

## What is closed and open

Closed: the specification (doc/plan.rst), interface (doc/interface.rst), review
table (doc/design_review.rst), bit-exact reference model and its experiments,
full-size RTL of both levels, constraints by mode, the line partition signed
off at its routed GDS, the top routed to GDS with no router DRC violation, the
flat clock, Gray-bus and utilization reports within their targets, the
floorplan and scan check, the four-state reset check, the scan shift
simulation, and equivalence of the synthesized and routed netlists with the
RTL.

Open (each listed with its figure in `signoff/pending`):

- Top setup at the slow corner misses by up to 1.44 ns (147 endpoints), worst
  on the decoder's register read paths, which cross the strip in one cycle and
  carry hold-delay cells, then on multipliers of the tone split, butterfly and
  gain. The read paths need a register stage in the decoder; the change was
  tried and taken back, because the top testbench's bring-up then overran its
  880-cycle window (runs/top_route.rst).
- Top electrical limits and outputs: 34 pins over 300 fF and 12 over the slew
  limit, and six `pt_out` ports 0.31 ns late, mostly on the pass-through's
  long wires.
- The partition bench's runs other than the lane-offset runs and the
  registers run take 69,000 to 750,000 core cycles; only the lane-offset
  simulation is held to 50,000 (48,690 cycles).
- The top die is 8.02 mm2 against 7.0 mm2, because the top's own logic is twice
  its estimate (runs/top_strip.rst) and the channel above the partitions was
  widened for routing (runs/top_route.rst).
- The core clock trunk is the tree builder's, balanced to the partitions'
  registers through their timing views; a hand-placed, length-matched trunk is
  not yet built. The flat skew is 0.796 ns against 0.8 ns.
- The top's IR drop is computed with the grid fed over all its TopMetal2
  straps; the chip's bump positions are not yet given to the sign-off run.
- RTL freeze is not yet declared.

## Building and testing

The test command is `make check` (what continuous integration runs through
`.ci/run`). It runs the sign-off command's lock, design and bench checks of
both levels and the partition's mutants, the flow of both levels at full size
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
