# Lobito-DRX

Lobito-DRX is a four-line VDSL2 upstream DMT receive port with sample-clock
tracking, for IHP SG13G2 at a 125 MHz core clock. Each line partition
(`drx_line`, placed four times) resamples its AFE's samples onto the line's
timing with a cubic Farrow interpolator steered by a pilot-tone loop, equalizes
them in time, removes the cyclic extension and buffers 4,096-sample symbols in
three SRAMs. The top (`drx_top`) transforms every symbol with one shared
2,048-point FFT, equalizes, slices and adapts every active tone, and sends tones
to the decoder and decision errors to the vectoring engine.

![Placed top level: ten SRAMs in two rows in the strip, four partitions below](doc/images/drx_top_placement.png)

The design is **not signed off**. Both levels are placed at full size; neither
is routed yet. What is closed and open is listed below.

## Targets and results

Placement figures come from the continuous-integration run of `make check` at
commit 78e58f5 (CI); the earlier runs L14 and T5 of `runs/flow.csv` (commit
765673e) gave the same outlines. Bench figures come from the sign-off bench
check at commit 78e58f5.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, placed, partition | 8 ns, WNS >= -0.40 ns | WNS 0.000 ns, TNS 0.000 ns, hold +0.104 ns | CI |
| Core clock, slow corner, placed, top | 8 ns, WNS >= -0.40 ns | WNS -0.320 ns, TNS -8.41 ns, hold +0.053 ns | CI |
| Partition size | about 22,000 cells | 22,507 synthesized (`TEQ_TAPS` = 8) | runs/size.rst |
| Top's own logic | about 28,000 cells | 58,604 synthesized | runs/size.rst |
| All | about 116,000 cells | 148,632 synthesized | runs/size.rst |
| Partition outline and utilization | 62% | 900 x 1,240 um, 59.1% of rows, 24,048 placed cells | CI |
| Top die and strip utilization | at most 7.0 mm2, 60% | 3,710 x 2,118 um = 7.86 mm2 (open), 59.2%, 68,540 placed cells | CI |
| Symbol throughput | 31,250 cycles | `symbol_cycles` 16,494 | top bench, workload |
| Interpolation error, tones 0 to 1,216 | -40 dB | -41.7 dB worst | runs/model_interpolation.rst |
| Slicer error across sample slip and move | no step | no wrong decision, within 0.2 dB | runs/model_slip_error.rst |
| Acquisition at +/-200 ppm | bounded buffer | preset within 1.9 ppm, occupancy 7 to 8 | runs/model_acquisition.rst |
| Lane-offset simulation, < 50,000 cycles | no over/underflow, bit-exact | lane_plus and lane_minus pass, 48,700 cycles each | partition bench |
| Testbenches against the model | every run passes | partition 12 of 12, top 11 of 12; partition mutants pass (30 of 30 and 18 of 20 in control logic caught) | CI |
| Early sign-off of constraints | pass | SIGNOFF PARTIAL, nothing failing, both levels | early-line, early-top |
| Clock trees, Gray buses, IR drop, routing, DRC, LVS | see the specification | not measured: no clock tree or routing yet | |

## What is closed and open

Closed: the specification (doc/plan.rst), interface (doc/interface.rst), review
table (doc/design_review.rst), bit-exact reference model and its experiments,
full-size RTL of both levels, constraints by mode, sign-off configuration,
placement of both levels at the slow corner within 5% of the period, the
floorplan and scan check, the four-state reset check, the scan shift
simulation and equivalence of both synthesized netlists with the RTL.

Open (each listed with its figure in `signoff/pending`):

- The top testbench's registers run fails: the tables are ready 8,704 cycles
  after a core reset, as the specification now states, and the run still
  expects them after 600. It is listed in `signoff/pending`.
- Coverage and mutants of the top are not yet run in CI.
- The top die is 7.86 mm2 against 7.0 mm2, because the top's own logic is
  twice its estimate (runs/top_strip.rst).
- Global routing of the partition reports crowding over the SRAMs, and neither
  level has a clock tree, routing, GDS or a whole sign-off run.

## Building and testing

The test command is `make check` (what continuous integration runs through
`.ci/run`). It runs the sign-off command's lock, design and bench checks of
both levels and the partition's mutants, synthesis and placement of both
levels at full size, the floorplan check with its bad-layout cases, early
sign-off of both levels, and the reset, scan shift and equivalence checks. It
ends with a count of passed and failed steps.

Other targets: `make synth-line synth-top place-line place-top abstract-line
images`, `make sim BENCH=drx_line_tb`. Outputs go to `build/`.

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
| flow/ | flow settings and hook scripts |
| signoff/ | sign-off configurations, limits and open items |
| doc/ | specification, interface, review, constraints, verification, integration |
| runs/ | run table and records |
| tools/ | the team tools' make include, synthesis script and notes |
