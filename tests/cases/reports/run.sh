#!/bin/bash
# Reports against the stand-in views and bad copies of them
set -u
cd "$(dirname "$0")/../../.."

dev=${REPORTS_DEV:-build/reports_dev}
work=$dev/cases
mutate="python3 tests/cases/reports/mutate.py"
base="REPORT_LINE_VIEWS=$dev/line REPORT_TOP_VIEWS=$dev/top LINE_FINAL_LEF=$dev/top/drx_line.lef REPORT_CONFIG_drx_line=$dev/line/config.mk REPORT_CONFIG_drx_top=$dev/top/config.mk"
one_case="REPORT_MODES=func REPORT_CORNERS=slow"
mkdir -p "$work"
passed=0
failed=0

# Run one target and compare its verdict and reason with the expected ones
expect() {
  local name=$1 want=$2 reason=$3
  shift 3
  echo "case $name: running $*"
  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -f flow/reports.mk $base $one_case \
    REPORTS=$work/$name "$@" > "$work/$name.log" 2>&1
  local status=$?
  local met=0
  if [[ $want == pass && $status == 0 ]]; then
    met=1
  elif [[ $want == fail && $status != 0 ]] && grep -Eq "$reason" "$work/$name.log"; then
    met=1
  fi
  if [[ $want == pass && -n $reason ]] && ! grep -Eq "$reason" "$work/$name.log"; then
    met=0
  fi
  if [[ $met == 1 ]]; then
    echo "case $name: $want as expected"
    passed=$((passed + 1))
  else
    echo "case $name: expected $want${reason:+ on '$reason'}, exit $status (see $work/$name.log)"
    failed=$((failed + 1))
  fi
}

for file in $dev/line/drx_line.v $dev/line/drx_line.def $dev/line/drx_line_slow.spef \
            $dev/top/drx_top.v $dev/top/drx_top.def $dev/top/drx_top_slow.spef $dev/top/drx_line.lef; do
  if [[ ! -s $file ]]; then
    echo "case setup: $file is missing; run make reports-dev"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Make the bad inputs
echo "case setup: writing bad copies in $work"
$mutate spef-scale $dev/line/drx_line_slow.spef $work/pointer_spread.spef 'u_lane_write.wptr_gray[2]' 100
$mutate spef-scale $dev/line/drx_line_slow.spef $work/pointer_long.spef 'u_lane_write.wptr_gray[2]' 200
$mutate spef-scale $dev/line/drx_line_slow.spef $work/lane_leaf.spef 'clknet_leaf_0_lane_clk' 40
$mutate spef-garble $dev/line/drx_line_slow.spef $work/garbled.spef
$mutate def-move $dev/top/drx_top.def $work/lifted_line.def u_line3 0 40
sed 's/u_reg_port\.hold_\*/u_reg_port.held_*/' constraints/drx_top.sdc > $work/top_renamed.sdc
sed 's/u_lane_write\.wptr_gray\*/u_lane_write.wptr_grey*/' constraints/drx_line.sdc > $work/line_renamed.sdc
grep -v 'dec_valid dec_data' constraints/drx_top.sdc > $work/top_no_decoder.sdc
sed 's|^set_false_path -hold -from \[get_clocks reg\] -to \$request_first_stage$|&\nset_false_path -hold -from [get_pins {u_reg_port.u_request_sync.meta*/D}]|' \
  constraints/drx_top.sdc > $work/top_dropped.sdc
sed "s/^export UTILIZATION_TARGET = .*/export UTILIZATION_TARGET = 50/" $dev/line/config.mk > $work/line_dense.mk
sed "s/^export UTILIZATION_TARGET = .*/export UTILIZATION_TARGET = 70/" $dev/line/config.mk > $work/line_low.mk
sed "s/^export UTILIZATION_TARGET = .*/export UTILIZATION_TARGET = 65/" $dev/line/config.mk > $work/line_near.mk
grep -v '^export OUTLINE_SOURCE' $dev/line/config.mk > $work/line_no_source.mk
: > $work/pending_none
printf 'timing_flat_func_slow  negative slack of the stand-in views\nutilization_drx_line  utilization of the case off its target\nclocks_lane0_slow  lane tree of the case\nclocks_lane1_slow  lane tree of the case\nclocks_lane2_slow  lane tree of the case\nclocks_lane3_slow  lane tree of the case\nclocks_lane0_fast  lane tree of the case\nclocks_lane1_fast  lane tree of the case\nclocks_lane2_fast  lane tree of the case\nclocks_lane3_fast  lane tree of the case\n' > $work/pending_listed

