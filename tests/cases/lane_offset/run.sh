#!/bin/bash
# Lane-offset runs on the partition RTL and on bad inputs
set -u
cd "$(dirname "$0")/../../.."

work=${LANE_OFFSET_CASES:-build/sim/lane_offset_cases}
mkdir -p "$work"
passed=0
failed=0

# Run the target and compare its verdict and reason with the expected ones
expect() {
  local name=$1 want=$2 reason=$3
  shift 3
  echo "case $name: running lane-offset $*"
  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -f flow/release_reports.mk \
    LANE_OFFSET_OUT=$work/$name "$@" lane-offset > "$work/$name.log" 2>&1
  local status=$?
  if [[ $want == pass && $status == 0 ]] && grep -Eq "$reason" "$work/$name.log"; then
    echo "case $name: pass as expected"
    passed=$((passed + 1))
  elif [[ $want == fail && $status != 0 ]] && grep -Eq "$reason" "$work/$name.log"; then
    echo "case $name: fail as expected"
    passed=$((passed + 1))
  else
    echo "case $name: expected $want on '$reason', exit $status (see $work/$name.log)"
    failed=$((failed + 1))
  fi
}

# Restart the read side with a fill of two samples instead of eight
echo "case setup: writing a partition with a start-up fill of 2 in $work"
sed 's/wsync - 5'"'"'d8/wsync - 5'"'"'d2/' rtl/line/drx_lane_read.sv > "$work/drx_lane_read.sv"
if cmp -s rtl/line/drx_lane_read.sv "$work/drx_lane_read.sv"; then
  echo "case setup: the start-up fill was not found in rtl/line/drx_lane_read.sv"
  echo "0 passed, 1 failed"
  exit 1
fi
sed "s|^rtl/line/drx_lane_read.sv$|$work/drx_lane_read.sv|" tb/drx_line_tb.f > "$work/short_fill.f"

expect clean pass "lane_minus pass in [0-9]+ core cycles"
expect clean_verilator pass "lane_minus pass in [0-9]+ core cycles" LANE_OFFSET_SIM=verilator
expect short_fill fail "lane_(plus|minus): MISMATCH LSTATUS 0x[0-9a-f]+: buffer OVF 0 UNF 1" \
  LANE_OFFSET_LIST=$work/short_fill.f
expect cycle_limit fail "lane_plus FAIL, [0-9]+ core cycles against a limit of 45000" LANE_OFFSET_LIMIT=45000

echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
