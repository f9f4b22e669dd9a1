#!/bin/bash
# Gray report on sign-off's extraction, and bad copies of its inputs
set -u
cd "$(dirname "$0")/../../.."

line_out=${SIGNOFF_LINE_OUT:-build/signoff/drx_line}
top_out=${SIGNOFF_TOP_OUT:-build/signoff/drx_top}
netlist=${LINE_FINAL_NETLIST:-build/drx_line/final/drx_line.v}
work=${GRAY_CASES:-build/reports_cases/gray_signoff}
mkdir -p "$work"
passed=0
failed=0

# Run the report and compare its verdict and reason with the expected ones
expect() {
  local name=$1 want=$2 reason=$3
  shift 3
  echo "case $name: running gray-signoff $*"
  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -f flow/release_reports.mk \
    SIGNOFF_LINE_OUT=$line_out SIGNOFF_TOP_OUT=$top_out GRAY_CORNERS=slow REPORTS=$work/$name \
    LINE_FINAL_NETLIST=$netlist "$@" gray-signoff > "$work/$name.log" 2>&1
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

for file in $line_out/parasitics/slow_1p08V_125C.spef $top_out/parasitics/slow_1p08V_125C.spef $netlist; do
  if [[ ! -s $file ]]; then
    echo "case setup: $file is missing; run sign-off's slack check of both levels first"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Disconnect the first synchronizer stage of pointer bit 2 from its launch flop
echo "case setup: writing a partition netlist without the path of bit 2 in $work"
sed '/^ sg13g2_[a-z0-9_]* \\u_lane_read\.g_gray_sync\[2\]\.u_sync\.meta\$/,/;$/ s/\.D([^)]*)/.D(1'"'"'b0)/' \
  "$netlist" > "$work/no_path.v"
if [[ $(diff "$netlist" "$work/no_path.v" | grep -c '^>') != 1 ]]; then
  echo "case setup: the D pin of bit 2's first stage was not found in $netlist"
  echo "0 passed, 1 failed"
  exit 1
fi

expect clean pass "every crossing within 6.0 ns and every bus within 1.0 ns at the slow corner"
expect spef_missing fail "ERROR missing input .*/absent/slow_1p08V_125C.spef" \
  GRAY_LINE_SPEF=$work/absent/CORNER.spef
expect no_path fail "FAIL u_line[0-3] wptr_gray: bit 2 has no timed path" \
  LINE_FINAL_NETLIST=$work/no_path.v

echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