# Flat timing
expect timing_missing fail "ERROR missing input .*/absent_slow.spef" timing-flat TOP_FINAL_SPEF=$work/absent_CORNER.spef
expect timing_garbled fail "ERROR cannot read .*garbled.spef" timing-flat LINE_FINAL_SPEF=$work/garbled.spef
TOP_SDC=$work/top_renamed.sdc \
  expect timing_top_name fail "ERROR [0-9]+ constraint names match nothing" timing-flat
LINE_SDC=$work/line_renamed.sdc \
  expect timing_line_name fail "ERROR [0-9]+ constraint names match nothing, first get_cells u_line[0-9]/u_lane_write.wptr_grey" timing-flat
TOP_SDC=$work/top_dropped.sdc \
  expect timing_dropped fail "ERROR 1 exceptions name pins that no path starts or ends at" timing-flat
TOP_SDC=$work/top_no_decoder.sdc \
  expect timing_unconstrained fail "FAIL Warning: There are [0-9]+ unconstrained endpoints" timing-flat
expect timing_slack fail "worst setup: +-[0-9.]+ ns at u_line[0-9]/u_lane_read.g_gray_sync\[2\]" \
  timing-flat LINE_FINAL_SPEF=$work/pointer_long.spef REPORT_PENDING=$work/pending_none
expect timing_pending_none fail "FAIL negative slack in func_slow" timing-flat REPORT_PENDING=$work/pending_none
expect timing_pending_listed pass "open: negative slack in func_slow, listed as timing_flat_func_slow" \
  timing-flat REPORT_PENDING=$work/pending_listed

# Clock trees
expect clocks_lane_skew fail "FAIL lane[0-9]_clk, u_line[0-9]: skew" report-clocks LINE_FINAL_SPEF=$work/lane_leaf.spef \
  REPORT_PENDING=$work/pending_none
expect clocks_lane_listed pass "open: lane0_clk, u_line0 at the slow corner, listed as clocks_lane0_slow" \
  report-clocks LINE_FINAL_SPEF=$work/lane_leaf.spef REPORT_PENDING=$work/pending_listed
expect clocks_missing fail "ERROR missing input .*absent.v" report-clocks LINE_FINAL_NETLIST=$work/absent.v

# Gray buses
expect gray_clean pass "" report-gray
expect gray_spread fail "FAIL u_line[0-9] wptr_gray: spread" report-gray LINE_FINAL_SPEF=$work/pointer_spread.spef
expect gray_delay fail "FAIL u_line[0-9] wptr_gray: bit 2 takes [0-9.]+ ns, over 6.0 ns" \
  report-gray LINE_FINAL_SPEF=$work/pointer_long.spef

# Utilization and channels
expect utilization_line pass "" report-utilization REPORT_LEVELS=drx_line
expect utilization_target fail "FAIL utilization [0-9.]+%, target 50% within 5 points" report-utilization REPORT_LEVELS=drx_line \
  REPORT_CONFIG_drx_line=$work/line_dense.mk REPORT_PENDING=$work/pending_none
expect utilization_listed pass "open: utilization [0-9.]+%, target 50% within 5 points, listed as utilization_drx_line" \
  report-utilization REPORT_LEVELS=drx_line REPORT_CONFIG_drx_line=$work/line_dense.mk REPORT_PENDING=$work/pending_listed
expect utilization_low fail "FAIL utilization [0-9.]+%, target 70% within 5 points" report-utilization REPORT_LEVELS=drx_line \
  REPORT_CONFIG_drx_line=$work/line_low.mk REPORT_PENDING=$work/pending_none
expect utilization_low_listed pass "open: utilization [0-9.]+%, target 70% within 5 points, listed as utilization_drx_line" \
  report-utilization REPORT_LEVELS=drx_line REPORT_CONFIG_drx_line=$work/line_low.mk REPORT_PENDING=$work/pending_listed
expect utilization_near pass "drx_line +[0-9]+ +[0-9]+ +[0-9]+ +[0-9.]+% +65%  pass" report-utilization REPORT_LEVELS=drx_line \
  REPORT_CONFIG_drx_line=$work/line_near.mk REPORT_PENDING=$work/pending_none
expect utilization_no_pending fail "ERROR cannot read .*absent_pending" report-utilization REPORT_LEVELS=drx_line \
  REPORT_PENDING=$work/absent_pending
expect utilization_channel fail "FAIL channel south edge / u_line3 is 40.00 um wide, over 30 um" \
  report-utilization REPORT_LEVELS=drx_top TOP_FINAL_DEF=$work/lifted_line.def
expect utilization_source fail "ERROR .*line_no_source.mk sets no OUTLINE_SOURCE" report-utilization REPORT_LEVELS=drx_line \
  REPORT_CONFIG_drx_line=$work/line_no_source.mk
expect utilization_missing fail "ERROR missing input .*absent.def" report-utilization REPORT_LEVELS=drx_line \
  LINE_FINAL_DEF=$work/absent.def

echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
